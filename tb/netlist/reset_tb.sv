// -----------------------------------------------------------------------------
// reset_tb.sv  Four-state reset and first traffic of the netlist
// -----------------------------------------------------------------------------
`timescale 1ps/1ps

module reset_tb;

  localparam int CORE_HALF_PERIOD   = 555;
  localparam int RING_HALF_PERIOD   = 2000;
  localparam int CORE_RESET_CYCLES  = 16;
  localparam int RING_RESET_CYCLES  = 8;
  localparam int CONTROL_OUTPUTS    = 5;

  // Bounded waits in core cycles
  localparam int READY_WAIT         = 400;
  localparam int TRANSFER_WAIT      = 32;
  localparam int ANSWER_WAIT        = 100;
  localparam int GROUP_RUN_CYCLES   = 160;

  // Traffic
  localparam logic [10:0] START_SLOT    = 11'd130;
  localparam logic [10:0] GROUP_SLOT    = 11'd200;
  localparam logic [12:0] DUE_FLOW      = 13'h0abc;
  localparam logic [2:0]  DUE_CLASS     = 3'd5;
  localparam logic [19:0] DUE_HANDLE    = 20'h5a5a5;
  localparam logic [5:0]  THREAD        = 6'd17;
  localparam logic [12:0] BEYOND_FLOW   = 13'h1234;
  localparam logic [2:0]  BEYOND_CLASS  = 3'd2;
  localparam logic [19:0] BEYOND_HANDLE = 20'ha0c3f;

  // With now_slot at 130 and the reset horizon of 1023, slot 1180 is 1050
  // ahead and 998 behind, past both the horizon and the late limit of 962, so
  // it is rejected with cause 0.
  localparam logic [10:0] BEYOND_SLOT   = 11'd1180;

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

  reg  [10:0] now_slot = START_SLOT;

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
  // the reset to the end of the traffic, which leaves the two-stage reset
  // pipeline time to act.
  wire    [CONTROL_OUTPUTS-1:0] control_value;
  integer samples            [0:CONTROL_OUTPUTS-1];
  integer unknowns           [0:CONTROL_OUTPUTS-1];
  integer first_unknown      [0:CONTROL_OUTPUTS-1];
  time    first_unknown_time [0:CONTROL_OUTPUTS-1];
  integer first_one          [0:CONTROL_OUTPUTS-1];

  assign control_value = {ring_out_valid, disp_rsp_valid, disp_req_ready, rej_valid, ing_ready};

  initial begin
    for (integer index = 0; index < CONTROL_OUTPUTS; index = index + 1) begin
      samples[index] = 0;
      unknowns[index] = 0;
      first_unknown[index] = -1;
      first_unknown_time[index] = 0;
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
          first_unknown_time[output_index] = $time;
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
  // Responses and rejects
  // ===========================================================================
  // The first of each is kept for the report. rej_ready changes only while
  // rej_valid is 0, so a reject seen here is taken at the next rising edge.
  integer      responses = 0;
  integer      response_cycle = -1;
  reg   [12:0] response_flow;
  reg   [19:0] response_handle;
  reg   [2:0]  response_class;
  reg   [5:0]  response_thread;

  integer      rejects = 0;
  integer      reject_cycle = -1;
  reg   [12:0] reject_flow;
  reg   [19:0] reject_handle;
  reg   [10:0] reject_slot;
  reg   [1:0]  reject_cause;

  always @(negedge core_clk) begin
    if (core_cycle >= CORE_RESET_CYCLES && disp_rsp_valid === 1'b1) begin
      responses = responses + 1;
      if (response_cycle < 0) begin
        response_cycle  = core_cycle;
        response_flow   = disp_rsp_flow;
        response_handle = disp_rsp_handle;
        response_class  = disp_rsp_class;
        response_thread = disp_rsp_thread;
      end
    end
    if (core_cycle >= CORE_RESET_CYCLES && rej_valid === 1'b1 && rej_ready === 1'b1) begin
      rejects = rejects + 1;
      if (reject_cycle < 0) begin
        reject_cycle  = core_cycle + 1;
        reject_flow   = rej_flow;
        reject_handle = rej_handle;
        reject_slot   = rej_slot;
        reject_cause  = rej_cause;
      end
    end
  end

  // ===========================================================================
  // Traffic
  // ===========================================================================
  // Inputs change at falling edges. A transfer is taken at the next rising
  // edge when ready is 1 at the falling edge, because ready only changes at
  // rising edges. Event cycles are those rising edges, -1 when not reached.
  integer ready_cycle = -1;
  integer ingest_cycle = -1;
  integer request_cycle = -1;
  integer beyond_cycle = -1;
  integer group_cycle = -1;
  time    ready_time = 0;
  time    ingest_time = 0;
  time    request_time = 0;
  time    beyond_time = 0;
  time    group_time = 0;

  task automatic ingest(input [12:0] flow, input [2:0] class_number, input [10:0] slot,
                        input [19:0] handle, output integer cycle, output time taken_time);
    reg taken;
    begin
      ing_valid  = 1'b1;
      ing_flow   = flow;
      ing_class  = class_number;
      ing_slot   = slot;
      ing_handle = handle;
      cycle = -1;
      taken_time = 0;
      for (integer count = 0; count < TRANSFER_WAIT && cycle < 0; count = count + 1) begin
        taken = ing_ready === 1'b1;
        @(negedge core_clk);
        if (taken) begin
          cycle = core_cycle;
          taken_time = $time;
        end
      end
      ing_valid = 1'b0;
    end
  endtask

  task automatic request(input [5:0] thread, output integer cycle, output time taken_time);
    reg taken;
    begin
      disp_req_valid  = 1'b1;
      disp_req_thread = thread;
      cycle = -1;
      taken_time = 0;
      for (integer count = 0; count < TRANSFER_WAIT && cycle < 0; count = count + 1) begin
        taken = disp_req_ready === 1'b1;
        @(negedge core_clk);
        if (taken) begin
          cycle = core_cycle;
          taken_time = $time;
        end
      end
      disp_req_valid = 1'b0;
    end
  endtask

  initial begin : traffic
    integer deadline;

    // Sweep
    wait (core_cycle == CORE_RESET_CYCLES);
    @(negedge core_clk);
    deadline = core_cycle + READY_WAIT;
    while (core_cycle < deadline && !(ing_ready === 1'b1 && disp_req_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    if (ing_ready === 1'b1 && disp_req_ready === 1'b1) begin
      ready_cycle = core_cycle;
      ready_time = $time;
    end

    // Due flow, its request and an ingest beyond the horizon
    rej_ready = 1'b1;
    ingest(DUE_FLOW, DUE_CLASS, START_SLOT, DUE_HANDLE, ingest_cycle, ingest_time);
    request(THREAD, request_cycle, request_time);
    ingest(BEYOND_FLOW, BEYOND_CLASS, BEYOND_SLOT, BEYOND_HANDLE, beyond_cycle, beyond_time);

    // Response and reject
    deadline = core_cycle + ANSWER_WAIT;
    while (core_cycle < deadline && !(responses > 0 && rejects > 0)) begin
      @(negedge core_clk);
    end

    // Change of group
    now_slot = GROUP_SLOT;
    group_cycle = core_cycle + 1;
    @(negedge core_clk);
    group_time = $time;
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
    wait (group_time > 0);
    repeat (GROUP_RUN_CYCLES) @(negedge core_clk);
    @(negedge core_clk);
    for (integer index = 0; index < CONTROL_OUTPUTS; index = index + 1) begin
      $display("RESET output %0s domain %0s samples %0d unknown %0d first_unknown %0d at %0t first_one %0d",
               control_name(index), index == 4 ? "ring" : "core", samples[index], unknowns[index],
               first_unknown[index], first_unknown_time[index], first_one[index]);
    end
    $display("RESET event ready cycle %0d at %0t", ready_cycle, ready_time);
    $display("RESET event ingest cycle %0d at %0t", ingest_cycle, ingest_time);
    $display("RESET event request cycle %0d at %0t", request_cycle, request_time);
    $display("RESET event beyond cycle %0d at %0t", beyond_cycle, beyond_time);
    $display("RESET event group cycle %0d at %0t", group_cycle, group_time);
    $display("RESET response count %0d cycle %0d flow %h handle %h class %h thread %h expected %h %h %h %h",
             responses, response_cycle, response_flow, response_handle, response_class, response_thread,
             DUE_FLOW, DUE_HANDLE, DUE_CLASS, THREAD);
    $display("RESET reject count %0d cycle %0d flow %h handle %h slot %h cause %h expected %h %h %h %h",
             rejects, reject_cycle, reject_flow, reject_handle, reject_slot, reject_cause,
             BEYOND_FLOW, BEYOND_HANDLE, BEYOND_SLOT, 2'd0);
    $display("RESET final ing_ready %b rej_valid %b disp_req_ready %b disp_rsp_valid %b",
             ing_ready, rej_valid, disp_req_ready, disp_rsp_valid);
    $display("RESET data_unknown rej %0d disp_rsp %0d ring_out %0d",
             unknown_bits({rej_flow, rej_handle, rej_slot, rej_cause}, 46),
             unknown_bits({disp_rsp_flow, disp_rsp_handle, disp_rsp_class, disp_rsp_thread}, 42),
             unknown_bits({ring_out_hop, ring_out_write, ring_out_addr, ring_out_data, ring_out_status}, 47));
    $display("RESET release core %0d ring %0d", CORE_RESET_CYCLES, RING_RESET_CYCLES);
    $display("RESET wait answer %0d", ANSWER_WAIT);
    $display("RESET cycles core %0d ring %0d", core_cycle, ring_cycle);
    $display("RESET done");
    $finish;
  end

endmodule
