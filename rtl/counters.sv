// -----------------------------------------------------------------------------
// counters.sv  Six 32-bit event counters, cleared by write
// -----------------------------------------------------------------------------

module counters (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ev_ingest,
  input  logic        ev_dispatch,
  input  logic        ev_rej_horizon,
  input  logic        ev_rej_full,
  input  logic        ev_issue_stall,
  input  logic [3:0]  ev_overrun,
  input  logic [5:0]  clear,
  input  logic [2:0]  select,
  output logic [31:0] selected,
  output logic        selected_carry
);

  // Event registers
  logic [4:0] pulse;
  logic [3:0] overrun;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pulse   <= '0;
      overrun <= '0;
    end else begin
      pulse   <= {ev_issue_stall, ev_rej_full, ev_rej_horizon, ev_dispatch, ev_ingest};
      overrun <= ev_overrun;
    end
  end

  // Increment per counter, in register order
  logic [5:0][3:0] increment;

  assign increment[0] = {3'b000, pulse[0]};
  assign increment[1] = {3'b000, pulse[1]};
  assign increment[2] = {3'b000, pulse[2]};
  assign increment[3] = {3'b000, pulse[3]};
  assign increment[4] = overrun;
  assign increment[5] = {3'b000, pulse[4]};

  // Counter halves
  // The carry out of the low half is registered and added to the high half
  // one cycle later, so no 32-bit carry chain sits in one cycle. A clear keeps
  // the events of its own cycle.
  logic [15:0] low   [6];
  logic [15:0] high  [6];
  logic        carry [6];

  for (genvar i = 0; i < 6; i++) begin : counter
    logic [16:0] low_sum;
    logic [15:0] high_sum;

    assign low_sum  = {1'b0, low[i]} + {13'd0, increment[i]};
    assign high_sum = high[i] + {15'd0, carry[i]};

    // Clear selects last, off the carry chains
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        low[i]   <= '0;
        high[i]  <= '0;
        carry[i] <= 1'b0;
      end else if (clear[i]) begin
        low[i]   <= {12'd0, increment[i]};
        high[i]  <= '0;
        carry[i] <= 1'b0;
      end else begin
        low[i]   <= low_sum[15:0];
        high[i]  <= high_sum;
        carry[i] <= low_sum[16];
      end
    end
  end

  // Read port
  // The exact count is selected plus selected_carry at bit 16. The reader
  // adds the carry in a later cycle to keep the select path short.
  assign selected       = {high[select], low[select]};
  assign selected_carry = carry[select];

endmodule
