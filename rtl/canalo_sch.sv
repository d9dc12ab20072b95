// -----------------------------------------------------------------------------
// canalo_sch.sv  Calendar-queue flow scheduler top level
// -----------------------------------------------------------------------------
module canalo_sch #(
  parameter int CALENDAR_BANKS = 8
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
  localparam int TABLE_ENTRIES = 6;
  localparam int LINK_ENTRIES  = 4;
  localparam int LINK_BITS     = $clog2(LINK_ENTRIES + 1);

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

  logic [10:0] now_q;
  logic [9:0]  cfg_horizon;

  logic        set_valid;
  logic [2:0]  set_class;
  logic [10:0] set_slot;
  logic [2:0]  set_next_class;
  logic [10:0] set_next_slot;
  logic        clear_valid;
  logic [2:0]  clear_class;
  logic [10:0] clear_slot;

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
  logic [TABLE_ENTRIES-1:0]                    clear_entry;
  logic [3:0]                                  overrun_count;

  logic       head_valid;
  logic [5:0] head_thread;
  logic       head_take;
  logic [6:0] req_count;

  logic [CALENDAR_BANKS-1:0]       bank_full;
  logic [CALENDAR_BANKS-1:0]       bank_hold;
  logic [CALENDAR_BANKS-1:0]       bank_waiting;
  logic [CALENDAR_BANKS-1:0]       pop_valid;
  logic [ADDRESS_BITS-1:0]         pop_address;
  logic [2:0]                      pop_class;
  logic [CALENDAR_BANKS-1:0]       pop_cancel;
  logic [CALENDAR_BANKS-1:0]       ingest_request;
  logic [CALENDAR_BANKS-1:0]       ingest_waiting;
  logic [ADDRESS_BITS-1:0]         ingest_address;
  logic [2:0]                      ingest_class;
  logic [12:0]                     ingest_flow;
  logic [CALENDAR_BANKS-1:0]       ingest_block;
  logic [CALENDAR_BANKS-1:0]       fill_valid;
  logic [ADDRESS_BITS-1:0]         fill_address;
  logic [2:0]                      fill_class;
  logic [12:0]                     fill_next;
  logic [CALENDAR_BANKS-1:0][5:0]  pick_count;
  logic [CALENDAR_BANKS-1:0]       pick_last;
  logic [CALENDAR_BANKS-1:0][12:0] pick_head;
  logic [CALENDAR_BANKS-1:0][12:0] pick_tail;

  logic [3:0]                 link_read_valid;
  logic [10:0]                link_read_address;
  logic [3:0][12:0]           link_next;
  logic [3:0][19:0]           link_handle;
  logic [3:0]                 link_new_valid;
  logic [10:0]                link_new_address;
  logic [19:0]                link_new_handle;
  logic [3:0]                 link_tail_valid;
  logic [10:0]                link_tail_address;
  logic [12:0]                link_tail_next;
  logic [3:0][LINK_BITS-1:0]  link_free;
  logic [3:0]                 link_starved;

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
  // Select and dispatch
  // ---------------------------------------------------------------------------

  summary_sel #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_summary_sel (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .now_slot             (now_slot),
    .now_q                (now_q),
    .sweep_active         (sweep_active),
    .set_valid            (set_valid),
    .set_class            (set_class),
    .set_slot             (set_slot),
    .set_next_class       (set_next_class),
    .set_next_slot        (set_next_slot),
    .clear_valid          (clear_valid),
    .clear_class          (clear_class),
    .clear_slot           (clear_slot),
    .clear_entry          (clear_entry),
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
    .clk             (core_clk),
    .rst_n           (rst_n),
    .port_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .disp_req_valid  (disp_req_valid),
    .disp_req_ready  (disp_req_ready),
    .disp_req_thread (disp_req_thread),
    .head_valid      (head_valid),
    .head_thread     (head_thread),
    .head_take       (head_take),
    .count           (req_count)
  );

  pop_pipe #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .TABLE_ENTRIES  (TABLE_ENTRIES)
  ) u_pop_pipe (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .port_rst_n        (core_rst_n),
    .head_valid        (head_valid),
    .head_thread       (head_thread),
    .head_take         (head_take),
    .request_count     (req_count),
    .find_enable       (find_enable),
    .entry_usable      (entry_usable),
    .entry_word        (entry_word),
    .entry_class       (entry_class),
    .entry_group       (entry_group),
    .entry_beats       (entry_beats),
    .entry_busy        (entry_busy),
    .bank_full         (bank_full),
    .bank_hold         (bank_hold),
    .bank_waiting      (bank_waiting),
    .ingest_waiting    (ingest_waiting),
    .link_starved      (link_starved != '0),
    .pop_valid         (pop_valid),
    .pop_address       (pop_address),
    .pop_class         (pop_class),
    .pop_cancel        (pop_cancel),
    .pick_last         (pick_last),
    .pick_head         (pick_head),
    .clear_valid       (clear_valid),
    .clear_class       (clear_class),
    .clear_slot        (clear_slot),
    .clear_entry       (clear_entry),
    .link_read_valid   (link_read_valid),
    .link_read_address (link_read_address),
    .link_next         (link_next),
    .link_handle       (link_handle),
    .fill_valid        (fill_valid),
    .fill_address      (fill_address),
    .fill_class        (fill_class),
    .fill_next         (fill_next),
    .disp_rsp_valid    (disp_rsp_valid),
    .disp_rsp_flow     (disp_rsp_flow),
    .disp_rsp_handle   (disp_rsp_handle),
    .disp_rsp_class    (disp_rsp_class),
    .disp_rsp_thread   (disp_rsp_thread),
    .ev_issue_stall    (ev_issue_stall)
  );

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------

  enq_pipe #(
    .CALENDAR_BANKS (CALENDAR_BANKS),
    .LINK_ENTRIES   (LINK_ENTRIES)
  ) u_enq_pipe (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .port_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .port_enable       (port_enable),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .ing_flow          (ing_flow),
    .ing_class         (ing_class),
    .ing_slot          (ing_slot),
    .ing_handle        (ing_handle),
    .now_q             (now_q),
    .horizon           (cfg_horizon),
    .push_valid        (push_valid),
    .push_flow         (push_flow),
    .push_handle       (push_handle),
    .push_slot         (push_slot),
    .push_cause        (push_cause),
    .reject_space      (reject_space),
    .ingest_request    (ingest_request),
    .ingest_waiting    (ingest_waiting),
    .ingest_address    (ingest_address),
    .ingest_class      (ingest_class),
    .ingest_flow       (ingest_flow),
    .ingest_block      (ingest_block),
    .pop_valid         (pop_valid),
    .pick_count        (pick_count),
    .pick_tail         (pick_tail),
    .bitmap_hold       (bitmap_hold),
    .link_new_valid    (link_new_valid),
    .link_new_address  (link_new_address),
    .link_new_handle   (link_new_handle),
    .link_tail_valid   (link_tail_valid),
    .link_tail_address (link_tail_address),
    .link_tail_next    (link_tail_next),
    .link_free         (link_free),
    .set_valid         (set_valid),
    .set_class         (set_class),
    .set_slot          (set_slot),
    .set_next_class    (set_next_class),
    .set_next_slot     (set_next_slot),
    .ev_ingest         (ev_ingest),
    .ev_rej_horizon    (ev_rej_horizon),
    .ev_rej_full       (ev_rej_full)
  );

  rej_queue u_rej_queue (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .push_valid  (push_valid),
    .push_flow   (push_flow),
    .push_handle (push_handle),
    .push_slot   (push_slot),
    .push_cause  (push_cause),
    .space       (reject_space),
    .count       (reject_count),
    .rej_valid   (rej_valid),
    .rej_ready   (rej_ready),
    .rej_flow    (rej_flow),
    .rej_handle  (rej_handle),
    .rej_slot    (rej_slot),
    .rej_cause   (rej_cause)
  );

  // ---------------------------------------------------------------------------
  // Calendar banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < CALENDAR_BANKS; b++) begin : g_bank
    cal_bank #(
      .CALENDAR_BANKS (CALENDAR_BANKS)
    ) u_cal_bank (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .sweep_active   (sweep_active),
      .sweep_index    (sweep_index),
      .pop_valid      (pop_valid[b]),
      .pop_address    (pop_address),
      .pop_class      (pop_class),
      .pop_cancel     (pop_cancel[b]),
      .ingest_request (ingest_request[b]),
      .ingest_address (ingest_address),
      .ingest_class   (ingest_class),
      .ingest_flow    (ingest_flow),
      .ingest_block   (ingest_block[b]),
      .pop_hold       (bank_hold[b]),
      .pop_waiting    (bank_waiting[b]),
      .fill_valid     (fill_valid[b]),
      .fill_address   (fill_address),
      .fill_class     (fill_class),
      .fill_next      (fill_next),
      .full           (bank_full[b]),
      .pick_count     (pick_count[b]),
      .pick_last      (pick_last[b]),
      .pick_head      (pick_head[b]),
      .pick_tail      (pick_tail[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Link and bitmap banks
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 4; m++) begin : g_link
    link_bank #(
      .BUFFER_ENTRIES (LINK_ENTRIES)
    ) u_link_bank (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .read_valid   (link_read_valid[m]),
      .read_address (link_read_address),
      .read_next    (link_next[m]),
      .read_handle  (link_handle[m]),
      .new_valid    (link_new_valid[m]),
      .new_address  (link_new_address),
      .new_handle   (link_new_handle),
      .tail_valid   (link_tail_valid[m]),
      .tail_address (link_tail_address),
      .tail_next    (link_tail_next),
      .free_count   (link_free[m]),
      .starved      (link_starved[m])
    );
  end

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
    .ev_dispatch     (disp_rsp_valid),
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
