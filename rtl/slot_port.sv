// -----------------------------------------------------------------------------
// slot_port.sv  Current slot input register
// -----------------------------------------------------------------------------
module slot_port (
  input  logic        clk,
  input  logic [10:0] now_slot,
  output logic [10:0] now_q
);

  always_ff @(posedge clk) begin
    now_q <= now_slot;
  end

endmodule
