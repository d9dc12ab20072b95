// -----------------------------------------------------------------------------
// enq_pipe.sv  Ingest port, horizon check and bucket append
// -----------------------------------------------------------------------------
module enq_pipe #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int SKID_ENTRIES   = 2,
  parameter  int LINK_ENTRIES   = 4,
  localparam int BANK_BITS      = $clog2(CALENDAR_BANKS),
  localparam int ADDRESS_BITS   = 11 - BANK_BITS,
  localparam int LINK_BITS      = $clog2(LINK_ENTRIES + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,
  input  logic                            port_enable,

  input  logic                            ing_valid,
  output logic                            ing_ready,
  input  logic [12:0]                     ing_flow,
  input  logic [2:0]                      ing_class,
  input  logic [10:0]                     ing_slot,
  input  logic [19:0]                     ing_handle,

  input  logic [10:0]                     now_q,
  input  logic [9:0]                      horizon,

  output logic                            push_valid,
  output logic [12:0]                     push_flow,
  output logic [19:0]                     push_handle,
  output logic [10:0]                     push_slot,
  output logic [1:0]                      push_cause,
  input  logic [5:0]                      reject_space,

  output logic [CALENDAR_BANKS-1:0]       ingest_request,
  output logic [CALENDAR_BANKS-1:0]       ingest_waiting,
  output logic [ADDRESS_BITS-1:0]         ingest_address,
  output logic [2:0]                      ingest_class,
  output logic [12:0]                     ingest_flow,
  input  logic [CALENDAR_BANKS-1:0]       ingest_block,
  input  logic [CALENDAR_BANKS-1:0]       pop_valid,
  input  logic [CALENDAR_BANKS-1:0][5:0]  pick_count,
  input  logic [CALENDAR_BANKS-1:0][12:0] pick_tail,
  input  logic                            bitmap_hold,

  output logic [3:0]                      link_new_valid,
  output logic [10:0]                     link_new_address,
  output logic [19:0]                     link_new_handle,
  output logic [3:0]                      link_tail_valid,
  output logic [10:0]                     link_tail_address,
  output logic [12:0]                     link_tail_next,
  input  logic [3:0][LINK_BITS-1:0]       link_free,

  output logic                            set_valid,
  output logic [2:0]                      set_class,
  output logic [10:0]                     set_slot,
  output logic [2:0]                      set_next_class,
  output logic [10:0]                     set_next_slot,

  output logic                            ev_ingest,
  output logic                            ev_rej_horizon,
  output logic                            ev_rej_full
);

  localparam int SKID_BITS = $clog2(SKID_ENTRIES);

  // Link macro of a flow. The low bit pairs of the flow number are folded
  // together, so flows numbered at a regular stride still spread over the
  // four macros. The word address in the macro stays flow[12:2].
  function automatic logic [1:0] link_macro(input logic [12:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ flow[11:10] ^ {1'b0, flow[12]};
  endfunction

  // ---------------------------------------------------------------------------
  // E1 input register
  // ---------------------------------------------------------------------------

  logic        transfer;
  logic        handshake;
  logic        e1_valid;
  logic [12:0] e1_flow;
  logic [2:0]  e1_class;
  logic [10:0] e1_slot;
  logic [19:0] e1_handle;

  // The port register and the ready flag see the reset pin directly, so
  // the port is quiet from the first edge of a reset. The counts behind the
  // ready flag use the handshake without the pin, which keeps the pin off
  // their paths. An extra count at the first edge of a reset is cleared by
  // the reset itself.
  assign handshake = ing_valid && ing_ready;
  assign transfer  = handshake && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      e1_flow   <= ing_flow;
      e1_class  <= ing_class;
      e1_slot   <= ing_slot;
      e1_handle <= ing_handle;
    end
  end

  // ---------------------------------------------------------------------------
  // Horizon check
  // ---------------------------------------------------------------------------

  // Late means in one of the 15 older groups of the window, or in the
  // current group at or before now. Later slots of the current group are
  // future and must pass the horizon.
  logic [10:0] distance;
  logic [10:0] behind;
  logic        future;
  logic        late;
  logic        e1_reject;

  assign distance  = e1_slot - now_q;
  assign behind    = now_q - e1_slot;
  assign future    = distance != 11'd0 && distance <= {1'b0, horizon};
  assign late      = behind <= 11'd960 + {5'd0, now_q[5:0]};
  assign e1_reject = !future && !late;

  // ---------------------------------------------------------------------------
  // Skid queue
  // ---------------------------------------------------------------------------

  logic [SKID_ENTRIES-1:0][47:0] skid_data;
  logic [SKID_ENTRIES-1:0][1:0]  skid_macro;
  logic [SKID_BITS:0]            skid_write;
  logic [SKID_BITS:0]            skid_read;
  logic [SKID_BITS:0]            skid_count;
  logic                          head_valid;
  logic [12:0]                   head_flow;
  logic [2:0]                    head_class;
  logic [10:0]                   head_slot;
  logic [19:0]                   head_handle;
  logic                          head_reject;
  logic                          head_leave;
  logic [1:0]                    head_macro;

  assign skid_count = skid_write - skid_read;
  assign head_valid = skid_count != '0;
  assign {head_reject, head_flow, head_class, head_slot, head_handle} = skid_data[skid_read[SKID_BITS-1:0]];
  assign head_macro = skid_macro[skid_read[SKID_BITS-1:0]];

  logic skid_gclk;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (e1_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_gclk)
  );

  // The link macro of each flow is stored beside it, to keep the fold off
  // the path from the skid head to the bank request.
  always_ff @(posedge skid_gclk) begin
    skid_data[skid_write[SKID_BITS-1:0]]  <= {e1_reject, e1_flow, e1_class, e1_slot, e1_handle};
    skid_macro[skid_write[SKID_BITS-1:0]] <= link_macro(e1_flow);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read  <= '0;
    end else begin
      if (e1_valid) begin
        skid_write <= skid_write + 1'b1;
      end
      if (head_leave) begin
        skid_read <= skid_read + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E4 granted, E5 picked
  // ---------------------------------------------------------------------------

  logic        e4_valid;
  logic [12:0] e4_flow;
  logic [2:0]  e4_class;
  logic [10:0] e4_slot;
  logic [19:0] e4_handle;

  logic        e5_valid;
  logic [12:0] e5_flow;
  logic [2:0]  e5_class;
  logic [10:0] e5_slot;
  logic [19:0] e5_handle;
  logic [5:0]  e5_count;
  logic [12:0] e5_tail;
  logic        e5_empty;
  logic        e5_full;
  logic        e5_accept;

  logic        e6_accept;
  logic        e6_append;
  logic [12:0] e6_flow;
  logic [12:0] e6_tail;

  assign e5_accept = e5_valid && !e5_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_accept <= 1'b0;
    end else begin
      e6_accept <= e5_accept;
    end
  end

  always_ff @(posedge clk) begin
    e6_append <= e5_count != 6'd0;
    e6_flow   <= e5_flow;
    e6_tail   <= e5_tail;
  end

  // ---------------------------------------------------------------------------
  // Bank request
  // ---------------------------------------------------------------------------

  // Each ingest in flight may claim one link buffer entry for its own flow
  // and one for the old tail, whose bank is not known before the pick.
  // The free counts are registered here because they come from both ends
  // of the block. They are one cycle old, so the claims of the ingest that
  // left E5 last cycle are counted as well.
  logic [3:0][LINK_BITS-1:0]     link_free_q;
  logic                          link_ok;
  logic                          granted;
  logic                          head_horizon_push;

  always_ff @(posedge clk) begin
    link_free_q <= link_free;
  end

  always_comb begin
    link_ok = 1'b1;
    for (int m = 0; m < 4; m++) begin
      logic [3:0] need;
      need = 4'd1 + {3'd0, head_macro == m};
      if (e4_valid) begin
        need = need + 4'd1 + {3'd0, link_macro(e4_flow) == m};
      end
      if (e5_accept) begin
        need = need + {3'd0, link_macro(e5_flow) == m} + {3'd0, e5_count != 6'd0 && link_macro(e5_tail) == m};
      end
      if (e6_accept) begin
        need = need + {3'd0, link_macro(e6_flow) == m} + {3'd0, e6_append && link_macro(e6_tail) == m};
      end
      if ({1'b0, link_free_q[m]} < need) begin
        link_ok = 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < CALENDAR_BANKS; b++) begin
      ingest_request[b] = head_valid && !head_reject && link_ok && !bitmap_hold
                          && head_slot[BANK_BITS-1:0] == b;
    end
  end

  // Bank of a head that has already waited a cycle. A head that stays is
  // the same entry in the next cycle, so its bank is registered with the
  // flag and the skid read stays off the find.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_waiting <= '0;
    end else begin
      for (int b = 0; b < CALENDAR_BANKS; b++) begin
        ingest_waiting[b] <= head_valid && !head_reject && !head_leave && head_slot[BANK_BITS-1:0] == b;
      end
    end
  end

  assign ingest_address    = head_slot[10:BANK_BITS];
  assign ingest_class      = head_class;
  assign ingest_flow       = head_flow;
  assign granted           = (ingest_request & ~ingest_block & ~pop_valid) != '0;
  // A horizon reject waits for the older ingests still on their way to a
  // bank, so that rejects leave in ingest order.
  assign head_horizon_push = head_valid && head_reject && !e4_valid && !e5_valid;
  assign head_leave        = granted || head_horizon_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
    end else begin
      e4_valid <= granted;
      e5_valid <= e4_valid;
    end
  end

  always_ff @(posedge clk) begin
    e4_flow   <= head_flow;
    e4_class  <= head_class;
    e4_slot   <= head_slot;
    e4_handle <= head_handle;
    if (e4_valid) begin
      e5_flow   <= e4_flow;
      e5_class  <= e4_class;
      e5_slot   <= e4_slot;
      e5_handle <= e4_handle;
      e5_count  <= pick_count[e4_slot[BANK_BITS-1:0]];
      e5_tail   <= pick_tail[e4_slot[BANK_BITS-1:0]];
      // Count flags, registered with the count for the bitmap set
      e5_empty  <= pick_count[e4_slot[BANK_BITS-1:0]] == 6'd0;
      e5_full   <= pick_count[e4_slot[BANK_BITS-1:0]] == 6'd63;
    end
  end

  // ---------------------------------------------------------------------------
  // Append results
  // ---------------------------------------------------------------------------

  assign set_valid      = e5_accept && e5_empty;
  assign set_class      = e5_class;
  assign set_slot       = e5_slot;
  assign set_next_class = e4_class;
  assign set_next_slot  = e4_slot;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      link_new_valid[m]  = e5_accept && link_macro(e5_flow) == m;
      link_tail_valid[m] = e5_accept && e5_count != 6'd0 && link_macro(e5_tail) == m;
    end
  end

  assign link_new_address  = e5_flow[12:2];
  assign link_new_handle   = e5_handle;
  assign link_tail_address = e5_tail[12:2];
  assign link_tail_next    = e5_flow;

  // Reject push
  always_comb begin
    push_valid  = 1'b0;
    push_flow   = head_flow;
    push_handle = head_handle;
    push_slot   = head_slot;
    push_cause  = 2'd0;
    if (e5_valid && e5_full) begin
      push_valid  = 1'b1;
      push_flow   = e5_flow;
      push_handle = e5_handle;
      push_slot   = e5_slot;
      push_cause  = 2'd1;
    end else if (head_horizon_push) begin
      push_valid = 1'b1;
    end
  end

  assign ev_ingest      = e5_accept;
  assign ev_rej_horizon = head_horizon_push;
  assign ev_rej_full    = e5_valid && e5_full;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Every ingest between the pins and its pick holds a place in the reject
  // queue, so a reject is never pushed into a full queue.
  logic [4:0]         in_flight;
  logic [4:0]         in_flight_kept;
  logic [4:0]         in_flight_taken;
  logic [4:0]         in_flight_next;
  logic [SKID_BITS:0] skid_count_next;
  logic               resolved;
  logic               ready_idle;
  logic               ready_taken;
  logic               ready_next;

  assign resolved        = head_horizon_push || e5_valid;
  assign in_flight_kept  = in_flight - {4'd0, resolved};
  assign in_flight_taken = in_flight_kept + 5'd1;
  assign in_flight_next  = handshake ? in_flight_taken : in_flight_kept;
  // The grant arrives late, so the ready flag counts the head as staying.
  assign skid_count_next = skid_count + {SKID_BITS'(0), e1_valid};

  // The handshake comes last, from the pins, so the flag is prepared for
  // both outcomes and the handshake only selects one.
  assign ready_idle  = port_enable
                       && ({1'b0, skid_count_next} + 2 <= SKID_ENTRIES + 1)
                       && ({1'b0, in_flight_kept} + 6'd2 + {5'd0, push_valid} <= {1'b0, reject_space});
  assign ready_taken = port_enable
                       && ({1'b0, skid_count_next} + 3 <= SKID_ENTRIES + 1)
                       && ({1'b0, in_flight_taken} + 6'd2 + {5'd0, push_valid} <= {1'b0, reject_space});
  assign ready_next  = handshake ? ready_taken : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= ready_next;
    end
  end

endmodule
