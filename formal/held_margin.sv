// -----------------------------------------------------------------------------
// held_margin.sv  Held bucket margin of one calendar bank
// -----------------------------------------------------------------------------
module held_margin #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int HELD_BUCKETS   = 8,
  parameter  int HELD_MARGIN    = 3,
  parameter  bit AFTER_SWEEP    = 1'b0,
  localparam int ADDRESS_BITS   = 11 - $clog2(CALENDAR_BANKS)
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    pop_issue,
  input logic                    ingest_issue,
  input logic [ADDRESS_BITS-1:0] pop_address,
  input logic [2:0]              pop_class,
  input logic [ADDRESS_BITS-1:0] ingest_address,
  input logic [2:0]              ingest_class,
  input logic [12:0]             ingest_flow,
  input logic                    squash,
  input logic                    fill_valid,
  input logic [12:0]             fill_next
);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // ===========================================================================
  // Centre
  // ===========================================================================
  // The centre registers the bank's flag once more and loads its issue
  // registers (R for a pop, I for an ingest) from a decision taken on that
  // copy. Addresses, classes, flows, squash and fill are left free.
  logic full;
  logic full_c;
  logic pop_valid;
  logic ingest_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_c       <= 1'b1;
      pop_valid    <= 1'b0;
      ingest_valid <= 1'b0;
    end else begin
      full_c       <= full;
      pop_valid    <= pop_issue;
      ingest_valid <= ingest_issue;
    end
  end

  // Rules of the centre. The find and the skid head never take one bank in
  // the same cycle, and both issue only on a low copy of the flag.
  always_comb begin
    assume (!(pop_issue && ingest_issue));
    assume (!(pop_issue || ingest_issue) || !full_c);
  end

  // ===========================================================================
  // Bank
  // ===========================================================================
  cal_bank #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .HELD_BUCKETS   (HELD_BUCKETS),
    .HELD_MARGIN    (HELD_MARGIN)
  ) u_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .pop_valid       (pop_valid),
    .pop_address     (pop_address),
    .pop_class       (pop_class),
    .ingest_valid    (ingest_valid),
    .ingest_address  (ingest_address),
    .ingest_class    (ingest_class),
    .ingest_flow     (ingest_flow),
    .squash          (squash),
    .fill_valid      (fill_valid),
    .fill_next       (fill_next),
    .full            (full),
    .pick_pop        (),
    .pick_emptied    (),
    .pick_chain      (),
    .pick_head       (),
    .pick_head_macro (),
    .pick_ingest     (),
    .pick_set        (),
    .pick_full       (),
    .pick_append     (),
    .pick_flow       (),
    .pick_tail       (),
    .pick_tail_macro ()
  );

  // ===========================================================================
  // Properties
  // ===========================================================================
  localparam int COUNT_BITS = $clog2(HELD_BUCKETS + 4);

  logic [COUNT_BITS-1:0] held_used;
  logic [COUNT_BITS-1:0] held_claimed;
  logic                  pick;
  logic                  pick_new;
  logic                  full_previous;

  // Claims of the commands in R (or I), C and O
  always_comb begin
    held_used = '0;
    for (int k = 0; k < HELD_BUCKETS; k++) begin
      held_used = held_used + COUNT_BITS'(u_bank.held_valid[k]);
    end
    held_claimed = held_used + COUNT_BITS'(pop_valid || ingest_valid)
                   + COUNT_BITS'(u_bank.c_pop || u_bank.c_ingest)
                   + COUNT_BITS'(u_bank.o_pop || u_bank.o_ingest);
  end

  assign pick     = u_bank.o_live;
  assign pick_new = pick && !u_bank.hit_any;

  always_ff @(posedge clk) full_previous <= full;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  // Covers and counterexamples start from the state that the sweep leaves, to
  // spare the 256 cycles of the sweep. The proof starts from the reset and
  // shows that the sweep keeps the bank idle and leaves it in that state.
  logic bank_idle;
  logic sweep_previous;

  assign bank_idle = u_bank.held_valid == '0 && u_bank.held_dirty == '0 && u_bank.held_pending == '0
                     && u_bank.held_window == '0 && !u_bank.c_pop && !u_bank.c_ingest
                     && !u_bank.o_pop && !u_bank.o_ingest && !u_bank.load_valid
                     && !pop_valid && !ingest_valid && full_c;

  always_ff @(posedge clk) sweep_previous <= u_bank.sweep_active;

  always_comb begin
    if (AFTER_SWEEP) begin
      assume (rst_n);
      if (first) begin
        assume (bank_idle && !u_bank.sweep_active && !full);
      end
    end else if (first) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (!AFTER_SWEEP && !first && rst_n) begin
      sweep_quiet:    assert (!u_bank.sweep_active || (bank_idle && full));
      sweep_end_idle: assert (!(sweep_previous && !u_bank.sweep_active) || (bank_idle && !full));
    end
  end

  // ---------------------------------------------------------------------------
  // Margin
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!first && rst_n) begin
      pick_finds_entry:   assert (!pick || u_bank.hit_any || u_bank.free_any);
      claims_within_held: assert (held_claimed <= COUNT_BITS'(HELD_BUCKETS));
    end
  end

  // Flag raised after the sweep, last free entry taken
  always_comb begin
    if (!first && rst_n) begin
      full_raised: cover (full && !full_previous && !u_bank.sweep_active);
      last_entry:  cover (pick_new && u_bank.free_count == 1);
    end
  end

endmodule
