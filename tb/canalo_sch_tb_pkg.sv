// -----------------------------------------------------------------------------
// canalo_sch_tb_pkg.sv  Calendar reference model for the testbench
// -----------------------------------------------------------------------------
package canalo_sch_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and rules
  // ---------------------------------------------------------------------------
  localparam int CLASSES           = 8;
  localparam int SLOTS             = 2048;
  localparam int GROUPS            = 32;
  localparam int GROUP_SLOTS       = 64;
  localparam int WINDOW_GROUPS     = 16;
  localparam int FLOWS             = 8192;
  localparam int THREADS           = 64;
  localparam int BUCKETS           = CLASSES * SLOTS;
  localparam int BUCKET_DEPTH      = 63;
  localparam int HORIZON_DEFAULT   = 1023;
  localparam int SWEEP_CYCLES      = 256;
  localparam int READY_RISE_LAST   = 272;
  localparam int REQUEST_CREDITS   = 64;
  localparam int REJECT_CAPACITY   = 32 + 4;
  localparam int LATENCY_BOUND     = 9;
  localparam int RATE_MIN_PERMILLE = 900;
  localparam int RATE_MIN_4BANKS   = 800;

  // A flow or a change of now_slot is seen by every response that leaves this
  // many edges later. Within that time a response may still carry a flow
  // whose slot has just left the due window.
  localparam int VISIBILITY_CYCLES = 32;
  localparam int HISTORY           = 64;

  // ---------------------------------------------------------------------------
  // Register map and ring codes
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  REG_ID              = 8'h00;
  localparam logic [7:0]  REG_HORIZON         = 8'h01;
  localparam logic [7:0]  REG_STATUS          = 8'h02;
  localparam logic [7:0]  REG_CNT_INGEST      = 8'h10;
  localparam logic [7:0]  REG_CNT_DISPATCH    = 8'h11;
  localparam logic [7:0]  REG_CNT_REJ_HORIZON = 8'h12;
  localparam logic [7:0]  REG_CNT_REJ_FULL    = 8'h13;
  localparam logic [7:0]  REG_CNT_OVERRUN     = 8'h14;
  localparam logic [7:0]  REG_CNT_SQUASH      = 8'h15;
  localparam logic [31:0] ID_BASE             = 32'hCA5C_0100;
  localparam logic [31:0] STATUS_FIELDS       = 32'h003F_7F01;

  localparam int          RING_IDLE           = 0;
  localparam int          RING_DONE           = 1;
  localparam int          RING_BUSY           = 2;
  localparam int          RING_ERROR          = 3;
  localparam int          RING_NO_FRAME       = -1;

  localparam int          CAUSE_HORIZON       = 0;
  localparam int          CAUSE_FULL          = 1;

  typedef enum int {
    KIND_FUTURE,
    KIND_LATE,
    KIND_REJECT
  } slot_kind_e;

  // ---------------------------------------------------------------------------
  // Slot arithmetic
  // ---------------------------------------------------------------------------
  function automatic int wrap_slot(int value);
    return value & (SLOTS - 1);
  endfunction

  function automatic int group_of(int slot);
    return (slot >> 6) & (GROUPS - 1);
  endfunction

  function automatic int window_start(int now);
    return wrap_slot(((group_of(now) - (WINDOW_GROUPS - 1)) & (GROUPS - 1)) * GROUP_SLOTS);
  endfunction

  function automatic int due_span(int now);
    return (WINDOW_GROUPS - 1) * GROUP_SLOTS + (now % GROUP_SLOTS) + 1;
  endfunction

  function automatic bit slot_due(int slot, int now);
    return wrap_slot(now - slot) < due_span(now);
  endfunction

  function automatic int slot_rank(int slot, int now);
    return wrap_slot(slot - window_start(now));
  endfunction

  function automatic int due_slot_at(int now, int rank);
    return wrap_slot(window_start(now) + rank);
  endfunction

  function automatic slot_kind_e classify(int slot, int now, int horizon);
    int distance;
    distance = wrap_slot(slot - now);
    if (distance >= 1 && distance <= horizon) return KIND_FUTURE;
    if (slot_due(slot, now)) return KIND_LATE;
    return KIND_REJECT;
  endfunction

  // ---------------------------------------------------------------------------
  // Calendar model
  // ---------------------------------------------------------------------------
  class calendar_model;

    int     head          [BUCKETS];
    int     tail          [BUCKETS];
    int     count         [BUCKETS];
    int     group_buckets [CLASSES * GROUPS];
    int     next_flow     [FLOWS];
    int     handle        [FLOWS];
    longint accepted      [FLOWS];
    int     bucket_of     [FLOWS];
    int     now_history   [HISTORY];
    longint history_first;
    longint last_edge;
    int     flows_held;
    int     overruns;

    function new();
      history_first  = -1;
      last_edge      = -1;
      overruns       = 0;
      clear();
    endfunction

    function void clear();
      foreach (count[bucket]) begin
        count[bucket] = 0;
        head[bucket]  = -1;
        tail[bucket]  = -1;
      end
      foreach (group_buckets[index]) group_buckets[index] = 0;
      foreach (bucket_of[flow]) bucket_of[flow] = -1;
      flows_held = 0;
    endfunction

    function int bucket_index(int class_number, int slot);
      return class_number * SLOTS + slot;
    endfunction

    // Now history
    function int now_at(longint at_edge);
      return now_history[int'(at_edge % longint'(HISTORY))];
    endfunction

    function bit history_covers(longint at_edge, int depth);
      return history_first >= 0 && at_edge - longint'(depth) >= history_first && at_edge <= last_edge;
    endfunction

    // Every group of the old window that is not in the new one leaves it,
    // and each class with a flow in a leaving group counts once.
    function void record_now(longint at_edge, int now);
      int old_group;
      int new_group;
      int leaving;
      if (last_edge >= 0) begin
        old_group = group_of(now_at(last_edge));
        new_group = group_of(now);
        if (new_group != old_group) begin
          for (int offset = 0; offset < WINDOW_GROUPS; offset++) begin
            leaving = (old_group - offset) & (GROUPS - 1);
            if (((new_group - leaving) & (GROUPS - 1)) < WINDOW_GROUPS) continue;
            for (int class_number = 0; class_number < CLASSES; class_number++)
              if (group_buckets[class_number * GROUPS + leaving] != 0) overruns++;
          end
        end
      end
      if (history_first < 0) history_first = at_edge;
      now_history[int'(at_edge % longint'(HISTORY))] = now;
      last_edge = at_edge;
    endfunction

    // Bucket lists
    function bit append(int class_number, int slot, int flow, int flow_handle, longint at_edge);
      int bucket;
      bucket = bucket_index(class_number, slot);
      if (count[bucket] >= BUCKET_DEPTH) return 1'b0;
      if (count[bucket] == 0) begin
        head[bucket] = flow;
        group_buckets[class_number * GROUPS + group_of(slot)]++;
      end else begin
        next_flow[tail[bucket]] = flow;
      end
      tail[bucket]      = flow;
      next_flow[flow]   = -1;
      count[bucket]++;
      handle[flow]      = flow_handle;
      accepted[flow]    = at_edge;
      bucket_of[flow]   = bucket;
      flows_held++;
      return 1'b1;
    endfunction

    function void remove_head(int bucket);
      int flow;
      flow = head[bucket];
      head[bucket] = next_flow[flow];
      count[bucket]--;
      if (count[bucket] == 0) begin
        tail[bucket] = -1;
        group_buckets[(bucket / SLOTS) * GROUPS + group_of(bucket % SLOTS)]--;
      end
      bucket_of[flow] = -1;
      flows_held--;
    endfunction

    // A bucket is visible at an edge when its head was accepted at least
    // VISIBILITY_CYCLES earlier and its slot was due over that whole stretch.
    function bit bucket_visible(int bucket, longint at_edge);
      int slot;
      slot = bucket % SLOTS;
      if (count[bucket] == 0) return 1'b0;
      if (!history_covers(at_edge, VISIBILITY_CYCLES)) return 1'b0;
      if (accepted[head[bucket]] > at_edge - longint'(VISIBILITY_CYCLES)) return 1'b0;
      for (longint back = at_edge - longint'(VISIBILITY_CYCLES); back <= at_edge; back++)
        if (!slot_due(slot, now_at(back))) return 1'b0;
      return 1'b1;
    endfunction

    // First bucket visible at one edge that ranks strictly better than the
    // given one, with ranks taken at the now_slot of another edge
    function int better_visible(int class_number, int slot, longint at_edge, longint rank_edge);
      int now;
      int rank;
      int group;
      int bucket;
      now  = now_at(rank_edge);
      rank = slot_rank(slot, now);
      for (int candidate_class = CLASSES - 1; candidate_class >= class_number; candidate_class--) begin
        for (int offset = 0; offset < WINDOW_GROUPS; offset++) begin
          group = group_of(window_start(now)) + offset;
          group = group & (GROUPS - 1);
          if (group_buckets[candidate_class * GROUPS + group] == 0) continue;
          for (int index = 0; index < GROUP_SLOTS; index++) begin
            int candidate_slot;
            candidate_slot = group * GROUP_SLOTS + index;
            if (candidate_class == class_number && slot_rank(candidate_slot, now) >= rank) break;
            bucket = bucket_index(candidate_class, candidate_slot);
            if (count[bucket] == 0) continue;
            if (!slot_due(candidate_slot, now)) continue;
            if (bucket_visible(bucket, at_edge)) return bucket;
          end
        end
      end
      return -1;
    endfunction

    // Any visible bucket at all
    function bit any_visible(longint at_edge);
      int now;
      int group;
      now = now_at(at_edge);
      for (int class_number = 0; class_number < CLASSES; class_number++) begin
        for (int offset = 0; offset < WINDOW_GROUPS; offset++) begin
          group = (group_of(window_start(now)) + offset) & (GROUPS - 1);
          if (group_buckets[class_number * GROUPS + group] == 0) continue;
          for (int index = 0; index < GROUP_SLOTS; index++)
            if (bucket_visible(bucket_index(class_number, group * GROUP_SLOTS + index), at_edge)) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Flows in buckets that are due now
    function int due_flows(int now);
      int total;
      int group;
      total = 0;
      for (int class_number = 0; class_number < CLASSES; class_number++) begin
        for (int offset = 0; offset < WINDOW_GROUPS; offset++) begin
          group = (group_of(window_start(now)) + offset) & (GROUPS - 1);
          if (group_buckets[class_number * GROUPS + group] == 0) continue;
          for (int index = 0; index < GROUP_SLOTS; index++)
            if (slot_due(group * GROUP_SLOTS + index, now))
              total += count[bucket_index(class_number, group * GROUP_SLOTS + index)];
        end
      end
      return total;
    endfunction

    // Response check, then removal of the flow
    function string take_response(int flow, int class_number, int flow_handle, longint at_edge);
      int     bucket;
      int     slot;
      int     better;
      longint due_edge;
      if (bucket_of[flow] < 0)
        return $sformatf("flow %0d is not in the calendar (lost, duplicated or never accepted)", flow);
      bucket = bucket_of[flow];
      slot   = bucket % SLOTS;
      if (bucket / SLOTS != class_number)
        return $sformatf("flow %0d carries class %0d but was queued in class %0d", flow, class_number, bucket / SLOTS);
      if (head[bucket] != flow)
        return $sformatf("flow %0d is not the head of bucket class %0d slot %0d (head %0d, count %0d)",
                         flow, class_number, slot, head[bucket], count[bucket]);
      if (handle[flow] != flow_handle)
        return $sformatf("flow %0d handle 0x%05h, expected 0x%05h", flow, flow_handle, handle[flow]);
      due_edge = -1;
      for (longint back = at_edge - longint'(VISIBILITY_CYCLES); back <= at_edge; back++)
        if (back >= history_first && slot_due(slot, now_at(back))) due_edge = back;
      if (due_edge < 0)
        return $sformatf("flow %0d dispatched from slot %0d, which was not due (now_slot %0d)",
                         flow, slot, now_at(at_edge));
      better = better_visible(class_number, slot, at_edge, due_edge);
      if (better >= 0)
        return $sformatf("flow %0d from class %0d slot %0d left at %0d, but class %0d slot %0d (head %0d accepted at %0d) ranks higher at now_slot %0d",
                         flow, class_number, slot, at_edge, better / SLOTS, better % SLOTS, head[better],
                         accepted[head[better]], now_at(at_edge));
      remove_head(bucket);
      return "";
    endfunction

  endclass

endpackage
