// -----------------------------------------------------------------------------
// reset_tb.sv  Four-state reset of the netlist with idle inputs
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module reset_tb;

  localparam int CORE_HALF_PERIOD   = 555;
  localparam int RING_HALF_PERIOD   = 2000;
  localparam int CORE_RESET_CYCLES  = 16;
  localparam int RING_RESET_CYCLES  = 8;
  localparam int CORE_RUN_CYCLES    = 400;
  localparam int CONTROL_OUTPUTS    = 5;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  reg         core_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         ring_clk = 1'b0;
  reg         ring_rst_n = 1'b0;

  reg         ing_valid = 1'b0;
  wire        ing_ready;
  reg  [12:0] ing_flow = 13'd0;
  reg  [2:0]  ing_class = 3'd0;
  reg  [10:0] ing_slot = 11'd0;
  reg  [19:0] ing_handle = 20'd0;

  wire        rej_valid;
  reg         rej_ready = 1'b0;
  wire [12:0] rej_flow;
  wire [19:0] rej_handle;
  wire [10:0] rej_slot;
  wire [1:0]  rej_cause;

  reg         disp_req_valid = 1'b0;
  wire        disp_req_ready;
  reg  [5:0]  disp_req_thread = 6'd0;
  wire        disp_rsp_valid;
  wire [12:0] disp_rsp_flow;
  wire [19:0] disp_rsp_handle;
  wire [2:0]  disp_rsp_class;
  wire [5:0]  disp_rsp_thread;

  reg  [10:0] now_slot = 11'd0;

  reg         ring_in_valid = 1'b0;
  reg  [3:0]  ring_in_hop = 4'd0;
  reg         ring_in_write = 1'b0;
  reg  [7:0]  ring_in_addr = 8'd0;
  reg  [31:0] ring_in_data = 32'd0;
  reg  [1:0]  ring_in_status = 2'd0;
  wire        ring_out_valid;
  wire [3:0]  ring_out_hop;
  wire        ring_out_write;
  wire [7:0]  ring_out_addr;
  wire [31:0] ring_out_data;
  wire [1:0]  ring_out_status;

  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  canalo_sch dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_flow        (ing_flow),
    .ing_class       (ing_class),
    .ing_slot        (ing_slot),
    .ing_handle      (ing_handle),
    .rej_valid       (rej_valid),
    .rej_ready       (rej_ready),
    .rej_flow        (rej_flow),
    .rej_handle      (rej_handle),
    .rej_slot        (rej_slot),
    .rej_cause       (rej_cause),
    .disp_req_valid  (disp_req_valid),
    .disp_req_ready  (disp_req_ready),
    .disp_req_thread (disp_req_thread),
    .disp_rsp_valid  (disp_rsp_valid),
    .disp_rsp_flow   (disp_rsp_flow),
    .disp_rsp_handle (disp_rsp_handle),
    .disp_rsp_class  (disp_rsp_class),
    .disp_rsp_thread (disp_rsp_thread),
    .now_slot        (now_slot),
    .ring_in_valid   (ring_in_valid),
    .ring_in_hop     (ring_in_hop),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_status  (ring_in_status),
    .ring_out_valid  (ring_out_valid),
    .ring_out_hop    (ring_out_hop),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_status (ring_out_status),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  always #CORE_HALF_PERIOD core_clk = !core_clk;
  always #RING_HALF_PERIOD ring_clk = !ring_clk;

  integer core_cycle = 0;
  integer ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Resets rise at a falling edge, away from the flops
  always @(negedge core_clk) begin
    if (core_cycle == CORE_RESET_CYCLES) begin
      core_rst_n <= 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle == RING_RESET_CYCLES) begin
      ring_rst_n <= 1'b1;
    end
  end

  // ===========================================================================
  // Control outputs
  // ===========================================================================
  // Sampled at the falling edge of their own clock, from the second half of
  // the reset on, which leaves the two-stage reset pipeline time to act.
  wire    [CONTROL_OUTPUTS-1:0] control_value;
  integer samples       [0:CONTROL_OUTPUTS-1];
  integer unknowns      [0:CONTROL_OUTPUTS-1];
  integer first_unknown [0:CONTROL_OUTPUTS-1];
  integer first_one     [0:CONTROL_OUTPUTS-1];

  assign control_value = {ring_out_valid, disp_rsp_valid, disp_req_ready, rej_valid, ing_ready};

  initial begin
    for (integer index = 0; index < CONTROL_OUTPUTS; index = index + 1) begin
      samples[index] = 0;
      unknowns[index] = 0;
      first_unknown[index] = -1;
      first_one[index] = -1;
    end
  end

  task automatic sample(input integer output_index, input integer cycle);
    begin
      samples[output_index] = samples[output_index] + 1;
      if (control_value[output_index] !== 1'b0 && control_value[output_index] !== 1'b1) begin
        unknowns[output_index] = unknowns[output_index] + 1;
        if (first_unknown[output_index] < 0) begin
          first_unknown[output_index] = cycle;
        end
      end
      if (control_value[output_index] === 1'b1 && first_one[output_index] < 0) begin
        first_one[output_index] = cycle;
      end
    end
  endtask

  // Cycles count rising edges from the start
  always @(negedge core_clk) begin
    if (core_cycle >= CORE_RESET_CYCLES / 2) begin
      for (integer index = 0; index < 4; index = index + 1) begin
        sample(index, core_cycle);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= RING_RESET_CYCLES / 2) begin
      sample(4, ring_cycle);
    end
  end

  // ===========================================================================
  // Report
  // ===========================================================================
  function [16*8-1:0] control_name(input integer output_index);
    case (output_index)
      0: control_name = "ing_ready";
      1: control_name = "rej_valid";
      2: control_name = "disp_req_ready";
      3: control_name = "disp_rsp_valid";
      default: control_name = "ring_out_valid";
    endcase
  endfunction

  // Data outputs may stay unknown until their first transfer, so they are
  // counted but not judged.
  function integer unknown_bits(input [255:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  initial begin
    wait (core_cycle == CORE_RESET_CYCLES + CORE_RUN_CYCLES);
    @(negedge core_clk);
    for (integer index = 0; index < CONTROL_OUTPUTS; index = index + 1) begin
      $display("RESET output %0s domain %0s samples %0d unknown %0d first_unknown %0d first_one %0d",
               control_name(index), index == 4 ? "ring" : "core", samples[index], unknowns[index],
               first_unknown[index], first_one[index]);
    end
    $display("RESET data_unknown rej %0d disp_rsp %0d ring_out %0d",
             unknown_bits({rej_flow, rej_handle, rej_slot, rej_cause}, 46),
             unknown_bits({disp_rsp_flow, disp_rsp_handle, disp_rsp_class, disp_rsp_thread}, 42),
             unknown_bits({ring_out_hop, ring_out_write, ring_out_addr, ring_out_data, ring_out_status}, 47));
    $display("RESET release core %0d ring %0d", CORE_RESET_CYCLES, RING_RESET_CYCLES);
    $display("RESET cycles core %0d ring %0d", core_cycle, ring_cycle);
    $display("RESET done");
    $finish;
  end

endmodule
