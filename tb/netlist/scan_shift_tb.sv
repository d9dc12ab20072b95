// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int MAX_CYCLES   = 16384;
  localparam int MIN_COMPARED = 64;
  localparam int SHIFT_PERIOD = 10;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;

  logic        ing_valid = 1'b0;
  logic        ing_ready;
  logic [12:0] ing_flow = '0;
  logic [2:0]  ing_class = '0;
  logic [10:0] ing_slot = '0;
  logic [19:0] ing_handle = '0;

  logic        rej_valid;
  logic        rej_ready = 1'b0;
  logic [12:0] rej_flow;
  logic [19:0] rej_handle;
  logic [10:0] rej_slot;
  logic [1:0]  rej_cause;

  logic        disp_req_valid = 1'b0;
  logic        disp_req_ready;
  logic [5:0]  disp_req_thread = '0;
  logic        disp_rsp_valid;
  logic [12:0] disp_rsp_flow;
  logic [19:0] disp_rsp_handle;
  logic [2:0]  disp_rsp_class;
  logic [5:0]  disp_rsp_thread;

  logic [10:0] now_slot = '0;

  logic        ring_in_valid = 1'b0;
  logic [3:0]  ring_in_hop = '0;
  logic        ring_in_write = 1'b0;
  logic [7:0]  ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic [1:0]  ring_in_status = '0;
  logic        ring_out_valid;
  logic [3:0]  ring_out_hop;
  logic        ring_out_write;
  logic [7:0]  ring_out_addr;
  logic [31:0] ring_out_data;
  logic [1:0]  ring_out_status;

  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  canalo_sch dut (.*);

  // ===========================================================================
  // Shift
  // ===========================================================================
  // Each chain gets its own xorshift sequence, so a swapped pair of chains
  // fails as surely as a broken one.
  int                chain_length  [CHAINS];
  int                chain_inverts [CHAINS];
  int                cycles;
  logic [CHAINS-1:0] sent          [MAX_CYCLES];
  logic [CHAINS-1:0] received      [MAX_CYCLES];
  logic [31:0]       state         [CHAINS];

  initial begin
    int longest;

    // Chain lengths from the flow's report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN error no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("chain_inverts%0d=%%d", chain), chain_inverts[chain])) begin
        $display("SCAN error no inversion for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    cycles = 2 * longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN error chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_F491 + 32'h9E37_79B9 * (chain + 1);
    end

    // Input before the edge, output sampled just before the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      #(SHIFT_PERIOD / 2);
      received[cycle] = scan_out;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // ===========================================================================
  // Compare
  // ===========================================================================
  // A chain of n flops gives out at cycle t what went in at cycle t - n. The
  // delay, parity and input that fit are searched as well, to name the fault.
  function automatic int mismatches(int chain, int source, int delay, int inverts);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (received[cycle][chain] !== (sent[cycle - delay][source] ^ inverts[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_chains();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int measured;
      int measured_inverts;
      int source;
      errors = mismatches(chain, chain, chain_length[chain], chain_inverts[chain]);
      measured = -1;
      measured_inverts = -1;
      for (int delay = 1; delay <= cycles - MIN_COMPARED && measured < 0; delay++) begin
        for (int inverts = 0; inverts < 2 && measured < 0; inverts++) begin
          if (mismatches(chain, chain, delay, inverts) == 0) begin
            measured = delay;
            measured_inverts = inverts;
          end
        end
      end
      source = -1;
      for (int other = 0; other < CHAINS && measured < 0 && source < 0; other++) begin
        for (int inverts = 0; inverts < 2; inverts++) begin
          if (other != chain && mismatches(chain, other, chain_length[chain], inverts) == 0) begin
            source = other;
          end
        end
      end
      $display("SCAN chain %0d length %0d inverts %0d compared %0d mismatches %0d measured %0d measured_inverts %0d source %0d",
               chain, chain_length[chain], chain_inverts[chain], cycles - chain_length[chain],
               errors, measured, measured_inverts, source);
      if (errors != 0) begin
        failed++;
      end
    end
    $display("SCAN cycles %0d", cycles);
    $display("SCAN %s", failed == 0 ? "PASS" : "FAIL");
  endtask

endmodule
