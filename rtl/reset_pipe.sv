// -----------------------------------------------------------------------------
// reset_pipe.sv  Registered synchronous reset distribution
// -----------------------------------------------------------------------------

module reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= rst_n_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
