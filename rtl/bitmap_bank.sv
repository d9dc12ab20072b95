// -----------------------------------------------------------------------------
// bitmap_bank.sv  Bucket bitmap ports of one class pair
// -----------------------------------------------------------------------------
module bitmap_bank (
  input  logic        clk,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_index,

  input  logic        read_valid,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,

  input  logic        set_valid,
  input  logic [5:0]  set_address,
  input  logic [5:0]  set_bit,

  input  logic        write_back_valid,
  input  logic [5:0]  write_back_address,
  input  logic [63:0] write_back_data
);

  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Write port priority: sweep, set, write-back
  always_comb begin
    write_enable  = 1'b0;
    write_address = write_back_address;
    write_data    = write_back_data;
    write_mask    = '1;
    if (sweep_active) begin
      write_enable  = sweep_index[7:6] == 2'd0;
      write_address = sweep_index[5:0];
      write_data    = '0;
    end else if (set_valid) begin
      write_enable  = 1'b1;
      write_address = set_address;
      write_data    = '1;
      write_mask    = 64'd1 << set_bit;
    end else if (write_back_valid) begin
      write_enable  = 1'b1;
    end
  end

  sram_bitmap u_sram (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
