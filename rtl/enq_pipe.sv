// -----------------------------------------------------------------------------
// enq_pipe.sv  Ingest horizon check, skid, issue and append result
// -----------------------------------------------------------------------------
module enq_pipe #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int LINK_ENTRIES   = 8,
  parameter  int ING_CREDITS    = 3,
  parameter  int SKID_ENTRIES   = ING_CREDITS,
  parameter  int QUEUE_LIMIT    = 5,
  parameter  int SLOW_LIMIT     = 2,
  parameter  int SLOW_HOLD      = 8,
  parameter  int AGE_LIMIT      = 7,
  parameter  int LATE_TAIL      = 10,
  parameter  int YIELD_AFTER    = 7,
  parameter  int HOLD_LOSSES    = 4,
  localparam int BANK_BITS      = $clog2(CALENDAR_BANKS),
  localparam int ADDRESS_BITS   = 11 - BANK_BITS,
  localparam int LINK_BITS      = $clog2(LINK_ENTRIES + 1),
  localparam int POP_STAGES     = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  port_enable,

  input  logic                                  e1_valid,
  input  logic [12:0]                           e1_flow,
  input  logic [1:0]                            e1_macro,
  input  logic [2:0]                            e1_class,
  input  logic [10:0]                           e1_slot,
  input  logic [19:0]                           e1_handle,
  output logic                                  ing_credit,

  input  logic [10:0]                           now_c,
  input  logic [9:0]                            horizon,

  output logic                                  push_valid,
  output logic [12:0]                           push_flow,
  output logic [19:0]                           push_handle,
  output logic [10:0]                           push_slot,
  output logic [1:0]                            push_cause,
  input  logic [5:0]                            reject_space,

  output logic [CALENDAR_BANKS-1:0]             ingest_valid,
  output logic [ADDRESS_BITS-1:0]               ingest_address,
  output logic [2:0]                            ingest_class,
  output logic [12:0]                           ingest_flow,
  output logic [19:0]                           ingest_handle,

  input  logic [CALENDAR_BANKS-1:0]             bank_full_c,
  input  logic [CALENDAR_BANKS-1:0]             pop_issue,
  input  logic                                  turn_taken,
  output logic [CALENDAR_BANKS-1:0]             head_bank_hot,
  input  logic [POP_STAGES-1:0]                 pop_bucket_valid,
  input  logic [POP_STAGES-1:0][10:0]           pop_bucket_slot,
  input  logic [POP_STAGES-1:0][2:0]            pop_bucket_class,
  output logic [CALENDAR_BANKS-1:0]             ingest_first,
  output logic [7:0]                            class_stop,
  output logic [7:0]                            group_stop,
  output logic [4:0]                            stop_group,
  output logic                                  link_wait,
  output logic                                  hold_valid,
  output logic [2:0]                            hold_class,
  output logic [10:0]                           hold_slot,
  input  logic                                  bitmap_hold,

  input  logic [1:0]                            p5_ing_valid,
  input  logic [1:0]                            p5_ing_set,
  input  logic [1:0]                            p5_ing_full,
  input  logic [1:0]                            p5_new_valid,
  input  logic [1:0][1:0]                       p5_new_macro,
  input  logic [1:0]                            p5_tail_valid,
  input  logic [1:0][1:0]                       p5_tail_macro,
  input  logic [3:0][LINK_BITS-1:0]             link_free,

  output logic                                  set_valid,
  output logic                                  set_valid_copy,
  output logic [2:0]                            set_class,
  output logic [10:0]                           set_slot,
  output logic [2:0]                            set_next_class,
  output logic [10:0]                           set_next_slot,

  output logic                                  ev_ingest,
  output logic                                  ev_rej_horizon,
  output logic                                  ev_rej_full
);

  localparam int SKID_BITS   = $clog2(SKID_ENTRIES);
  localparam int CREDIT_BITS = $clog2(ING_CREDITS + 1);

  // ---------------------------------------------------------------------------
  // X input register
  // ---------------------------------------------------------------------------

  logic        x_valid;
  logic [12:0] x_flow;
  logic [1:0]  x_macro;
  logic [2:0]  x_class;
  logic [10:0] x_slot;
  logic [19:0] x_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      x_flow   <= e1_flow;
      x_macro  <= e1_macro;
      x_class  <= e1_class;
      x_slot   <= e1_slot;
      x_handle <= e1_handle;
    end
  end

  // ---------------------------------------------------------------------------
  // Horizon check
  // ---------------------------------------------------------------------------

  // now_c holds the slot sampled at the acceptance edge. Late means in one
  // of the 15 older groups of the window, or in the current group at or
  // before now. Later slots of the current group are future and must pass
  // the horizon.
  logic [9:0]  horizon_c;
  logic [10:0] distance;
  logic [10:0] behind;
  logic        future;
  logic        late;
  logic        x_reject;

  // Local copy of the ring register, which lies far from the centre. A
  // write takes effect one cycle later, well inside the datasheet's window.
  always_ff @(posedge clk) begin
    horizon_c <= horizon;
  end

  assign distance = x_slot - now_c;
  assign behind   = now_c - x_slot;
  assign future   = distance != 11'd0 && distance <= {1'b0, horizon_c};
  assign late     = behind <= 11'd960 + {5'd0, now_c[5:0]};
  assign x_reject = !future && !late;

  // ---------------------------------------------------------------------------
  // Skid queue
  // ---------------------------------------------------------------------------

  // The ingest that may issue is the skid head, or X itself while the skid
  // is empty. The skid keeps acceptance order, and so does every later
  // stage. A horizon reject takes its place in the delay line like an
  // ingest but sends no bank command, so rejects of both causes are pushed
  // at G in acceptance order and neither waits for the other.
  logic [SKID_ENTRIES-1:0][55:0] skid_data;
  logic [SKID_ENTRIES-1:0]       skid_due;
  logic [SKID_BITS-1:0]          skid_write;
  logic [SKID_BITS-1:0]          skid_read;
  logic [SKID_BITS:0]            skid_count;
  logic [1:0][SKID_BITS-1:0]     write_both;
  logic [1:0][SKID_BITS-1:0]     read_both;
  logic [1:0][SKID_BITS:0]       count_both;
  logic                          skid_empty;

  logic        head_valid;
  logic        head_reject;
  logic [1:0]  head_macro;
  logic [12:0] head_flow;
  logic [2:0]  head_class;
  logic [10:0] head_slot;
  logic [19:0] head_handle;
  logic [5:0]  head_stamp;
  logic        head_due;
  logic [5:0]  stamp;

  function automatic logic [SKID_BITS-1:0] skid_next(input logic [SKID_BITS-1:0] index);
    return index == SKID_BITS'(SKID_ENTRIES - 1) ? '0 : index + 1'b1;
  endfunction

  // State for both outcomes of the find. Whether the pop found in this
  // cycle takes the head's bank settles last, so every register that
  // depends on it is held as two prepared next states, and turn_taken, the
  // find's own register of that outcome, selects one after the edge. The
  // find matches its pop against head_bank_hot, which is zero without a
  // head, because head_bank comes from X's slot, which has no reset, and a
  // gate-level select between two equal states by an unknown bank reads
  // unknown in four-state simulation.
  logic                            leave_free;
  logic                            leave_taken;
  logic [1:0]                      push_if;
  logic [1:0][SKID_BITS-1:0]       write_if;
  logic [1:0][SKID_BITS-1:0]       read_if;
  logic [1:0][SKID_BITS:0]         count_if;

  assign skid_empty = skid_count == '0;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic go;
      go          = c == 0 ? leave_free : leave_taken;
      push_if[c]  = x_valid && !(skid_empty && go);
      write_if[c] = push_if[c] ? skid_next(skid_write) : skid_write;
      read_if[c]  = !skid_empty && go ? skid_next(skid_read) : skid_read;
      count_if[c] = skid_count + (SKID_BITS+1)'(push_if[c]) - (SKID_BITS+1)'(!skid_empty && go);
    end
  end


  always_comb begin
    if (skid_empty) begin
      head_valid  = x_valid;
      head_reject = x_reject;
      head_macro  = x_macro;
      head_flow   = x_flow;
      head_class  = x_class;
      head_slot   = x_slot;
      head_handle = x_handle;
      head_stamp  = stamp;
      head_due    = late;
    end else begin
      head_valid = 1'b1;
      head_due   = skid_due[skid_read];
      {head_stamp, head_reject, head_macro, head_flow, head_class, head_slot, head_handle} = skid_data[skid_read];
    end
  end

  // X is written at the write index whenever it is valid, pushed or not,
  // which keeps the find off the gate's enable. That entry is free then,
  // because X and the skid hold at most ING_CREDITS ingests.
  logic skid_gclk;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (x_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data[skid_write] <= {stamp, x_reject, x_macro, x_flow, x_class, x_slot, x_handle};
  end

  // Due flags of the waiting ingests. A flag is set when now_slot reaches the
  // slot and is never cleared before the entry is written again. The flag
  // at the write index is loaded with the data.
  function automatic logic slot_due(input logic [10:0] slot, input logic [10:0] now);
    logic [10:0] behind_now;
    behind_now = now - slot;
    return behind_now <= 11'd960 + {5'd0, now[5:0]};
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < SKID_ENTRIES; k++) begin
      if (x_valid && skid_write == SKID_BITS'(k)) begin
        skid_due[k] <= late;
      end else begin
        skid_due[k] <= skid_due[k] || slot_due(skid_data[k][30:20], now_c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_both <= '0;
      read_both  <= '0;
      count_both <= '0;
    end else begin
      write_both <= write_if;
      read_both  <= read_if;
      count_both <= count_if;
    end
  end

  assign skid_write = write_both[turn_taken];
  assign skid_read  = read_both[turn_taken];
  assign skid_count = count_both[turn_taken];

  // ---------------------------------------------------------------------------
  // Issue to a bank
  // ---------------------------------------------------------------------------

  // Delay line from I to G
  logic        i_valid,  d1_valid, d2_valid, d3_valid, g_valid;
  logic        i_reject, d1_reject, d2_reject, d3_reject, g_reject;
  logic [1:0]  i_macro,  d1_macro, d2_macro, d3_macro;
  logic [12:0] i_flow,   d1_flow,  d2_flow,  d3_flow,  g_flow;
  logic [2:0]  i_class,  d1_class, d2_class, d3_class, g_class;
  logic [10:0] i_slot,   d1_slot,  d2_slot,  d3_slot,  g_slot;
  logic [19:0] i_handle, d1_handle, d2_handle, d3_handle, g_handle;

  logic       g_set;
  logic       g_full;
  logic       g_new_valid;
  logic [1:0] g_new_macro;
  logic       g_tail_valid;
  logic [1:0] g_tail_macro;

  // Link buffer room. An ingest before its pick claims an entry in its new
  // flow's macro and one in every macro for the old tail, whose macro is
  // known only from the pick. The free counts reach this unit one edge after
  // the buffer that they describe, so the claims of G are taken off as they
  // are registered, and an ingest one stage past G needs no claim.
  logic [3:0][LINK_BITS-1:0] free_c;
  logic [3:0]                room_one;
  logic [3:0]                room_two;
  logic                      link_ok;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      free_c[m] <= link_free[m] - LINK_BITS'(g_valid && g_new_valid && g_new_macro == 2'(m))
                                - LINK_BITS'(g_valid && g_tail_valid && g_tail_macro == 2'(m));
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [4:0] claim;
      claim = '0;
      claim = claim + (i_valid  && !i_reject  ? 5'd1 + 5'(i_macro  == 2'(m)) : 5'd0);
      claim = claim + (d1_valid && !d1_reject ? 5'd1 + 5'(d1_macro == 2'(m)) : 5'd0);
      claim = claim + (d2_valid && !d2_reject ? 5'd1 + 5'(d2_macro == 2'(m)) : 5'd0);
      claim = claim + (d3_valid && !d3_reject ? 5'd1 + 5'(d3_macro == 2'(m)) : 5'd0);
      claim = claim + 5'(g_valid && g_new_valid && g_new_macro == 2'(m)) + 5'(g_valid && g_tail_valid && g_tail_macro == 2'(m));
      room_one[m] = 5'(free_c[m]) >= claim + 5'd1;
      room_two[m] = 5'(free_c[m]) >= claim + 5'd2;
    end
    link_ok = 1'b1;
    for (int m = 0; m < 4; m++) begin
      if (!(head_macro == 2'(m) ? room_two[m] : room_one[m])) begin
        link_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_wait <= 1'b0;
    end else begin
      link_wait <= head_valid && !head_reject && !link_ok;
    end
  end

  // A pop of the same bucket in R to O may still be undone at the bank when
  // this ingest would pick, so the ingest waits for it.
  logic                 bucket_busy;
  logic [BANK_BITS-1:0] head_bank;
  logic                 head_ready;
  logic                 reject_issue;

  always_comb begin
    bucket_busy = 1'b0;
    for (int k = 0; k < POP_STAGES; k++) begin
      if (pop_bucket_valid[k] && pop_bucket_slot[k] == head_slot && pop_bucket_class[k] == head_class) begin
        bucket_busy = 1'b1;
      end
    end
  end

  // The select raises bitmap_hold in the cycle after a set has taken the
  // bitmap port from one of its write-backs. The head waits only when the
  // hold is the last of HOLD_LOSSES in a row and the head's set would use
  // the same macro, so a write-back that keeps losing gets a free port
  // cycle, while ingests to the other bitmap macros go on. Write-backs are
  // rare beside sets, so they can afford to wait a few cycles longer.
  logic [1:0]                       hold_macro;
  logic [$clog2(HOLD_LOSSES+1)-1:0] hold_run;
  logic                             bitmap_wait;

  always_ff @(posedge clk) begin
    hold_macro <= g_class[2:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bitmap_hold) begin
      hold_run <= '0;
    end else if (hold_run != ($bits(hold_run))'(HOLD_LOSSES - 1)) begin
      hold_run <= hold_run + 1'b1;
    end
  end

  assign bitmap_wait     = bitmap_hold && hold_run == ($bits(hold_run))'(HOLD_LOSSES - 1) && head_class[2:1] == hold_macro;
  assign head_bank       = head_slot[BANK_BITS-1:0];
  assign head_ready      = head_valid && !head_reject && !bank_full_c[head_bank] && !bucket_busy
                           && link_ok && !bitmap_wait;
  assign head_bank_hot   = head_valid ? CALENDAR_BANKS'(1) << head_bank : '0;
  assign reject_issue    = head_valid && head_reject;
  assign leave_free      = head_ready || reject_issue;
  assign leave_taken     = reject_issue;

  // Ingest age, from a stamp taken in X
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 6'd1;
    end
  end

  // Classes below a late ingest, as a mask of the 8 classes
  function automatic logic [7:0] classes_below(input logic [2:0] class_number);
    return 8'((9'd1 << class_number) - 9'd1);
  endfunction

  // Late ingests. A skid head that has waited AGE_LIMIT cycles and whose
  // slot is due stops the pops that rank below its bucket until its set has
  // been made, and for LATE_TAIL cycles after a set into an empty bucket,
  // which covers the fetch of its group until the inversion hold-back of
  // the select takes over. Without the stop a response could pass over the
  // bucket after the visibility bound. Pops that rank above it go on,
  // except on its own bank. A late
  // head that is not due only holds the credits back, because no response
  // can pass over it. A late head that waits for link room stops the whole
  // find, since pops that keep its link macro busy would otherwise hold the
  // ingest port closed past 64 cycles.
  logic                           head_late;
  logic                           head_stays_late;
  logic                           i_late;
  logic                           d1_late;
  logic                           d2_late;
  logic                           d3_late;
  logic                           g_late;
  logic [$clog2(LATE_TAIL+1)-1:0] tail_count;
  logic [2:0]                     tail_class;
  logic [4:0]                     tail_group;
  logic                           hold_find;
  logic                           late_due;

  // The late mark stays on the head until it leaves, because the age wraps
  // after 64 cycles.
  assign head_late = head_valid && !head_reject && (head_stays_late || 6'(stamp - head_stamp) >= 6'(AGE_LIMIT));

  logic [1:0] stays_late_both;
  logic [1:0] i_late_both;

  assign head_stays_late = stays_late_both[turn_taken];
  assign i_late          = i_late_both[turn_taken];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stays_late_both <= '0;
      i_late_both     <= '0;
    end else begin
      stays_late_both <= {head_late && !leave_taken, head_late && !leave_free};
      i_late_both     <= {1'b0, head_ready && head_late && head_due};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_late         <= 1'b0;
      d2_late         <= 1'b0;
      d3_late         <= 1'b0;
      g_late          <= 1'b0;
      tail_count      <= '0;
    end else begin
      d1_late         <= i_late;
      d2_late         <= d1_late;
      d3_late         <= d2_late;
      g_late          <= d3_late;
      if (g_late && g_set && !g_full) begin
        tail_count <= ($bits(tail_count))'(LATE_TAIL);
      end else if (tail_count != '0) begin
        tail_count <= tail_count - 1'b1;
      end
    end
  end

  // Age of a due group, counted back from the current group. A group that
  // now_slot has jumped past counts as the oldest due group, so its stop
  // covers every due group of the class.
  function automatic logic [3:0] group_age(input logic [4:0] group, input logic [4:0] now_group);
    logic [4:0] age;
    age = now_group - group;
    return age > 5'd15 ? 4'd15 : age[3:0];
  endfunction

  // A new tail starts over the count and keeps the stop of the one still
  // running, so the tail that ranks first of the two is kept.
  logic tail_replaced;

  assign tail_replaced = tail_count == '0 || g_class > tail_class
                         || (g_class == tail_class && group_age(g_slot[10:6], now_c[10:6]) > group_age(tail_group, now_c[10:6]));

  always_ff @(posedge clk) begin
    if (g_late && g_set && !g_full && tail_replaced) begin
      tail_class <= g_class;
      tail_group <= g_slot[10:6];
    end
  end

  assign late_due  = head_late && head_due;
  assign hold_find = late_due || (head_late && link_wait) || i_late || d1_late || d2_late || d3_late
                     || g_late || tail_count != '0;

  // Due ingests that wait behind a late head cannot issue before it, so
  // they stop pops too. A due ingest that has waited AGE_LIMIT cycles
  // stops pops itself whatever the head is, because a horizon reject at the
  // head is never late and would otherwise lift the stop for a cycle. Its
  // late mark is kept, like the head's, since the age wraps.
  //
  // A stop covers the buckets that rank below the late ingest: every lower
  // class, and its own class from the ingest's group on. Older groups of
  // its class rank above it and go on.
  localparam int SOURCES = SKID_ENTRIES + 6;

  logic [SKID_ENTRIES-1:0] skid_late;
  logic [SKID_ENTRIES-1:0] entry_late;
  logic [SOURCES-1:0]      source_valid;
  logic [SOURCES-1:0][2:0] source_class;
  logic [SOURCES-1:0][4:0] source_group;

  always_comb begin
    for (int k = 0; k < SKID_ENTRIES; k++) begin
      entry_late[k]   = skid_late[k] || 6'(stamp - skid_data[k][55:50]) >= 6'(AGE_LIMIT);
      source_valid[k] = SKID_BITS'(SKID_BITS'(k) - skid_read) < skid_count && skid_due[k] && !skid_data[k][49]
                        && (head_late || entry_late[k]);
      source_class[k] = skid_data[k][33:31];
      source_group[k] = skid_data[k][30:26];
    end
    source_valid[SKID_ENTRIES]     = head_late && x_valid && !x_reject && late;
    source_class[SKID_ENTRIES]     = x_class;
    source_group[SKID_ENTRIES]     = x_slot[10:6];
    source_valid[SKID_ENTRIES + 1] = i_late;
    source_class[SKID_ENTRIES + 1] = i_class;
    source_group[SKID_ENTRIES + 1] = i_slot[10:6];
    source_valid[SKID_ENTRIES + 2] = d1_late;
    source_class[SKID_ENTRIES + 2] = d1_class;
    source_group[SKID_ENTRIES + 2] = d1_slot[10:6];
    source_valid[SKID_ENTRIES + 3] = d2_late;
    source_class[SKID_ENTRIES + 3] = d2_class;
    source_group[SKID_ENTRIES + 3] = d2_slot[10:6];
    source_valid[SKID_ENTRIES + 4] = d3_late;
    source_class[SKID_ENTRIES + 4] = d3_class;
    source_group[SKID_ENTRIES + 4] = d3_slot[10:6];
    source_valid[SKID_ENTRIES + 5] = g_late;
    source_class[SKID_ENTRIES + 5] = g_class;
    source_group[SKID_ENTRIES + 5] = g_slot[10:6];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SKID_ENTRIES; k++) begin
      if (x_valid && skid_write == SKID_BITS'(k)) begin
        skid_late[k] <= 1'b0;
      end else begin
        skid_late[k] <= entry_late[k];
      end
    end
  end

  // Only the highest late class is stopped in part, from the oldest due
  // group that holds one of its late ingests, because every class below it
  // is stopped whole. The buckets of that class in older groups rank above
  // every late ingest and go on.
  logic [7:0]  late_classes;
  logic [2:0]  top_class;
  logic [15:0] top_ages;
  logic [3:0]  top_age;
  logic [4:0]  group_now;
  logic [7:0]  whole_now;
  logic [7:0]  part_now;

  always_comb begin
    late_classes = tail_count != '0 ? 8'(9'd1 << tail_class) : '0;
    for (int j = 0; j < SOURCES; j++) begin
      if (source_valid[j]) late_classes = late_classes | 8'(9'd1 << source_class[j]);
    end

    top_class = '0;
    for (int c = 0; c < 8; c++) begin
      if (late_classes[c]) top_class = 3'(c);
    end

    top_ages = '0;
    if (tail_count != '0 && tail_class == top_class) begin
      top_ages = 16'(17'd1 << group_age(tail_group, now_c[10:6]));
    end
    for (int j = 0; j < SOURCES; j++) begin
      if (source_valid[j] && source_class[j] == top_class) begin
        top_ages = top_ages | 16'(17'd1 << group_age(source_group[j], now_c[10:6]));
      end
    end

    top_age = '0;
    for (int a = 0; a < 16; a++) begin
      if (top_ages[a]) top_age = 4'(a);
    end

    group_now = now_c[10:6] - 5'(top_age);
    whole_now = late_classes != '0 ? classes_below(top_class) : '0;
    part_now  = late_classes != '0 ? 8'(9'd1 << top_class) : '0;
  end

  // Turns with the find. A head that has not yet claimed its bank yields
  // it to the pop found in the same cycle, whose bank arrives late. A head
  // that stays claims its bank from the next cycle until it leaves, so pops
  // cannot take every cycle in which a busy bank has room, which would break
  // the visibility bound. After YIELD_AFTER such turns in a row the ingest
  // yields one, so a bank that keeps receiving ingests still serves its pops.
  logic [$clog2(YIELD_AFTER+1)-1:0]       first_count;
  logic [1:0][$clog2(YIELD_AFTER+1)-1:0]  first_both;
  logic                                   yield_turn;

  assign first_count = first_both[turn_taken];
  assign yield_turn  = first_count == ($bits(first_count))'(YIELD_AFTER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_both <= '0;
    end else begin
      first_both <= {2{first_count}};
      if (head_ready && !skid_empty) begin
        if (yield_turn) begin
          first_both <= '0;
        end else begin
          first_both[0] <= first_count + 1'b1;
        end
      end
    end
  end

  // Claims, stops and the held bucket reach the find from registers, one
  // cycle after the head that raised them, because the head depends on the
  // previous find and both in one cycle do not fit the period. A claim and a
  // hold are kept only for a head that stays, so they never outlive it.
  //
  // The yield is raised for the cycle in which the count stands at
  // YIELD_AFTER, so that exactly that cycle goes without a claim. A claim
  // is not kept through a wait for link room, which can be long and has
  // nothing to do with the bank.
  logic [1:0]                     stays;
  logic                           claim_held;
  logic                           yield_next;
  logic [CALENDAR_BANKS-1:0]      first_now;
  logic [1:0][CALENDAR_BANKS-1:0] claim_both;
  logic [1:0]                     hold_both;

  assign stays      = {head_valid && !leave_taken, head_valid && !leave_free};
  assign claim_held = ingest_first[head_bank];
  assign yield_next = yield_turn && !(head_ready && !skid_empty);

  always_comb begin
    first_now = '0;
    first_now[head_bank] = ((head_ready || (claim_held && link_ok)) && !yield_next) || late_due;
    if (head_late && link_wait) begin
      first_now = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_both <= '0;
      hold_both  <= '0;
      class_stop <= '0;
      group_stop <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        claim_both[c] <= stays[c] ? first_now : '0;
        hold_both[c]  <= stays[c] && !head_reject;
      end
      class_stop <= whole_now;
      group_stop <= part_now;
    end
  end

  always_ff @(posedge clk) begin
    stop_group <= group_now;
  end

  assign ingest_first = claim_both[turn_taken];
  assign hold_valid   = hold_both[turn_taken];

  always_ff @(posedge clk) begin
    hold_class <= head_class;
    hold_slot  <= head_slot;
  end

  // ---------------------------------------------------------------------------
  // I issue register and delay line
  // ---------------------------------------------------------------------------

  logic [1:0] i_valid_both;

  assign i_valid = i_valid_both[turn_taken];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid_both <= '0;
    end else begin
      i_valid_both <= {leave_taken, leave_free};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid     <= 1'b0;
      d2_valid     <= 1'b0;
      d3_valid     <= 1'b0;
      g_valid      <= 1'b0;
      ingest_valid <= '0;
    end else begin
      d1_valid <= i_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      g_valid  <= d3_valid;
      for (int b = 0; b < CALENDAR_BANKS; b++) begin
        ingest_valid[b] <= head_ready && head_bank == BANK_BITS'(b) && !pop_issue[b];
      end
    end
  end

  // I loads whatever head is present, whether or not it leaves, because
  // leave settles late in the cycle. Every reader of I is qualified by
  // i_valid or by the bank's ingest_valid.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      i_reject <= head_reject;
      i_macro  <= head_macro;
      i_flow   <= head_flow;
      i_class  <= head_class;
      i_slot   <= head_slot;
      i_handle <= head_handle;
    end
    if (i_valid) begin
      d1_reject <= i_reject;
      d1_macro  <= i_macro;
      d1_flow   <= i_flow;
      d1_class  <= i_class;
      d1_slot   <= i_slot;
      d1_handle <= i_handle;
    end
    if (d1_valid) begin
      d2_reject <= d1_reject;
      d2_macro  <= d1_macro;
      d2_flow   <= d1_flow;
      d2_class  <= d1_class;
      d2_slot   <= d1_slot;
      d2_handle <= d1_handle;
    end
    if (d2_valid) begin
      d3_reject <= d2_reject;
      d3_macro  <= d2_macro;
      d3_flow   <= d2_flow;
      d3_class  <= d2_class;
      d3_slot   <= d2_slot;
      d3_handle <= d2_handle;
    end
    if (d3_valid) begin
      g_reject <= d3_reject;
      g_flow   <= d3_flow;
      g_class  <= d3_class;
      g_slot   <= d3_slot;
      g_handle <= d3_handle;
    end
  end

  assign ingest_address = i_slot[10:BANK_BITS];
  assign ingest_class   = i_class;
  assign ingest_flow    = i_flow;
  assign ingest_handle  = i_handle;

  // ---------------------------------------------------------------------------
  // G result register
  // ---------------------------------------------------------------------------

  // Two-way select of the channel results by their valid bits
  always_ff @(posedge clk) begin
    g_set        <= (p5_ing_valid[0] && p5_ing_set[0])    || (p5_ing_valid[1] && p5_ing_set[1]);
    g_full       <= (p5_ing_valid[0] && p5_ing_full[0])   || (p5_ing_valid[1] && p5_ing_full[1]);
    g_new_valid  <= (p5_ing_valid[0] && p5_new_valid[0])  || (p5_ing_valid[1] && p5_new_valid[1]);
    g_tail_valid <= (p5_ing_valid[0] && p5_tail_valid[0]) || (p5_ing_valid[1] && p5_tail_valid[1]);
    g_new_macro  <= p5_ing_valid[1] ? p5_new_macro[1] : p5_new_macro[0];
    g_tail_macro <= p5_ing_valid[1] ? p5_tail_macro[1] : p5_tail_macro[0];
  end

  // ---------------------------------------------------------------------------
  // Append results
  // ---------------------------------------------------------------------------

  assign set_valid      = g_valid && !g_reject && g_set && !g_full;

  // A copy of the set flag for the select, loaded from the same terms one
  // stage earlier, so that the select's many readers have their own flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid_copy <= 1'b0;
    end else begin
      set_valid_copy <= d3_valid && !d3_reject
                        && ((p5_ing_valid[0] && p5_ing_set[0]) || (p5_ing_valid[1] && p5_ing_set[1]))
                        && !((p5_ing_valid[0] && p5_ing_full[0]) || (p5_ing_valid[1] && p5_ing_full[1]));
    end
  end
  assign set_class      = g_class;
  assign set_slot       = g_slot;
  assign set_next_class = d3_class;
  assign set_next_slot  = d3_slot;

  // Reject push, past the horizon or bucket full
  assign push_valid  = g_valid && (g_reject || g_full);
  assign push_flow   = g_flow;
  assign push_handle = g_handle;
  assign push_slot   = g_slot;
  assign push_cause  = g_reject ? 2'd0 : 2'd1;

  assign ev_ingest      = g_valid && !g_reject && !g_full;
  assign ev_rej_horizon = g_valid && g_reject;
  assign ev_rej_full    = g_valid && !g_reject && g_full;

  // ---------------------------------------------------------------------------
  // Ingest credits
  // ---------------------------------------------------------------------------

  // A credit is owed back as soon as its ingest leaves the skid, which keeps
  // the ingests accepted but not yet issued to the pool size. Every credit in
  // circulation and every entry of the delay line may still end as a reject,
  // so a credit is paid only while the reject queue has a place for all of
  // them and one more. An entry that leaves G without a push frees its place
  // in that count.
  //
  // Credits are also held back while the skid backs up. The waiting
  // ingests in X and the skid, together with the credits paid in the last
  // three cycles, which can still arrive, are kept below QUEUE_LIMIT, and no
  // credit is paid while a late ingest waits or stops the find. An idle
  // skid still passes one ingest per cycle.
  //
  // For SLOW_HOLD cycles after a skid head found its bank full, the limit
  // drops to SLOW_LIMIT. A bank that takes one ingest in three cycles then
  // keeps at most two ingests waiting, which it issues before they turn
  // late, and the source waits outside with ing_ready low instead of
  // stopping the find on every bank.
  logic                   accept;
  logic [2:0]             line_count;
  logic [CREDIT_BITS-1:0] owed;
  logic [1:0][CREDIT_BITS-1:0] owed_both;
  logic                   pay;
  logic [7:0]             places;
  logic [2:0]             paid;
  logic [3:0]             queued;
  logic [$clog2(SLOW_HOLD+1)-1:0] slow_count;
  logic                   slow;

  assign accept     = g_valid && !push_valid;
  assign line_count = 3'(i_valid) + 3'(d1_valid) + 3'(d2_valid) + 3'(d3_valid) + 3'(g_valid);
  assign places     = 8'(reject_space) + 8'(owed) + 8'(accept);
  assign queued     = 4'(skid_count) + 4'(x_valid) + 4'($countones(paid));
  logic [CREDIT_BITS-1:0] owed_free;
  logic [CREDIT_BITS-1:0] owed_taken;

  assign owed_free  = owed + CREDIT_BITS'(leave_free) - CREDIT_BITS'(pay);
  assign owed_taken = owed + CREDIT_BITS'(leave_taken) - CREDIT_BITS'(pay);
  assign owed       = owed_both[turn_taken];
  assign slow       = slow_count != '0;
  assign pay        = port_enable && owed != '0 && places > 8'(ING_CREDITS) + 8'(line_count)
                      && int'(queued) < (slow ? SLOW_LIMIT : QUEUE_LIMIT) && !hold_find && !head_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_count <= '0;
    end else if (head_valid && !head_reject && bank_full_c[head_bank]) begin
      slow_count <= ($bits(slow_count))'(SLOW_HOLD);
    end else if (slow) begin
      slow_count <= slow_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_both  <= {2{CREDIT_BITS'(ING_CREDITS)}};
      ing_credit <= 1'b0;
      paid       <= '0;
    end else begin
      owed_both  <= {owed_taken, owed_free};
      ing_credit <= pay;
      paid       <= {paid[1:0], pay};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 2; c++) begin
        assert (!(push_if[c] && !(!skid_empty && (c == 0 ? leave_free : leave_taken))
                  && skid_count == (SKID_BITS+1)'(SKID_ENTRIES)));
      end
      assert ((d3_valid && !d3_reject) == (p5_ing_valid != '0));
      assert (!(push_valid && reject_space == '0));
      assert (turn_taken == $past(head_valid && pop_issue[head_bank]));
      assert (set_valid_copy == set_valid);
      for (int m = 0; m < 4; m++) begin
        assert (link_free[m] >= LINK_BITS'(g_valid && g_new_valid && g_new_macro == 2'(m))
                               + LINK_BITS'(g_valid && g_tail_valid && g_tail_macro == 2'(m)));
      end
    end
  end

endmodule
