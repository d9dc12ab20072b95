// -----------------------------------------------------------------------------
// cal_bank.sv  Calendar bank beside its macros
// -----------------------------------------------------------------------------
module cal_bank #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int HELD_BUCKETS   = 8,
  parameter  int HELD_MARGIN    = 3,
  localparam int ADDRESS_BITS   = 11 - $clog2(CALENDAR_BANKS),
  localparam int MACROS         = 8 / CALENDAR_BANKS,
  localparam int LANES          = 8 * MACROS,
  localparam int HELD_BITS      = $clog2(HELD_BUCKETS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    pop_valid,
  input  logic [ADDRESS_BITS-1:0] pop_address,
  input  logic [2:0]              pop_class,
  input  logic                    ingest_valid,
  input  logic [ADDRESS_BITS-1:0] ingest_address,
  input  logic [2:0]              ingest_class,
  input  logic [12:0]             ingest_flow,

  input  logic                    squash,
  input  logic                    fill_valid,
  input  logic [12:0]             fill_next,

  output logic                    full,

  output logic                    pick_pop,
  output logic                    pick_emptied,
  output logic                    pick_chain,
  output logic [12:0]             pick_head,
  output logic [1:0]              pick_head_macro,
  output logic                    pick_ingest,
  output logic                    pick_set,
  output logic                    pick_full,
  output logic                    pick_append,
  output logic [12:0]             pick_flow,
  output logic [12:0]             pick_tail,
  output logic [1:0]              pick_tail_macro
);

  function automatic logic [1:0] link_macro(input logic [12:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ flow[11:10] ^ {1'b0, flow[12]};
  endfunction

  // At 4 banks the low address bit picks one of the two macros
  function automatic int macro_of(input logic low_bit);
    return int'(low_bit && MACROS == 2);
  endfunction

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  logic       sweep_active;
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
    end else if (sweep_active) begin
      sweep_index  <= sweep_index + 8'd1;
      sweep_active <= sweep_index != 8'd255;
    end
  end

  // ---------------------------------------------------------------------------
  // Command register C
  // ---------------------------------------------------------------------------

  logic                    c_pop;
  logic                    c_ingest;
  logic                    c_valid;
  logic [ADDRESS_BITS-1:0] c_address;
  logic [2:0]              c_class;
  logic [12:0]             c_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_pop    <= 1'b0;
      c_ingest <= 1'b0;
    end else begin
      c_pop    <= pop_valid;
      c_ingest <= ingest_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      c_address <= pop_address;
      c_class   <= pop_class;
    end else if (ingest_valid) begin
      c_address <= ingest_address;
      c_class   <= ingest_class;
    end
    if (ingest_valid) begin
      c_flow <= ingest_flow;
    end
  end

  assign c_valid = c_pop || c_ingest;

  // ---------------------------------------------------------------------------
  // Operation register O
  // ---------------------------------------------------------------------------

  logic                    o_pop;
  logic                    o_ingest;
  logic [ADDRESS_BITS-1:0] o_address;
  logic [2:0]              o_class;
  logic [LANES-1:0]        o_lane;
  logic [12:0]             o_flow;
  logic                    o_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_pop    <= 1'b0;
      o_ingest <= 1'b0;
    end else begin
      o_pop    <= c_pop;
      o_ingest <= c_ingest;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      o_address <= c_address;
      o_class   <= c_class;
      o_flow    <= c_flow;
      for (int l = 0; l < LANES; l++) begin
        o_lane[l] <= l == 8 * macro_of(c_address[0]) + int'(c_class);
      end
    end
  end

  // A squash in the pop's O cycle drops it before it changes anything.
  assign pick_pop    = o_pop && !squash;
  assign pick_ingest = o_ingest;
  assign o_live      = pick_pop || pick_ingest;

  // ---------------------------------------------------------------------------
  // Held buckets
  // ---------------------------------------------------------------------------

  // Every changed bucket is left in a held entry. An entry stays while it
  // differs from the macro (dirty), while its head waits for the fill
  // (pending) and while its pop can still be squashed (window). A pop keeps
  // the popped head in the head field as its undo copy, because the field is
  // not needed again before the fill.
  logic [HELD_BUCKETS-1:0]                   held_valid;
  logic [HELD_BUCKETS-1:0]                   held_dirty;
  logic [HELD_BUCKETS-1:0]                   held_pending;
  logic [HELD_BUCKETS-1:0][1:0]              held_window;
  logic [HELD_BUCKETS-1:0][2:0]              held_age;
  logic [HELD_BUCKETS-1:0][ADDRESS_BITS-1:0] held_address;
  logic [HELD_BUCKETS-1:0][2:0]              held_class;
  logic [HELD_BUCKETS-1:0][31:0]             held_bucket;

  logic [HELD_BUCKETS-1:0]           hit;
  logic [HELD_BUCKETS-1:0]           at_fill;
  logic [HELD_BUCKETS-1:0]           provisional;
  logic                              hit_any;
  logic                              fill_select;
  logic [HELD_BITS-1:0]              hit_index;
  logic [HELD_BITS-1:0]              hold_index;
  logic                              free_any;
  logic [$clog2(HELD_BUCKETS+1)-1:0] free_count;

  always_comb begin
    free_count = '0;
    free_any   = 1'b0;
    hold_index = '0;
    hit_index  = '0;
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      hit[k]         = held_valid[k] && held_address[k] == o_address && held_class[k] == o_class;
      at_fill[k]     = held_valid[k] && held_pending[k] && held_age[k] == 3'd4 && fill_valid;
      provisional[k] = held_valid[k] && held_window[k] != '0;
      free_count     = free_count + $bits(free_count)'(!held_valid[k]);
      if (hit[k]) begin
        hit_index = HELD_BITS'(k);
      end
    end
    for (int k = HELD_BUCKETS - 1; k >= 0; k--) begin
      if (!held_valid[k]) begin
        hold_index = HELD_BITS'(k);
        free_any   = 1'b1;
      end
    end
    hit_any     = hit != '0;
    fill_select = (hit & at_fill) != '0;
  end

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  // The bucket comes from the macro lane, or from the held entry on a hit,
  // and a head at its fill comes from the fill register. The held side is
  // known from registers early in the cycle. On the macro side the count
  // decodes and link macro folds are made per lane ahead of the select, so
  // only an AND-OR lies between the macro pins and the results.
  logic [MACROS-1:0][255:0] macro_read;
  logic [LANES-1:0][31:0]   lane_word;
  logic [LANES-1:0]         lane_select;

  assign lane_word   = macro_read;
  assign lane_select = hit_any ? '0 : o_lane;

  // Held side
  logic [31:0] held_copy;
  logic        held_pending_hit;
  logic [12:0] held_head;
  logic [1:0]  held_head_macro;
  logic [1:0]  held_tail_macro;
  logic        held_zero;
  logic        held_one;
  logic        held_top;

  always_comb begin
    held_copy        = '0;
    held_pending_hit = 1'b0;
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      held_copy        = held_copy | (hit[k] ? held_bucket[k] : '0);
      held_pending_hit = held_pending_hit | (hit[k] && held_pending[k]);
    end
  end

  assign held_head       = fill_select ? fill_next : held_copy[31:19];
  assign held_head_macro = link_macro(held_head);
  assign held_tail_macro = link_macro(held_copy[18:6]);
  assign held_zero       = hit_any && held_copy[5:0] == 6'd0;
  assign held_one        = hit_any && held_copy[5:0] == 6'd1;
  assign held_top        = hit_any && held_copy[5:0] == 6'd63;

  // Macro lane decodes
  logic [LANES-1:0]      lane_zero;
  logic [LANES-1:0]      lane_one;
  logic [LANES-1:0]      lane_top;
  logic [LANES-1:0][1:0] lane_head_macro;
  logic [LANES-1:0][1:0] lane_tail_macro;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_zero[l]       = lane_word[l][5:0] == 6'd0;
      lane_one[l]        = lane_word[l][5:0] == 6'd1;
      lane_top[l]        = lane_word[l][5:0] == 6'd63;
      lane_head_macro[l] = link_macro(lane_word[l][31:19]);
      lane_tail_macro[l] = link_macro(lane_word[l][18:6]);
    end
  end

  // Bucket for the held entry
  logic [12:0] bucket_head;
  logic [12:0] bucket_tail;
  logic [5:0]  bucket_count;
  logic        bucket_zero;
  logic        bucket_one;
  logic        bucket_top;
  logic        bucket_pending;

  always_comb begin
    bucket_head  = hit_any ? held_head : '0;
    bucket_tail  = held_copy[18:6];
    bucket_count = held_copy[5:0];
    bucket_zero  = held_zero;
    bucket_one   = held_one;
    bucket_top   = held_top;
    for (int l = 0; l < LANES; l++) begin
      bucket_head  = bucket_head  | (lane_select[l] ? lane_word[l][31:19] : '0);
      bucket_tail  = bucket_tail  | (lane_select[l] ? lane_word[l][18:6] : '0);
      bucket_count = bucket_count | (lane_select[l] ? lane_word[l][5:0] : '0);
      bucket_zero  = bucket_zero  | (lane_select[l] && lane_zero[l]);
      bucket_one   = bucket_one   | (lane_select[l] && lane_one[l]);
      bucket_top   = bucket_top   | (lane_select[l] && lane_top[l]);
    end
  end

  assign bucket_pending = held_pending_hit && !fill_select;

  // Pop results
  logic [LANES-1:0] pop_lane;
  logic             pop_held;
  logic             pop_zero;
  logic             pop_one;

  assign pop_lane = pick_pop ? lane_select : '0;
  assign pop_held = pick_pop && hit_any;

  always_comb begin
    pick_head       = pop_held ? held_head : '0;
    pick_head_macro = pop_held ? held_head_macro : '0;
    pop_zero        = pop_held && held_zero;
    pop_one         = pop_held && held_one;
    for (int l = 0; l < LANES; l++) begin
      pick_head       = pick_head       | (pop_lane[l] ? lane_word[l][31:19] : '0);
      pick_head_macro = pick_head_macro | (pop_lane[l] ? lane_head_macro[l] : '0);
      pop_zero        = pop_zero        | (pop_lane[l] && lane_zero[l]);
      pop_one         = pop_one         | (pop_lane[l] && lane_one[l]);
    end
  end

  assign pick_emptied = pop_one;
  assign pick_chain   = pick_pop && !pop_one && !pop_zero;

  // Ingest results
  logic [LANES-1:0] ingest_lane;
  logic             ingest_held;
  logic             ingest_zero;
  logic             ingest_top;

  assign ingest_lane = pick_ingest ? lane_select : '0;
  assign ingest_held = pick_ingest && hit_any;

  always_comb begin
    pick_tail       = ingest_held ? held_copy[18:6] : '0;
    pick_tail_macro = ingest_held ? held_tail_macro : '0;
    ingest_zero     = ingest_held && held_zero;
    ingest_top      = ingest_held && held_top;
    for (int l = 0; l < LANES; l++) begin
      pick_tail       = pick_tail       | (ingest_lane[l] ? lane_word[l][18:6] : '0);
      pick_tail_macro = pick_tail_macro | (ingest_lane[l] ? lane_tail_macro[l] : '0);
      ingest_zero     = ingest_zero     | (ingest_lane[l] && lane_zero[l]);
      ingest_top      = ingest_top      | (ingest_lane[l] && lane_top[l]);
    end
  end

  assign pick_set    = ingest_zero;
  assign pick_full   = ingest_top;
  assign pick_append = pick_ingest && !ingest_top && !ingest_zero;
  assign pick_flow   = pick_ingest ? o_flow : '0;

  // New bucket
  logic [31:0] bucket_new;
  logic        keep_pending;
  logic        modify;

  always_comb begin
    bucket_new   = {bucket_head, bucket_tail, bucket_count};
    keep_pending = bucket_pending;
    modify       = 1'b1;
    if (o_pop) begin
      bucket_new[5:0] = bucket_count - 6'd1;
      keep_pending    = !bucket_one && !bucket_zero;
    end else if (bucket_top) begin
      modify = 1'b0;
    end else begin
      bucket_new[5:0]  = bucket_count + 6'd1;
      bucket_new[18:6] = o_flow;
      if (bucket_zero) begin
        bucket_new[31:19] = o_flow;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port schedule
  // ---------------------------------------------------------------------------

  // The macro's read data is the only copy of the other buckets of a word,
  // and any access replaces it. A changed bucket is therefore written
  // through in its pick cycle, merged into the word on the read pins, when
  // its macro has no command in that cycle. It is written even when its head
  // is pending, because the decision would otherwise wait for the count. A
  // held entry is written one cycle after a read of its word (loaded). At 4
  // banks each macro has its own port, and a command to one macro leaves the
  // other free for one write-through, read or write per cycle.
  logic [MACROS-1:0]                command_on;
  logic [MACROS-1:0]                port_free;
  logic [MACROS-1:0]                o_on;
  logic [MACROS-1:0]                load_on;
  logic [MACROS-1:0]                rmw_found;
  logic [MACROS-1:0][HELD_BITS-1:0] rmw_index;
  logic                             through;
  logic                             load_valid;
  logic [HELD_BITS-1:0]             load_index;
  logic                             write_ready;
  logic                             write_go;
  logic                             read_go;
  logic [HELD_BITS-1:0]             read_index;
  logic [HELD_BITS-1:0]             pick_index;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      command_on[m] = c_valid && macro_of(c_address[0]) == m;
      port_free[m]  = !sweep_active && !command_on[m];
      o_on[m]       = macro_of(o_address[0]) == m;
      load_on[m]    = macro_of(held_address[load_index][0]) == m;
      rmw_found[m]  = 1'b0;
      rmw_index[m]  = '0;
      for (int k = HELD_BUCKETS - 1; k >= 0; k--) begin
        if (held_valid[k] && held_dirty[k] && !held_pending[k] && held_window[k] == '0
            && macro_of(held_address[k][0]) == m) begin
          rmw_found[m] = 1'b1;
          rmw_index[m] = HELD_BITS'(k);
        end
      end
    end
  end

  always_comb begin
    read_go    = 1'b0;
    read_index = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (port_free[m] && rmw_found[m]) begin
        read_go    = 1'b1;
        read_index = rmw_index[m];
      end
    end
    through     = o_live && (port_free & o_on) != '0;
    write_ready = load_valid && held_valid[load_index] && held_dirty[load_index] && !held_pending[load_index];
    write_go    = !through && write_ready && (port_free & load_on) != '0;
    read_go     = read_go && !through && !write_go;
  end

  assign pick_index = hit_any ? hit_index : hold_index;

  // The loaded word stays on the read pins until its macro is accessed again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else if (read_go) begin
      load_valid <= 1'b1;
    end else if (sweep_active || write_go || (load_on & (command_on | (through ? o_on : '0))) != '0) begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      load_index <= read_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [ADDRESS_BITS-1:0] port_address;
  logic [LANES-1:0]        write_lane;
  logic [31:0]             write_bucket;

  always_comb begin
    port_address = held_address[read_index];
    if (through) begin
      port_address = o_address;
    end else if (write_go) begin
      port_address = held_address[load_index];
    end
    for (int l = 0; l < LANES; l++) begin
      write_lane[l] = through ? o_lane[l] : l % 8 == int'(held_class[load_index]);
    end
  end

  // Only the write-through's bucket arrives late
  assign write_bucket = through ? bucket_new : held_bucket[load_index];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [255:0] write_data;

    assign enable = sweep_active || command_on[m]
                    || ((through || write_go || read_go) && macro_of(port_address[0]) == m);
    assign write  = sweep_active || ((through || write_go) && macro_of(port_address[0]) == m);

    always_comb begin
      if (sweep_active) begin
        address = sweep_index;
      end else if (command_on[m]) begin
        address = c_address[ADDRESS_BITS-1 -: 8];
      end else begin
        address = port_address[ADDRESS_BITS-1 -: 8];
      end
    end

    // Merge into the loaded word
    always_comb begin
      for (int c = 0; c < 8; c++) begin
        write_data[32*c +: 32] = write_lane[8*m+c] ? write_bucket : macro_read[m][32*c +: 32];
      end
      if (sweep_active) begin
        write_data = '0;
      end
    end

    sram_cal u_sram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write),
      .address      (address),
      .write_data   (write_data),
      .read_data    (macro_read[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Held bucket update
  // ---------------------------------------------------------------------------

  // A squash register high while a pop's window is open restores its
  // bucket. The centre keeps every other command off that bucket until the
  // window closes, so a restore never meets a pick of the same entry.
  logic [HELD_BUCKETS-1:0] taken;
  logic [HELD_BUCKETS-1:0] filled;
  logic [HELD_BUCKETS-1:0] restore;
  logic [HELD_BUCKETS-1:0] written;

  always_comb begin
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      taken[k]   = o_live && pick_index == HELD_BITS'(k) && (hit_any || free_any);
      filled[k]  = at_fill[k] && !taken[k];
      restore[k] = provisional[k] && squash;
      written[k] = write_go && load_index == HELD_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid   <= '0;
      held_dirty   <= '0;
      held_pending <= '0;
      held_window  <= '0;
    end else begin
      for (int k = 0; k < HELD_BUCKETS; k++) begin
        logic       dirty;
        logic       pending;
        logic [1:0] window;
        dirty   = held_dirty[k];
        pending = held_pending[k];
        window  = held_window[k] - (held_window[k] != '0 ? 2'd1 : 2'd0);
        if (taken[k]) begin
          dirty   = !through && (modify || (hit[k] && held_dirty[k]));
          pending = keep_pending;
          window  = o_pop ? 2'd3 : 2'd0;
        end else if (restore[k]) begin
          dirty   = 1'b1;
          pending = 1'b0;
          window  = '0;
        end else if (filled[k]) begin
          dirty   = 1'b1;
          pending = 1'b0;
        end else if (written[k]) begin
          dirty = 1'b0;
        end
        held_valid[k]   <= (taken[k] || held_valid[k]) && (dirty || pending || window != '0);
        held_dirty[k]   <= dirty;
        held_pending[k] <= pending;
        held_window[k]  <= window;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      if (taken[k] && o_pop) begin
        held_age[k] <= '0;
      end else if (held_age[k] != 3'd7) begin
        held_age[k] <= held_age[k] + 3'd1;
      end
      if (taken[k]) begin
        held_bucket[k] <= bucket_new;
      end else if (restore[k]) begin
        held_bucket[k][5:0] <= held_bucket[k][5:0] + 6'd1;
      end else if (filled[k]) begin
        held_bucket[k][31:19] <= fill_next;
      end
      if (taken[k] && !hit_any) begin
        held_address[k] <= o_address;
        held_class[k]   <= o_class;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Full flag
  // ---------------------------------------------------------------------------

  // Counted from registers, so the commands in C and O and the ones the
  // centre may still send before it sees the flag each find a free entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b1;
    end else begin
      full <= (sweep_active && sweep_index != 8'd255)
              || int'(free_count) <= HELD_MARGIN + int'(c_valid) + int'(o_pop || o_ingest);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop_valid && ingest_valid))
        else $error("pop and ingest command in one cycle");
      assert (!(sweep_active && (pop_valid || ingest_valid)))
        else $error("command during the sweep");
      if (o_live) begin
        assert ((hit & provisional) == '0)
          else $error("pick of a bucket with a provisional pop");
        assert (hit_any || free_any)
          else $error("no free held bucket");
      end
      if (pick_pop) begin
        assert ((hit & held_pending & ~at_fill) == '0)
          else $error("pop of a pending head not at its fill");
        assert (!pop_zero)
          else $error("pop of an empty bucket");
      end
      for (int k = 0; k < HELD_BUCKETS; k++) begin
        assert (!(held_valid[k] && held_pending[k] && held_age[k] == 3'd4 && !fill_valid))
          else $error("pending head without its fill");
      end
    end
  end

endmodule
