// -----------------------------------------------------------------------------
// canalo_sch_tb.sv  Self-checking top-level testbench of canalo_sch
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module canalo_sch_tb;

  import canalo_sch_tb_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        ing_valid = 1'b0;
  logic        ing_ready;
  logic [12:0] ing_flow = '0;
  logic [2:0]  ing_class = '0;
  logic [10:0] ing_slot = '0;
  logic [19:0] ing_handle = '0;

  logic        rej_valid;
  logic        rej_ready = 1'b1;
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

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The bank-count builds of tb/bench.mk define BENCH_BANKS. The sign-off
  // bench leaves it undefined and runs the design as delivered.
`ifdef BENCH_BANKS
  canalo_sch #(
    .CALENDAR_BANKS (`BENCH_BANKS)
  ) dut (.*);
`else
  canalo_sch dut (.*);
`endif

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real core_period_ns = 1.111;

  // The ring clock starts at an odd offset so that its edges drift against
  // the core clock instead of repeating one phase.
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS  = 0.293;

  // Test sequences change inputs this long after an edge. The simulator lets
  // the design see a non-blocking write made by a resumed task at the same
  // edge, so tasks never drive ports right at the edge.
  localparam real DRIVE_DELAY_NS = 0.1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // A test may stretch one low phase of the ring clock to move the later
  // ring edges against the core clock.
  longint ring_stretch_ps = 0;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch_ps > 0) begin
        #(real'(ring_stretch_ps) / 1000.0);
        ring_stretch_ps = 0;
      end
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================
  typedef struct {
    int flow;
    int class_number;
    int slot;
    int flow_handle;
  } ingest_t;

  typedef struct {
    int     thread;
    longint at_edge;
  } request_t;

  typedef struct packed {
    int flow;
    int flow_handle;
    int slot;
    int cause;
  } reject_t;

  calendar_model model = new();

  longint   edge_count = 0;
  int       now_value = 0;
  int       now_step_period = 0;
  int       horizon_model = HORIZON_DEFAULT;

  // Flow pool and bucket reservations
  int       free_flows[$];
  bit       flow_in_use [FLOWS];
  bit       reuse_recent = 1'b0;
  int       bucket_pending [BUCKETS];

  // Ingest driver
  ingest_t  ingest_queue[$];
  ingest_t  ingest_current;
  bit       ingest_active = 1'b0;
  int       ingest_percent = 100;
  bit       ingest_even_only = 1'b0;

  // Request driver
  request_t outstanding[$];
  bit       thread_busy [THREADS];
  bit       request_active = 1'b0;
  int       request_thread = 0;
  int       request_percent = 0;
  int       request_credits = -1;
  bit       request_matched = 1'b0;
  int       planned_threads[$];

  // Responses
  longint   responses = 0;
  longint   response_edges[$];
  int       last_latency = -1;
  int       worst_latency = -1;

  // Rejects
  reject_t  expected_rejects[$];
  int       reject_ready_percent = 100;
  bit       reject_held = 1'b0;
  reject_t  reject_seen;

  // Counters as the registers should hold them
  longint   count_ingest = 0;
  longint   count_dispatch = 0;
  longint   count_rej_horizon = 0;
  longint   count_rej_full = 0;

  // Core reset tracking
  bit       core_reset_seen = 1'b0;
  bit       core_in_reset = 1'b1;
  realtime  core_reset_start = 0.0;
  realtime  core_reset_end = 0.0;
  longint   release_edge = -1;
  longint   ingest_ready_edge = -1;
  longint   request_ready_edge = -1;
  int       horizon_before_reset = HORIZON_DEFAULT;
  bit       ingest_ready_with_valid = 1'b0;
  bit       request_ready_with_valid = 1'b0;
  int       ready_rise_first = -1;
  int       ready_rise_worst = -1;

  // Handshake history for the directed cases
  longint   ingests = 0;
  longint   last_ingest_edge = -1;
  longint   ingest_edges[$];
  longint   request_edges[$];
  int       response_flows[$];

  initial begin
    for (int flow = 0; flow < FLOWS; flow++) begin
      free_flows.push_back(flow);
      flow_in_use[flow] = 1'b0;
    end
    foreach (bucket_pending[bucket]) bucket_pending[bucket] = 0;
    foreach (thread_busy[thread]) thread_busy[thread] = 1'b0;
  end

  // ===========================================================================
  // Run control
  // ===========================================================================
  string  test_name = "workload";
  int     seed = 1;
  longint watchdog_ns = 100000;

  bit failed = 1'b0;
  bit trace  = 1'b0;

  // A rate shortfall that should not cut the run short is kept here and
  // reported by finish_pass after the drain. It goes before the signature,
  // which a design that misses a rate also fails.
  string deferred_failure = "";

  // ---------------------------------------------------------------------------
  // Timing signature
  // ---------------------------------------------------------------------------
  // Every ingest, response and reject handshake folds its edge into one
  // value per run, which at 4 and at 8 banks must match the table. The values
  // are a regression golden taken from the RTL with registered crossings
  // (9-cycle latency) and not an independent expectation, because the cycle
  // model cannot give this timing. They catch faults that only slow the
  // design down. A deliberate change of the RTL's timing must take the new
  // values that the runs print.
  longint unsigned timing_signature = 0;
  longint unsigned expected_signatures [string];

  initial begin
    expected_signatures["workload@4"]      = 64'h06c12f1d469051bf;
    expected_signatures["latency@4"]       = 64'hcc08d3f95a07bedf;
    expected_signatures["core_reset@4"]    = 64'h0b84648c31525562;
    expected_signatures["ring_reset@4"]    = 64'h544bee013c9c52c5;
    expected_signatures["limits@4"]        = 64'h1daaede28a9aa129;
    expected_signatures["wrap@4"]          = 64'hdd6014bb253a841c;
    expected_signatures["same_bucket@4"]   = 64'hcc16c228047fe079;
    expected_signatures["collide@4"]       = 64'h43d4fb12f106522f;
    expected_signatures["sparse@4"]        = 64'h7300220f6c7339ea;
    expected_signatures["random,seed=1@4"] = 64'he10857ee4aa7bb83;
    expected_signatures["random,seed=2@4"] = 64'hf8428dc211c8a53f;
    expected_signatures["random,seed=3@4"] = 64'hb25bcbaa189dc549;

    expected_signatures["workload@8"]      = 64'h78ac3513d7b25c0a;
    expected_signatures["latency@8"]       = 64'h3560a1004d3d1bba;
    expected_signatures["core_reset@8"]    = 64'h363570857e3b5493;
    expected_signatures["ring_reset@8"]    = 64'ha3bc2cbeb30c98b4;
    expected_signatures["limits@8"]        = 64'h3b9f61ca8eedf468;
    expected_signatures["wrap@8"]          = 64'h97d0b6bc49e70a85;
    expected_signatures["same_bucket@8"]   = 64'h7bb5d0b0617b8716;
    expected_signatures["collide@8"]       = 64'h284ce17cc9c79ae7;
    expected_signatures["sparse@8"]        = 64'hcc3b53f27297be1d;
    expected_signatures["random,seed=1@8"] = 64'h8648457b24c3de6d;
    expected_signatures["random,seed=2@8"] = 64'h99d3c55dce19e41f;
    expected_signatures["random,seed=3@8"] = 64'h438ab92e5686d56e;
  end

  function automatic void sign(int code);
    timing_signature = timing_signature * 64'd1_000_003 + longint'(edge_count) * 4 + longint'(code);
  endfunction

  function automatic void check_signature();
    string run;
    string key;
    run = test_name == "random" ? $sformatf("random,seed=%0d", seed) : test_name;
    note($sformatf("timing signature of %s at %0d banks: 64'h%016h", run, calendar_banks, timing_signature));
    key = $sformatf("%s@%0d", run, calendar_banks);
    if (!expected_signatures.exists(key)) begin
      note($sformatf("no expected signature for %s at %0d banks, so it was not compared", run, calendar_banks));
      return;
    end
    if (timing_signature != expected_signatures[key])
      fail($sformatf("timing signature 64'h%016h, expected 64'h%016h: a handshake moved by at least one cycle",
                     timing_signature, expected_signatures[key]));
  endfunction

  // $finish takes effect at the end of the time step, so later checks in
  // that step stay quiet once a failure is printed.
  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, reason, edge_count, $realtime);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  // ===========================================================================
  // Flow pool
  // ===========================================================================
  function automatic int allocate_flow();
    int flow;
    if (free_flows.size() == 0) fail("bench ran out of free flow numbers");
    flow = free_flows.pop_front();
    flow_in_use[flow] = 1'b1;
    return flow;
  endfunction

  function automatic void release_flow(int flow);
    if (!flow_in_use[flow]) fail($sformatf("flow %0d released twice", flow));
    flow_in_use[flow] = 1'b0;
    if (reuse_recent) free_flows.push_front(flow);
    else free_flows.push_back(flow);
  endfunction

  function automatic int allocate_random_flow();
    int index;
    int flow;
    if (free_flows.size() == 0) fail("bench ran out of free flow numbers");
    index = int'($urandom_range(free_flows.size() - 1, 0));
    flow  = free_flows[index];
    free_flows.delete(index);
    flow_in_use[flow] = 1'b1;
    return flow;
  endfunction

  function automatic void claim_flow(int flow);
    if (flow_in_use[flow]) fail($sformatf("flow %0d claimed while in use", flow));
    foreach (free_flows[index]) begin
      if (free_flows[index] == flow) begin
        free_flows.delete(index);
        break;
      end
    end
    flow_in_use[flow] = 1'b1;
  endfunction

  function automatic void queue_flow(int flow, int class_number, int slot);
    ingest_t item;
    item.flow         = flow;
    item.class_number = class_number;
    item.slot         = wrap_slot(slot);
    item.flow_handle  = int'($urandom_range(32'hF_FFFF, 0));
    bucket_pending[model.bucket_index(class_number, item.slot)]++;
    ingest_queue.push_back(item);
  endfunction

  function automatic int push_ingest(int class_number, int slot);
    int flow;
    flow = allocate_flow();
    queue_flow(flow, class_number, slot);
    return flow;
  endfunction

  // ===========================================================================
  // Core edge: sample, check, drive
  // ===========================================================================
  bit rst_previous = 1'b0;
  bit core_reset_done_once = 1'b0;
  bit ingest_taken;
  bit request_taken;

  always @(posedge core_clk) begin
    edge_count++;
    model.record_now(edge_count, int'(now_slot));
    ingest_taken  = 1'b0;
    request_taken = 1'b0;

    check_quiet_outputs();
    watch_full_rate();

    // Outputs mean nothing until the first reset has acted
    if (release_edge >= 0 || core_reset_done_once) begin
      take_response();
      take_reject();
    end
    if (core_rst_n) begin
      take_ingest();
      take_request();
      check_starvation();
      check_ready_flags();
    end else begin
      apply_core_reset();
    end
    rst_previous = !core_rst_n;

    drive_ingest();
    drive_request();
    drive_reject_ready();
    drive_now();
  end

  // ---------------------------------------------------------------------------
  // Reset behaviour at the ports
  // ---------------------------------------------------------------------------
  // The first few edges after power-up are not judged, because the reset
  // may still be on its way through the design from an unknown state.
  function automatic void check_quiet_outputs();
    if (rst_previous && edge_count > 4) begin
      if (ing_ready || disp_req_ready || rej_valid || disp_rsp_valid)
        fail($sformatf("outputs active during core reset (ing_ready %0b disp_req_ready %0b rej_valid %0b disp_rsp_valid %0b)",
                       ing_ready, disp_req_ready, rej_valid, disp_rsp_valid));
    end
    if (core_rst_n && rst_previous) begin
      core_reset_done_once = 1'b1;
      release_edge       = edge_count;
      core_reset_end     = $realtime;
      core_in_reset      = 1'b0;
      ingest_ready_edge  = -1;
      request_ready_edge = -1;
    end
    // Each ready is counted from the release edge to the first edge that
    // samples it at 1, which is the first edge that can take a transfer.
    if (core_rst_n && release_edge >= 0) begin
      if (ing_ready && ingest_ready_edge < 0) begin
        ingest_ready_edge       = edge_count;
        ingest_ready_with_valid = ing_valid;
        ready_rise_seen(edge_count - release_edge, "ing_ready");
      end
      if (disp_req_ready && request_ready_edge < 0) begin
        request_ready_edge       = edge_count;
        request_ready_with_valid = disp_req_valid;
        ready_rise_seen(edge_count - release_edge, "disp_req_ready");
      end
      if ((ingest_ready_edge < 0 || request_ready_edge < 0) && edge_count > release_edge + longint'(READY_RISE_LAST))
        fail($sformatf("%s still 0 %0d cycles after core reset", ingest_ready_edge < 0 ? "ing_ready" : "disp_req_ready",
                       edge_count - release_edge));
    end
  endfunction

  function automatic void ready_rise_seen(longint rise, string port);
    if (rise < longint'(SWEEP_CYCLES))
      fail($sformatf("%s rose %0d cycles after core reset, before the sweep could end", port, rise));
    if (rise > longint'(ready_rise_worst)) ready_rise_worst = int'(rise);
    if (ready_rise_first < 0 || rise < longint'(ready_rise_first)) ready_rise_first = int'(rise);
  endfunction

  // ---------------------------------------------------------------------------
  // Ready flags between resets
  // ---------------------------------------------------------------------------
  // A request credit comes back when its request is bound, before the
  // response leaves, so a request answered in the last few edges may still
  // hold one. Once the whole pool has come back after the sweep, ready may
  // be 0 only while that many requests are held.
  localparam int CREDIT_LAG = 4;

  // An ingest resolves well within the visibility bound, so a port that has
  // taken no ingest for this long and has every reject delivered holds all
  // its credits.
  localparam int INGEST_IDLE = 64;

  function automatic void check_ready_flags();
    int held;
    if (!core_rst_n || rst_previous || release_edge < 0) return;
    if (request_ready_edge >= 0 && edge_count > request_ready_edge + longint'(REQUEST_CREDITS + 16) && !disp_req_ready) begin
      held = outstanding.size();
      for (int index = response_edges.size() - 1; index >= 0; index--) begin
        if (response_edges[index] <= edge_count - longint'(CREDIT_LAG)) break;
        held++;
      end
      if (held < REQUEST_CREDITS)
        fail($sformatf("disp_req_ready 0 with %0d requests held, fewer than the %0d credits", held, REQUEST_CREDITS));
    end
    if (ingest_ready_edge >= 0 && edge_count > ingest_ready_edge + longint'(INGEST_IDLE) && !ing_ready
        && edge_count > last_ingest_edge + longint'(INGEST_IDLE) && expected_rejects.size() == 0 && !reject_held)
      fail($sformatf("ing_ready 0 with no ingest taken for %0d cycles and no reject waiting", edge_count - last_ingest_edge));
  endfunction

  function automatic void apply_core_reset();
    int flow;
    if (!core_in_reset || !core_reset_seen) begin
      core_reset_start     = $realtime;
      core_reset_seen      = 1'b1;
      horizon_before_reset = horizon_model;
    end
    core_in_reset = 1'b1;
    release_edge  = -1;

    // Calendar swept, requests and rejects dropped
    for (flow = 0; flow < FLOWS; flow++)
      if (model.bucket_of[flow] >= 0) release_flow(flow);
    model.clear();
    foreach (expected_rejects[index]) release_flow(expected_rejects[index].flow);
    expected_rejects.delete();
    foreach (outstanding[index]) thread_busy[outstanding[index].thread] = 1'b0;
    outstanding.delete();
    reject_held = 1'b0;

    // Configuration and counters to defaults
    horizon_model           = HORIZON_DEFAULT;
    count_ingest            = 0;
    count_dispatch          = 0;
    count_rej_horizon       = 0;
    count_rej_full          = 0;
    model.overruns          = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------
  function automatic void take_ingest();
    slot_kind_e kind;
    reject_t    reject;
    int         now;
    if (!(ing_valid && ing_ready)) return;
    if (!ingest_active) fail("ingest taken while the bench offered none");
    ingest_taken = 1'b1;
    sign(0);
    ingests++;
    last_ingest_edge = edge_count;
    ingest_edges.push_back(edge_count);
    if (ingest_edges.size() > 1024) void'(ingest_edges.pop_front());
    now = int'(now_slot);
    bucket_pending[model.bucket_index(ingest_current.class_number, ingest_current.slot)]--;
    kind = classify(ingest_current.slot, now, horizon_model);
    if (trace)
      note($sformatf("ingest flow %0d class %0d slot %0d at now_slot %0d", ingest_current.flow,
                     ingest_current.class_number, ingest_current.slot, now));
    reject.flow        = ingest_current.flow;
    reject.flow_handle = ingest_current.flow_handle;
    reject.slot        = ingest_current.slot;
    if (kind == KIND_REJECT) begin
      reject.cause = CAUSE_HORIZON;
      expected_rejects.push_back(reject);
    end else if (!model.append(ingest_current.class_number, ingest_current.slot,
                               ingest_current.flow, ingest_current.flow_handle, edge_count)) begin
      reject.cause = CAUSE_FULL;
      expected_rejects.push_back(reject);
    end else begin
      count_ingest++;
    end
  endfunction

  function automatic void drive_ingest();
    bit offer;
    if (ingest_taken) ingest_active = 1'b0;
    offer = ingest_queue.size() > 0 && int'($urandom_range(99, 0)) < ingest_percent;
    if (ingest_even_only && edge_count[0]) offer = 1'b0;
    if (!ingest_active && offer) begin
      ingest_current = ingest_queue.pop_front();
      ingest_active  = 1'b1;
    end
    ing_valid  <= ingest_active;
    ing_flow   <= 13'(ingest_current.flow);
    ing_class  <= 3'(ingest_current.class_number);
    ing_slot   <= 11'(ingest_current.slot);
    ing_handle <= 20'(ingest_current.flow_handle);
  endfunction

  // ---------------------------------------------------------------------------
  // Rejects
  // ---------------------------------------------------------------------------
  function automatic void take_reject();
    reject_t seen;
    reject_t expected;
    seen.flow        = int'(rej_flow);
    seen.flow_handle = int'(rej_handle);
    seen.slot        = int'(rej_slot);
    seen.cause       = int'(rej_cause);
    if (reject_held && !rst_previous) begin
      if (!rej_valid || seen != reject_seen)
        fail("reject port changed while valid and not taken");
    end
    reject_held = 1'b0;
    if (!rej_valid) return;
    if (!rej_ready) begin
      reject_held = 1'b1;
      reject_seen = seen;
      return;
    end
    sign(2);
    if (trace) note($sformatf("reject flow %0d cause %0d", seen.flow, seen.cause));
    if (expected_rejects.size() == 0)
      fail($sformatf("unexpected reject: flow %0d slot %0d cause %0d", seen.flow, seen.slot, seen.cause));
    expected = expected_rejects.pop_front();
    if (seen != expected)
      fail($sformatf("reject flow %0d handle 0x%05h slot %0d cause %0d, expected flow %0d handle 0x%05h slot %0d cause %0d",
                     seen.flow, seen.flow_handle, seen.slot, seen.cause,
                     expected.flow, expected.flow_handle, expected.slot, expected.cause));
    if (seen.cause == CAUSE_HORIZON) count_rej_horizon++;
    else count_rej_full++;
    release_flow(seen.flow);
  endfunction

  function automatic void drive_reject_ready();
    rej_ready <= int'($urandom_range(99, 0)) < reject_ready_percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Dispatch requests and responses
  // ---------------------------------------------------------------------------
  function automatic void take_request();
    request_t request;
    if (!(disp_req_valid && disp_req_ready)) return;
    if (!request_active) fail("request taken while the bench offered none");
    request_taken  = 1'b1;
    if (trace) note($sformatf("request thread %0d", request_thread));
    request.thread = request_thread;
    request.at_edge = edge_count;
    outstanding.push_back(request);
    request_edges.push_back(edge_count);
    if (request_edges.size() > 1024) void'(request_edges.pop_front());
  endfunction

  function automatic void take_response();
    request_t request;
    string    problem;
    if (!disp_rsp_valid) return;
    if (outstanding.size() == 0)
      fail($sformatf("response for thread %0d flow %0d with no request waiting", disp_rsp_thread, disp_rsp_flow));
    request = outstanding.pop_front();
    sign(1);
    if (trace)
      note($sformatf("response thread %0d flow %0d class %0d, request taken at %0d", disp_rsp_thread, disp_rsp_flow,
                     disp_rsp_class, request.at_edge));
    if (int'(disp_rsp_thread) != request.thread)
      fail($sformatf("response for thread %0d, but the oldest request is from thread %0d", disp_rsp_thread, request.thread));
    // The response left at the previous edge, which is the edge that the
    // visibility bound counts to.
    problem = model.take_response(int'(disp_rsp_flow), int'(disp_rsp_class), int'(disp_rsp_handle), edge_count - 1);
    if (problem != "") fail(problem);
    thread_busy[request.thread] = 1'b0;
    release_flow(int'(disp_rsp_flow));
    last_latency = int'(edge_count - request.at_edge - 1);
    responses++;
    count_dispatch++;
    response_edges.push_back(edge_count);
    if (response_edges.size() > 8192) void'(response_edges.pop_front());
    response_flows.push_back(int'(disp_rsp_flow));
    if (response_flows.size() > 1024) void'(response_flows.pop_front());
  endfunction

  function automatic void drive_request();
    int start;
    int thread;
    if (request_taken) request_active = 1'b0;
    if (!request_active && planned_threads.size() > 0) begin
      request_thread = planned_threads.pop_front();
      if (thread_busy[request_thread]) fail($sformatf("planned request from busy thread %0d", request_thread));
      thread_busy[request_thread] = 1'b1;
      request_active = 1'b1;
    end
    if (request_matched && outstanding.size() + int'(request_active) >= model.flows_held) begin
      disp_req_valid  <= request_active;
      disp_req_thread <= 6'(request_thread);
      return;
    end
    if (!request_active && request_credits != 0 && int'($urandom_range(99, 0)) < request_percent) begin
      start = int'($urandom_range(THREADS - 1, 0));
      for (int step = 0; step < THREADS; step++) begin
        thread = (start + step) % THREADS;
        if (!thread_busy[thread]) begin
          thread_busy[thread] = 1'b1;
          request_thread      = thread;
          request_active      = 1'b1;
          if (request_credits > 0) request_credits--;
          break;
        end
      end
    end
    disp_req_valid  <= request_active;
    disp_req_thread <= 6'(request_thread);
  endfunction

  // A request may wait forever while nothing is due, but responses must keep
  // coming while a due flow has been visible for the whole gap.
  function automatic void check_starvation();
    longint waiting_since;
    if (outstanding.size() == 0 || edge_count % 16 != 0) return;
    waiting_since = outstanding[0].at_edge;
    if (response_edges.size() > 0 && response_edges[response_edges.size() - 1] > waiting_since)
      waiting_since = response_edges[response_edges.size() - 1];
    if (edge_count - waiting_since < 200) return;
    if (!model.history_covers(edge_count - 160, 0)) return;
    for (longint back = edge_count - 160; back <= edge_count; back += 40)
      if (!model.any_visible(back)) return;
    fail($sformatf("no response for %0d cycles with requests waiting and due flows visible", edge_count - waiting_since));
  endfunction

  // ---------------------------------------------------------------------------
  // Current slot
  // ---------------------------------------------------------------------------
  function automatic void drive_now();
    if (now_step_period > 0 && edge_count % longint'(now_step_period) == 0) now_value = wrap_slot(now_value + 1);
    now_slot <= 11'(now_value);
  endfunction

  // ===========================================================================
  // Register ring
  // ===========================================================================
  typedef struct packed {
    logic        valid;
    logic [3:0]  hop;
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [1:0]  status;
  } frame_t;

  // Core reset can make the node answer error for a while after it ends: the
  // indication is held 16 core cycles and then crosses two ring flops.
  function automatic realtime error_tail_ns();
    return 16.0 * core_period_ns + 8.0 * RING_PERIOD_NS;
  endfunction

  frame_t   ring_previous = '0;
  bit       ring_previous_reset = 1'b1;
  bit       ring_reset_acted = 1'b0;
  bit       ring_error_required = 1'b0;
  bit       ring_error_allowed = 1'b0;
  bit       read_pending = 1'b0;
  logic [7:0] read_pending_addr = '0;
  bit       abort_allowed = 1'b0;
  logic [7:0] abort_addr = '0;
  int       kept_horizon = HORIZON_DEFAULT;
  int       calendar_banks = 0;

  function automatic bit register_mapped(logic [7:0] addr);
    return addr == REG_ID || addr == REG_HORIZON || addr == REG_STATUS
           || (addr >= REG_CNT_INGEST && addr <= REG_CNT_SQUASH);
  endfunction

  always @(posedge ring_clk) begin
    if (core_in_reset && read_pending) begin
      abort_allowed = 1'b1;
      abort_addr    = read_pending_addr;
      kept_horizon  = horizon_before_reset;
    end
    if (ring_reset_acted) check_ring_output();
    if (!ring_rst_n) ring_reset_acted = 1'b1;

    // Frame captured at this edge, with the core reset state the node can know
    ring_previous       = {ring_in_valid, ring_in_hop, ring_in_write, ring_in_addr, ring_in_data, ring_in_status};
    ring_previous_reset = !ring_rst_n;
    ring_error_required = core_in_reset && core_reset_seen && ($realtime - core_reset_start >= 4.0 * RING_PERIOD_NS);
    ring_error_allowed  = core_reset_seen && (core_in_reset || $realtime <= core_reset_end + error_tail_ns());
  end

  function automatic void check_ring_output();
    frame_t expected;
    expected = ring_previous;
    if (ring_previous_reset || !ring_previous.valid) begin
      if (ring_out_valid) fail("ring_out_valid set for a frame that was not sent or arrived during ring reset");
      return;
    end
    if (!ring_out_valid) fail("ring frame lost in the node");
    if (ring_out_hop != 4'(ring_previous.hop - 1) || ring_out_write != ring_previous.write
        || ring_out_addr != ring_previous.addr)
      fail($sformatf("ring frame altered: hop %0d to %0d, addr 0x%02h to 0x%02h",
                     ring_previous.hop, ring_out_hop, ring_previous.addr, ring_out_addr));
    if (ring_previous.hop != 0 || ring_previous.status != RING_IDLE) begin
      if (ring_out_status != ring_previous.status || ring_out_data != ring_previous.data)
        fail("ring frame not addressed to the node was changed");
      return;
    end
    check_ring_answer(ring_previous, ring_out_status, ring_out_data);
  endfunction

  function automatic void check_ring_answer(frame_t frame, logic [1:0] status, logic [31:0] data);
    bit error_ok;
    error_ok = !register_mapped(frame.addr) || ring_error_allowed
               || (!frame.write && abort_allowed && frame.addr == abort_addr);
    if (status == RING_IDLE)
      fail($sformatf("ring answer left idle for addr 0x%02h", frame.addr));
    if ((!register_mapped(frame.addr) || ring_error_required) && status != RING_ERROR)
      fail($sformatf("ring %s of addr 0x%02h answered %0d, expected error",
                     frame.write ? "write" : "read", frame.addr, status));
    if (status == RING_ERROR && !error_ok)
      fail($sformatf("ring %s of addr 0x%02h answered error outside a core reset",
                     frame.write ? "write" : "read", frame.addr));
    if (!(status == RING_DONE && !frame.write) && data != frame.data)
      fail($sformatf("ring data changed on a %0d answer to addr 0x%02h", status, frame.addr));

    if (status == RING_ERROR) begin
      if (!frame.write && abort_allowed && frame.addr == abort_addr && !ring_error_allowed) abort_allowed = 1'b0;
      return;
    end

    // Held read results
    if (frame.write || frame.addr != read_pending_addr) abort_allowed = 1'b0;
    if (frame.write) begin
      if (status == RING_DONE) begin
        read_pending = 1'b0;
        register_written(frame.addr, frame.data);
      end
      return;
    end
    if (status == RING_BUSY) begin
      read_pending      = 1'b1;
      read_pending_addr = frame.addr;
      return;
    end
    read_pending = 1'b0;

    // A HORIZON read that the core finished before its reset may keep the
    // value from before the reset, once.
    if (abort_allowed && frame.addr == abort_addr && frame.addr == REG_HORIZON && data == 32'(kept_horizon)) begin
      abort_allowed = 1'b0;
      return;
    end
    if (frame.addr == abort_addr) abort_allowed = 1'b0;
    check_read_value(frame.addr, data);
  endfunction

  function automatic void register_written(logic [7:0] addr, logic [31:0] data);
    case (addr)
      REG_HORIZON:
        if (data[9:0] != 0) horizon_model = int'(data[9:0]);
      REG_CNT_INGEST:      count_ingest = 0;
      REG_CNT_DISPATCH:    count_dispatch = 0;
      REG_CNT_REJ_HORIZON: count_rej_horizon = 0;
      REG_CNT_REJ_FULL:    count_rej_full = 0;
      REG_CNT_OVERRUN:     model.overruns = 0;
      default: ;
    endcase
  endfunction

  function automatic void check_read_value(logic [7:0] addr, logic [31:0] data);
    if (addr == REG_ID) begin
      if (data != ID_BASE + 4 && data != ID_BASE + 8)
        fail($sformatf("ID reads 0x%08h", data));
      if (calendar_banks != 0 && int'(data - ID_BASE) != calendar_banks)
        fail($sformatf("ID changed from banks %0d to 0x%08h", calendar_banks, data));
      calendar_banks = int'(data - ID_BASE);
    end
    if (addr == REG_HORIZON && data != 32'(horizon_model))
      fail($sformatf("HORIZON reads %0d, expected %0d", data, horizon_model));
    if (addr == REG_STATUS) begin
      if ((data & ~STATUS_FIELDS) != 0)
        fail($sformatf("STATUS reads 0x%08h, with bits set outside its fields", data));
      if (int'(data[14:8]) > REQUEST_CREDITS)
        fail($sformatf("STATUS request occupancy %0d, above %0d", data[14:8], REQUEST_CREDITS));
      if (int'(data[21:16]) > REJECT_CAPACITY)
        fail($sformatf("STATUS reject occupancy %0d, above %0d", data[21:16], REJECT_CAPACITY));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Ring access tasks
  // ---------------------------------------------------------------------------
  longint frame_edge_ps = 0;

  // The simulator (Verilator 5.046) rounds $realtime to whole units when it
  // is used straight in an expression, so it is copied first.
  function automatic longint now_ps();
    realtime now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic ring_frame(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            input logic [3:0] hop, input int status,
                            output int answer, output logic [31:0] answer_data);
    @(posedge ring_clk);
    frame_edge_ps = now_ps();
    #(DRIVE_DELAY_NS);
    ring_in_valid  = 1'b1;
    ring_in_hop    = hop;
    ring_in_write  = write;
    ring_in_addr   = addr;
    ring_in_data   = data;
    ring_in_status = 2'(status);
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_in_valid  = 1'b0;
    ring_in_data   = 32'($urandom);
    @(posedge ring_clk);
    answer = ring_out_valid ? int'(ring_out_status) : RING_NO_FRAME;
    answer_data = ring_out_data;
    #(DRIVE_DELAY_NS);
  endtask

  task automatic ring_read(input logic [7:0] addr, output int status, output logic [31:0] value);
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_frame(1'b0, addr, 32'($urandom), 4'd0, RING_IDLE, status, value);
      if (status == RING_DONE || status == RING_ERROR) return;
    end
    fail($sformatf("ring read of 0x%02h never completed", addr));
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data, output int status);
    logic [31:0] echo;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_frame(1'b1, addr, data, 4'd0, RING_IDLE, status, echo);
      if (status == RING_DONE || status == RING_ERROR) return;
    end
    fail($sformatf("ring write of 0x%02h never completed", addr));
  endtask

  task automatic ring_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    int          status;
    logic [31:0] value;
    ring_read(addr, status, value);
    if (status != RING_DONE) fail($sformatf("%s: ring read of 0x%02h answered %0d", what, addr, status));
    if (value != expected) fail($sformatf("%s: reads %0d (0x%08h), expected %0d", what, value, value, expected));
  endtask

  task automatic ring_write_done(input logic [7:0] addr, input logic [31:0] data);
    int status;
    ring_write(addr, data, status);
    if (status != RING_DONE) fail($sformatf("ring write of 0x%02h answered %0d", addr, status));
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ===========================================================================
  // Test procedures
  // ===========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic set_now(input int value);
    cycles(1);
    now_value = wrap_slot(value);
    cycles(1);
  endtask

  // Returns just after the given edge, so that the drivers act on the next
  // one and the DUT samples their values one edge after that.
  task automatic cycles_to(input longint target);
    while (edge_count < target) cycles(1);
    if (edge_count != target) fail($sformatf("bench reached edge %0d, past the planned edge %0d", edge_count, target));
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      if (waited > SWEEP_CYCLES + 400) fail("ports never became ready after reset");
    end while (!(core_rst_n && release_edge >= 0 && ingest_ready_edge >= 0 && request_ready_edge >= 0));
  endtask

  task automatic power_up(input int core_cycles);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (6) @(posedge ring_clk);
        #(DRIVE_DELAY_NS);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(DRIVE_DELAY_NS);
        core_rst_n = 1'b1;
      end
    join
    $asserton;
  endtask

  task automatic start_run();
    int          status;
    logic [31:0] id;
    power_up(24);
    wait_ready();
    ring_read(REG_ID, status, id);
    if (status != RING_DONE) fail($sformatf("ID read after start answered %0d", status));
    calendar_banks = int'(id - ID_BASE);
`ifdef BENCH_BANKS
    if (calendar_banks != `BENCH_BANKS)
      fail($sformatf("ID reports %0d banks in a build for %0d", calendar_banks, `BENCH_BANKS));
`endif
  endtask

  task automatic begin_at(input int now);
    set_now(now);
    ring_write_done(REG_CNT_OVERRUN, 0);
  endtask

  task automatic wait_ingests(input int limit = 20000);
    int waited;
    waited = 0;
    while (ingest_queue.size() > 0 || ingest_active) begin
      cycles(1);
      waited++;
      if (waited > limit) fail($sformatf("ingests stalled with %0d waiting", ingest_queue.size()));
    end
  endtask

  task automatic wait_rejects(input int limit = 4000);
    int waited;
    waited = 0;
    while (expected_rejects.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > limit) fail($sformatf("%0d rejects never left the reject port", expected_rejects.size()));
    end
  endtask

  task automatic settle();
    wait_ingests();
    cycles(VISIBILITY_CYCLES + 8);
    wait_rejects();
  endtask

  task automatic wait_responses(input longint target, input int limit = 20000);
    int waited;
    waited = 0;
    while (responses < target) begin
      cycles(1);
      waited++;
      if (waited > limit) fail($sformatf("only %0d of %0d responses arrived", responses, target));
    end
  endtask

  // Serve every due flow, then move now_slot one group at a time so that
  // the rest come due, until the calendar is empty.
  task automatic drain();
    int waited;
    settle();
    request_credits = -1;
    request_percent = 100;
    request_matched = 1'b1;
    now_step_period = 0;
    for (int step = 0; step <= GROUPS + 1 && model.flows_held > 0; step++) begin
      waited = 0;
      while (model.due_flows(now_value) > 0) begin
        cycles(8);
        waited += 8;
        if (waited > 20000) fail($sformatf("%0d due flows never dispatched", model.due_flows(now_value)));
      end
      if (model.flows_held > 0) begin
        set_now(now_value + GROUP_SLOTS);
        cycles(VISIBILITY_CYCLES);
      end
    end
    if (model.flows_held > 0) fail($sformatf("%0d flows never dispatched", model.flows_held));

    // Answer the requests still waiting, so the next step starts clean
    for (int round = 0; round < 8 && (outstanding.size() > 0 || request_active); round++) begin
      cycles(4);
      for (int index = outstanding.size() + int'(request_active); index > 0; index--)
        void'(push_ingest(index % CLASSES, now_value));
      wait_ingests();
      for (int waited = 0; outstanding.size() > 0; waited++) begin
        if (waited > 2000) fail($sformatf("%0d requests never answered with flows due", outstanding.size()));
        cycles(1);
      end
    end
    if (outstanding.size() > 0 || request_active) fail("requests still waiting after the drain");
    cycles(64);
  endtask

  task automatic check_counters(input bit overruns_too);
    int          status;
    logic [31:0] value;
    ring_expect(REG_CNT_INGEST, 32'(count_ingest), "CNT_INGEST");
    ring_expect(REG_CNT_DISPATCH, 32'(count_dispatch), "CNT_DISPATCH");
    ring_expect(REG_CNT_REJ_HORIZON, 32'(count_rej_horizon), "CNT_REJ_HORIZON");
    ring_expect(REG_CNT_REJ_FULL, 32'(count_rej_full), "CNT_REJ_FULL");
    if (overruns_too) begin
      ring_expect(REG_CNT_OVERRUN, 32'(model.overruns), "CNT_OVERRUN");
    end
    ring_read(REG_CNT_SQUASH, status, value);
    if (status != RING_DONE) fail("CNT_SQUASH read failed");
    note($sformatf("counters: ingest %0d dispatch %0d reject %0d/%0d overrun %0d squash %0d",
                   count_ingest, count_dispatch, count_rej_horizon, count_rej_full, model.overruns, value));
  endtask

  task automatic finish_pass();
    if (ingest_queue.size() > 0 || ingest_active) fail("ingests left over at the end");
    if (expected_rejects.size() > 0) fail($sformatf("%0d rejects never arrived", expected_rejects.size()));
    if (deferred_failure != "") begin
      fail(deferred_failure);
      return;
    end
    check_signature();
    if (failed) return;
    note($sformatf("%s passed", test_name));
    $display("BENCH PASS");
    $finish;
  endtask

  // Random slot of the wanted kind at the current now_slot
  function automatic int pick_slot(slot_kind_e kind);
    int last_reject;
    last_reject = SLOTS - due_span(now_value);
    if (kind == KIND_REJECT && last_reject > horizon_model)
      return wrap_slot(now_value + int'($urandom_range(last_reject, horizon_model + 1)));
    if (kind == KIND_FUTURE)
      return wrap_slot(now_value + int'($urandom_range(horizon_model, 1)));
    return due_slot_at(now_value, int'($urandom_range(due_span(now_value) - 1, 0)));
  endfunction

  // At both bank counts the bank is the low slot bits, and a window starts
  // on a group boundary, so a rank keeps the bank of its slot.
  function automatic int due_slot_in_bank(int rank, int bank);
    return due_slot_at(now_value, (rank & ~(calendar_banks - 1)) | bank);
  endfunction

  function automatic void flush_ingests();
    foreach (ingest_queue[index]) begin
      bucket_pending[model.bucket_index(ingest_queue[index].class_number, ingest_queue[index].slot)]--;
      release_flow(ingest_queue[index].flow);
    end
    ingest_queue.delete();
  endfunction

  function automatic bit bucket_room(int class_number, int slot, int limit);
    int bucket;
    bucket = model.bucket_index(class_number, wrap_slot(slot));
    return model.count[bucket] + bucket_pending[bucket] < limit;
  endfunction

  // Background traffic: due, future and past-horizon ingests. Buckets are kept
  // well below 63 flows so that a full-bucket reject never depends on a pop
  // still in flight.
  localparam int TRAFFIC_BUCKET_LIMIT = 24;

  bit traffic_on = 1'b0;
  int traffic_classes = 32'hFF;

  task automatic traffic();
    int         class_number;
    int         slot;
    int         choice;
    slot_kind_e kind;
    forever begin
      cycles(1);
      if (!traffic_on || ingest_queue.size() >= 4 || free_flows.size() < 64) continue;
      class_number = int'($urandom_range(CLASSES - 1, 0));
      if (!traffic_classes[class_number]) continue;
      choice = int'($urandom_range(99, 0));
      kind   = choice < 60 ? KIND_LATE : (choice < 90 ? KIND_FUTURE : KIND_REJECT);
      slot   = pick_slot(kind);
      if (kind == KIND_LATE && $urandom_range(3, 0) == 0) slot = now_value;
      if (bucket_room(class_number, slot, TRAFFIC_BUCKET_LIMIT)) void'(push_ingest(class_number, slot));
    end
  endtask

  initial fork
    traffic();
  join_none

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Workload: one due flow per bucket, requests always waiting
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    longint start_edge;
    longint start_responses;
    int     rate;
    int     class_number;
    int     rank;
    localparam int PRELOAD = 384;
    localparam int WINDOW = 2048;

    start_run();
    $display("FIGURE calendar_banks %0d", calendar_banks);
    begin_at(20 * GROUP_SLOTS + 63);

    // Preload due buckets across every class
    for (int index = 0; index < PRELOAD; index++)
      for (class_number = 0; class_number < CLASSES; class_number++)
        void'(push_ingest(class_number, due_slot_at(now_value, (index * 5 + class_number * 3) % due_span(now_value))));
    wait_ingests();
    cycles(VISIBILITY_CYCLES + 8);

    // Requests always waiting, ingests on half the cycles
    ingest_even_only = 1'b1;
    request_percent  = 100;
    wait_responses(1);
    cycles(64);
    start_edge      = edge_count;
    start_responses = responses;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    for (int cycle = 0; cycle < WINDOW; cycle++) begin
      if (ingest_queue.size() < 2) begin
        for (int attempt = 0; attempt < 64; attempt++) begin
          class_number = int'($urandom_range(CLASSES - 1, 0));
          rank = int'($urandom_range(due_span(now_value) - 1, 0));
          if (bucket_room(class_number, due_slot_at(now_value, rank), 1)) begin
            void'(push_ingest(class_number, due_slot_at(now_value, rank)));
            break;
          end
        end
      end
      cycles(1);
    end
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    rate = int'((responses - start_responses) * 1000 / (edge_count - start_edge));
    $display("FIGURE dispatch_rate_permille %0d", rate);
    if (calendar_banks == 8 && rate < RATE_MIN_PERMILLE)
      fail($sformatf("dispatch rate %0d per mille, below %0d", rate, RATE_MIN_PERMILLE));
    if (calendar_banks == 4 && rate < RATE_MIN_4BANKS)
      fail($sformatf("dispatch rate %0d per mille at 4 banks, below %0d", rate, RATE_MIN_4BANKS));

    ingest_even_only = 1'b0;
    drain();
    full_rate();

    hot_buckets(24);
    drain();
    check_counters(1'b1);
    finish_pass();
  endtask

  // ---------------------------------------------------------------------------
  // Full rate: dispatch from the even banks, append to the odd banks
  // ---------------------------------------------------------------------------
  // A core reset with now_slot at 1023 leaves the calendar empty and the
  // whole of slots 0 to 1023 due. Ingest n of a first burst goes to the
  // future slot 1024 + n with class n mod 8, so every odd future slot holds
  // one flow. The load then puts flow i in class 7 - i / 512 and slot
  // 2i mod 1024, one flow per even bucket. Requests always wait from there,
  // and ing_valid is held at 1 again from FULL_RATE_WARMUP cycles after the
  // first FULL_RATE_RESPONSES responses. Ingest k goes to the future slot
  // 1025 + 2 * (k mod 500) with a random class, so consecutive ingests take
  // the odd banks in turn and never meet a pop, and about one in four joins
  // a bucket that already holds flows. Every edge of the window must take an
  // ingest and carry a response.
  //
  // Whether an ingest is held depends on the draw of flows and classes, so
  // the case starts over FULL_RATE_STARTS times, each from its own core reset.
  // The rates printed for the sign-off limits are the lowest of the starts.
  // A shortfall is kept in deferred_failure, because the checks after this
  // case need the run to go on.
  localparam int FULL_RATE_BURST     = 1000;
  localparam int FULL_RATE_LOAD      = 4000;
  localparam int FULL_RATE_SLOTS     = 500;
  localparam int FULL_RATE_RESPONSES = 100;
  localparam int FULL_RATE_WARMUP    = 600;
  localparam int FULL_RATE_WINDOW    = 1500;
  localparam int FULL_RATE_STARTS    = 6;

  // Window edges
  bit full_rate_watch = 1'b0;
  int full_rate_held = 0;
  int full_rate_missed = 0;
  int full_rate_idle = 0;

  // Called at every core edge before the responses are taken, so that the
  // requests still waiting include the one answered at this edge. An edge
  // at which the bench offered nothing on a port would let that port pass
  // unjudged, so it is counted apart.
  function automatic void watch_full_rate();
    if (!full_rate_watch) return;
    if (!ing_valid) full_rate_idle++;
    else if (!ing_ready) full_rate_held++;
    if (disp_rsp_valid) return;
    if (outstanding.size() > 0 || disp_req_valid) full_rate_missed++;
    else full_rate_idle++;
  endfunction

  function automatic void push_odd_future(int count);
    queue_flow(allocate_random_flow(), int'($urandom_range(CLASSES - 1, 0)), 1025 + 2 * (count % FULL_RATE_SLOTS));
  endfunction

  // Flows beyond the first in the odd future buckets
  function automatic int odd_future_joins();
    int joins;
    int held;
    joins = 0;
    for (int slot = 1025; slot < 1025 + 2 * FULL_RATE_SLOTS; slot += 2)
      for (int class_number = 0; class_number < CLASSES; class_number++) begin
        held = model.count[model.bucket_index(class_number, slot)];
        if (held > 1) joins += held - 1;
      end
    return joins;
  endfunction

  task automatic full_rate_start(output int ingest_rate, output int dispatch_rate);
    longint start_edge;
    longint start_responses;
    longint start_ingests;
    int     count;

    // Core reset at now_slot 1023
    request_percent      = 0;
    reject_ready_percent = 100;
    set_now(1023);
    cycles(1);
    core_rst_n = 1'b0;
    cycles(2);

    // Burst to every future slot
    for (int index = 0; index < FULL_RATE_BURST; index++)
      queue_flow(allocate_random_flow(), index % CLASSES, 1024 + index);
    cycles(6);
    core_rst_n = 1'b1;
    wait_ingests();
    ring_expect(REG_HORIZON, HORIZON_DEFAULT, "HORIZON before the full-rate case");

    // Even buckets, classes 7 down to 0
    for (int index = 0; index < FULL_RATE_LOAD; index++)
      void'(push_ingest(CLASSES - 1 - index / 512, (2 * index) % 1024));
    settle();

    // Requests alone
    request_credits = -1;
    request_matched = 1'b1;
    request_percent = 100;
    wait_responses(responses + FULL_RATE_RESPONSES);
    cycles(FULL_RATE_WARMUP);

    // Ingests are queued one edge ahead of the window, so that its first
    // edge already samples ing_valid at 1.
    count = 0;
    while (ingest_queue.size() < 4) push_odd_future(count++);
    cycles(1);
    start_edge       = edge_count;
    start_responses  = responses;
    start_ingests    = ingests;
    full_rate_held   = 0;
    full_rate_missed = 0;
    full_rate_idle   = 0;
    full_rate_watch  = 1'b1;
    for (int cycle = 0; cycle < FULL_RATE_WINDOW; cycle++) begin
      while (ingest_queue.size() < 4) push_odd_future(count++);
      cycles(1);
    end
    full_rate_watch = 1'b0;
    ingest_rate     = int'((ingests - start_ingests) * 1000 / (edge_count - start_edge));
    dispatch_rate   = int'((responses - start_responses) * 1000 / (edge_count - start_edge));
    if (full_rate_idle > 0) fail($sformatf("full-rate bench offered no ingest or no request on %0d edges", full_rate_idle));
    if (model.due_flows(now_value) == 0) fail("full-rate load ran out of due flows inside the window");

    flush_ingests();
    wait_ingests();
    note($sformatf("%0d of %0d ingests to the odd future slots joined a bucket that already held flows",
                   odd_future_joins(), model.flows_held - model.due_flows(now_value) - FULL_RATE_BURST));
    drain();
  endtask

  task automatic full_rate();
    int    ingest_rate;
    int    dispatch_rate;
    int    lowest_ingest_rate;
    int    lowest_dispatch_rate;
    int    held_edges;
    int    missed_edges;
    string summary;

    lowest_ingest_rate   = 1000;
    lowest_dispatch_rate = 1000;
    held_edges           = 0;
    missed_edges         = 0;
    summary              = "";
    for (int start = 0; start < FULL_RATE_STARTS; start++) begin
      full_rate_start(ingest_rate, dispatch_rate);
      note($sformatf("full-rate start %0d: %0d ingests and %0d responses per mille, ingest held on %0d and no response on %0d edges",
                     start + 1, ingest_rate, dispatch_rate, full_rate_held, full_rate_missed));
      if (ingest_rate < lowest_ingest_rate) lowest_ingest_rate = ingest_rate;
      if (dispatch_rate < lowest_dispatch_rate) lowest_dispatch_rate = dispatch_rate;
      held_edges   += full_rate_held;
      missed_edges += full_rate_missed;
      if (full_rate_held > 0 || full_rate_missed > 0)
        summary = {summary, summary == "" ? "" : ", ",
                   $sformatf("start %0d of %0d held the ingest on %0d and gave no response on %0d of %0d edges",
                             start + 1, FULL_RATE_STARTS, full_rate_held, full_rate_missed, FULL_RATE_WINDOW)};
    end
    $display("FIGURE full_rate_ingest_permille %0d", lowest_ingest_rate);
    $display("FIGURE full_rate_dispatch_permille %0d", lowest_dispatch_rate);
    $display("FIGURE full_rate_ingest_held_edges %0d", held_edges);
    $display("FIGURE full_rate_dispatch_missed_edges %0d", missed_edges);

    // Appended, so that an earlier shortfall is kept
    if (summary != "") begin
      summary = {"full-rate case below one ingest and one response per cycle: ", summary};
      deferred_failure = deferred_failure == "" ? summary : {deferred_failure, "; ", summary};
    end
  endtask

  // ---------------------------------------------------------------------------
  // Latency without contention
  // ---------------------------------------------------------------------------
  task automatic single_dispatch(input int class_number, input int slot, input string what);
    longint start_count;
    void'(push_ingest(class_number, slot));
    settle();
    start_count = responses;
    request_credits = 1;
    request_percent = 100;
    wait_responses(start_count + 1, 200);
    if (last_latency > worst_latency) worst_latency = last_latency;
    note($sformatf("%s: latency %0d cycles", what, last_latency));
    if (last_latency > LATENCY_BOUND)
      fail($sformatf("%s: dispatch latency %0d cycles exceeds %0d", what, last_latency, LATENCY_BOUND));
    cycles(16);
  endtask

  task automatic test_latency();
    int future_flow;

    order_after_retire();
    start_run();
    begin_at(5 * GROUP_SLOTS + 10);
    single_dispatch(3, now_value, "due now");
    single_dispatch(0, now_value - 700, "oldest group");
    single_dispatch(7, now_value - 1, "class 7");

    // Future flow in the current group of a higher class
    future_flow = push_ingest(7, now_value + 20);
    single_dispatch(2, now_value - 3, "future flow in class 7 current group");
    for (int step = 0; step < 4; step++) begin
      set_now(now_value + 1);
      single_dispatch(1, now_value - 30, $sformatf("after now_slot step %0d", step + 1));
    end

    // Once due, the class 7 flow goes first
    set_now(now_value + 20);
    single_dispatch(1, now_value - 2, "class 7 flow due, class 1 behind it");
    if (model.bucket_of[future_flow] >= 0) fail("class 7 flow was not served first once due");

    $display("FIGURE dispatch_latency_cycles %0d", worst_latency);
    drain();
    kept_bucket_order();

    hot_buckets(24);
    drain();
    check_counters(1'b1);
    finish_pass();
  endtask

  // ---------------------------------------------------------------------------
  // Select order across the release of a retired group
  // ---------------------------------------------------------------------------
  // A fixed schedule from power-up. Its edge numbers start ten edges before
  // the first edge that samples core_rst_n high. Ingests and requests are
  // driven from their planned edges and stay up until taken, and now_slot
  // changes on its planned edges. On this schedule a class 1 group leaves
  // the select table with slot 590 still due while a later class 1 group is
  // fetched, and the response set at edge 1384 must take slot 590 before
  // slot 766.
  localparam int RETIRE_INGESTS  = 25;
  localparam int RETIRE_REQUESTS = 23;
  localparam int RETIRE_NOWS     = 7;
  localparam int RETIRE_END      = 1500;

  task automatic order_after_retire();
    int ingest_plan [RETIRE_INGESTS][4] = '{
      '{485, 3431, 5, 862},  '{663, 2788, 6, 834},  '{936, 3817, 4, 872},  '{950, 3041, 6, 881},
      '{1075, 2334, 7, 843}, '{1194, 1429, 2, 846}, '{1243, 3212, 2, 839}, '{1304, 4812, 2, 573},
      '{1306, 3220, 2, 500}, '{1310, 8172, 2, 573}, '{1311, 900, 4, 415},  '{1317, 480, 2, 252},
      '{1320, 2033, 3, 341}, '{1329, 5805, 2, 604}, '{1330, 5813, 2, 575}, '{1331, 7680, 3, 67},
      '{1336, 1449, 3, 2045}, '{1340, 5262, 1, 590}, '{1341, 4618, 2, 136}, '{1343, 4871, 2, 471},
      '{1345, 5666, 3, 257}, '{1346, 7450, 1, 766}, '{1348, 3841, 3, 12},  '{1356, 603, 2, 380},
      '{1357, 7783, 7, 649}};
    int request_plan [RETIRE_REQUESTS][2] = '{
      '{1280, 57}, '{1281, 60}, '{1282, 0},  '{1283, 2},  '{1284, 44}, '{1290, 18}, '{1291, 1},
      '{1293, 16}, '{1297, 49}, '{1303, 23}, '{1312, 34}, '{1313, 7},  '{1321, 35}, '{1322, 3},
      '{1327, 55}, '{1328, 43}, '{1329, 40}, '{1345, 4},  '{1346, 51}, '{1347, 24}, '{1348, 8},
      '{1349, 14}, '{1350, 62}};
    int now_plan [RETIRE_NOWS][2] = '{
      '{1290, 821}, '{1323, 875}, '{1326, 844}, '{1338, 881}, '{1339, 863}, '{1365, 873}, '{1369, 847}};
    longint base;
    int     next_ingest;
    int     next_request;
    int     next_now;

    request_percent = 0;
    request_matched = 1'b0;
    now_value       = 0;
    power_up(8);
    base = release_edge - 10;
    next_ingest  = 0;
    next_request = 0;
    next_now     = 0;

    // Everything planned for edge e is queued just after edge e - 1
    for (int at = ingest_plan[0][0]; at <= RETIRE_END; at++) begin
      cycles_to(base + at - 1);
      while (next_ingest < RETIRE_INGESTS && ingest_plan[next_ingest][0] == at) begin
        claim_flow(ingest_plan[next_ingest][1]);
        queue_flow(ingest_plan[next_ingest][1], ingest_plan[next_ingest][2], ingest_plan[next_ingest][3]);
        next_ingest++;
      end
      while (next_request < RETIRE_REQUESTS && request_plan[next_request][0] == at) begin
        planned_threads.push_back(request_plan[next_request][1]);
        next_request++;
      end
      while (next_now < RETIRE_NOWS && now_plan[next_now][0] == at) begin
        now_value = now_plan[next_now][1];
        next_now++;
      end
    end
    note($sformatf("select order after a retire: %0d responses by edge %0d of the schedule", responses, RETIRE_END));
    drain();
    request_percent = 0;
    request_matched = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic core_reset_pulse(input int length);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int          status;
    logic [31:0] value;
    int          group_slot;
    int          slot_a;
    int          slot_b;
    int          errors_after;
    bit          read_done;

    start_run();
    begin_at(12 * GROUP_SLOTS + 40);
    ring_write_done(REG_HORIZON, 600);
    ring_expect(REG_HORIZON, 600, "HORIZON before reset");

    // Buckets left with stale counts 5 and 63 in one future group
    group_slot = (now_value + 320) & ~(GROUP_SLOTS - 1);
    slot_a = group_slot + 3;
    slot_b = group_slot + 10;
    for (int index = 0; index < BUCKET_DEPTH; index++) void'(push_ingest(5, slot_b));
    for (int index = 0; index < 5; index++) void'(push_ingest(5, slot_a));
    settle();

    // Traffic, then a core reset right behind a posted HORIZON write
    traffic_classes      = 32'hDF;
    traffic_on           = 1'b1;
    request_percent      = 70;
    reject_ready_percent = 80;
    cycles(400);
    ring_write_done(REG_HORIZON, 500);
    fork
      core_reset_pulse(60);
      begin
        ring_idle(5);
        repeat (3) begin
          ring_frame(1'b0, REG_HORIZON, 32'h0, 4'd0, RING_IDLE, status, value);
          if (status != RING_ERROR) fail($sformatf("HORIZON read during core reset answered %0d", status));
          ring_frame(1'b1, REG_HORIZON, 32'd77, 4'd0, RING_IDLE, status, value);
          if (status != RING_ERROR) fail($sformatf("HORIZON write during core reset answered %0d", status));
        end
      end
    join

    // Every port busy in the first cycle after the sweep
    traffic_on = 1'b0;
    flush_ingests();
    void'(push_ingest(5, slot_a));
    void'(push_ingest(5, slot_b));
    void'(push_ingest(5, slot_b));
    void'(push_ingest(2, now_value + 1030));
    void'(push_ingest(3, now_value + 1000));
    void'(push_ingest(3, now_value + 1023));
    void'(push_ingest(3, now_value + 1024));
    request_percent      = 100;
    request_credits      = 2;
    reject_ready_percent = 100;
    wait_ready();
    if (!ingest_ready_with_valid || !request_ready_with_valid)
      fail("first cycle after the sweep carried no ingest or request");
    note($sformatf("after the sweep ing_ready rose at %0d cycles and disp_req_ready at %0d",
                   ingest_ready_edge - release_edge, request_ready_edge - release_edge));
    settle();
    ring_expect(REG_HORIZON, HORIZON_DEFAULT, "HORIZON after a core reset that hit a posted write");

    request_credits = -1;
    request_percent = 60;
    traffic_on      = 1'b1;
    cycles(300);
    traffic_on = 1'b0;
    drain();

    // Core reset with a counter read in flight
    ring_read(REG_CNT_INGEST, status, value);
    if (status != RING_DONE || value == 0) fail("CNT_INGEST should be non-zero before the second reset");
    fork
      begin
        ring_frame(1'b0, REG_CNT_INGEST, 32'h0, 4'd0, RING_IDLE, status, value);
        if (status != RING_BUSY) fail($sformatf("counter read before reset answered %0d, expected busy", status));
      end
      begin
        @(posedge ring_clk);
        #0.4;
        core_reset_pulse(20);
      end
    join
    read_done    = 1'b0;
    errors_after = 0;
    for (int attempt = 0; attempt < 300 && !read_done; attempt++) begin
      ring_frame(1'b0, REG_CNT_INGEST, 32'h0, 4'd0, RING_IDLE, status, value);
      if (status == RING_DONE) begin
        if (value != 0) fail($sformatf("counter read across a core reset answered done with %0d, expected 0", value));
        read_done = 1'b1;
      end
      if (status == RING_ERROR && !core_in_reset && $realtime > core_reset_end + error_tail_ns()) errors_after++;
    end
    if (!read_done) fail("counter read never completed after the core reset");
    if (errors_after > 1) fail($sformatf("aborted read answered error %0d times after the reset", errors_after));
    wait_ready();

    traffic_on = 1'b1;
    cycles(200);
    traffic_on = 1'b0;
    drain();
    check_counters(1'b1);

    reset_races();
    $display("FIGURE ready_rise_cycles %0d", ready_rise_worst);
    note($sformatf("ready flags rose between %0d and %0d cycles after the core resets of this run",
                   ready_rise_first, ready_rise_worst));
    finish_pass();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset on the ring edge of a read's acknowledge
  // ---------------------------------------------------------------------------
  // Each try starts a HORIZON read and re-phases the ring clock so that the
  // core edge at which the reset clears ack and raises the in-reset
  // indication lies on a ring edge, or 200 ps before or after it, 1 to 5
  // ring cycles after the edge that took the read. The core acts on a reset
  // two edges after sampling core_rst_n, through its reset registers. At 2
  // ring cycles the indication and the end of ack meet the ring edge that
  // first samples ack high. The next read after the reset must be answered error
  // once, for an access cut by the reset, or done with the value from before
  // the reset, for a result that was kept.
  localparam int CORE_RESET_STAGES = 2;

  int kept_results = 0;
  int cut_results  = 0;

  task automatic reset_on_ring_edge(input int gap, input longint offset_ps, input logic [31:0] value);
    longint      core_ps;
    longint      core_period_ps;
    longint      frame_ps;
    longint      edge_ps;
    longint      act_ps;
    longint      reset_ps;
    longint      stretch_ps;
    int          status;
    logic [31:0] data;
    string       what;

    // The node's last result differs from the value that the read fetches,
    // so a result replayed from before the read cannot pass as kept.
    what = $sformatf("core reset acting %0d ring cycles after the read, %0d ps from the ring edge", gap, offset_ps);
    ring_write_done(REG_HORIZON, value + 1);
    ring_expect(REG_HORIZON, value + 1, "HORIZON before the reset");
    ring_write_done(REG_HORIZON, value);
    ring_idle(8);

    @(posedge core_clk);
    core_ps = now_ps();
    @(posedge core_clk);
    core_period_ps = now_ps() - core_ps;
    core_ps        = now_ps();

    // Stretch the coming low phase of the ring clock to place the core edge
    // that acts on the reset offset_ps after the chosen ring edge
    @(posedge ring_clk);
    frame_ps   = now_ps() + longint'(RING_PERIOD_NS * 1000.0);
    edge_ps    = frame_ps + longint'(gap) * longint'(RING_PERIOD_NS * 1000.0);
    act_ps     = core_ps + core_period_ps * ((edge_ps + offset_ps - core_ps + core_period_ps - 1) / core_period_ps);
    stretch_ps = act_ps - offset_ps - edge_ps;
    reset_ps   = act_ps - longint'(CORE_RESET_STAGES) * core_period_ps;
    ring_stretch_ps = stretch_ps;
    frame_ps += stretch_ps;
    edge_ps  += stretch_ps;

    fork
      begin
        #(DRIVE_DELAY_NS);
        ring_in_valid  = 1'b1;
        ring_in_hop    = 4'd0;
        ring_in_write  = 1'b0;
        ring_in_addr   = REG_HORIZON;
        ring_in_data   = 32'($urandom);
        ring_in_status = 2'(RING_IDLE);
        @(posedge ring_clk);
        if (now_ps() != frame_ps) fail($sformatf("%s: read taken at %0d ps, planned %0d ps", what, now_ps(), frame_ps));
        #(DRIVE_DELAY_NS);
        ring_in_valid = 1'b0;
        ring_in_data  = 32'($urandom);
        @(posedge ring_clk);
        if (!ring_out_valid || ring_out_status != 2'(RING_BUSY))
          fail($sformatf("%s: read answered %0d, expected busy", what, ring_out_status));
        repeat (gap - 1) @(posedge ring_clk);
        if (now_ps() != edge_ps) fail($sformatf("%s: ring edge at %0d ps, planned %0d ps", what, now_ps(), edge_ps));
      end
      begin
        do @(posedge core_clk); while (now_ps() < reset_ps - core_period_ps);
        #(DRIVE_DELAY_NS);
        core_rst_n = 1'b0;
        @(posedge core_clk);
        if (now_ps() != reset_ps) fail($sformatf("%s: reset sampled at %0d ps, planned %0d ps", what, now_ps(), reset_ps));
        repeat (5) @(posedge core_clk);
        #(DRIVE_DELAY_NS);
        core_rst_n = 1'b1;
      end
    join

    // The in-reset indication ends at most 16 ring cycles after the release
    ring_idle(18);
    ring_frame(1'b0, REG_HORIZON, 32'h0, 4'd0, RING_IDLE, status, data);
    if (status == RING_DONE && data == value) begin
      kept_results++;
      note($sformatf("%s: result kept", what));
    end else if (status == RING_ERROR) begin
      cut_results++;
      note($sformatf("%s: access cut", what));
    end else begin
      fail($sformatf("%s: next HORIZON read answered %0d with %0d, expected error, or done with %0d",
                     what, status, data, value));
    end
    ring_expect(REG_HORIZON, HORIZON_DEFAULT, $sformatf("%s: HORIZON", what));
  endtask

  task automatic reset_races();
    int value;
    value = 300;
    for (int gap = 1; gap <= 5; gap++) begin
      for (longint offset_ps = -200; offset_ps <= 200; offset_ps += 200) begin
        reset_on_ring_edge(gap, offset_ps, 32'(value));
        value += 7;
      end
    end
    note($sformatf("resets on the acknowledge: %0d results kept, %0d cut", kept_results, cut_results));
    if (kept_results == 0 || cut_results == 0)
      fail("the resets did not fall on both sides of the read's acknowledge");
    wait_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Ring reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_ring_reset();
    int          status;
    logic [31:0] value;
    longint      start_count;
    longint      cleared;

    start_run();
    begin_at(25 * GROUP_SLOTS + 7);
    ring_write_done(REG_HORIZON, 700);
    ring_expect(REG_HORIZON, 700, "HORIZON before ring reset");
    traffic_on      = 1'b1;
    request_percent = 60;
    cycles(300);

    // Counter clear posted, then a ring reset while its handshake runs
    traffic_on = 1'b0;
    settle();
    ring_read(REG_CNT_INGEST, status, value);
    if (status != RING_DONE || value == 0) fail("CNT_INGEST should be non-zero before the ring reset");
    cleared = longint'(value);
    ring_write_done(REG_CNT_INGEST, 0);
    #(DRIVE_DELAY_NS);
    ring_rst_n = 1'b0;
    traffic_on = 1'b1;
    start_count     = count_ingest;
    for (int index = 0; index < 3; index++) begin
      ring_frame(1'b0, REG_ID, 32'h0, 4'd0, RING_IDLE, status, value);
      if (status != RING_NO_FRAME) fail("frame answered during ring reset");
      ring_frame(1'b1, REG_HORIZON, 32'd9, 4'd0, RING_IDLE, status, value);
      if (status != RING_NO_FRAME) fail("frame answered during ring reset");
    end

    // Frame in the first ring cycle after the reset
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_rst_n     = 1'b1;
    ring_in_valid  = 1'b1;
    ring_in_hop    = 4'd0;
    ring_in_write  = 1'b0;
    ring_in_addr   = REG_ID;
    ring_in_status = 2'(RING_IDLE);
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    if (!ring_out_valid) fail("frame in the first ring cycle after reset was lost");
    ring_read(REG_ID, status, value);
    if (status != RING_DONE) fail("ID read after ring reset failed");

    cycles(300);
    traffic_on = 1'b0;
    settle();
    if (count_ingest == start_count) fail("no ingest taken during the ring reset");
    ring_expect(REG_HORIZON, 700, "HORIZON after ring reset");

    // The posted clear may be lost to the ring reset, but never repeated
    ring_read(REG_CNT_INGEST, status, value);
    if (status != RING_DONE) fail("CNT_INGEST read after ring reset failed");
    if (value == 32'(count_ingest + cleared)) begin
      note("posted counter clear was lost to the ring reset");
      count_ingest += cleared;
    end else if (value != 32'(count_ingest)) begin
      fail($sformatf("CNT_INGEST reads %0d after a ring reset during its clear, expected %0d, or %0d if the clear was lost",
                     value, count_ingest, count_ingest + cleared));
    end

    drain();
    check_counters(1'b1);
    finish_pass();
  endtask

  // ---------------------------------------------------------------------------
  // Full bucket, horizon limits and register read after write
  // ---------------------------------------------------------------------------
  task automatic test_limits();
    int          status;
    logic [31:0] value;
    int          full_slot;
    int          held;

    start_run();
    begin_at(8 * GROUP_SLOTS + 20);

    // Full bucket and past-horizon rejects against a stalled reject port
    reject_ready_percent = 0;
    full_slot = now_value - 200;
    for (int index = 0; index < BUCKET_DEPTH + 6; index++) void'(push_ingest(2, full_slot));
    for (int index = 0; index < 40; index++) void'(push_ingest(index % 8, now_value + 1024 + index % 20));
    cycles(400);
    held = expected_rejects.size();
    note($sformatf("%0d rejects held with the reject port stalled", held));
    if (held > REJECT_CAPACITY) fail($sformatf("%0d rejects decided, more than the queue holds", held));
    if (ingest_queue.size() == 0) fail("ingest did not stall with the reject queue full");
    if (ing_ready && held == REJECT_CAPACITY) fail("ing_ready high with the reject queue full");
    ring_read(REG_STATUS, status, value);
    if (status != RING_DONE) fail("STATUS read failed");
    if (int'(value[21:16]) != held) fail($sformatf("STATUS reject occupancy %0d, expected %0d", value[21:16], held));
    if (!value[0]) fail("STATUS sweep done bit clear");
    reject_ready_percent = 30;
    settle();
    reject_ready_percent = 100;

    // Horizons below one group
    ring_write_done(REG_HORIZON, 10);
    ring_expect(REG_HORIZON, 10, "HORIZON 10");
    set_now(2 * GROUP_SLOTS);
    for (int distance = -70; distance <= 40; distance++) void'(push_ingest(distance & 7, now_value + distance));
    settle();
    set_now(now_value + 5);
    for (int distance = -70; distance <= 40; distance++) void'(push_ingest((distance + 3) & 7, now_value + distance));
    settle();
    ring_write_done(REG_HORIZON, 1);
    ring_expect(REG_HORIZON, 1, "HORIZON 1");
    for (int distance = 0; distance <= 3; distance++) void'(push_ingest(4, now_value + distance));
    settle();
    ring_write_done(REG_HORIZON, 0);
    ring_expect(REG_HORIZON, 1, "HORIZON after a write of 0");
    ring_write_done(REG_HORIZON, 32'hFFFF_FC00 | 32'd63);
    ring_expect(REG_HORIZON, 63, "HORIZON after a write with upper bits set");
    for (int distance = 60; distance <= 66; distance++) void'(push_ingest(6, now_value + distance));
    settle();

    // Read after write of one register
    ring_frame(1'b0, REG_HORIZON, 32'h0, 4'd0, RING_IDLE, status, value);
    if (status != RING_BUSY) fail($sformatf("first HORIZON read answered %0d, expected busy", status));
    ring_idle(16);
    ring_write_done(REG_HORIZON, 500);
    ring_expect(REG_HORIZON, 500, "HORIZON read after write with a read result held");

    // Read of another address discards a held result
    ring_frame(1'b0, REG_CNT_INGEST, 32'h0, 4'd0, RING_IDLE, status, value);
    if (status != RING_BUSY) fail($sformatf("CNT_INGEST read answered %0d, expected busy", status));
    ring_idle(16);
    for (int index = 0; index < 3; index++) void'(push_ingest(1, now_value - index));
    settle();
    ring_expect(REG_ID, ID_BASE + 32'(calendar_banks), "ID between counter reads");
    ring_frame(1'b0, REG_CNT_INGEST, 32'h0, 4'd0, RING_IDLE, status, value);
    if (status != RING_BUSY) fail($sformatf("CNT_INGEST read after another read answered %0d, expected busy", status));
    ring_expect(REG_CNT_INGEST, 32'(count_ingest), "CNT_INGEST after the held result was discarded");

    // A done answer consumes the result
    void'(push_ingest(1, now_value - 9));
    settle();
    ring_frame(1'b0, REG_CNT_INGEST, 32'h0, 4'd0, RING_IDLE, status, value);
    if (status != RING_BUSY) fail($sformatf("repeated CNT_INGEST read answered %0d, expected busy", status));
    ring_expect(REG_CNT_INGEST, 32'(count_ingest), "CNT_INGEST read again");

    // Unmapped addresses, frames for other nodes, back-to-back frames
    for (int addr = 3; addr < 256; addr += 37) begin
      ring_frame(1'b0, 8'(addr), 32'h1234_5678, 4'd0, RING_IDLE, status, value);
      ring_frame(1'b1, 8'(addr), 32'h1234_5678, 4'd0, RING_IDLE, status, value);
    end
    ring_frame(1'b1, REG_HORIZON, 32'd5, 4'd3, RING_IDLE, status, value);
    ring_frame(1'b0, REG_HORIZON, 32'hDEAD_BEEF, 4'd0, RING_DONE, status, value);
    ring_frame(1'b1, REG_HORIZON, 32'd7, 4'd0, RING_ERROR, status, value);
    ring_frame(1'b1, REG_HORIZON, 32'd9, 4'd15, RING_BUSY, status, value);
    ring_expect(REG_HORIZON, 500, "HORIZON after frames for other nodes");
    for (int index = 0; index < 6; index++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      ring_in_valid  = 1'b1;
      ring_in_hop    = 4'd0;
      ring_in_write  = 1'b0;
      ring_in_addr   = index[0] ? REG_ID : REG_CNT_DISPATCH;
      ring_in_status = 2'(RING_IDLE);
      ring_in_data   = 32'($urandom);
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_in_valid = 1'b0;
    ring_idle(4);

    drain();
    counter_carry();
    request_pool();
    rejects_across_banks();

    hot_buckets(24);
    drain();
    check_counters(1'b0);
    finish_pass();
  endtask

  // ---------------------------------------------------------------------------
  // Request pool
  // ---------------------------------------------------------------------------
  // With nothing due every thread asks, so all 64 credits are held and
  // ready must be 0. One answer returns one credit.
  task automatic request_pool();
    int     waited;
    longint start_count;

    request_matched = 1'b0;
    request_credits = -1;
    request_percent = 100;
    waited = 0;
    while (outstanding.size() < REQUEST_CREDITS) begin
      cycles(1);
      waited++;
      if (waited > 400) fail($sformatf("only %0d requests taken with nothing due", outstanding.size()));
    end
    request_percent = 0;
    cycles(8);
    if (disp_req_ready) fail("disp_req_ready 1 with all 64 credits held by waiting requests");

    start_count = responses;
    void'(push_ingest(3, now_value));
    wait_responses(start_count + 1, 200);
    cycles(CREDIT_LAG);
    if (!disp_req_ready) fail("disp_req_ready still 0 after one of 64 waiting requests was answered");
    request_percent = 100;
    cycles(8);
    if (outstanding.size() != REQUEST_CREDITS) fail("the returned credit did not take a request");
    request_percent = 0;
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Counter carry
  // ---------------------------------------------------------------------------
  // The carry out of a counter's low half is added on the way out, so a read
  // in the one cycle after that half wraps must still return the whole
  // count. CNT_STALL rises once per cycle while one request waits and
  // nothing is due, so it is counted from a request taken on a chosen edge.
  // Both clocks return to the same phase after a common multiple of their
  // periods, and a read sent whole multiples after a first read therefore
  // samples exactly that many core cycles later. A read that misses the
  // cycle by one returns 65,535 or 65,537 and fails as well.
  localparam int CARRY_COUNT = 65536;

  task automatic request_at(input longint at_edge);
    int thread;
    while (edge_count < at_edge - 1) cycles(1);
    if (edge_count != at_edge - 1)
      fail($sformatf("bench reached edge %0d too late for a request at %0d", edge_count, at_edge));
    thread = 0;
    while (thread_busy[thread]) thread++;
    thread_busy[thread] = 1'b1;
    request_thread      = thread;
    request_active      = 1'b1;
    disp_req_valid      = 1'b1;
    disp_req_thread     = 6'(thread);
    cycles(1);
    if (outstanding.size() == 0 || outstanding[outstanding.size() - 1].at_edge != at_edge)
      fail($sformatf("request for the carry read not taken at edge %0d", at_edge));
  endtask

  task automatic stall_read(input longint at_ps, output longint sent_ps, output logic [31:0] value);
    int status;
    while (now_ps() < at_ps - longint'(RING_PERIOD_NS * 1000.0)) @(posedge ring_clk);
    ring_frame(1'b0, REG_CNT_SQUASH, 32'h0, 4'd0, RING_IDLE, status, value);
    sent_ps = frame_edge_ps;
    if (at_ps >= 0 && frame_edge_ps != at_ps)
      fail($sformatf("carry read sent at %0d ps instead of %0d ps", frame_edge_ps, at_ps));
    if (status != RING_BUSY) fail($sformatf("CNT_STALL read answered %0d, expected busy", status));
    ring_read(REG_CNT_SQUASH, status, value);
    if (status != RING_DONE) fail($sformatf("CNT_STALL read answered %0d, expected done", status));
  endtask

  task automatic counter_carry();
    longint core_ps;
    longint ring_ps;
    longint common_ps;
    longint divisor;
    longint remainder;
    longint first_edge;
    longint first_ps;
    longint base;
    longint periods;
    longint request_edge;
    logic [31:0] value;

    request_percent = 0;
    request_matched = 1'b0;
    ring_write_done(REG_CNT_SQUASH, 0);
    cycles(64);

    // Common period of the two clocks
    first_ps = now_ps();
    cycles(1);
    core_ps   = now_ps() - first_ps;
    ring_ps   = longint'(RING_PERIOD_NS * 1000.0);
    divisor   = core_ps;
    remainder = ring_ps;
    while (remainder != 0) begin
      longint next;
      next      = divisor % remainder;
      divisor   = remainder;
      remainder = next;
    end
    common_ps = core_ps / divisor * ring_ps;

    // First read sets the offset between request edge and count
    first_edge = edge_count + 2;
    request_at(first_edge);
    cycles(64);
    stall_read(-1, first_ps, value);
    base     = longint'(value) + first_edge;
    void'(push_ingest(0, now_value));
    wait_responses(responses + 1, 400);
    ring_write_done(REG_CNT_SQUASH, 0);
    cycles(64);

    // Second read on the cycle after the low half wraps
    periods      = (edge_count + 64 + CARRY_COUNT - base) * core_ps / common_ps + 1;
    request_edge = base + periods * (common_ps / core_ps) - CARRY_COUNT;
    request_at(request_edge);
    stall_read(first_ps + periods * common_ps, first_ps, value);
    note($sformatf("CNT_STALL read %0d cycles after its request: %0d", edge_count - request_edge, value));
    if (value != CARRY_COUNT)
      fail($sformatf("CNT_STALL reads %0d in the cycle after its low half wrapped, expected %0d", value, CARRY_COUNT));
    void'(push_ingest(0, now_value));
    wait_responses(responses + 1, 400);
    request_matched = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Slot wrap and overrun
  // ---------------------------------------------------------------------------
  task automatic test_wrap();
    int oldest_slot;
    int overrun_flows[$];

    start_run();
    set_now(1980);
    for (int index = 0; index < 64; index++) void'(push_ingest(index % 8, 1990 + index * 2));
    for (int index = 0; index < 64; index++) void'(push_ingest(index % 8, 1900 + index * 3));
    settle();

    // Through 2047 to 0 with traffic
    traffic_on      = 1'b1;
    request_percent = 50;
    now_step_period = 5;
    while (!(now_value >= 80 && now_value < 1024)) cycles(1);
    now_step_period = 0;
    traffic_on      = 1'b0;
    drain();

    // Three classes leave the due window with flows queued
    request_percent = 0;
    begin_at(now_value | (GROUP_SLOTS - 1));
    oldest_slot = window_start(now_value);
    overrun_flows.push_back(push_ingest(1, oldest_slot + 5));
    overrun_flows.push_back(push_ingest(4, oldest_slot + 17));
    overrun_flows.push_back(push_ingest(4, oldest_slot + 17));
    overrun_flows.push_back(push_ingest(6, oldest_slot + 63));
    void'(push_ingest(3, now_value));
    settle();
    set_now(now_value + 1);
    cycles(VISIBILITY_CYCLES);
    if (model.overruns != 3) fail($sformatf("bench counted %0d overruns, setup expects 3", model.overruns));
    ring_expect(REG_CNT_OVERRUN, 32'(model.overruns), "CNT_OVERRUN");

    // They come back one revolution later
    request_percent = 100;
    request_matched = 1'b1;
    cycles(200);
    foreach (overrun_flows[index])
      if (model.bucket_of[overrun_flows[index]] < 0) fail("overrun flow dispatched while out of the due window");
    for (int step = 0; step < WINDOW_GROUPS; step++) begin
      set_now(now_value + GROUP_SLOTS);
      cycles(48);
    end
    set_now(now_value + GROUP_SLOTS - 1);
    cycles(48);
    foreach (overrun_flows[index])
      if (model.bucket_of[overrun_flows[index]] >= 0)
        fail($sformatf("overrun flow %0d not served one revolution later", overrun_flows[index]));

    drain();
    pops_across_changes();
    now_jumps();
    jumps_with_ingest();

    hot_buckets(24);
    drain();
    check_counters(1'b1);
    finish_pass();
  endtask

  // ---------------------------------------------------------------------------
  // Jumps of now_slot
  // ---------------------------------------------------------------------------
  // No request waits while the overruns of a jump are counted, so no flow of
  // a leaving group is in flight and the expected count is exact.
  task automatic jump_and_count(input int now, input int expected);
    int counted;
    counted = model.overruns;
    set_now(now);
    cycles(VISIBILITY_CYCLES);
    counted = model.overruns - counted;
    if (counted != expected)
      fail($sformatf("bench counted %0d overruns for the jump to now_slot %0d, setup expects %0d",
                     counted, now, expected));
    ring_expect(REG_CNT_OVERRUN, 32'(model.overruns), $sformatf("CNT_OVERRUN after the jump to now_slot %0d", now));
  endtask

  // Flows due in both windows must keep leaving across a jump. A flow is
  // visible 32 cycles after the change at the latest and then answers
  // within the latency bound, so no gap between responses may be longer.
  localparam int JUMP_GAP_LIMIT = VISIBILITY_CYCLES + LATENCY_BOUND;

  task automatic jump_under_load(input int now, inout int worst_gap);
    longint jump_edge;
    longint previous;
    int     first;
    cycles(20);
    first = response_edges.size();
    jump_edge = edge_count;
    set_now(now);
    cycles(JUMP_GAP_LIMIT + 10);
    previous = jump_edge;
    for (int index = first; index < response_edges.size(); index++) begin
      if (response_edges[index] - previous > worst_gap) worst_gap = int'(response_edges[index] - previous);
      previous = response_edges[index];
    end
    if (edge_count - previous > worst_gap) worst_gap = int'(edge_count - previous);
    note($sformatf("jump to now_slot %0d: longest gap between responses so far %0d cycles", now, worst_gap));
    if (worst_gap > JUMP_GAP_LIMIT)
      fail($sformatf("no response for %0d cycles after the jump to now_slot %0d, with due flows waiting", worst_gap, now));
  endtask

  task automatic now_jumps();
    longint start_count;
    int     worst_gap;

    request_percent = 0;
    request_matched = 1'b1;
    set_now(10 * GROUP_SLOTS + 20);
    ring_write_done(REG_CNT_OVERRUN, 0);

    // Classes 2 and 7 in group 3, class 5 in group 10
    void'(push_ingest(2, 3 * GROUP_SLOTS + 7));
    void'(push_ingest(7, 3 * GROUP_SLOTS + 40));
    void'(push_ingest(7, 3 * GROUP_SLOTS + 41));
    void'(push_ingest(5, 10 * GROUP_SLOTS + 3));
    settle();

    // Back to group 0, forward to 20 past the future group 3, back to 5
    jump_and_count(30, 3);
    jump_and_count(20 * GROUP_SLOTS + 9, 0);
    jump_and_count(5 * GROUP_SLOTS + 60, 1);
    start_count = responses;
    request_credits = 3;
    request_percent = 100;
    wait_responses(start_count + 3, 400);
    request_percent = 0;
    if (model.flows_held != 1) fail("the group 3 flows were not served once due");

    // One group back from 700 to 636, then on to 1980
    void'(push_ingest(6, 31 * GROUP_SLOTS + 10));
    settle();
    jump_and_count(700, 0);
    jump_and_count(636, 1);
    jump_and_count(1980, 1);
    request_credits = -1;
    drain();

    // Jumps with requests waiting and every flow in groups 0 to 7
    request_percent = 0;
    begin_at(12 * GROUP_SLOTS + 30);
    for (int copy = 0; copy < 6; copy++)
      for (int group = 0; group < 8; group++)
        for (int class_number = 0; class_number < CLASSES; class_number++)
          void'(push_ingest(class_number, group * GROUP_SLOTS + (copy * 17 + class_number * 5) % GROUP_SLOTS));
    settle();
    request_percent = 100;
    request_matched = 1'b1;
    worst_gap = 0;
    wait_responses(responses + 1, 400);
    jump_under_load(15 * GROUP_SLOTS + 2, worst_gap);
    jump_under_load(12 * GROUP_SLOTS + 40, worst_gap);
    jump_under_load(9 * GROUP_SLOTS + 63, worst_gap);
    jump_under_load(8 * GROUP_SLOTS + 1, worst_gap);
    jump_under_load(10 * GROUP_SLOTS + 5, worst_gap);
    $display("FIGURE jump_response_gap_cycles %0d", worst_gap);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Class 7 ingest against a jump of now_slot
  // ---------------------------------------------------------------------------
  // Class 0 flows are due under both values of now_slot, or only under the
  // new one, and requests wait from the change to the old value onwards.
  // A class 7 ingest for the new now_slot, due at once from the jump, is
  // accepted offset edges after the jump edge. From 32 edges after both the
  // jump and its acceptance no response may carry class 0 while it waits,
  // which the scoreboard judges on every response. Each class 0 bucket
  // holds two flows. With one flow per bucket the table drains sooner and
  // the select is back inside the bound.
  localparam int JUMP_FROM  = 5 * GROUP_SLOTS + 20;
  localparam int JUMP_PAUSE = 156;
  localparam int JUMP_DEPTH = 2;

  task automatic jump_with_ingest(input int to_now, input int offset, input int flows);
    int     both[$];
    int     later[$];
    int     slot;
    int     flow;
    longint jump_edge;
    longint wanted;

    // Class 0 load at the slot before, so that every slot is legal
    request_percent = 0;
    request_matched = 1'b1;
    set_now(JUMP_FROM - 1);
    for (int rank = 0; rank < due_span(to_now); rank++) begin
      slot = due_slot_at(to_now, rank);
      if (slot_due(slot, JUMP_FROM)) both.push_back(slot);
      else if (classify(slot, JUMP_FROM - 1, horizon_model) == KIND_FUTURE) later.push_back(slot);
    end
    for (int index = 0; index < flows && both.size() > 0; index++)
      void'(push_ingest(0, both[index / JUMP_DEPTH * JUMP_DEPTH * both.size() / flows]));
    for (int index = 0; index < flows && later.size() > 0; index++)
      void'(push_ingest(0, later[index / JUMP_DEPTH * JUMP_DEPTH * later.size() / flows]));
    settle();

    // Old value and requests, then the jump
    now_value       = JUMP_FROM;
    request_credits = -1;
    request_percent = 100;
    jump_edge = edge_count + 2 + JUMP_PAUSE;
    slot = to_now;
    while (classify(slot, offset < 0 ? JUMP_FROM : to_now, horizon_model) == KIND_REJECT) slot--;
    if (offset < 0) begin
      cycles_to(jump_edge + offset - 2);
      flow = push_ingest(7, slot);
    end
    cycles_to(jump_edge - 2);
    now_value = to_now;
    if (offset >= 0) begin
      cycles_to(jump_edge + offset - 2);
      flow = push_ingest(7, slot);
    end
    wait_ingests(40);
    cycles_to(edge_count > jump_edge ? edge_count : jump_edge + 1);
    wanted = jump_edge + longint'(offset);
    if (ingest_edges[ingest_edges.size() - 1] != wanted || model.now_at(jump_edge) != to_now
        || model.now_at(jump_edge - 1) != JUMP_FROM)
      fail($sformatf("jump to now_slot %0d: class 7 ingest taken at edge %0d, planned %0d", to_now,
                     ingest_edges[ingest_edges.size() - 1], wanted));
    for (int waited = 0; model.bucket_of[flow] >= 0; waited++) begin
      if (waited > 400) fail($sformatf("jump to now_slot %0d: class 7 flow never dispatched", to_now));
      cycles(1);
    end
    note($sformatf("jump from now_slot %0d to %0d, class 7 ingest at %0d: its response left %0d edges after the jump",
                   JUMP_FROM, to_now, offset, response_edges[response_edges.size() - 1] - 1 - jump_edge));
    request_percent = 0;
    drain();
  endtask

  task automatic jumps_with_ingest();
    int targets [5] = '{JUMP_FROM + 15, JUMP_FROM + 4 * GROUP_SLOTS + 3, JUMP_FROM + 8 * GROUP_SLOTS + 3,
                        JUMP_FROM + 12 * GROUP_SLOTS + 3, JUMP_FROM + 16 * GROUP_SLOTS + 3};
    int offsets [5] = '{-10, -2, 0, 2, 40};

    // From 340 to 855 with the ingest on the jump edge, then 0 to 16 groups
    jump_with_ingest(JUMP_FROM + 8 * GROUP_SLOTS + 3, 0, 250);
    foreach (targets[target])
      foreach (offsets[offset]) jump_with_ingest(targets[target], offsets[offset], 160);
  endtask

  // ---------------------------------------------------------------------------
  // Pops from one bucket
  // ---------------------------------------------------------------------------
  task automatic test_same_bucket();
    longint start_count;
    longint first_edge;
    int     slot;

    start_run();
    begin_at(17 * GROUP_SLOTS + 33);
    slot = now_value - 100;

    // Twenty back-to-back pops
    for (int index = 0; index < 20; index++) void'(push_ingest(4, slot));
    settle();
    start_count = responses;
    request_credits = 20;
    request_percent = 100;
    wait_responses(start_count + 20, 400);
    first_edge = response_edges[response_edges.size() - 20];
    $display("FIGURE same_bucket_cycles %0d", edge_count - first_edge + 1);
    if (model.count[model.bucket_index(4, slot)] != 0) fail("bucket not empty after 20 pops");

    // Two pops from a bucket of three
    for (int index = 0; index < 3; index++) void'(push_ingest(6, slot + 1));
    settle();
    start_count = responses;
    request_credits = 2;
    wait_responses(start_count + 2, 200);
    cycles(40);
    if (model.count[model.bucket_index(6, slot + 1)] != 1) fail("bucket of three should hold one flow");
    for (int index = 0; index < 2; index++) void'(push_ingest(6, slot + 1));
    settle();
    request_credits = 3;
    wait_responses(start_count + 5, 200);

    // Appends to the bucket being popped, in every bank, so that an ingest
    // meets a held bucket whose head is still on its way from the link macro
    for (int bank = 0; bank < 8; bank++) begin
      request_percent = 0;
      for (int index = 0; index < 8; index++) void'(push_ingest(3, slot + 2 + bank));
      settle();
      request_credits  = -1;
      request_percent  = 100;
      ingest_even_only = 1'b1;
      for (int index = 0; index < 40; index++) void'(push_ingest(3, slot + 2 + bank));
      wait_ingests();
      ingest_even_only = 1'b0;
    end

    // Alternate classes of one slot
    for (int index = 0; index < 30; index++) void'(push_ingest(index % 2 ? 5 : 0, slot + 8));
    drain();

    pops_meet_ingest();

    for (int bank = 0; bank < 8; bank++) deep_bucket(slot - 200 + bank);

    hot_buckets(24);
    drain();
    check_counters(1'b1);
    finish_pass();
  endtask

  // Pops of one bucket meet an ingest to it. The ingest is accepted from
  // four edges before the first request to twelve after, so that it lands
  // on every stage of the first pops. Every second try puts two flows in a
  // better bucket of another bank ahead, so the first pops of the bucket are
  // found behind a bucket that keeps flows and must be undone while the
  // ingest waits.
  task automatic pops_meet_ingest();
    int     bank;
    int     slot;
    int     ahead_slot;
    int     flows;
    int     bucket;
    int     last;
    longint start_count;

    request_matched = 1'b0;
    for (int offset = -4; offset <= 12; offset++) begin
      for (int depth = 1; depth <= 3; depth++) begin
        bank       = (offset + 4 + depth) % calendar_banks;
        slot       = due_slot_in_bank(300 + 8 * depth, bank);
        ahead_slot = due_slot_in_bank(100, (bank + 1) % calendar_banks);
        bucket     = model.bucket_index(4, slot);
        request_percent = 0;
        for (int index = 0; index < depth; index++) void'(push_ingest(4, slot));
        flows = depth + 1;
        if ((offset + depth) % 2 == 0) begin
          void'(push_ingest(4, ahead_slot));
          void'(push_ingest(4, ahead_slot));
          flows += 2;
        end
        settle();
        start_count = responses;
        if (offset < 0) begin
          last = push_ingest(4, slot);
          cycles(-offset);
        end
        request_credits = flows;
        request_percent = 100;
        if (offset >= 0) begin
          cycles(offset);
          last = push_ingest(4, slot);
        end
        wait_responses(start_count + flows, 400);
        if (response_flows[response_flows.size() - 1] != last)
          fail($sformatf("ingest at offset %0d from the first request: flow %0d should leave last, flow %0d did",
                         offset, last, response_flows[response_flows.size() - 1]));
        if (model.count[bucket] != 0) fail("bucket met by an ingest not empty after its pops");
        request_credits = -1;
        request_percent = 0;
        cycles(8);
      end
    end
    request_matched = 1'b1;
  endtask

  // Short class 7 chains on three buckets of one bank are popped back to
  // back while ingests to other buckets of that bank take the port in
  // between. The held buckets run full, so a new chain often starts in the
  // last free held bucket and meets its next head there.
  localparam int DEEP_SLOTS  = 3;
  localparam int DEEP_FLOWS  = 4;
  localparam int DEEP_CYCLES = 300;
  localparam int DEEP_LIMIT  = 8;

  task automatic deep_bucket(input int deep_slot);
    int class_number;
    int slot;

    request_percent = 0;
    for (int index = 0; index < DEEP_SLOTS * DEEP_FLOWS; index++)
      void'(push_ingest(7, deep_slot + 8 * (index % DEEP_SLOTS)));
    settle();
    request_credits = -1;
    request_matched = 1'b1;
    request_percent = 100;
    for (int cycle = 0; cycle < DEEP_CYCLES; cycle++) begin
      if (ingest_queue.size() < 2) begin
        if ($urandom_range(1, 0)) begin
          class_number = 7;
          slot         = deep_slot + 8 * int'($urandom_range(DEEP_SLOTS - 1, 0));
        end else begin
          class_number = int'($urandom_range(6, 0));
          slot         = deep_slot + 8 * int'($urandom_range(DEEP_SLOTS + 3, DEEP_SLOTS));
        end
        if (bucket_room(class_number, slot, DEEP_LIMIT)) void'(push_ingest(class_number, slot));
      end
      cycles(1);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // One bank, one bitmap word, requests across an empty calendar
  // ---------------------------------------------------------------------------
  task automatic test_collide();
    int          bank_slot;
    int          group_slot;
    int          status;
    logic [31:0] value;
    longint      start_count;
    int          occupancy;

    start_run();
    begin_at(9 * GROUP_SLOTS + 50);

    // Ingest and pop on one bank every cycle
    bank_slot = due_slot_at(now_value, GROUP_SLOTS);
    for (int index = 0; index < 120; index++) void'(push_ingest(index % 8, bank_slot + 8 * (index % 60)));
    settle();
    request_percent = 100;
    for (int index = 0; index < 200; index++) void'(push_ingest(7 - index % 8, bank_slot + 8 * ((index * 7) % 60)));
    wait_ingests();
    drain();

    // Set and clear in one bitmap word
    request_percent = 0;
    group_slot = due_slot_at(now_value, 5 * GROUP_SLOTS);
    for (int index = 0; index < GROUP_SLOTS; index += 2) void'(push_ingest(6, group_slot + index));
    settle();
    request_matched = 1'b0;
    request_percent = 100;
    for (int round = 0; round < 4; round++)
      for (int index = 1; index < GROUP_SLOTS; index += 2)
        void'(push_ingest(6, group_slot + (index + round * 2) % GROUP_SLOTS));
    wait_ingests();
    drain();

    // New flow in a group that the pops have already passed
    request_percent = 0;
    group_slot = window_start(now_value);
    for (int index = 0; index < 4 * GROUP_SLOTS; index += 2) void'(push_ingest(7, group_slot + index));
    settle();
    start_count = responses;
    request_matched = 1'b0;
    request_percent = 100;
    wait_responses(start_count + 70, 400);
    void'(push_ingest(7, group_slot + 1));
    wait_ingests();
    request_percent = 0;
    drain();

    // Requests wait while the calendar empties, then one ingest
    request_matched = 1'b0;
    request_percent = 0;
    for (int index = 0; index < 6; index++) void'(push_ingest(index % 3, now_value - 10 * index));
    settle();
    start_count = responses;
    request_percent = 100;
    request_credits = 16;
    wait_responses(start_count + 6, 400);
    cycles(100);
    if (outstanding.size() != 10) fail($sformatf("%0d requests waiting, expected 10", outstanding.size()));
    ring_read(REG_STATUS, status, value);
    if (status != RING_DONE) fail("STATUS read failed");
    occupancy = int'(value[14:8]);
    void'(push_ingest(2, now_value));
    wait_responses(start_count + 7, 200);
    for (int index = 0; index < 9; index++) void'(push_ingest(index % 8, now_value - index * GROUP_SLOTS));
    wait_responses(start_count + 16, 400);
    drain();
    turns_on_one_bank();
    busy_bank();
    due_busy_bank();
    due_busy_same_class();
    due_busy_two_groups();
    due_behind_link_wait(LINK_HOLD_HEADS, 0);
    due_behind_link_wait(4, 1);

    hot_buckets(24);
    drain();
    check_counters(1'b1);
    if (occupancy != 10) fail($sformatf("STATUS request occupancy %0d with 10 requests waiting", occupancy));
    finish_pass();
  endtask

  // ---------------------------------------------------------------------------
  // Sparse due traffic
  // ---------------------------------------------------------------------------
  task automatic test_sparse();
    longint start_count;
    longint first_edge;
    int     rate_sum;
    int     group_slot;
    localparam int ROUNDS = 4;
    localparam int PER_ROUND = CLASSES * WINDOW_GROUPS;

    start_run();
    begin_at(30 * GROUP_SLOTS + 63);
    rate_sum = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int class_number = CLASSES - 1; class_number >= 0; class_number--)
        for (int group = 0; group < WINDOW_GROUPS; group++) begin
          group_slot = due_slot_at(now_value, group * GROUP_SLOTS);
          void'(push_ingest(class_number, group_slot + ((group + round) % 8) * 9));
        end
      settle();
      start_count = responses;
      request_credits = PER_ROUND;
      request_percent = 100;
      wait_responses(start_count + PER_ROUND, 4000);
      first_edge = response_edges[response_edges.size() - PER_ROUND];
      rate_sum += int'((PER_ROUND - 1) * 1000 / (edge_count - first_edge));
    end
    $display("FIGURE sparse_dispatch_rate_permille %0d", rate_sum / ROUNDS);
    drain();
    ingest_only_rate();
    link_buffer_pairs();

    hot_buckets(24);
    drain();
    link_port_contention();
    link_buffer_full();
    check_counters(1'b1);
    finish_pass();
  endtask

  // ---------------------------------------------------------------------------
  // Ingest rate after the sweep
  // ---------------------------------------------------------------------------
  // With now_slot at 1023 through a core reset, ingest n goes to slot
  // 1024 + n, so each ingest is future and lands in the next bank. ing_valid
  // is held at 1 from the first edge at which ing_ready is 1, so every edge
  // of the span without a transfer is a cycle with ing_ready at 0.
  localparam int INGEST_ONLY_COUNT = 800;

  task automatic ingest_only_rate();
    longint first_edge;
    longint last_edge;
    longint span;
    longint first_stall;
    int     stalls;
    int     rate;
    int     index;

    request_percent = 0;
    set_now(1023);
    cycles(1);
    core_rst_n = 1'b0;
    cycles(2);
    for (int count = 0; count < INGEST_ONLY_COUNT; count++)
      queue_flow(allocate_random_flow(), int'($urandom_range(CLASSES - 1, 0)), 1024 + count);
    cycles(6);
    core_rst_n = 1'b1;
    wait_ingests();

    first_edge = ingest_edges[ingest_edges.size() - INGEST_ONLY_COUNT];
    last_edge  = ingest_edges[ingest_edges.size() - 1];
    span       = last_edge - first_edge + 1;
    if (first_edge != ingest_ready_edge || !ingest_ready_with_valid)
      fail($sformatf("first ingest after the sweep taken at edge %0d, ing_ready first 1 at edge %0d",
                     first_edge, ingest_ready_edge));
    stalls      = int'(span) - INGEST_ONLY_COUNT;
    first_stall = -1;
    index       = ingest_edges.size() - INGEST_ONLY_COUNT;
    for (longint at = first_edge; at <= last_edge && first_stall < 0; at++) begin
      if (ingest_edges[index] != at) first_stall = at;
      else index++;
    end
    rate = int'(longint'(INGEST_ONLY_COUNT) * 1000 / span);
    $display("FIGURE ingest_only_rate_permille %0d", rate);
    if (stalls > 0)
      fail($sformatf("ing_ready fell in %0d of %0d cycles with an ingest held on every cycle, first %0d cycles after the first ingest, %0d ingests per mille",
                     stalls, span, first_stall - first_edge, rate));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Link buffer allocation
  // ---------------------------------------------------------------------------
  // Every flow of this case lies on link macro 1. An append to a bucket whose
  // tail word is already in the macro adds two entries to the macro's write
  // buffer, the new word and the old tail's word, and an append to an empty
  // bucket adds one. Bursts of back-to-back appends from an idle buffer put
  // the append to an empty bucket at each place in the burst, so that a
  // pair meets the buffer at either parity and one lands past its middle.
  // The drain then follows every chain through the rewritten tail words.
  localparam int PAIR_MACRO   = 1;
  localparam int PAIR_BUCKETS = 64;
  localparam int PAIR_LENGTH  = 6;
  localparam int PAIR_BURSTS  = 24;

  function automatic int link_macro_of(int flow);
    int macro;
    macro = (flow >> 12) & 1;
    for (int pair = 0; pair < 6; pair++) macro ^= (flow >> (2 * pair)) & 3;
    return macro;
  endfunction

  function automatic int allocate_macro_flow(int macro);
    int flow;
    foreach (free_flows[index]) begin
      if (link_macro_of(free_flows[index]) == macro) begin
        flow = free_flows[index];
        free_flows.delete(index);
        flow_in_use[flow] = 1'b1;
        return flow;
      end
    end
    fail($sformatf("no free flow number left in link macro %0d", macro));
    return 0;
  endfunction

  task automatic link_buffer_pairs();
    int pair_slot [PAIR_BUCKETS];
    int next_bucket;
    int empty_slot;

    request_percent = 0;
    begin_at(24 * GROUP_SLOTS + 63);
    for (int bucket = 0; bucket < PAIR_BUCKETS; bucket++) begin
      pair_slot[bucket] = wrap_slot(now_value + 40 + 5 * bucket);
      queue_flow(allocate_macro_flow(PAIR_MACRO), 2, pair_slot[bucket]);
    end
    settle();

    next_bucket = 0;
    empty_slot  = wrap_slot(now_value + 700);
    for (int burst = 0; burst < PAIR_BURSTS; burst++) begin
      for (int index = 0; index < PAIR_LENGTH; index++) begin
        if (index == burst % PAIR_LENGTH) begin
          queue_flow(allocate_macro_flow(PAIR_MACRO), 3, empty_slot);
          empty_slot = wrap_slot(empty_slot + 3);
        end else begin
          queue_flow(allocate_macro_flow(PAIR_MACRO), 2, pair_slot[next_bucket]);
          next_bucket = (next_bucket + 1) % PAIR_BUCKETS;
        end
      end
      wait_ingests();
      cycles(24);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Pops and appends on one link macro
  // ---------------------------------------------------------------------------
  // Due flows of link macro 1, one per bucket, are popped on every cycle that
  // the find allows, while flows of the same macro are offered on every cycle
  // as appends to future buckets that already hold one. The pops hold the
  // macro's port and each append needs three port cycles, so the appends
  // wait for buffer room. The ready rule of the ingest port must hold all
  // the same.
  localparam int CONTENTION_DUE     = 1024;
  localparam int CONTENTION_BUCKETS = 48;
  localparam int CONTENTION_CYCLES  = 600;

  task automatic link_port_contention();
    int bucket_slot [CONTENTION_BUCKETS];
    int next_bucket;

    request_percent = 0;
    begin_at(24 * GROUP_SLOTS + 63);
    for (int index = 0; index < CONTENTION_DUE; index++)
      queue_flow(allocate_macro_flow(PAIR_MACRO), CLASSES - 1 - index % 4,
                 due_slot_at(now_value, (index * 7) % due_span(now_value)));
    for (int bucket = 0; bucket < CONTENTION_BUCKETS; bucket++) begin
      bucket_slot[bucket] = wrap_slot(now_value + 40 + 5 * bucket);
      queue_flow(allocate_macro_flow(PAIR_MACRO), 2, bucket_slot[bucket]);
    end
    settle();

    request_credits = -1;
    request_matched = 1'b1;
    request_percent = 100;
    next_bucket = 0;
    for (int cycle = 0; cycle < CONTENTION_CYCLES; cycle++) begin
      while (ingest_queue.size() < 2) begin
        queue_flow(allocate_macro_flow(PAIR_MACRO), 2, bucket_slot[next_bucket]);
        next_bucket = (next_bucket + 1) % CONTENTION_BUCKETS;
      end
      cycles(1);
    end
    wait_ingests();
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Full link buffer behind pops
  // ---------------------------------------------------------------------------
  // Class 7 flows of link macro 3, one in each of the first FULL_DUE due
  // slots, are popped on every cycle, so pop reads hold the port of macro 3
  // and its write buffer cannot drain. Each burst then appends FULL_APPENDS
  // flows of macro 3 to future buckets whose tails lie in macro 3. An append
  // takes one entry for its new word and one for its old tail, so a burst
  // fills the LINK_ENTRIES entries exactly, and the claims let every append
  // issue without a wait for link room. The starved pause must then leave
  // the find alone, and a response must leave on every edge from the start
  // of a burst to the end of its watch. Every second burst leads with an
  // append to an empty bucket, which takes a single entry, so its old tails
  // take the even entries where the other bursts put them in the odd ones,
  // and the burst leaves one entry free. The requests stop between bursts
  // until the port has written every entry back, so each burst starts from
  // an empty buffer, and an entry left over from an earlier burst makes the
  // last append of a later full burst wait for link room. The drain then
  // follows every chain through the tail words written back.
  localparam int LINK_ENTRIES = 16;
  localparam int FULL_MACRO   = 3;
  localparam int FULL_APPENDS = LINK_ENTRIES / 2;
  localparam int FULL_BURSTS  = 5;
  localparam int FULL_DUE     = 1000;
  localparam int FULL_LEAD    = 24;
  localparam int FULL_WATCH   = 48;
  localparam int FULL_IDLE    = 32;

  task automatic link_buffer_full();
    int     tail_slot [FULL_BURSTS * FULL_APPENDS];
    int     next_bucket;
    longint burst_edge;
    longint start_count;
    int     missed;
    int     first_missed;

    request_percent = 0;
    begin_at(24 * GROUP_SLOTS + 63);
    for (int index = 0; index < FULL_DUE; index++)
      queue_flow(allocate_macro_flow(FULL_MACRO), CLASSES - 1, due_slot_at(now_value, index));
    foreach (tail_slot[bucket]) begin
      tail_slot[bucket] = wrap_slot(now_value + 40 + 5 * bucket);
      queue_flow(allocate_macro_flow(FULL_MACRO), 2, tail_slot[bucket]);
    end
    settle();

    request_credits = -1;
    request_matched = 1'b1;
    next_bucket     = 0;
    missed          = 0;
    first_missed    = -1;
    for (int burst = 0; burst < FULL_BURSTS; burst++) begin
      request_percent = 100;
      cycles(FULL_LEAD);

      // Burst and watch
      burst_edge  = edge_count;
      start_count = responses;
      if (burst % 2 == 1) queue_flow(allocate_macro_flow(FULL_MACRO), 3, wrap_slot(now_value + 700 + 3 * burst));
      for (int index = burst % 2; index < FULL_APPENDS; index++)
        queue_flow(allocate_macro_flow(FULL_MACRO), 2, tail_slot[next_bucket++]);
      wait_ingests(200);
      cycles(FULL_WATCH);
      if (model.due_flows(now_value) == 0) fail("full link buffer load ran out of due flows inside a watch");
      if (edge_count - burst_edge > responses - start_count) begin
        missed += int'(edge_count - burst_edge - (responses - start_count));
        if (first_missed < 0) first_missed = burst;
      end

      // Port left to the writes
      request_percent = 0;
      for (int waited = 0; outstanding.size() > 0 || request_active; waited++) begin
        if (waited > 400) fail($sformatf("%0d requests never answered after burst %0d", outstanding.size(), burst));
        cycles(1);
      end
      cycles(FULL_IDLE);
    end
    $display("FIGURE link_buffer_full_missed_edges %0d", missed);
    if (missed > 0)
      fail($sformatf("no response on %0d edges while bursts of %0d appends filled the write buffer of link macro %0d behind pops, first in burst %0d of %0d",
                     missed, FULL_APPENDS, FULL_MACRO, first_missed + 1, FULL_BURSTS));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Hot buckets
  // ---------------------------------------------------------------------------
  // A released flow number is handed out again at once, so a flow that just
  // left one bucket is often queued in another while the old bucket still
  // names it as its last tail.
  localparam int HOT_BUCKET_LIMIT = 12;

  task automatic hot_buckets(input int rounds);
    int hot_slots[$];
    int hot_classes[$];
    int rank;
    int class_number;
    int slot;

    traffic_on      = 1'b0;
    now_step_period = 0;
    request_matched = 1'b0;
    reuse_recent    = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      hot_slots.delete();
      hot_classes.delete();
      rank = int'($urandom_range(due_span(now_value) - 41, 0));
      for (int index = int'($urandom_range(5, 1)); index >= 0; index--)
        hot_slots.push_back(due_slot_at(now_value, rank + 8 * index + int'($urandom_range(1, 0))));
      hot_slots.push_back(now_value);
      for (int index = int'($urandom_range(3, 1)); index > 0; index--)
        hot_classes.push_back(int'($urandom_range(CLASSES - 1, 0)));
      request_percent      = int'($urandom_range(100, 20));
      ingest_percent       = int'($urandom_range(100, 50));
      reject_ready_percent = 100;

      // Requests in bursts on odd rounds
      for (int cycle = 0; cycle < 400; cycle++) begin
        if (cycle % 16 == 0 && round % 2 == 1) request_percent = $urandom_range(1, 0) ? 100 : 10;
        if (ingest_queue.size() < 2) begin
          class_number = hot_classes[$urandom_range(hot_classes.size() - 1, 0)];
          slot         = hot_slots[$urandom_range(hot_slots.size() - 1, 0)];
          if (bucket_room(class_number, slot, HOT_BUCKET_LIMIT)) void'(push_ingest(class_number, slot));
        end
        cycles(1);
      end
    end
    wait_ingests();
    ingest_percent = 100;
    reuse_recent   = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Selection order behind a bucket that keeps flows
  // ---------------------------------------------------------------------------
  // Bucket B holds two or three flows and three buckets in the other banks,
  // ranked below it, hold one flow each. Back-to-back requests find the
  // lower buckets while B's first pop is on its way, and those finds are
  // wrong once B turns out to keep flows. The responses must still give B's
  // flows first and then the others in selection order.
  typedef struct {
    int flow;
    int class_number;
    int rank;
  } placed_t;

  task automatic kept_bucket_order();
    placed_t placed[$];
    placed_t item;
    int      order[$];
    int      depth;
    int      base_class;
    int      base_rank;
    int      bank;
    int      total;
    longint  start_count;

    begin_at(14 * GROUP_SLOTS + 40);
    request_matched = 1'b0;
    for (int round = 0; round < 32; round++) begin
      placed.delete();
      depth      = round % 4 == 3 ? 3 : 2;
      base_class = int'($urandom_range(CLASSES - 1, 1));
      base_rank  = int'($urandom_range(due_span(now_value) - 4 * GROUP_SLOTS, 0));
      bank       = round % calendar_banks;
      request_percent = 0;

      for (int index = 0; index < depth; index++) begin
        item.flow         = push_ingest(base_class, due_slot_in_bank(base_rank, bank));
        item.class_number = base_class;
        item.rank         = (base_rank & ~(calendar_banks - 1)) | bank;
        placed.push_back(item);
      end

      // C, D and E: the next slots of the same group, later groups, or lower classes
      for (int other = 1; other <= 3; other++) begin
        case (round % 3)
          0: begin
            item.class_number = base_class;
            item.rank         = base_rank + 8 * other;
          end
          1: begin
            item.class_number = base_class;
            item.rank         = base_rank + GROUP_SLOTS * other + int'($urandom_range(GROUP_SLOTS - 1, 0));
          end
          default: begin
            item.class_number = int'($urandom_range(base_class - 1, 0));
            item.rank         = int'($urandom_range(due_span(now_value) - 1, 0));
          end
        endcase
        item.rank = (item.rank & ~(calendar_banks - 1)) | ((bank + other) % calendar_banks);
        if (item.rank >= due_span(now_value)) item.rank -= calendar_banks;
        item.flow = push_ingest(item.class_number, due_slot_at(now_value, item.rank));
        placed.push_back(item);
      end
      settle();

      // Expected order: class first, then rank, then acceptance
      order.delete();
      for (int pass = 0; pass < placed.size(); pass++) begin
        int best;
        best = -1;
        foreach (placed[index]) begin
          if (placed[index].flow < 0) continue;
          if (best < 0 || placed[index].class_number > placed[best].class_number
              || (placed[index].class_number == placed[best].class_number && placed[index].rank < placed[best].rank))
            best = index;
        end
        order.push_back(placed[best].flow);
        placed[best].flow = -1;
      end

      total = order.size();
      start_count = responses;
      request_credits = total;
      request_percent = 100;
      wait_responses(start_count + total, 400);
      for (int index = 1; index < total; index++)
        if (request_edges[request_edges.size() - total + index] != request_edges[request_edges.size() - total + index - 1] + 1)
          fail($sformatf("round %0d: requests not taken on consecutive edges", round));
      for (int index = 0; index < total; index++)
        if (response_flows[response_flows.size() - total + index] != order[index])
          fail($sformatf("round %0d: response %0d carries flow %0d, expected flow %0d", round, index,
                         response_flows[response_flows.size() - total + index], order[index]));
      request_credits = -1;
      request_percent = 0;
      cycles(12);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Ingest against back-to-back pops on its bank
  // ---------------------------------------------------------------------------
  // Every bank-b slot of ten window groups holds a class 7 flow, so with
  // requests always waiting the pops go to bank b on every cycle they can,
  // and the select table is full of settled groups. Class 7 ingests to bank
  // b, one into an empty group ahead of every entry and one into the group
  // being popped, must win the bank in time for the visibility bound.
  localparam int TURN_GROUPS = 10;
  localparam int TURN_SLOTS  = 8;

  task automatic turns_on_one_bank();
    int     bank;
    int     rank;
    int     waited;

    begin_at(6 * GROUP_SLOTS + 63);
    for (int round = 0; round < 2 * calendar_banks; round++) begin
      bank = round % calendar_banks;
      request_percent = 0;
      for (int group = 2; group < 2 + TURN_GROUPS; group++)
        for (int index = 0; index < TURN_SLOTS; index++)
          void'(push_ingest(7, due_slot_in_bank(group * GROUP_SLOTS + index * calendar_banks, bank)));
      settle();

      request_credits = -1;
      request_matched = 1'b1;
      request_percent = 100;
      cycles(4 + round * 2);
      rank = (round / calendar_banks) * GROUP_SLOTS + int'($urandom_range(GROUP_SLOTS - 1, 0));
      void'(push_ingest(7, due_slot_in_bank(rank, bank)));
      void'(push_ingest(7, due_slot_in_bank(2 * GROUP_SLOTS + int'($urandom_range(GROUP_SLOTS - 1, 0)), bank)));
      wait_ingests();
      waited = 0;
      while (model.flows_held > 0) begin
        cycles(8);
        waited += 8;
        if (waited > 4000) fail($sformatf("round %0d: %0d flows never dispatched", round, model.flows_held));
      end
      request_percent = 0;
      cycles(16);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch beside one busy bank
  // ---------------------------------------------------------------------------
  // One flow per bucket in every slot from 0 to 1023 outside bank 0, class 7
  // first, with now_slot at 1023. Requests always wait while ingest n goes
  // to the future bank 0 slot 1024 + 8 * (n mod 120) with class n mod 8, on
  // every cycle and then on half of the cycles at random. The other banks
  // must keep serving at the workload rate while bank 0 takes what it can.
  // Offers on alternate cycles only would leave bank 0 a free cycle after
  // every ingest, so the second phase draws them.
  localparam int BUSY_LOAD    = 5000;
  localparam int BUSY_BUCKETS = 120;
  localparam int BUSY_SKIP    = 200;
  localparam int BUSY_WINDOW  = 1500;

  task automatic busy_bank_phase(inout int count, output int rate, output int ingest_rate);
    longint start_edge;
    longint start_responses;
    longint start_ingests;
    for (int cycle = 0; cycle < BUSY_SKIP + BUSY_WINDOW; cycle++) begin
      if (cycle == BUSY_SKIP) begin
        start_edge      = edge_count;
        start_responses = responses;
        start_ingests   = ingests;
      end
      while (ingest_queue.size() < 4) begin
        if (!bucket_room(count % CLASSES, 1024 + 8 * (count % BUSY_BUCKETS), BUCKET_DEPTH))
          fail("bank 0 bucket of the busy-bank case ran full");
        void'(push_ingest(count % CLASSES, 1024 + 8 * (count % BUSY_BUCKETS)));
        count++;
      end
      cycles(1);
    end
    rate        = int'((responses - start_responses) * 1000 / (edge_count - start_edge));
    ingest_rate = int'((ingests - start_ingests) * 1000 / (edge_count - start_edge));
  endtask

  task automatic busy_bank();
    int loaded;
    int count;
    int every_rate;
    int every_ingest_rate;
    int half_rate;
    int half_ingest_rate;

    request_percent = 0;
    begin_at(1023);
    loaded = 0;
    for (int class_number = CLASSES - 1; class_number >= 0 && loaded < BUSY_LOAD; class_number--)
      for (int slot = 0; slot < 1024 && loaded < BUSY_LOAD; slot++)
        if (slot % calendar_banks != 0) begin
          void'(push_ingest(class_number, slot));
          loaded++;
        end
    settle();

    request_credits = -1;
    request_matched = 1'b1;
    request_percent = 100;
    count = 0;
    busy_bank_phase(count, every_rate, every_ingest_rate);
    $display("FIGURE busy_bank_dispatch_permille %0d", every_rate);
    ingest_percent = 50;
    busy_bank_phase(count, half_rate, half_ingest_rate);
    ingest_percent = 100;
    $display("FIGURE busy_bank_half_dispatch_permille %0d", half_rate);
    note($sformatf("bank 0 took %0d and %0d ingests per mille", every_ingest_rate, half_ingest_rate));
    if (every_rate < RATE_MIN_PERMILLE || half_rate < RATE_MIN_PERMILLE)
      fail($sformatf("dispatch beside a busy bank %0d per mille with an ingest offered on every cycle and %0d on half, below %0d",
                     every_rate, half_rate, RATE_MIN_PERMILLE));
    flush_ingests();
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Due ingests queued for one busy bank
  // ---------------------------------------------------------------------------
  // The load holds one flow per bucket of classes 7 down to 4 in the slots
  // from 0 to 1023 outside bank 0, with now_slot at 1023. Requests always
  // wait while every ingest goes to bank 0 with class 0, either to a random
  // due slot of bank 0 or to the future slot 1024 + 8 * (n mod 120). Class 0
  // never outranks the load, so bank 0 serves no pop and only queues
  // ingests, while the other banks must keep the workload rate. The phases
  // send half and then an eighth of the ingests to due slots, first with an
  // ingest offered on every cycle and then on half of the cycles at random.
  // Bank 0 keeps its flows from phase to phase, and the load buckets that
  // were served are filled again before each phase.
  localparam int DUE_BUSY_LOAD   = 3000;
  localparam int DUE_BUSY_PHASES = 4;

  function automatic void due_busy_fill();
    int loaded;
    loaded = 0;
    for (int class_number = CLASSES - 1; class_number >= 0 && loaded < DUE_BUSY_LOAD; class_number--)
      for (int slot = 0; slot < 1024 && loaded < DUE_BUSY_LOAD; slot++)
        if (slot % calendar_banks != 0) begin
          if (bucket_room(class_number, slot, 1)) void'(push_ingest(class_number, slot));
          loaded++;
        end
  endfunction

  // Every flow outside class 0 belongs to the load
  function automatic int due_busy_left();
    int left;
    left = model.flows_held;
    for (int slot = 0; slot < SLOTS; slot++) left -= model.count[model.bucket_index(0, slot)];
    return left;
  endfunction

  function automatic int due_busy_slot(int due_eighths, int count);
    int slot;
    if (int'($urandom_range(7, 0)) >= due_eighths) begin
      slot = 1024 + 8 * (count % BUSY_BUCKETS);
      if (!bucket_room(0, slot, BUCKET_DEPTH)) fail($sformatf("future bank 0 bucket at slot %0d ran full", slot));
      return slot;
    end
    for (int attempt = 0; attempt < 256; attempt++) begin
      slot = calendar_banks * int'($urandom_range(1024 / calendar_banks - 1, 0));
      if (bucket_room(0, slot, BUCKET_DEPTH)) return slot;
    end
    fail("no due bank 0 bucket with room left");
    return 0;
  endfunction

  task automatic due_busy_phase(input int due_eighths, input int offer_percent, inout int count,
                                output int rate, output int ingest_rate);
    longint start_edge;
    longint start_responses;
    longint start_ingests;

    request_percent = 0;
    due_busy_fill();
    settle();

    request_credits = -1;
    request_matched = 1'b1;
    request_percent = 100;
    ingest_percent  = offer_percent;
    for (int cycle = 0; cycle < BUSY_SKIP + BUSY_WINDOW; cycle++) begin
      if (cycle == BUSY_SKIP) begin
        start_edge      = edge_count;
        start_responses = responses;
        start_ingests   = ingests;
      end
      while (ingest_queue.size() < 4) void'(push_ingest(0, due_busy_slot(due_eighths, count++)));
      cycles(1);
    end
    rate        = int'((responses - start_responses) * 1000 / (edge_count - start_edge));
    ingest_rate = int'((ingests - start_ingests) * 1000 / (edge_count - start_edge));
    if (due_busy_left() == 0) fail("due busy-bank load ran out of flows inside the window");

    ingest_percent = 100;
    flush_ingests();
    wait_ingests();
  endtask

  task automatic due_busy_bank();
    string names [DUE_BUSY_PHASES] = '{"busy_bank_due", "busy_bank_due_eighth", "busy_bank_due_half",
                                       "busy_bank_due_eighth_half"};
    int    rates [DUE_BUSY_PHASES];
    int    ingest_rates [DUE_BUSY_PHASES];
    int    count;
    bit    short_rate;

    request_percent = 0;
    begin_at(1023);
    count      = 0;
    short_rate = 1'b0;
    for (int phase = 0; phase < DUE_BUSY_PHASES; phase++) begin
      due_busy_phase(phase % 2 == 0 ? 4 : 1, phase < 2 ? 100 : 50, count, rates[phase], ingest_rates[phase]);
      $display("FIGURE %s_dispatch_permille %0d", names[phase], rates[phase]);
      if (rates[phase] < RATE_MIN_PERMILLE) short_rate = 1'b1;
    end
    note($sformatf("bank 0 took %0d, %0d, %0d and %0d ingests per mille", ingest_rates[0], ingest_rates[1],
                   ingest_rates[2], ingest_rates[3]));
    if (short_rate)
      deferred_failure = $sformatf("dispatch beside a busy bank taking due ingests %0d, %0d, %0d and %0d per mille, below %0d",
                                   rates[0], rates[1], rates[2], rates[3], RATE_MIN_PERMILLE);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Due ingests to a busy bank in the class being served
  // ---------------------------------------------------------------------------
  // The load holds one flow per bucket of classes 7, 6 and 5 in the slots
  // from 0 to 959 outside bank 0, with now_slot at 1023. Every ingest has
  // class 7 and goes to bank 0, either to one of the due slots 992, 1000,
  // 1008 and 1016 or to the future slot 1024 + 8 * (n mod 120). The due
  // buckets rank behind every class 7 flow of the load, so bank 0 serves no
  // pop, but its ingests fall in the class that the other banks are serving.
  // Ingests run alone for SAME_CLASS_LEAD cycles before requests always
  // wait, and the rate is taken over SAME_CLASS_WINDOW cycles after
  // SAME_CLASS_SKIP more. The variants match those of the case above, and
  // all four run again with class 0 ingests beside a load of class 0 alone.
  // The calendar is drained after every variant, because the four due
  // buckets of bank 0 would run full within a few variants.
  localparam int SAME_CLASS_LOAD      = 2500;
  localparam int SAME_CLASS_SLOTS     = 960;
  localparam int SAME_CLASS_LEAD      = 100;
  localparam int SAME_CLASS_SKIP      = 100;
  localparam int SAME_CLASS_WINDOW    = 500;
  localparam int SAME_CLASS_DUE_SLOTS = 4;

  typedef int due_slots_t [SAME_CLASS_DUE_SLOTS];

  function automatic void same_class_fill(int top_class, int bottom_class, int slot_span);
    int loaded;
    loaded = 0;
    for (int class_number = top_class; class_number >= bottom_class && loaded < SAME_CLASS_LOAD; class_number--)
      for (int slot = 0; slot < slot_span && loaded < SAME_CLASS_LOAD; slot++)
        if (slot % calendar_banks != 0) begin
          if (bucket_room(class_number, slot, 1)) void'(push_ingest(class_number, slot));
          loaded++;
        end
  endfunction

  function automatic int same_class_left(int class_number, int slot_span);
    int left;
    left = 0;
    for (int slot = 0; slot < slot_span; slot++) left += model.count[model.bucket_index(class_number, slot)];
    return left;
  endfunction

  function automatic int same_class_slot(int class_number, int due_eighths, int count, due_slots_t due_slots);
    int slot;
    if (int'($urandom_range(7, 0)) < due_eighths) slot = due_slots[$urandom_range(SAME_CLASS_DUE_SLOTS - 1, 0)];
    else slot = 1024 + 8 * (count % BUSY_BUCKETS);
    if (!bucket_room(class_number, slot, BUCKET_DEPTH))
      fail($sformatf("bank 0 bucket class %0d slot %0d ran full", class_number, slot));
    return slot;
  endfunction

  task automatic same_class_phase(input int class_number, input int lowest_class, input int due_eighths,
                                  input int offer_percent, input due_slots_t due_slots, input int slot_span,
                                  inout int count, output int rate);
    longint start_edge;
    longint start_responses;

    request_percent = 0;
    begin_at(1023);
    same_class_fill(class_number, lowest_class, slot_span);
    settle();

    ingest_percent = offer_percent;
    for (int cycle = 0; cycle < SAME_CLASS_LEAD + SAME_CLASS_SKIP + SAME_CLASS_WINDOW; cycle++) begin
      if (cycle == SAME_CLASS_LEAD) begin
        request_credits = -1;
        request_matched = 1'b1;
        request_percent = 100;
      end
      if (cycle == SAME_CLASS_LEAD + SAME_CLASS_SKIP) begin
        start_edge      = edge_count;
        start_responses = responses;
      end
      while (ingest_queue.size() < 4)
        queue_flow(allocate_random_flow(), class_number, same_class_slot(class_number, due_eighths, count++, due_slots));
      cycles(1);
    end
    rate = int'((responses - start_responses) * 1000 / (edge_count - start_edge));
    if (same_class_left(class_number, slot_span) == 0)
      fail($sformatf("class %0d load of the same-class busy-bank case ran out inside the window", class_number));

    ingest_percent = 100;
    flush_ingests();
    drain();
  endtask

  // Each variant prints the lowest of its rates over the rounds
  task automatic same_class_variants(input string name, input string what, input due_slots_t due_slots,
                                     input int slot_span, input int lowest_class, input int rounds);
    string names [DUE_BUSY_PHASES] = '{"due", "due_eighth", "due_half", "due_eighth_half"};
    int    ingest_classes [2] = '{CLASSES - 1, 0};
    int    lowest_classes [2];
    int    rates [2][DUE_BUSY_PHASES];
    int    lowest [2][DUE_BUSY_PHASES];
    int    count;
    bit    short_rate;
    string report;
    string summary;

    lowest_classes = '{lowest_class, 0};
    foreach (lowest[set, phase]) lowest[set][phase] = 1000;
    count   = 0;
    summary = "";
    for (int round = 0; round < rounds; round++) begin
      short_rate = 1'b0;
      foreach (ingest_classes[set])
        for (int phase = 0; phase < DUE_BUSY_PHASES; phase++) begin
          same_class_phase(ingest_classes[set], lowest_classes[set], phase % 2 == 0 ? 4 : 1, phase < 2 ? 100 : 50,
                           due_slots, slot_span, count, rates[set][phase]);
          if (rates[set][phase] < lowest[set][phase]) lowest[set][phase] = rates[set][phase];
          if (rates[set][phase] < RATE_MIN_PERMILLE) short_rate = 1'b1;
        end
      report = $sformatf("%0d, %0d, %0d and %0d per mille at class 7 and %0d, %0d, %0d and %0d at class 0 in round %0d of %0d",
                         rates[0][0], rates[0][1], rates[0][2], rates[0][3],
                         rates[1][0], rates[1][1], rates[1][2], rates[1][3], round + 1, rounds);
      note({what, ": ", report});
      if (short_rate) summary = {summary, summary == "" ? "" : ", ", report};
    end
    foreach (lowest[set, phase])
      $display("FIGURE %s%0d_%s_permille %0d", name, ingest_classes[set], names[phase], lowest[set][phase]);

    // Appended, so that a shortfall of an earlier case is kept
    if (summary != "") begin
      summary = $sformatf("%s: %s, below %0d", what, summary, RATE_MIN_PERMILLE);
      deferred_failure = deferred_failure == "" ? summary : {deferred_failure, "; ", summary};
    end
  endtask

  task automatic due_busy_same_class();
    same_class_variants("busy_bank_same_class", "dispatch beside a busy bank taking due ingests of the served class",
                        '{992, 1000, 1008, 1016}, SAME_CLASS_SLOTS, CLASSES - 3, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Due ingests of the served class in two groups of a busy bank
  // ---------------------------------------------------------------------------
  // As the case above, with the due slots of bank 0 split between groups 14
  // and 15 (944, 952, 1008 and 1016) and the load in the slots from 0 to 895
  // outside bank 0: one flow per bucket of classes 7, 6 and 5, then of class
  // 4 up to SAME_CLASS_LOAD flows, and class 0 alone for the class 0
  // ingests. The due buckets of bank 0 still rank behind the whole load.
  // The variants run TWO_GROUP_ROUNDS times, because the rate depends on the
  // draw of flows and slots.
  localparam int TWO_GROUP_SLOTS  = 896;
  localparam int TWO_GROUP_ROUNDS = 3;

  task automatic due_busy_two_groups();
    ring_expect(REG_HORIZON, HORIZON_DEFAULT, "HORIZON before the two-group busy-bank case");
    same_class_variants("busy_bank_two_groups_class",
                        "dispatch beside a busy bank taking due ingests of the served class in groups 14 and 15",
                        '{944, 952, 1008, 1016}, TWO_GROUP_SLOTS, CLASSES - 4, TWO_GROUP_ROUNDS);
  endtask

  // ---------------------------------------------------------------------------
  // Due ingest behind heads that wait for link room
  // ---------------------------------------------------------------------------
  // Class 6 flows of link macro 1, one per due bucket of banks 2 and up, are
  // popped on every cycle, so pop reads hold the port of macro 1. Appends of
  // macro 2 flows to class 0 future buckets whose tails lie in macro 1 are
  // sent one at a time, which fills the macro 1 write buffer with tail
  // entries without a link wait. Seven appends of macro 1 flows to such
  // buckets then go back to back, followed by a class 7 due ingest to bank 1.
  // The first append waits for link room for about 20 cycles and each later
  // one waits again, so the class 7 ingest sits in the skid well past the
  // visibility bound behind heads that are late but not due. The find runs
  // in the first cycle of every later link wait, so a class 6 pop found
  // there answers after the bound unless the waiting ingest's class is
  // stopped. The case fails when the class 7 ingest is answered inside the
  // bound, because the hazard was then not reached. A second pass puts a
  // horizon reject between four such appends and the class 7 ingest. The
  // reject at the head is never late, and the stop of the waiting class 7
  // ingest must not lapse while it is there.
  localparam int LINK_HOLD_LOAD  = 400;
  localparam int LINK_HOLD_TAILS = 12;
  localparam int LINK_HOLD_HEADS = 7;

  task automatic due_behind_link_wait(input int heads, input int rejects);
    int     loaded;
    int     due_flow;
    longint due_edge;
    int     waited;

    request_percent = 0;
    begin_at(1023);
    loaded = 0;
    for (int slot = 0; slot < 1024 && loaded < LINK_HOLD_LOAD; slot++)
      if (slot % calendar_banks > 1) begin
        queue_flow(allocate_macro_flow(1), 6, slot);
        loaded++;
      end
    for (int index = 0; index < LINK_HOLD_HEADS + LINK_HOLD_TAILS; index++)
      queue_flow(allocate_macro_flow(1), 0, 1024 + 8 * index);
    settle();

    request_credits = -1;
    request_matched = 1'b1;
    request_percent = 100;
    cycles(16);

    // Tail entries
    for (int index = 0; index < LINK_HOLD_TAILS; index++) begin
      queue_flow(allocate_macro_flow(2), 0, 1024 + 8 * (LINK_HOLD_HEADS + index));
      wait_ingests();
      cycles(8);
    end
    cycles(6);

    // Burst of appends, rejects and the due ingest
    for (int index = 0; index < heads; index++)
      queue_flow(allocate_macro_flow(1), 0, 1024 + 8 * index);
    for (int index = 0; index < rejects; index++)
      void'(push_ingest(0, 2047));
    due_flow = allocate_macro_flow(0);
    queue_flow(due_flow, 7, due_slot_in_bank(1, 1));
    wait_ingests();
    due_edge = model.accepted[due_flow];

    waited = 0;
    while (model.bucket_of[due_flow] >= 0) begin
      cycles(1);
      waited++;
      if (waited > 400) fail($sformatf("class 7 flow %0d accepted at %0d was never answered", due_flow, due_edge));
    end
    note($sformatf("class 7 flow behind the link waits answered %0d edges after its acceptance",
                   edge_count - 1 - due_edge));
    if (edge_count - 1 - due_edge < longint'(VISIBILITY_CYCLES))
      fail($sformatf("class 7 flow %0d answered %0d edges after its acceptance, inside the visibility bound, so the link waits no longer hold it",
                     due_flow, edge_count - 1 - due_edge));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Reject order across banks
  // ---------------------------------------------------------------------------
  // Two full buckets in different banks take ingests on consecutive edges,
  // while back-to-back pops go to the first one's bank. The first ingest
  // loses its bank to the pops and the second finds its bank free, yet the
  // rejects must leave in acceptance order. Some rounds add a horizon reject
  // behind or between them.
  localparam int REJECT_POPS = 24;

  task automatic rejects_across_banks();
    int     full_slot [];
    int     first_bank;
    int     second_bank;
    longint start_count;

    request_percent = 0;
    begin_at(11 * GROUP_SLOTS + 63);
    full_slot = new[calendar_banks];
    for (int bank = 0; bank < calendar_banks; bank++) begin
      full_slot[bank] = due_slot_in_bank(5 * GROUP_SLOTS + 8 * bank, bank);
      for (int index = 0; index < BUCKET_DEPTH; index++) void'(push_ingest(0, full_slot[bank]));
    end
    settle();

    for (int round = 0; round < 4 * calendar_banks; round++) begin
      first_bank  = round % calendar_banks;
      second_bank = (first_bank + 1 + round / calendar_banks) % calendar_banks;
      if (second_bank == first_bank) second_bank = (first_bank + 1) % calendar_banks;
      request_percent = 0;
      for (int index = 0; index < REJECT_POPS; index++)
        void'(push_ingest(7, due_slot_in_bank(index * calendar_banks, first_bank)));
      settle();

      // Class 0 never outranks the class 7 flows, so the full buckets stay full
      start_count = responses;
      request_credits = REJECT_POPS;
      request_matched = 1'b0;
      request_percent = 100;
      cycles(round % 8);
      void'(push_ingest(0, full_slot[first_bank]));
      if (round % 3 == 2) void'(push_ingest(1, pick_slot(KIND_REJECT)));
      void'(push_ingest(0, full_slot[second_bank]));
      if (round % 3 == 1) void'(push_ingest(2, pick_slot(KIND_REJECT)));
      wait_ingests();
      for (int index = round % 3 == 0 ? 1 : 2; index > 0; index--)
        if (ingest_edges[ingest_edges.size() - index] != ingest_edges[ingest_edges.size() - index - 1] + 1)
          fail($sformatf("round %0d: ingests not taken on consecutive edges", round));
      wait_rejects();
      wait_responses(start_count + REJECT_POPS, 400);
      request_credits = -1;
      request_percent = 0;
      cycles(8);
    end
    request_matched = 1'b1;
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Pops across a group change and across table retires
  // ---------------------------------------------------------------------------
  // Back-to-back pops are in flight when now_slot enters the next group, so
  // the oldest group, with pops of its own still on their way, leaves the
  // window while its entry waits for their flags. Then more due groups than
  // the six table entries are served while new groups that outrank every
  // entry keep arriving, so entries with pops in flight are due for retire.
  // CNT_OVERRUN is left open, because the last flows of a leaving group may
  // be in flight at the change, and is cleared afterwards.
  localparam int RETIRE_GROUPS = 10;

  task automatic pops_across_changes();
    int     slot;
    int     class_number;
    int     waited;

    begin_at(20 * GROUP_SLOTS + 60);

    // Group changes
    for (int round = 0; round < 12; round++) begin
      request_percent = 0;
      for (int index = 0; index < 6; index++) begin
        class_number = index % 2 == 0 ? 7 : 2 + round % 4;
        void'(push_ingest(class_number, due_slot_in_bank(index * 8 + round % 8, index % calendar_banks)));
      end
      void'(push_ingest(7, due_slot_at(now_value, 9)));
      for (int group = 1; group < WINDOW_GROUPS; group++)
        void'(push_ingest(5, due_slot_in_bank(group * GROUP_SLOTS + 3 * group, group % calendar_banks)));
      void'(push_ingest(6, now_value));
      settle();

      request_credits = -1;
      request_matched = 1'b1;
      request_percent = 100;
      cycles(round % 10);
      set_now((now_value | (GROUP_SLOTS - 1)) + 1 + round % 3);
      cycles(VISIBILITY_CYCLES + 40);
      request_percent = 0;
      drain();
      set_now(now_value | (GROUP_SLOTS - 4));
    end

    // Retires of a full table
    for (int round = 0; round < 16; round++) begin
      request_percent = 0;
      class_number = 2 + round % 3;
      for (int group = 4; group < 4 + RETIRE_GROUPS; group++) begin
        slot = due_slot_in_bank(group * GROUP_SLOTS + (group * 13 + round) % GROUP_SLOTS, group % calendar_banks);
        void'(push_ingest(class_number, slot));
        if ((group + round) % 3 == 0) void'(push_ingest(class_number, slot));
      end
      settle();

      request_credits = -1;
      request_matched = 1'b1;
      request_percent = 100;
      for (int step = 0; step < 4; step++) begin
        cycles(round % 4 + 1);
        if (round % 2 == 0)
          void'(push_ingest(class_number, due_slot_at(now_value, step * GROUP_SLOTS + int'($urandom_range(GROUP_SLOTS - 1, 0)))));
        else
          void'(push_ingest(7, due_slot_at(now_value, int'($urandom_range(due_span(now_value) - 1, 0)))));
      end
      wait_ingests();
      waited = 0;
      while (model.flows_held > 0) begin
        cycles(8);
        waited += 8;
        if (waited > 2000) fail($sformatf("round %0d: %0d flows never dispatched", round, model.flows_held));
      end
      request_percent = 0;
      cycles(16);
    end
    drain();

    // Overruns of the changes above are free, so the count starts again
    ring_write_done(REG_CNT_OVERRUN, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Random mixed traffic
  // ---------------------------------------------------------------------------
  task automatic test_random();
    start_run();
    set_now(int'($urandom_range(SLOTS - 1, 0)));
    ring_write_done(REG_HORIZON, 32'($urandom_range(HORIZON_DEFAULT, 40)));
    ring_expect(REG_HORIZON, 32'(horizon_model), "HORIZON");
    traffic_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      request_percent      = int'($urandom_range(100, 20));
      reject_ready_percent = int'($urandom_range(100, 30));
      ingest_percent       = int'($urandom_range(100, 40));
      now_step_period      = $urandom_range(3, 0) == 0 ? 0 : int'($urandom_range(40, 4));
      cycles(500);
      if ($urandom_range(3, 0) == 0) begin
        now_step_period = 0;
        set_now(now_value + int'($urandom_range(300, 1)));
      end
    end
    traffic_on           = 1'b0;
    now_step_period      = 0;
    ingest_percent       = 100;
    reject_ready_percent = 100;

    hot_buckets(48);
    drain();
    check_counters(1'b0);
    finish_pass();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  // The RTL's assertions are qualified by its registered reset, which is
  // undefined at power-up until the first reset has passed its pipeline, so
  // they are switched on only after that reset.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (test_name == "limits" || test_name == "workload") watchdog_ns = 200000;
    if (test_name == "collide") watchdog_ns = 400000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
      end
    join_none
    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "limits":      test_limits();
      "wrap":        test_wrap();
      "same_bucket": test_same_bucket();
      "collide":     test_collide();
      "sparse":      test_sparse();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
