// -----------------------------------------------------------------------------
// sram_cal_cut.v  Calendar macro as a black box for proofs
// -----------------------------------------------------------------------------
(* blackbox *)
module sram_cal (
  input          clk,
  input          enable,
  input          write_enable,
  input  [7:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);
endmodule
