// -----------------------------------------------------------------------------
// cal_bank.sv  Calendar bank pipeline beside its macros
// -----------------------------------------------------------------------------
module cal_bank #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int HELD_BUCKETS   = 4,
  localparam int ADDRESS_BITS   = 11 - $clog2(CALENDAR_BANKS),
  localparam int MACROS         = 8 / CALENDAR_BANKS,
  localparam int HELD_BITS      = $clog2(HELD_BUCKETS)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    sweep_active,
  input  logic [7:0]              sweep_index,

  input  logic                    pop_valid,
  input  logic [ADDRESS_BITS-1:0] pop_address,
  input  logic [2:0]              pop_class,
  input  logic                    pop_cancel,

  input  logic                    ingest_request,
  input  logic [ADDRESS_BITS-1:0] ingest_address,
  input  logic [2:0]              ingest_class,
  input  logic [12:0]             ingest_flow,
  output logic                    ingest_block,
  output logic                    pop_hold,
  input  logic                    pop_waiting,

  input  logic                    fill_valid,
  input  logic [ADDRESS_BITS-1:0] fill_address,
  input  logic [2:0]              fill_class,
  input  logic [12:0]             fill_next,

  output logic                    full,

  output logic [5:0]              pick_count,
  output logic                    pick_last,
  output logic [12:0]             pick_head,
  output logic [12:0]             pick_tail
);

  function automatic int macro_of(input logic [ADDRESS_BITS-1:0] address);
    if (MACROS == 2) begin
      return int'(address[0]);
    end
    return 0;
  endfunction

  function automatic logic [7:0] word_of(input logic [ADDRESS_BITS-1:0] address);
    return address[ADDRESS_BITS-1 -: 8];
  endfunction

  // ---------------------------------------------------------------------------
  // Issue and operation register
  // ---------------------------------------------------------------------------

  logic                    issue_valid;
  logic [ADDRESS_BITS-1:0] issue_address;
  logic                    ingest_ready;
  logic [MACROS-1:0]       pop_macro;
  logic [MACROS-1:0]       ingest_macro;

  logic                    op_valid;
  logic                    op_pop;
  logic [ADDRESS_BITS-1:0] op_address;
  logic [2:0]              op_class;
  logic [7:0]              op_lane;
  logic [12:0]             op_flow;

  logic                    ingest_urgent;
  logic                    rmw_valid;
  logic                    rmw_first;
  logic                    rmw_start;
  logic                    rmw_needed;
  logic                    op_live;

  // The ingest side repeats this grant from the block flag and the pop
  // issue register, so the request and its grant never make a round trip.
  assign ingest_block = full || sweep_active || rmw_first || rmw_valid || pop_waiting;
  assign ingest_ready = ingest_request && !ingest_block;

  // An ingest that lost the port to a pop, or found the held buckets full,
  // turns urgent, and the find leaves this bank alone for a cycle, which
  // also gives the write-backs a quiet port. A pop that found the bank full
  // or urgent holds off new ingests for a cycle, so both sides take turns
  // when both keep coming.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_urgent <= 1'b0;
    end else begin
      ingest_urgent <= ingest_request && (pop_valid || full);
    end
  end

  // A read-modify-write that was started because the held buckets ran out
  // is not broken off by a pop. Others give way and are tried again. The
  // hold is raised from the start of the read, because a pop found in the
  // same cycle reaches the port one cycle later.
  assign pop_hold = ingest_urgent || (rmw_valid && rmw_needed) || (rmw_start && rmw_first);

  assign issue_valid   = pop_valid || ingest_ready;
  assign issue_address = pop_valid ? pop_address : ingest_address;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      pop_macro[m]    = pop_valid && macro_of(pop_address) == m;
      ingest_macro[m] = ingest_ready && macro_of(ingest_address) == m;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_valid;
    end
  end

  // A pop that the find could not confirm is cancelled in its operation
  // cycle. Only the bucket update and the write-through look at the cancel.
  // Port use and the full flag count the operation as live, which is safe.
  assign op_live = op_valid && !(op_pop && pop_cancel);

  always_ff @(posedge clk) begin
    op_pop     <= pop_valid;
    op_address <= issue_address;
    op_class   <= pop_valid ? pop_class : ingest_class;
    op_lane    <= 8'd1 << (pop_valid ? pop_class : ingest_class);
    op_flow    <= ingest_flow;
  end

  // ---------------------------------------------------------------------------
  // Held buckets
  // ---------------------------------------------------------------------------

  // A bucket is held when its pop waits for the next head from the link
  // macro, or when the port was taken at its pick. The age counts the
  // cycles since a pop left the head pending, and the fill always arrives
  // while the age is 2.
  logic [HELD_BUCKETS-1:0]                   held_valid;
  logic [HELD_BUCKETS-1:0][ADDRESS_BITS-1:0] held_address;
  logic [HELD_BUCKETS-1:0][2:0]              held_class;
  logic [HELD_BUCKETS-1:0][31:0]             held_bucket;
  logic [HELD_BUCKETS-1:0]                   held_pending;
  logic [HELD_BUCKETS-1:0][1:0]              held_age;

  logic [HELD_BUCKETS-1:0]    hit;
  logic [HELD_BUCKETS-1:0]    filled;
  logic [$clog2(HELD_BUCKETS+1)-1:0] free_count;

  always_comb begin
    free_count = '0;
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      hit[k]     = held_valid[k] && held_address[k] == op_address && held_class[k] == op_class;
      filled[k]  = fill_valid && held_valid[k] && held_pending[k] && held_age[k] == 2'd2
                   && held_address[k] == fill_address && held_class[k] == fill_class;
      free_count = free_count + (held_valid[k] ? 1'b0 : 1'b1);
    end
  end

  // The operation in flight may still need a held bucket at its pick,
  // unless it meets one it already holds. One more entry is kept back for
  // the operation that takes the port while a newly found pop is on its
  // way from the issue register.
  assign full = free_count <= 1 || (free_count == 2 && op_valid && hit == '0);

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  logic [MACROS-1:0][255:0] macro_read;
  logic [7:0][31:0]         macro_word;
  logic [31:0]              bucket;
  logic                     pending_in;
  logic [1:0]               age_in;
  logic [12:0]              bucket_head;
  logic [12:0]              bucket_tail;
  logic [5:0]               bucket_count;
  logic                     fill_here;
  logic                     head_pending;
  logic [31:0]              bucket_new;
  logic                     keep_pending;
  logic                     modify;

  assign macro_word = macro_read[macro_of(op_address)];

  // Bucket of the operation. The held copy and the lane select are both
  // one-hot AND-OR trees, and only the macro data arrives late.
  logic [31:0] macro_bucket;
  logic [31:0] held_copy;

  always_comb begin
    macro_bucket = '0;
    for (int c = 0; c < 8; c++) begin
      macro_bucket = macro_bucket | (op_lane[c] ? macro_word[c] : '0);
    end
    held_copy  = '0;
    pending_in = 1'b0;
    age_in     = '0;
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      held_copy  = held_copy | (hit[k] ? held_bucket[k] : '0);
      pending_in = pending_in | (hit[k] && held_pending[k]);
      age_in     = age_in | (hit[k] ? held_age[k] : '0);
    end
    bucket = hit != '0 ? held_copy : macro_bucket;
  end

  assign bucket_count = bucket[5:0];
  assign bucket_tail  = bucket[18:6];
  assign fill_here    = fill_valid && fill_address == op_address && fill_class == op_class;

  always_comb begin
    bucket_head  = bucket[31:19];
    head_pending = pending_in;
    if (pending_in && age_in == 2'd2 && fill_here) begin
      bucket_head  = fill_next;
      head_pending = 1'b0;
    end
  end

  assign pick_count = bucket_count;

  // Count of one for the find's late select. Each lane is decoded before
  // the class select to shorten the path from the macro.
  logic [7:0] lane_last;

  logic held_last;

  always_comb begin
    held_last = 1'b0;
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      held_last = held_last || (hit[k] && held_bucket[k][5:0] == 6'd1);
    end
    for (int c = 0; c < 8; c++) begin
      lane_last[c] = macro_word[c][5:0] == 6'd1;
    end
    pick_last = hit != '0 ? held_last : (lane_last & op_lane) != '0;
  end
  assign pick_head  = bucket_head;
  assign pick_tail  = bucket_tail;

  always_comb begin
    bucket_new   = {bucket_head, bucket_tail, bucket_count};
    keep_pending = head_pending;
    modify       = op_live;
    if (op_pop) begin
      bucket_new[5:0] = bucket_count - 6'd1;
      keep_pending    = bucket_count != 6'd1;
    end else if (bucket_count == 6'd63) begin
      modify = 1'b0;
    end else begin
      bucket_new[5:0]  = bucket_count + 6'd1;
      bucket_new[18:6] = op_flow;
      if (bucket_count == 6'd0) begin
        bucket_new[31:19] = op_flow;
        keep_pending      = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port schedule
  // ---------------------------------------------------------------------------

  // A finished bucket is written straight back into the word it was read
  // from. When a new operation takes the port in that cycle, the bucket is
  // held and later written by a read-modify-write of its word. Every changed
  // bucket is captured in a free entry, and the late write-through decides
  // only whether that entry stays valid.
  logic                  through;
  logic                  hold_new;
  logic [HELD_BITS-1:0]  hold_index;

  logic [HELD_BITS-1:0]  rmw_index;
  logic                  rmw_write;
  logic [HELD_BITS-1:0]  rmw_candidate;

  logic through_ready;
  logic rmw_write_ready;
  logic rmw_start_ready;

  // The write-through does not wait for the bucket data, so a word that did
  // not change, or whose head is still pending, is written as well. A
  // pending bucket stays held and is written again once its head is known.
  assign through_ready = op_live && !ingest_macro[macro_of(op_address)] && !sweep_active;
  assign through       = through_ready && !pop_macro[macro_of(op_address)];

  always_comb begin
    logic found;
    found      = 1'b0;
    hold_new   = modify && hit == '0;
    hold_index = '0;
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      if (!held_valid[k] && !found) begin
        hold_index = HELD_BITS'(k);
        found      = 1'b1;
      end
    end
  end

  assign rmw_write_ready = rmw_valid && !ingest_macro[macro_of(held_address[rmw_index])] && !sweep_active;
  assign rmw_write       = rmw_write_ready && !pop_macro[macro_of(held_address[rmw_index])];

  // With one free entry left, a write-back goes ahead of a waiting ingest.
  logic rmw_found;

  always_comb begin
    rmw_found     = 1'b0;
    rmw_candidate = '0;
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      if (held_valid[k] && !held_pending[k] && !rmw_found) begin
        rmw_candidate = HELD_BITS'(k);
        rmw_found     = 1'b1;
      end
    end
  end

  assign rmw_first = rmw_found && free_count <= 1 && !rmw_valid && !op_valid && !sweep_active;

  always_comb begin
    rmw_start_ready = rmw_found && !rmw_valid && !op_valid && !ingest_ready && !sweep_active;
    rmw_start       = rmw_start_ready && !pop_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_valid <= 1'b0;
    end else begin
      rmw_valid <= rmw_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_start) begin
      rmw_index  <= rmw_candidate;
      rmw_needed <= rmw_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [255:0] write_data;
    logic [7:0]   lane_select;
    logic [31:0]  lane_data;

    // Merge one bucket into the word just read. A read-modify-write never
    // meets an operation at its pick, so the choice needs no late signal.
    always_comb begin
      lane_select = op_lane;
      lane_data   = bucket_new;
      if (!op_valid) begin
        lane_select = 8'd1 << held_class[rmw_index];
        lane_data   = held_bucket[rmw_index];
      end
      for (int c = 0; c < 8; c++) begin
        write_data[32*c +: 32] = lane_select[c] ? lane_data : macro_read[m][32*c +: 32];
      end
    end

    logic       quiet_enable;
    logic       quiet_write;
    logic [7:0] quiet_address;

    // Port use when no pop arrives
    always_comb begin
      quiet_enable  = 1'b0;
      quiet_write   = 1'b0;
      quiet_address = word_of(ingest_address);
      if (sweep_active) begin
        quiet_enable  = 1'b1;
        quiet_write   = 1'b1;
        quiet_address = sweep_index;
      end else if (ingest_macro[m]) begin
        quiet_enable = 1'b1;
      end else if (through_ready && macro_of(op_address) == m) begin
        quiet_enable  = 1'b1;
        quiet_write   = 1'b1;
        quiet_address = word_of(op_address);
      end else if (rmw_write_ready && macro_of(held_address[rmw_index]) == m) begin
        quiet_enable  = 1'b1;
        quiet_write   = 1'b1;
        quiet_address = word_of(held_address[rmw_index]);
      end else if (rmw_start_ready && macro_of(held_address[rmw_candidate]) == m) begin
        quiet_enable  = 1'b1;
        quiet_address = word_of(held_address[rmw_candidate]);
      end
    end

    assign enable  = pop_macro[m] || quiet_enable;
    assign write   = !pop_macro[m] && quiet_write;
    assign address = pop_macro[m] ? word_of(pop_address) : quiet_address;

    sram_cal u_sram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write),
      .address      (address),
      .write_data   (sweep_active ? '0 : write_data),
      .read_data    (macro_read[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Held bucket update
  // ---------------------------------------------------------------------------

  // Only the valid bits depend on the late pop, through the write-through
  // and the write-back.
  logic [HELD_BUCKETS-1:0] taken;

  always_comb begin
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      taken[k] = (hit[k] && modify) || (hold_new && hold_index == k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int k = 0; k < HELD_BUCKETS; k++) begin
        if (taken[k]) begin
          held_valid[k] <= keep_pending || !through;
        end else if (rmw_write && rmw_index == k) begin
          held_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_pending <= '0;
      held_age     <= '0;
    end else begin
      for (int k = 0; k < HELD_BUCKETS; k++) begin
        if (taken[k]) begin
          held_pending[k] <= keep_pending;
          if (op_pop) begin
            held_age[k] <= 2'd0;
          end else if (keep_pending) begin
            held_age[k] <= held_age[k] + 2'd1;
          end
        end else begin
          if (filled[k]) begin
            held_pending[k] <= 1'b0;
          end else if (held_pending[k]) begin
            held_age[k] <= held_age[k] + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      if (taken[k]) begin
        held_bucket[k] <= bucket_new;
      end else if (filled[k]) begin
        held_bucket[k][31:19] <= fill_next;
      end
      if (hold_new && hold_index == k) begin
        held_address[k] <= op_address;
        held_class[k]   <= op_class;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && op_live && op_pop) begin
      assert (bucket_count != 6'd0);
      assert (!head_pending);
    end
  end

endmodule
