// -----------------------------------------------------------------------------
// enq_result_miter.sv  Enqueue result register against its mutant
// -----------------------------------------------------------------------------
module enq_result_miter #(
  parameter  int CALENDAR_BANKS = 4,
  parameter  int LINK_ENTRIES   = 16,
  parameter  int ING_CREDITS    = 8,
  localparam int ADDRESS_BITS   = 11 - $clog2(CALENDAR_BANKS),
  localparam int LINK_BITS      = $clog2(LINK_ENTRIES + 1)
) (
  input logic                          rst_n,
  input logic                          scan_en,
  input logic                          port_enable,
  input logic                          e1_valid,
  input logic [12:0]                   e1_flow,
  input logic [1:0]                    e1_macro,
  input logic [2:0]                    e1_class,
  input logic [10:0]                   e1_slot,
  input logic [19:0]                   e1_handle,
  input logic [10:0]                   now_c,
  input logic [9:0]                    horizon,
  input logic [5:0]                    reject_space,
  input logic [CALENDAR_BANKS-1:0]     bank_full_c,
  input logic [CALENDAR_BANKS-1:0]     pop_issue,
  input logic                          turn_taken,
  input logic [2:0]                    pop_bucket_valid,
  input logic [2:0][10:0]              pop_bucket_slot,
  input logic [2:0][2:0]               pop_bucket_class,
  input logic                          bitmap_hold,
  input logic [1:0]                    p5_ing_valid,
  input logic [1:0]                    p5_ing_set,
  input logic [1:0]                    p5_ing_full,
  input logic [1:0]                    p5_new_valid,
  input logic [1:0][1:0]               p5_new_macro,
  input logic [1:0]                    p5_tail_valid,
  input logic [1:0][1:0]               p5_tail_macro,
  input logic [3:0][LINK_BITS-1:0]     link_free
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // ===========================================================================
  // Both copies on the same inputs
  // ===========================================================================
  typedef struct packed {
    logic                          ing_credit;
    logic                          push_valid;
    logic [12:0]                   push_flow;
    logic [19:0]                   push_handle;
    logic [10:0]                   push_slot;
    logic [1:0]                    push_cause;
    logic [CALENDAR_BANKS-1:0]     ingest_valid;
    logic [ADDRESS_BITS-1:0]       ingest_address;
    logic [2:0]                    ingest_class;
    logic [12:0]                   ingest_flow;
    logic [19:0]                   ingest_handle;
    logic [CALENDAR_BANKS-1:0]     ingest_first;
    logic [7:0]                    class_stop;
    logic [7:0]                    group_stop;
    logic [4:0]                    stop_group;
    logic                          link_wait;
    logic                          hold_valid;
    logic [2:0]                    hold_class;
    logic [10:0]                   hold_slot;
    logic [CALENDAR_BANKS-1:0]     head_bank_hot;
    logic                          set_valid;
    logic                          set_valid_copy;
    logic [2:0]                    set_class;
    logic [10:0]                   set_slot;
    logic [2:0]                    set_next_class;
    logic [10:0]                   set_next_slot;
    logic                          ev_ingest;
    logic                          ev_rej_horizon;
    logic                          ev_rej_full;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  enq_pipe #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .LINK_ENTRIES   (LINK_ENTRIES),
    .ING_CREDITS    (ING_CREDITS)
  ) u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .e1_valid         (e1_valid),
    .e1_flow          (e1_flow),
    .e1_macro         (e1_macro),
    .e1_class         (e1_class),
    .e1_slot          (e1_slot),
    .e1_handle        (e1_handle),
    .ing_credit       (original.ing_credit),
    .now_c            (now_c),
    .horizon          (horizon),
    .push_valid       (original.push_valid),
    .push_flow        (original.push_flow),
    .push_handle      (original.push_handle),
    .push_slot        (original.push_slot),
    .push_cause       (original.push_cause),
    .reject_space     (reject_space),
    .ingest_valid     (original.ingest_valid),
    .ingest_address   (original.ingest_address),
    .ingest_class     (original.ingest_class),
    .ingest_flow      (original.ingest_flow),
    .ingest_handle    (original.ingest_handle),
    .bank_full_c      (bank_full_c),
    .pop_issue        (pop_issue),
    .turn_taken       (turn_taken),
    .head_bank_hot    (original.head_bank_hot),
    .pop_bucket_valid (pop_bucket_valid),
    .pop_bucket_slot  (pop_bucket_slot),
    .pop_bucket_class (pop_bucket_class),
    .ingest_first     (original.ingest_first),
    .class_stop       (original.class_stop),
    .group_stop       (original.group_stop),
    .stop_group       (original.stop_group),
    .link_wait        (original.link_wait),
    .hold_valid       (original.hold_valid),
    .hold_class       (original.hold_class),
    .hold_slot        (original.hold_slot),
    .bitmap_hold      (bitmap_hold),
    .p5_ing_valid     (p5_ing_valid),
    .p5_ing_set       (p5_ing_set),
    .p5_ing_full      (p5_ing_full),
    .p5_new_valid     (p5_new_valid),
    .p5_new_macro     (p5_new_macro),
    .p5_tail_valid    (p5_tail_valid),
    .p5_tail_macro    (p5_tail_macro),
    .link_free        (link_free),
    .set_valid        (original.set_valid),
    .set_valid_copy   (original.set_valid_copy),
    .set_class        (original.set_class),
    .set_slot         (original.set_slot),
    .set_next_class   (original.set_next_class),
    .set_next_slot    (original.set_next_slot),
    .ev_ingest        (original.ev_ingest),
    .ev_rej_horizon   (original.ev_rej_horizon),
    .ev_rej_full      (original.ev_rej_full)
  );

  enq_pipe_mutant #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .LINK_ENTRIES   (LINK_ENTRIES),
    .ING_CREDITS    (ING_CREDITS)
  ) u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .e1_valid         (e1_valid),
    .e1_flow          (e1_flow),
    .e1_macro         (e1_macro),
    .e1_class         (e1_class),
    .e1_slot          (e1_slot),
    .e1_handle        (e1_handle),
    .ing_credit       (mutant.ing_credit),
    .now_c            (now_c),
    .horizon          (horizon),
    .push_valid       (mutant.push_valid),
    .push_flow        (mutant.push_flow),
    .push_handle      (mutant.push_handle),
    .push_slot        (mutant.push_slot),
    .push_cause       (mutant.push_cause),
    .reject_space     (reject_space),
    .ingest_valid     (mutant.ingest_valid),
    .ingest_address   (mutant.ingest_address),
    .ingest_class     (mutant.ingest_class),
    .ingest_flow      (mutant.ingest_flow),
    .ingest_handle    (mutant.ingest_handle),
    .bank_full_c      (bank_full_c),
    .pop_issue        (pop_issue),
    .turn_taken       (turn_taken),
    .head_bank_hot    (mutant.head_bank_hot),
    .pop_bucket_valid (pop_bucket_valid),
    .pop_bucket_slot  (pop_bucket_slot),
    .pop_bucket_class (pop_bucket_class),
    .ingest_first     (mutant.ingest_first),
    .class_stop       (mutant.class_stop),
    .group_stop       (mutant.group_stop),
    .stop_group       (mutant.stop_group),
    .link_wait        (mutant.link_wait),
    .hold_valid       (mutant.hold_valid),
    .hold_class       (mutant.hold_class),
    .hold_slot        (mutant.hold_slot),
    .bitmap_hold      (bitmap_hold),
    .p5_ing_valid     (p5_ing_valid),
    .p5_ing_set       (p5_ing_set),
    .p5_ing_full      (p5_ing_full),
    .p5_new_valid     (p5_new_valid),
    .p5_new_macro     (p5_new_macro),
    .p5_tail_valid    (p5_tail_valid),
    .p5_tail_macro    (p5_tail_macro),
    .link_free        (link_free),
    .set_valid        (mutant.set_valid),
    .set_valid_copy   (mutant.set_valid_copy),
    .set_class        (mutant.set_class),
    .set_slot         (mutant.set_slot),
    .set_next_class   (mutant.set_next_class),
    .set_next_slot    (mutant.set_next_slot),
    .ev_ingest        (mutant.ev_ingest),
    .ev_rej_horizon   (mutant.ev_rej_horizon),
    .ev_rej_full      (mutant.ev_rej_full)
  );

  // ===========================================================================
  // Properties
  // ===========================================================================
  // The slot outputs are compared only while G holds an entry. Every other
  // output is compared in every step.
  outputs_t original_masked;
  outputs_t mutant_masked;
  logic     g_valid;

  assign g_valid = original.ev_ingest || original.ev_rej_horizon || original.ev_rej_full;

  always_comb begin
    original_masked           = original;
    mutant_masked             = mutant;
    original_masked.set_slot  = '0;
    original_masked.push_slot = '0;
    mutant_masked.set_slot    = '0;
    mutant_masked.push_slot   = '0;
  end

  always_comb begin
    if (!first) begin
      outputs_match: assert (original_masked == mutant_masked);
      slots_match:   assert (!g_valid || (original.set_slot == mutant.set_slot
                                          && original.push_slot == mutant.push_slot));
    end
  end

  // Every register but g_slot is the same in both copies, and g_slot is the
  // same while G holds an entry. These make the step of the induction.
  always_comb begin
    if (!first) begin
      state_x_valid: assert (u_original.x_valid == u_mutant.x_valid);
      state_x_flow: assert (u_original.x_flow == u_mutant.x_flow);
      state_x_macro: assert (u_original.x_macro == u_mutant.x_macro);
      state_horizon_c: assert (u_original.horizon_c == u_mutant.horizon_c);
      state_x_class: assert (u_original.x_class == u_mutant.x_class);
      state_x_slot: assert (u_original.x_slot == u_mutant.x_slot);
      state_x_handle: assert (u_original.x_handle == u_mutant.x_handle);
      state_skid_data: assert (u_original.skid_data == u_mutant.skid_data);
      state_skid_due: assert (u_original.skid_due == u_mutant.skid_due);
      state_skid_late: assert (u_original.skid_late == u_mutant.skid_late);
      state_link_wait: assert (u_original.link_wait == u_mutant.link_wait);
      state_write_both: assert (u_original.write_both == u_mutant.write_both);
      state_read_both: assert (u_original.read_both == u_mutant.read_both);
      state_count_both: assert (u_original.count_both == u_mutant.count_both);
      state_free_c: assert (u_original.free_c == u_mutant.free_c);
      state_stamp: assert (u_original.stamp == u_mutant.stamp);
      state_stays_late_both: assert (u_original.stays_late_both == u_mutant.stays_late_both);
      state_i_late_both: assert (u_original.i_late_both == u_mutant.i_late_both);
      state_d1_late: assert (u_original.d1_late == u_mutant.d1_late);
      state_d2_late: assert (u_original.d2_late == u_mutant.d2_late);
      state_d3_late: assert (u_original.d3_late == u_mutant.d3_late);
      state_g_late: assert (u_original.g_late == u_mutant.g_late);
      state_tail_count: assert (u_original.tail_count == u_mutant.tail_count);
      late_in_line: assert ((!u_original.i_late_both[0] || u_original.i_valid_both[0]) && !u_original.i_late_both[1]
                            && (!u_original.d1_late || u_original.d1_valid) && (!u_original.d2_late || u_original.d2_valid)
                            && (!u_original.d3_late || u_original.d3_valid) && (!u_original.g_late || u_original.g_valid));
      state_tail_class: assert (u_original.tail_count == '0 || u_original.tail_class == u_mutant.tail_class);
      state_tail_group: assert (u_original.tail_count == '0 || u_original.tail_group == u_mutant.tail_group);
      state_slow_count: assert (u_original.slow_count == u_mutant.slow_count);
      state_hold_macro: assert (u_original.hold_macro == u_mutant.hold_macro);
      state_hold_run: assert (u_original.hold_run == u_mutant.hold_run);
      state_first_both: assert (u_original.first_both == u_mutant.first_both);
      state_claim_both: assert (u_original.claim_both == u_mutant.claim_both);
      state_hold_both: assert (u_original.hold_both == u_mutant.hold_both);
      state_class_stop: assert (u_original.class_stop == u_mutant.class_stop);
      state_group_stop: assert (u_original.group_stop == u_mutant.group_stop);
      state_stop_group: assert (u_original.group_stop == '0 || u_original.stop_group == u_mutant.stop_group);
      state_i_valid_both: assert (u_original.i_valid_both == u_mutant.i_valid_both);
      state_d1_valid: assert (u_original.d1_valid == u_mutant.d1_valid);
      state_d2_valid: assert (u_original.d2_valid == u_mutant.d2_valid);
      state_d3_valid: assert (u_original.d3_valid == u_mutant.d3_valid);
      state_g_valid: assert (u_original.g_valid == u_mutant.g_valid);
      state_ingest_valid: assert (u_original.ingest_valid == u_mutant.ingest_valid);
      state_i_reject: assert (u_original.i_reject == u_mutant.i_reject);
      state_i_macro: assert (u_original.i_macro == u_mutant.i_macro);
      state_i_flow: assert (u_original.i_flow == u_mutant.i_flow);
      state_i_class: assert (u_original.i_class == u_mutant.i_class);
      state_i_slot: assert (u_original.i_slot == u_mutant.i_slot);
      state_i_handle: assert (u_original.i_handle == u_mutant.i_handle);
      state_d1_reject: assert (u_original.d1_reject == u_mutant.d1_reject);
      state_d1_macro: assert (u_original.d1_macro == u_mutant.d1_macro);
      state_d1_flow: assert (u_original.d1_flow == u_mutant.d1_flow);
      state_d1_class: assert (u_original.d1_class == u_mutant.d1_class);
      state_d1_slot: assert (u_original.d1_slot == u_mutant.d1_slot);
      state_d1_handle: assert (u_original.d1_handle == u_mutant.d1_handle);
      state_d2_reject: assert (u_original.d2_reject == u_mutant.d2_reject);
      state_d2_macro: assert (u_original.d2_macro == u_mutant.d2_macro);
      state_d2_flow: assert (u_original.d2_flow == u_mutant.d2_flow);
      state_d2_class: assert (u_original.d2_class == u_mutant.d2_class);
      state_d2_slot: assert (u_original.d2_slot == u_mutant.d2_slot);
      state_d2_handle: assert (u_original.d2_handle == u_mutant.d2_handle);
      state_d3_reject: assert (u_original.d3_reject == u_mutant.d3_reject);
      state_d3_macro: assert (u_original.d3_macro == u_mutant.d3_macro);
      state_d3_flow: assert (u_original.d3_flow == u_mutant.d3_flow);
      state_d3_class: assert (u_original.d3_class == u_mutant.d3_class);
      state_d3_slot: assert (u_original.d3_slot == u_mutant.d3_slot);
      state_d3_handle: assert (u_original.d3_handle == u_mutant.d3_handle);
      state_g_reject: assert (u_original.g_reject == u_mutant.g_reject);
      state_g_flow: assert (u_original.g_flow == u_mutant.g_flow);
      state_g_class: assert (u_original.g_class == u_mutant.g_class);
      state_g_handle: assert (u_original.g_handle == u_mutant.g_handle);
      state_g_set: assert (u_original.g_set == u_mutant.g_set);
      state_g_full: assert (u_original.g_full == u_mutant.g_full);
      state_g_new_valid: assert (u_original.g_new_valid == u_mutant.g_new_valid);
      state_g_new_macro: assert (u_original.g_new_macro == u_mutant.g_new_macro);
      state_g_tail_valid: assert (u_original.g_tail_valid == u_mutant.g_tail_valid);
      state_g_tail_macro: assert (u_original.g_tail_macro == u_mutant.g_tail_macro);
      state_owed_both: assert (u_original.owed_both == u_mutant.owed_both);
      state_set_valid_copy: assert (u_original.set_valid_copy == u_mutant.set_valid_copy);
      state_ing_credit: assert (u_original.ing_credit == u_mutant.ing_credit);
      state_paid: assert (u_original.paid == u_mutant.paid);
      state_g_slot: assert (!u_original.g_valid || u_original.g_slot == u_mutant.g_slot);
    end
  end

  // The mutant shows at the pins while G is empty, and G does fill
  always_comb begin
    if (!first) begin
      slot_differs: cover (!g_valid && original.set_slot != mutant.set_slot);
      set_made:     cover (original.set_valid);
      push_made:    cover (original.push_valid);
    end
  end

endmodule
