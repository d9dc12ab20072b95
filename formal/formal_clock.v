// -----------------------------------------------------------------------------
// formal_clock.v  Clock and first-step flag for proofs
// -----------------------------------------------------------------------------
// Plain Verilog, because read_slang has no global clock for formal runs.
module formal_clock (
  output reg clk,
  output reg first
);

  initial clk   = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

endmodule
