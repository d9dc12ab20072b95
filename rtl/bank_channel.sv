// -----------------------------------------------------------------------------
// bank_channel.sv  Half of the calendar banks with their result registers
// -----------------------------------------------------------------------------
module bank_channel #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int FIRST_BANK     = 0,
  parameter  int HELD_BUCKETS   = 8,
  parameter  int HELD_MARGIN    = 3,
  localparam int BANK_BITS      = $clog2(CALENDAR_BANKS),
  localparam int ADDRESS_BITS   = 11 - BANK_BITS,
  localparam int HALF           = CALENDAR_BANKS / 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [HALF-1:0]         pop_valid,
  input  logic [ADDRESS_BITS-1:0] pop_address,
  input  logic [2:0]              pop_class,
  input  logic [HALF-1:0]         ingest_valid,
  input  logic [ADDRESS_BITS-1:0] ingest_address,
  input  logic [2:0]              ingest_class,
  input  logic [12:0]             ingest_flow,
  input  logic [19:0]             ingest_handle,
  input  logic                    squash,

  output logic [HALF-1:0]         full,
  output logic                    p5_pop_valid,
  output logic                    p5_emptied,
  output logic                    p5_chain,
  output logic [12:0]             p5_head,
  output logic [1:0]              p5_link_macro,
  output logic                    p5_ing_valid,
  output logic                    p5_ing_set,
  output logic                    p5_ing_full,
  output logic                    p5_new_valid,
  output logic [12:0]             p5_flow,
  output logic [19:0]             p5_handle,
  output logic [1:0]              p5_new_macro,
  output logic                    p5_tail_valid,
  output logic [12:0]             p5_tail,
  output logic [1:0]              p5_tail_macro,

  input  logic [1:0]              p7_valid,
  input  logic [1:0]              p7_chain,
  input  logic [1:0][12:0]        p7_next
);

  if (CALENDAR_BANKS != 8 && CALENDAR_BANKS != 4) begin : g_banks_check
    $error("CALENDAR_BANKS must be 8 or 4");
  end

  if (FIRST_BANK != 0 && FIRST_BANK != HALF) begin : g_first_check
    $error("FIRST_BANK must be 0 or CALENDAR_BANKS / 2");
  end

  function automatic logic [1:0] link_macro(input logic [12:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ flow[11:10] ^ {1'b0, flow[12]};
  endfunction

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // One squash copy per bank, placed with the bank's held entries
  logic [HALF-1:0] squash_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_bank <= '0;
    end else begin
      squash_bank <= {HALF{squash}};
    end
  end

  // The handle is not needed in the banks. One ingest at most is picked per
  // cycle, so one delay line beside C and O serves the whole channel.
  logic [19:0] handle_c;
  logic [19:0] handle_o;

  always_ff @(posedge clk) begin
    if (ingest_valid != '0) begin
      handle_c <= ingest_handle;
    end
    handle_o <= handle_c;
  end

  // Fill register, loaded from whichever link channel has the pop's P7
  logic        fill_valid;
  logic [12:0] fill_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= (p7_valid[0] && p7_chain[0]) || (p7_valid[1] && p7_chain[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (p7_valid[1]) begin
      fill_next <= p7_next[1];
    end else if (p7_valid[0]) begin
      fill_next <= p7_next[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [HALF-1:0]       pick_pop;
  logic [HALF-1:0]       pick_emptied;
  logic [HALF-1:0]       pick_chain;
  logic [HALF-1:0][12:0] pick_head;
  logic [HALF-1:0][1:0]  pick_head_macro;
  logic [HALF-1:0]       pick_ingest;
  logic [HALF-1:0]       pick_set;
  logic [HALF-1:0]       pick_full;
  logic [HALF-1:0]       pick_append;
  logic [HALF-1:0][12:0] pick_flow;
  logic [HALF-1:0][12:0] pick_tail;
  logic [HALF-1:0][1:0]  pick_tail_macro;

  for (genvar i = 0; i < HALF; i++) begin : g_bank
    cal_bank #(
      .CALENDAR_BANKS (CALENDAR_BANKS),
      .HELD_BUCKETS   (HELD_BUCKETS),
      .HELD_MARGIN    (HELD_MARGIN)
    ) u_cal_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .pop_valid       (pop_valid[i]),
      .pop_address     (pop_address),
      .pop_class       (pop_class),
      .ingest_valid    (ingest_valid[i]),
      .ingest_address  (ingest_address),
      .ingest_class    (ingest_class),
      .ingest_flow     (ingest_flow),
      .squash          (squash_bank[i]),
      .fill_valid      (fill_valid),
      .fill_next       (fill_next),
      .full            (full[i]),
      .pick_pop        (pick_pop[i]),
      .pick_emptied    (pick_emptied[i]),
      .pick_chain      (pick_chain[i]),
      .pick_head       (pick_head[i]),
      .pick_head_macro (pick_head_macro[i]),
      .pick_ingest     (pick_ingest[i]),
      .pick_set        (pick_set[i]),
      .pick_full       (pick_full[i]),
      .pick_append     (pick_append[i]),
      .pick_flow       (pick_flow[i]),
      .pick_tail       (pick_tail[i]),
      .pick_tail_macro (pick_tail_macro[i])
    );
  end

  // ---------------------------------------------------------------------------
  // P5 result registers
  // ---------------------------------------------------------------------------

  // Each bank drives zeros unless it picks, and the block picks at most one
  // pop and one ingest per cycle, so a plain OR merges the banks.
  logic        any_pop;
  logic        any_emptied;
  logic        any_chain;
  logic [12:0] any_head;
  logic [1:0]  any_head_macro;
  logic        any_ingest;
  logic        any_set;
  logic        any_full;
  logic        any_append;
  logic [12:0] any_flow;
  logic [12:0] any_tail;
  logic [1:0]  any_tail_macro;

  always_comb begin
    any_pop        = 1'b0;
    any_emptied    = 1'b0;
    any_chain      = 1'b0;
    any_head       = '0;
    any_head_macro = '0;
    any_ingest     = 1'b0;
    any_set        = 1'b0;
    any_full       = 1'b0;
    any_append     = 1'b0;
    any_flow       = '0;
    any_tail       = '0;
    any_tail_macro = '0;
    for (int i = 0; i < HALF; i++) begin
      any_pop        = any_pop        | pick_pop[i];
      any_emptied    = any_emptied    | pick_emptied[i];
      any_chain      = any_chain      | pick_chain[i];
      any_head       = any_head       | pick_head[i];
      any_head_macro = any_head_macro | pick_head_macro[i];
      any_ingest     = any_ingest     | pick_ingest[i];
      any_set        = any_set        | pick_set[i];
      any_full       = any_full       | pick_full[i];
      any_append     = any_append     | pick_append[i];
      any_flow       = any_flow       | pick_flow[i];
      any_tail       = any_tail       | pick_tail[i];
      any_tail_macro = any_tail_macro | pick_tail_macro[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_pop_valid  <= 1'b0;
      p5_emptied    <= 1'b0;
      p5_chain      <= 1'b0;
      p5_ing_valid  <= 1'b0;
      p5_ing_set    <= 1'b0;
      p5_ing_full   <= 1'b0;
      p5_new_valid  <= 1'b0;
      p5_tail_valid <= 1'b0;
    end else begin
      p5_pop_valid  <= any_pop;
      p5_emptied    <= any_emptied;
      p5_chain      <= any_chain;
      p5_ing_valid  <= any_ingest;
      p5_ing_set    <= any_set;
      p5_ing_full   <= any_full;
      p5_new_valid  <= any_ingest && !any_full;
      p5_tail_valid <= any_append;
    end
  end

  always_ff @(posedge clk) begin
    if (any_pop) begin
      p5_head       <= any_head;
      p5_link_macro <= any_head_macro;
    end
    if (any_ingest) begin
      p5_flow       <= any_flow;
      p5_handle     <= handle_o;
      p5_new_macro  <= link_macro(any_flow);
      p5_tail       <= any_tail;
      p5_tail_macro <= any_tail_macro;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(pop_valid))
        else $error("pop command to more than one bank");
      assert ($onehot0(ingest_valid))
        else $error("ingest command to more than one bank");
      assert ($onehot0(pick_pop))
        else $error("more than one pop picked");
      assert ($onehot0(pick_ingest))
        else $error("more than one ingest picked");
      assert (!(p7_valid[0] && p7_valid[1]))
        else $error("P7 valid in both link channels");
    end
  end

endmodule
