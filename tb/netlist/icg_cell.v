// -----------------------------------------------------------------------------
// icg_cell.v  Latch model of the kit clock gate
// -----------------------------------------------------------------------------
// Yosys skips this cell because its Liberty view is a state table.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
