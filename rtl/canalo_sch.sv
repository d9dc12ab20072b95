// -----------------------------------------------------------------------------
// canalo_sch.sv  Calendar-queue flow scheduler top level
// -----------------------------------------------------------------------------
module canalo_sch #(
  parameter int CALENDAR_BANKS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [12:0] ing_flow,
  input  logic [2:0]  ing_class,
  input  logic [10:0] ing_slot,
  input  logic [19:0] ing_handle,

  output logic        rej_valid,
  input  logic        rej_ready,
  output logic [12:0] rej_flow,
  output logic [19:0] rej_handle,
  output logic [10:0] rej_slot,
  output logic [1:0]  rej_cause,

  input  logic        disp_req_valid,
  output logic        disp_req_ready,
  input  logic [5:0]  disp_req_thread,

  output logic        disp_rsp_valid,
  output logic [12:0] disp_rsp_flow,
  output logic [19:0] disp_rsp_handle,
  output logic [2:0]  disp_rsp_class,
  output logic [5:0]  disp_rsp_thread,

  input  logic [10:0] now_slot,

  input  logic        ring_in_valid,
  input  logic [3:0]  ring_in_hop,
  input  logic        ring_in_write,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic [1:0]  ring_in_status,
  output logic        ring_out_valid,
  output logic [3:0]  ring_out_hop,
  output logic        ring_out_write,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic [1:0]  ring_out_status,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANK_BITS     = $clog2(CALENDAR_BANKS);
  localparam int ADDRESS_BITS  = 11 - BANK_BITS;
  localparam int HALF          = CALENDAR_BANKS / 2;
  localparam int TABLE_ENTRIES = 6;
  localparam int HELD_BUCKETS  = 8;
  localparam int HELD_MARGIN   = 3;
  localparam int LINK_ENTRIES  = 16;
  localparam int LINK_BITS     = $clog2(LINK_ENTRIES + 1);
  // Eight ingest credits cover the credit round trip of six edges, so the
  // port takes one ingest per cycle. The centre holds credits back while
  // ingests queue for a busy bank.
  localparam int ING_CREDITS   = 8;
  localparam int REJECT_FIFO   = 4;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and sweep
  // ---------------------------------------------------------------------------

  logic       rst_n;
  logic       sweep_active;
  logic [7:0] sweep_index;
  logic       port_enable;

  reset_pipe #(.STAGES(2)) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // Centre sweep of the bitmaps. Each bank channel runs its own counter on
  // the same schedule.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
      port_enable  <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_index <= sweep_index + 8'd1;
        if (sweep_index == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end
      port_enable <= !sweep_active || sweep_index == 8'd255;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------

  // North and ports
  logic [10:0] now_q;
  logic [10:0] now_c;

  logic        p1_valid;
  logic [5:0]  p1_thread;
  logic        req_credit;
  logic        confirm_valid;
  logic [5:0]  confirm_thread;
  logic [2:0]  confirm_class;

  logic        e1_valid;
  logic [12:0] e1_flow;
  logic [1:0]  e1_macro;
  logic [2:0]  e1_class;
  logic [10:0] e1_slot;
  logic [19:0] e1_handle;
  logic        ing_credit;
  logic        reject_valid;
  logic [45:0] reject_word;
  logic        reject_credit;

  // Select table
  logic [9:0]  cfg_horizon;

  logic        set_valid;
  logic        set_valid_copy;
  logic [2:0]  set_class;
  logic [10:0] set_slot;
  logic [2:0]  set_next_class;
  logic [10:0] set_next_slot;
  logic        clear_valid;
  logic [2:0]  clear_class;
  logic [10:0] clear_slot;
  logic [63:0] clear_bit;

  logic [3:0]       bitmap_read_valid;
  logic [3:0][5:0]  bitmap_read_address;
  logic [3:0][63:0] bitmap_read_data;
  logic [3:0]       bitmap_write_valid;
  logic [3:0][5:0]  bitmap_write_address;
  logic [3:0][63:0] bitmap_write_data;
  logic             bitmap_hold;

  logic                                        find_enable;
  logic [TABLE_ENTRIES-1:0]                    entry_usable;
  logic [TABLE_ENTRIES-1:0][63:0]              entry_word;
  logic [TABLE_ENTRIES-1:0][2:0]               entry_class;
  logic [TABLE_ENTRIES-1:0][4:0]               entry_group;
  logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_beats;
  logic [TABLE_ENTRIES-1:0]                    entry_busy;
  logic [TABLE_ENTRIES-1:0]                    clear_hit;
  logic [3:0]                                  overrun_count;

  // Request queue
  logic       head_valid;
  logic [5:0] head_thread;
  logic       head_take;
  logic [6:0] req_count;
  logic [6:0] req_count_next;

  // Find and ingest issue
  logic [CALENDAR_BANKS-1:0]  bank_full_c;
  logic [CALENDAR_BANKS-1:0]  pop_issue;
  logic                       turn_taken;
  logic [CALENDAR_BANKS-1:0]  head_bank_hot;
  logic [2:0]                 pop_bucket_valid;
  logic [2:0][10:0]           pop_bucket_slot;
  logic [2:0][2:0]            pop_bucket_class;
  logic [CALENDAR_BANKS-1:0]  ingest_first;
  logic [7:0]                 class_stop;
  logic [7:0]                 group_stop;
  logic [4:0]                 stop_group;
  logic                       link_wait;
  logic                       hold_valid;
  logic [2:0]                 hold_class;
  logic [10:0]                hold_slot;

  // Commands to the bank channels
  logic [CALENDAR_BANKS-1:0]  pop_valid;
  logic [ADDRESS_BITS-1:0]    pop_address;
  logic [2:0]                 pop_class;
  logic                       squash;
  logic [CALENDAR_BANKS-1:0]  ingest_valid;
  logic [ADDRESS_BITS-1:0]    ingest_address;
  logic [2:0]                 ingest_class;
  logic [12:0]                ingest_flow;
  logic [19:0]                ingest_handle;

  // Bank channel results, [0] west and [1] east
  logic [CALENDAR_BANKS-1:0]  bank_full;
  logic [1:0]                 p5_pop_valid;
  logic [1:0]                 p5_emptied;
  logic [1:0]                 p5_chain;
  logic [1:0][12:0]           p5_head;
  logic [1:0][1:0]            p5_link_macro;
  logic [1:0]                 p5_ing_valid;
  logic [1:0]                 p5_ing_set;
  logic [1:0]                 p5_ing_full;
  logic [1:0]                 p5_new_valid;
  logic [1:0][12:0]           p5_flow;
  logic [1:0][19:0]           p5_handle;
  logic [1:0][1:0]            p5_new_macro;
  logic [1:0]                 p5_tail_valid;
  logic [1:0][12:0]           p5_tail;
  logic [1:0][1:0]            p5_tail_macro;

  // Link channel results, [0] west and [1] east
  logic [1:0]                 p7_valid;
  logic [1:0]                 p7_chain;
  logic [1:0][12:0]           p7_flow;
  logic [1:0][12:0]           p7_next;
  logic [1:0][19:0]           p7_handle;
  logic [3:0][LINK_BITS-1:0]  link_free;
  logic [1:0]                 link_starved;

  // Reject queue and counters
  logic        push_valid;
  logic [12:0] push_flow;
  logic [19:0] push_handle;
  logic [10:0] push_slot;
  logic [1:0]  push_cause;
  logic [5:0]  reject_space;
  logic [5:0]  reject_count;

  logic ev_ingest;
  logic ev_rej_horizon;
  logic ev_rej_full;
  logic ev_issue_stall;

  // ---------------------------------------------------------------------------
  // Port boxes
  // ---------------------------------------------------------------------------

  west_port u_west_port (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .port_rst_n      (core_rst_n),
    .disp_req_valid  (disp_req_valid),
    .disp_req_ready  (disp_req_ready),
    .disp_req_thread (disp_req_thread),
    .disp_rsp_valid  (disp_rsp_valid),
    .disp_rsp_flow   (disp_rsp_flow),
    .disp_rsp_handle (disp_rsp_handle),
    .disp_rsp_class  (disp_rsp_class),
    .disp_rsp_thread (disp_rsp_thread),
    .p1_valid        (p1_valid),
    .p1_thread       (p1_thread),
    .req_credit      (req_credit),
    .confirm_valid   (confirm_valid),
    .confirm_thread  (confirm_thread),
    .confirm_class   (confirm_class),
    .p7_valid        (p7_valid),
    .p7_flow         (p7_flow),
    .p7_handle       (p7_handle)
  );

  east_port #(
    .ING_CREDITS (ING_CREDITS),
    .REJECT_FIFO (REJECT_FIFO)
  ) u_east_port (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .port_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_flow      (ing_flow),
    .ing_class     (ing_class),
    .ing_slot      (ing_slot),
    .ing_handle    (ing_handle),
    .rej_valid     (rej_valid),
    .rej_ready     (rej_ready),
    .rej_flow      (rej_flow),
    .rej_handle    (rej_handle),
    .rej_slot      (rej_slot),
    .rej_cause     (rej_cause),
    .e1_valid      (e1_valid),
    .e1_flow       (e1_flow),
    .e1_macro      (e1_macro),
    .e1_class      (e1_class),
    .e1_slot       (e1_slot),
    .e1_handle     (e1_handle),
    .ing_credit    (ing_credit),
    .reject_valid  (reject_valid),
    .reject_word   (reject_word),
    .reject_credit (reject_credit)
  );

  slot_port u_slot_port (
    .clk      (core_clk),
    .now_slot (now_slot),
    .now_q    (now_q)
  );

  // ---------------------------------------------------------------------------
  // Centre: select and dispatch
  // ---------------------------------------------------------------------------

  // The select registers the north copy once more, and that register (now_c)
  // is the only slot value used in the centre.
  summary_sel #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_summary_sel (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .now_slot             (now_q),
    .now_q                (now_c),
    .sweep_active         (sweep_active),
    .set_valid            (set_valid_copy),
    .set_class            (set_class),
    .set_slot             (set_slot),
    .set_next_class       (set_next_class),
    .set_next_slot        (set_next_slot),
    .clear_valid          (clear_valid),
    .clear_class          (clear_class),
    .clear_slot           (clear_slot),
    .clear_bit            (clear_bit),
    .clear_hit            (clear_hit),
    .bitmap_read_valid    (bitmap_read_valid),
    .bitmap_read_address  (bitmap_read_address),
    .bitmap_read_data     (bitmap_read_data),
    .bitmap_write_valid   (bitmap_write_valid),
    .bitmap_write_address (bitmap_write_address),
    .bitmap_write_data    (bitmap_write_data),
    .bitmap_hold          (bitmap_hold),
    .find_enable          (find_enable),
    .entry_usable         (entry_usable),
    .entry_word           (entry_word),
    .entry_class          (entry_class),
    .entry_group          (entry_group),
    .entry_beats          (entry_beats),
    .entry_busy           (entry_busy),
    .overrun_count        (overrun_count)
  );

  req_queue u_req_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .p1_valid    (p1_valid),
    .p1_thread   (p1_thread),
    .req_credit  (req_credit),
    .head_valid  (head_valid),
    .head_thread (head_thread),
    .head_take   (head_take),
    .count       (req_count),
    .count_next  (req_count_next)
  );

  pop_pipe #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .TABLE_ENTRIES  (TABLE_ENTRIES)
  ) u_pop_pipe (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_thread      (head_thread),
    .head_take        (head_take),
    .request_count    (req_count),
    .request_next     (req_count_next),
    .find_enable      (find_enable),
    .entry_usable     (entry_usable),
    .entry_word       (entry_word),
    .entry_class      (entry_class),
    .entry_group      (entry_group),
    .entry_beats      (entry_beats),
    .entry_busy       (entry_busy),
    .clear_valid      (clear_valid),
    .clear_class      (clear_class),
    .clear_slot       (clear_slot),
    .clear_bit        (clear_bit),
    .clear_hit        (clear_hit),
    .bank_full        (bank_full),
    .bank_full_c      (bank_full_c),
    .link_starved     (link_starved),
    .link_wait        (link_wait),
    .ingest_first     (ingest_first),
    .class_stop       (class_stop),
    .group_stop       (group_stop),
    .stop_group       (stop_group),
    .hold_valid       (hold_valid),
    .hold_class       (hold_class),
    .hold_slot        (hold_slot),
    .head_bank_hot    (head_bank_hot),
    .pop_issue        (pop_issue),
    .turn_taken       (turn_taken),
    .pop_bucket_valid (pop_bucket_valid),
    .pop_bucket_slot  (pop_bucket_slot),
    .pop_bucket_class (pop_bucket_class),
    .pop_valid        (pop_valid),
    .pop_address      (pop_address),
    .pop_class        (pop_class),
    .squash           (squash),
    .p5_pop_valid     (p5_pop_valid),
    .p5_emptied       (p5_emptied),
    .confirm_valid    (confirm_valid),
    .confirm_thread   (confirm_thread),
    .confirm_class    (confirm_class),
    .ev_issue_stall   (ev_issue_stall)
  );

  // ---------------------------------------------------------------------------
  // Centre: ingest and rejects
  // ---------------------------------------------------------------------------

  enq_pipe #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .LINK_ENTRIES   (LINK_ENTRIES),
    .ING_CREDITS    (ING_CREDITS)
  ) u_enq_pipe (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .e1_valid         (e1_valid),
    .e1_flow          (e1_flow),
    .e1_macro         (e1_macro),
    .e1_class         (e1_class),
    .e1_slot          (e1_slot),
    .e1_handle        (e1_handle),
    .ing_credit       (ing_credit),
    .now_c            (now_c),
    .horizon          (cfg_horizon),
    .push_valid       (push_valid),
    .push_flow        (push_flow),
    .push_handle      (push_handle),
    .push_slot        (push_slot),
    .push_cause       (push_cause),
    .reject_space     (reject_space),
    .ingest_valid     (ingest_valid),
    .ingest_address   (ingest_address),
    .ingest_class     (ingest_class),
    .ingest_flow      (ingest_flow),
    .ingest_handle    (ingest_handle),
    .bank_full_c      (bank_full_c),
    .pop_issue        (pop_issue),
    .turn_taken       (turn_taken),
    .head_bank_hot    (head_bank_hot),
    .pop_bucket_valid (pop_bucket_valid),
    .pop_bucket_slot  (pop_bucket_slot),
    .pop_bucket_class (pop_bucket_class),
    .ingest_first     (ingest_first),
    .class_stop       (class_stop),
    .group_stop       (group_stop),
    .stop_group       (stop_group),
    .link_wait        (link_wait),
    .hold_valid       (hold_valid),
    .hold_class       (hold_class),
    .hold_slot        (hold_slot),
    .bitmap_hold      (bitmap_hold),
    .p5_ing_valid     (p5_ing_valid),
    .p5_ing_set       (p5_ing_set),
    .p5_ing_full      (p5_ing_full),
    .p5_new_valid     (p5_new_valid),
    .p5_new_macro     (p5_new_macro),
    .p5_tail_valid    (p5_tail_valid),
    .p5_tail_macro    (p5_tail_macro),
    .link_free        (link_free),
    .set_valid        (set_valid),
    .set_valid_copy   (set_valid_copy),
    .set_class        (set_class),
    .set_slot         (set_slot),
    .set_next_class   (set_next_class),
    .set_next_slot    (set_next_slot),
    .ev_ingest        (ev_ingest),
    .ev_rej_horizon   (ev_rej_horizon),
    .ev_rej_full      (ev_rej_full)
  );

  rej_queue #(
    .FIFO_CREDITS (REJECT_FIFO)
  ) u_rej_queue (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .push_valid    (push_valid),
    .push_flow     (push_flow),
    .push_handle   (push_handle),
    .push_slot     (push_slot),
    .push_cause    (push_cause),
    .space         (reject_space),
    .count         (reject_count),
    .reject_valid  (reject_valid),
    .reject_word   (reject_word),
    .reject_credit (reject_credit)
  );

  for (genvar m = 0; m < 4; m++) begin : g_bitmap
    bitmap_bank u_bitmap_bank (
      .clk                (core_clk),
      .sweep_active       (sweep_active),
      .sweep_index        (sweep_index),
      .read_valid         (bitmap_read_valid[m]),
      .read_address       (bitmap_read_address[m]),
      .read_data          (bitmap_read_data[m]),
      .set_valid          (set_valid && set_class[2:1] == m),
      .set_address        ({set_class[0], set_slot[10:6]}),
      .set_bit            (set_slot[5:0]),
      .write_back_valid   (bitmap_write_valid[m]),
      .write_back_address (bitmap_write_address[m]),
      .write_back_data    (bitmap_write_data[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank channels
  // ---------------------------------------------------------------------------

  bank_channel #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .FIRST_BANK     (0),
    .HELD_BUCKETS   (HELD_BUCKETS),
    .HELD_MARGIN    (HELD_MARGIN)
  ) u_west_banks (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pop_valid      (pop_valid[HALF-1:0]),
    .pop_address    (pop_address),
    .pop_class      (pop_class),
    .ingest_valid   (ingest_valid[HALF-1:0]),
    .ingest_address (ingest_address),
    .ingest_class   (ingest_class),
    .ingest_flow    (ingest_flow),
    .ingest_handle  (ingest_handle),
    .squash         (squash),
    .full           (bank_full[HALF-1:0]),
    .p5_pop_valid   (p5_pop_valid[0]),
    .p5_emptied     (p5_emptied[0]),
    .p5_chain       (p5_chain[0]),
    .p5_head        (p5_head[0]),
    .p5_link_macro  (p5_link_macro[0]),
    .p5_ing_valid   (p5_ing_valid[0]),
    .p5_ing_set     (p5_ing_set[0]),
    .p5_ing_full    (p5_ing_full[0]),
    .p5_new_valid   (p5_new_valid[0]),
    .p5_flow        (p5_flow[0]),
    .p5_handle      (p5_handle[0]),
    .p5_new_macro   (p5_new_macro[0]),
    .p5_tail_valid  (p5_tail_valid[0]),
    .p5_tail        (p5_tail[0]),
    .p5_tail_macro  (p5_tail_macro[0]),
    .p7_valid       (p7_valid),
    .p7_chain       (p7_chain),
    .p7_next        (p7_next)
  );

  bank_channel #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .FIRST_BANK     (HALF),
    .HELD_BUCKETS   (HELD_BUCKETS),
    .HELD_MARGIN    (HELD_MARGIN)
  ) u_east_banks (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pop_valid      (pop_valid[CALENDAR_BANKS-1:HALF]),
    .pop_address    (pop_address),
    .pop_class      (pop_class),
    .ingest_valid   (ingest_valid[CALENDAR_BANKS-1:HALF]),
    .ingest_address (ingest_address),
    .ingest_class   (ingest_class),
    .ingest_flow    (ingest_flow),
    .ingest_handle  (ingest_handle),
    .squash         (squash),
    .full           (bank_full[CALENDAR_BANKS-1:HALF]),
    .p5_pop_valid   (p5_pop_valid[1]),
    .p5_emptied     (p5_emptied[1]),
    .p5_chain       (p5_chain[1]),
    .p5_head        (p5_head[1]),
    .p5_link_macro  (p5_link_macro[1]),
    .p5_ing_valid   (p5_ing_valid[1]),
    .p5_ing_set     (p5_ing_set[1]),
    .p5_ing_full    (p5_ing_full[1]),
    .p5_new_valid   (p5_new_valid[1]),
    .p5_flow        (p5_flow[1]),
    .p5_handle      (p5_handle[1]),
    .p5_new_macro   (p5_new_macro[1]),
    .p5_tail_valid  (p5_tail_valid[1]),
    .p5_tail        (p5_tail[1]),
    .p5_tail_macro  (p5_tail_macro[1]),
    .p7_valid       (p7_valid),
    .p7_chain       (p7_chain),
    .p7_next        (p7_next)
  );

  // ---------------------------------------------------------------------------
  // Link channels
  // ---------------------------------------------------------------------------

  link_channel #(
    .FIRST_MACRO  (0),
    .LINK_ENTRIES (LINK_ENTRIES)
  ) u_west_links (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pop_valid      (p5_pop_valid),
    .pop_link_macro (p5_link_macro),
    .pop_head       (p5_head),
    .pop_chain      (p5_chain),
    .new_valid      (p5_new_valid),
    .new_flow       (p5_flow),
    .new_handle     (p5_handle),
    .new_macro      (p5_new_macro),
    .tail_valid     (p5_tail_valid),
    .tail_flow      (p5_tail),
    .tail_macro     (p5_tail_macro),
    .p7_valid       (p7_valid[0]),
    .p7_chain       (p7_chain[0]),
    .p7_flow        (p7_flow[0]),
    .p7_next        (p7_next[0]),
    .p7_handle      (p7_handle[0]),
    .free_count     (link_free[1:0]),
    .starved        (link_starved[0])
  );

  link_channel #(
    .FIRST_MACRO  (2),
    .LINK_ENTRIES (LINK_ENTRIES)
  ) u_east_links (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pop_valid      (p5_pop_valid),
    .pop_link_macro (p5_link_macro),
    .pop_head       (p5_head),
    .pop_chain      (p5_chain),
    .new_valid      (p5_new_valid),
    .new_flow       (p5_flow),
    .new_handle     (p5_handle),
    .new_macro      (p5_new_macro),
    .tail_valid     (p5_tail_valid),
    .tail_flow      (p5_tail),
    .tail_macro     (p5_tail_macro),
    .p7_valid       (p7_valid[1]),
    .p7_chain       (p7_chain[1]),
    .p7_flow        (p7_flow[1]),
    .p7_next        (p7_next[1]),
    .p7_handle      (p7_handle[1]),
    .free_count     (link_free[3:2]),
    .starved        (link_starved[1])
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  logic        ring_req;
  logic [7:0]  ring_addr;
  logic        ring_write;
  logic [31:0] ring_wr_data;
  logic        core_ack;
  logic [31:0] core_rd_data;
  logic        core_rd_ok;
  logic        core_busy;

  csr #(
    .CALENDAR_BANKS (CALENDAR_BANKS)
  ) u_csr (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .scan_en         (scan_en),
    .cfg_horizon     (cfg_horizon),
    .stat_sweep_done (!sweep_active),
    .stat_req_count  (req_count),
    .stat_rej_count  (reject_count),
    .ev_ingest       (ev_ingest),
    .ev_dispatch     (confirm_valid),
    .ev_rej_horizon  (ev_rej_horizon),
    .ev_rej_full     (ev_rej_full),
    .ev_issue_stall  (ev_issue_stall),
    .ev_overrun      (overrun_count),
    .req_sync_in     (ring_req),
    .addr            (ring_addr),
    .write           (ring_write),
    .wr_data         (ring_wr_data),
    .ack             (core_ack),
    .rd_data         (core_rd_data),
    .rd_ok           (core_rd_ok),
    .core_busy       (core_busy)
  );

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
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
    .req             (ring_req),
    .addr            (ring_addr),
    .write           (ring_write),
    .wr_data         (ring_wr_data),
    .ack             (core_ack),
    .rd_data         (core_rd_data),
    .rd_ok           (core_rd_ok),
    .core_busy       (core_busy)
  );

endmodule
