// -----------------------------------------------------------------------------
// pop_hold.sv  Bank hold of a write-back against the pop pipe
// -----------------------------------------------------------------------------

// =============================================================================
// Reachable states: pop pipe and bank 0
// =============================================================================
// Bank 0 is wired to the pop pipe as in canalo_sch, and every other bank,
// the ingest side, the request queue, the summary select and the link
// macros are free inputs. The calendar macro is cut, so its read data is
// free as well.
module pop_hold_reach #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int TABLE_ENTRIES  = 6,
  localparam int BANK_BITS      = $clog2(CALENDAR_BANKS),
  localparam int ADDRESS_BITS   = 11 - BANK_BITS
) (
  input logic                                        clk,
  input logic                                        rst_n,
  input logic                                        port_rst_n,
  input logic                                        head_valid,
  input logic [5:0]                                  head_thread,
  input logic [6:0]                                  request_count,
  input logic                                        find_enable,
  input logic [TABLE_ENTRIES-1:0]                    entry_usable,
  input logic [TABLE_ENTRIES-1:0][63:0]              entry_word,
  input logic [TABLE_ENTRIES-1:0][2:0]               entry_class,
  input logic [TABLE_ENTRIES-1:0][4:0]               entry_group,
  input logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_beats,
  input logic [CALENDAR_BANKS-1:0]                   other_full,
  input logic [CALENDAR_BANKS-1:0]                   other_hold,
  input logic [CALENDAR_BANKS-1:0]                   other_last,
  input logic [CALENDAR_BANKS-1:0][12:0]             other_head,
  input logic [CALENDAR_BANKS-1:0]                   ingest_waiting,
  input logic                                        link_starved,
  input logic [3:0][12:0]                            link_next,
  input logic [3:0][19:0]                            link_handle,
  input logic                                        sweep_active,
  input logic [7:0]                                  sweep_index,
  input logic                                        ingest_request,
  input logic [ADDRESS_BITS-1:0]                     ingest_address,
  input logic [2:0]                                  ingest_class,
  input logic [12:0]                                 ingest_flow
);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // ---------------------------------------------------------------------------
  // Bank 0 and the pop pipe
  // ---------------------------------------------------------------------------

  logic [CALENDAR_BANKS-1:0]       pop_valid;
  logic [ADDRESS_BITS-1:0]         pop_address;
  logic [2:0]                      pop_class;
  logic [CALENDAR_BANKS-1:0]       pop_cancel;
  logic [CALENDAR_BANKS-1:0]       bank_waiting;
  logic [CALENDAR_BANKS-1:0]       fill_valid;
  logic [ADDRESS_BITS-1:0]         fill_address;
  logic [2:0]                      fill_class;
  logic [12:0]                     fill_next;
  logic                            bank_full;
  logic                            bank_hold;
  logic                            bank_last;
  logic [12:0]                     bank_head;

  cal_bank #(
    .CALENDAR_BANKS (CALENDAR_BANKS)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .sweep_active   (sweep_active),
    .sweep_index    (sweep_index),
    .pop_valid      (pop_valid[0]),
    .pop_address    (pop_address),
    .pop_class      (pop_class),
    .pop_cancel     (pop_cancel[0]),
    .ingest_request (ingest_request),
    .ingest_address (ingest_address),
    .ingest_class   (ingest_class),
    .ingest_flow    (ingest_flow),
    .ingest_block   (),
    .pop_hold       (bank_hold),
    .pop_waiting    (bank_waiting[0]),
    .fill_valid     (fill_valid[0]),
    .fill_address   (fill_address),
    .fill_class     (fill_class),
    .fill_next      (fill_next),
    .full           (bank_full),
    .pick_count     (),
    .pick_last      (bank_last),
    .pick_head      (bank_head),
    .pick_tail      ()
  );

  pop_pipe #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .TABLE_ENTRIES  (TABLE_ENTRIES)
  ) u_pipe (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .head_valid        (head_valid),
    .head_thread       (head_thread),
    .head_take         (),
    .request_count     (request_count),
    .find_enable       (find_enable),
    .entry_usable      (entry_usable),
    .entry_word        (entry_word),
    .entry_class       (entry_class),
    .entry_group       (entry_group),
    .entry_beats       (entry_beats),
    .entry_busy        (),
    .bank_full         ({other_full[CALENDAR_BANKS-1:1], bank_full}),
    .bank_hold         ({other_hold[CALENDAR_BANKS-1:1], bank_hold}),
    .bank_waiting      (bank_waiting),
    .ingest_waiting    (ingest_waiting),
    .link_starved      (link_starved),
    .pop_valid         (pop_valid),
    .pop_address       (pop_address),
    .pop_class         (pop_class),
    .pop_cancel        (pop_cancel),
    .pick_last         ({other_last[CALENDAR_BANKS-1:1], bank_last}),
    .pick_head         ({other_head[CALENDAR_BANKS-1:1], bank_head}),
    .clear_valid       (),
    .clear_class       (),
    .clear_slot        (),
    .clear_entry       (),
    .link_read_valid   (),
    .link_read_address (),
    .link_next         (link_next),
    .link_handle       (link_handle),
    .fill_valid        (fill_valid),
    .fill_address      (fill_address),
    .fill_class        (fill_class),
    .fill_next         (fill_next),
    .disp_rsp_valid    (),
    .disp_rsp_flow     (),
    .disp_rsp_handle   (),
    .disp_rsp_class    (),
    .disp_rsp_thread   (),
    .ev_issue_stall    ()
  );

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  logic held_by_write_back;
  logic p5_in_bank;

  assign held_by_write_back = u_bank.rmw_valid && u_bank.rmw_needed;
  assign p5_in_bank         = u_pipe.p5_valid && u_pipe.p5_slot[BANK_BITS-1:0] == '0;

  // The entry numbers of R and P4 index the table, so the effect task needs
  // them in range. R is loaded at every edge, P4 only from a valid R.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      full_while_held:  assert (!held_by_write_back || bank_full);
      no_p5_while_held: assert (!held_by_write_back || !p5_in_bank);
      r_entry_in_range: assert (u_pipe.r_entry < TABLE_ENTRIES);
      p4_entry_in_range: assert (!u_pipe.p4_valid || u_pipe.p4_entry < TABLE_ENTRIES);
      held_reached:      cover (held_by_write_back && u_pipe.find_found && u_pipe.find_bank == '0);
    end
  end

endmodule

// =============================================================================
// One step: the pop pipe with and without the write-back hold
// =============================================================================
// Both copies start a step in the same state. Bank 0's hold differs only
// while the write-back term is set, and the mutant copy may then see any
// value. The facts of the reach task are assumed.
module pop_hold_effect #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int TABLE_ENTRIES  = 6,
  localparam int BANK_BITS      = $clog2(CALENDAR_BANKS),
  localparam int ADDRESS_BITS   = 11 - BANK_BITS
) (
  input logic                                        clk,
  input logic                                        rst_n,
  input logic                                        port_rst_n,
  input logic                                        head_valid,
  input logic [5:0]                                  head_thread,
  input logic [6:0]                                  request_count,
  input logic                                        find_enable,
  input logic [TABLE_ENTRIES-1:0]                    entry_usable,
  input logic [TABLE_ENTRIES-1:0][63:0]              entry_word,
  input logic [TABLE_ENTRIES-1:0][2:0]               entry_class,
  input logic [TABLE_ENTRIES-1:0][4:0]               entry_group,
  input logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_beats,
  input logic [CALENDAR_BANKS-1:0]                   bank_full,
  input logic [CALENDAR_BANKS-1:0]                   bank_hold,
  input logic                                        held_by_write_back,
  input logic                                        mutant_hold,
  input logic [CALENDAR_BANKS-1:0]                   ingest_waiting,
  input logic                                        link_starved,
  input logic [CALENDAR_BANKS-1:0]                   pick_last,
  input logic [CALENDAR_BANKS-1:0][12:0]             pick_head,
  input logic [3:0][12:0]                            link_next,
  input logic [3:0][19:0]                            link_handle
);

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // ---------------------------------------------------------------------------
  // Both copies on the same inputs but bank 0's hold
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                                        head_take;
    logic [TABLE_ENTRIES-1:0]                    entry_busy;
    logic [CALENDAR_BANKS-1:0]                   bank_waiting;
    logic [CALENDAR_BANKS-1:0]                   pop_valid;
    logic [ADDRESS_BITS-1:0]                     pop_address;
    logic [2:0]                                  pop_class;
    logic [CALENDAR_BANKS-1:0]                   pop_cancel;
    logic                                        clear_valid;
    logic [2:0]                                  clear_class;
    logic [10:0]                                 clear_slot;
    logic [TABLE_ENTRIES-1:0]                    clear_entry;
    logic [3:0]                                  link_read_valid;
    logic [10:0]                                 link_read_address;
    logic [CALENDAR_BANKS-1:0]                   fill_valid;
    logic [ADDRESS_BITS-1:0]                     fill_address;
    logic [2:0]                                  fill_class;
    logic [12:0]                                 fill_next;
    logic                                        disp_rsp_valid;
    logic [12:0]                                 disp_rsp_flow;
    logic [19:0]                                 disp_rsp_handle;
    logic [2:0]                                  disp_rsp_class;
    logic [5:0]                                  disp_rsp_thread;
    logic                                        ev_issue_stall;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  pop_pipe #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .TABLE_ENTRIES  (TABLE_ENTRIES)
  ) u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .head_valid        (head_valid),
    .head_thread       (head_thread),
    .head_take         (original.head_take),
    .request_count     (request_count),
    .find_enable       (find_enable),
    .entry_usable      (entry_usable),
    .entry_word        (entry_word),
    .entry_class       (entry_class),
    .entry_group       (entry_group),
    .entry_beats       (entry_beats),
    .entry_busy        (original.entry_busy),
    .bank_full         (bank_full),
    .bank_hold         (bank_hold),
    .bank_waiting      (original.bank_waiting),
    .ingest_waiting    (ingest_waiting),
    .link_starved      (link_starved),
    .pop_valid         (original.pop_valid),
    .pop_address       (original.pop_address),
    .pop_class         (original.pop_class),
    .pop_cancel        (original.pop_cancel),
    .pick_last         (pick_last),
    .pick_head         (pick_head),
    .clear_valid       (original.clear_valid),
    .clear_class       (original.clear_class),
    .clear_slot        (original.clear_slot),
    .clear_entry       (original.clear_entry),
    .link_read_valid   (original.link_read_valid),
    .link_read_address (original.link_read_address),
    .link_next         (link_next),
    .link_handle       (link_handle),
    .fill_valid        (original.fill_valid),
    .fill_address      (original.fill_address),
    .fill_class        (original.fill_class),
    .fill_next         (original.fill_next),
    .disp_rsp_valid    (original.disp_rsp_valid),
    .disp_rsp_flow     (original.disp_rsp_flow),
    .disp_rsp_handle   (original.disp_rsp_handle),
    .disp_rsp_class    (original.disp_rsp_class),
    .disp_rsp_thread   (original.disp_rsp_thread),
    .ev_issue_stall    (original.ev_issue_stall)
  );

  pop_pipe #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .TABLE_ENTRIES  (TABLE_ENTRIES)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .head_valid        (head_valid),
    .head_thread       (head_thread),
    .head_take         (mutant.head_take),
    .request_count     (request_count),
    .find_enable       (find_enable),
    .entry_usable      (entry_usable),
    .entry_word        (entry_word),
    .entry_class       (entry_class),
    .entry_group       (entry_group),
    .entry_beats       (entry_beats),
    .entry_busy        (mutant.entry_busy),
    .bank_full         (bank_full),
    .bank_hold         ({bank_hold[CALENDAR_BANKS-1:1], mutant_hold}),
    .bank_waiting      (mutant.bank_waiting),
    .ingest_waiting    (ingest_waiting),
    .link_starved      (link_starved),
    .pop_valid         (mutant.pop_valid),
    .pop_address       (mutant.pop_address),
    .pop_class         (mutant.pop_class),
    .pop_cancel        (mutant.pop_cancel),
    .pick_last         (pick_last),
    .pick_head         (pick_head),
    .clear_valid       (mutant.clear_valid),
    .clear_class       (mutant.clear_class),
    .clear_slot        (mutant.clear_slot),
    .clear_entry       (mutant.clear_entry),
    .link_read_valid   (mutant.link_read_valid),
    .link_read_address (mutant.link_read_address),
    .link_next         (link_next),
    .link_handle       (link_handle),
    .fill_valid        (mutant.fill_valid),
    .fill_address      (mutant.fill_address),
    .fill_class        (mutant.fill_class),
    .fill_next         (mutant.fill_next),
    .disp_rsp_valid    (mutant.disp_rsp_valid),
    .disp_rsp_flow     (mutant.disp_rsp_flow),
    .disp_rsp_handle   (mutant.disp_rsp_handle),
    .disp_rsp_class    (mutant.disp_rsp_class),
    .disp_rsp_thread   (mutant.disp_rsp_thread),
    .ev_issue_stall    (mutant.ev_issue_stall)
  );

  // ---------------------------------------------------------------------------
  // Registers of both copies
  // ---------------------------------------------------------------------------

  logic [44:0] register_match;

  always_comb begin
    register_match[0]  = u_original.r_valid        == u_mutant.r_valid;
    register_match[1]  = u_original.r_after        == u_mutant.r_after;
    register_match[2]  = u_original.r_entry        == u_mutant.r_entry;
    register_match[3]  = u_original.r_slot         == u_mutant.r_slot;
    register_match[4]  = u_original.r_class        == u_mutant.r_class;
    register_match[5]  = u_original.r_bank         == u_mutant.r_bank;
    register_match[6]  = u_original.r_entry_hot    == u_mutant.r_entry_hot;
    register_match[7]  = u_original.r_slot_hot     == u_mutant.r_slot_hot;
    register_match[8]  = u_original.p4_valid       == u_mutant.p4_valid;
    register_match[9]  = u_original.p4_entry       == u_mutant.p4_entry;
    register_match[10] = u_original.p4_slot        == u_mutant.p4_slot;
    register_match[11] = u_original.p4_class       == u_mutant.p4_class;
    register_match[12] = u_original.p4_bank        == u_mutant.p4_bank;
    register_match[13] = u_original.p4_entry_hot   == u_mutant.p4_entry_hot;
    register_match[14] = u_original.p4_slot_hot    == u_mutant.p4_slot_hot;
    register_match[15] = u_original.p5_valid       == u_mutant.p5_valid;
    register_match[16] = u_original.p5_slot        == u_mutant.p5_slot;
    register_match[17] = u_original.p5_class       == u_mutant.p5_class;
    register_match[18] = u_original.p5_thread      == u_mutant.p5_thread;
    register_match[19] = u_original.p5_empties     == u_mutant.p5_empties;
    register_match[20] = u_original.p5_head        == u_mutant.p5_head;
    register_match[21] = u_original.p5_slot_hot    == u_mutant.p5_slot_hot;
    register_match[22] = u_original.p6_valid       == u_mutant.p6_valid;
    register_match[23] = u_original.p6_slot        == u_mutant.p6_slot;
    register_match[24] = u_original.p6_class       == u_mutant.p6_class;
    register_match[25] = u_original.p6_thread      == u_mutant.p6_thread;
    register_match[26] = u_original.p6_chain       == u_mutant.p6_chain;
    register_match[27] = u_original.p6_flow        == u_mutant.p6_flow;
    register_match[28] = u_original.p6_macro       == u_mutant.p6_macro;
    register_match[29] = u_original.p7_valid       == u_mutant.p7_valid;
    register_match[30] = u_original.p7_slot        == u_mutant.p7_slot;
    register_match[31] = u_original.p7_class       == u_mutant.p7_class;
    register_match[32] = u_original.p7_thread      == u_mutant.p7_thread;
    register_match[33] = u_original.p7_chain       == u_mutant.p7_chain;
    register_match[34] = u_original.p7_flow        == u_mutant.p7_flow;
    register_match[35] = u_original.p7_next        == u_mutant.p7_next;
    register_match[36] = u_original.p7_handle      == u_mutant.p7_handle;
    register_match[37] = u_original.pop_cancel     == u_mutant.pop_cancel;
    register_match[38] = u_original.bank_waiting   == u_mutant.bank_waiting;
    register_match[39] = u_original.ev_issue_stall == u_mutant.ev_issue_stall;
    register_match[40] = u_original.clear_entry    == u_mutant.clear_entry;
    register_match[41] = u_original.disp_rsp_valid == u_mutant.disp_rsp_valid;
    register_match[42] = u_original.disp_rsp_flow  == u_mutant.disp_rsp_flow
                         && u_original.disp_rsp_handle == u_mutant.disp_rsp_handle;
    register_match[43] = u_original.disp_rsp_class == u_mutant.disp_rsp_class;
    register_match[44] = u_original.disp_rsp_thread == u_mutant.disp_rsp_thread;
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The write-back term can only raise the hold, and its facts are those
  // that the reach task proves. The select loads entry_beats at every edge
  // from a strict compare of two keys, so no two entries beat each other.
  always_comb begin
    if (first) begin
      assume (register_match == '1);
    end
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      for (int f = 0; f < e; f++) begin
        assume (!(entry_beats[e][f] && entry_beats[f][e]));
      end
    end
    assume (held_by_write_back || mutant_hold == bank_hold[0]);
    assume (!held_by_write_back || bank_hold[0]);
    assume (!held_by_write_back || bank_full[0]);
    assume (!held_by_write_back || !(u_original.p5_valid && u_original.p5_slot[BANK_BITS-1:0] == '0));
    assume (u_original.r_entry < TABLE_ENTRIES);
    assume (!u_original.p4_valid || u_original.p4_entry < TABLE_ENTRIES);
  end

  always_comb begin
    outputs_match:   assert (original == mutant);
    registers_match: assert (register_match == '1);
  end

endmodule
