// -----------------------------------------------------------------------------
// sync_2ff.sv  Two-flop synchronizer
// -----------------------------------------------------------------------------

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The kit flop has only QN. The first stage stores the inverse and the
  // second inverts it back, so no gate stands between the stages and the
  // first stage drives nothing but the second.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    logic first_stage_n;

    DFFHQNx1_ASAP7_75t_R first_stage (
      .CLK (clk),
      .D   (d[bit_index]),
      .QN  (first_stage_n)
    );

    DFFHQNx1_ASAP7_75t_R second_stage (
      .CLK (clk),
      .D   (first_stage_n),
      .QN  (q[bit_index])
    );
  end

endmodule
