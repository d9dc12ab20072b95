// -----------------------------------------------------------------------------
// bench_cells.sv  Kit cell models for the own bench builds
// -----------------------------------------------------------------------------
module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK) state <= D;

  assign QN = ~state;

endmodule

// The latch is written as always_latch, as in the sign-off bench's models.
// Written as a plain always block, it let the simulator order the gated
// flops wrongly, and the select then broke the ranking in some runs.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
