// -----------------------------------------------------------------------------
// pop_pipe.sv  Find, pick, link chain and dispatch response
// -----------------------------------------------------------------------------
module pop_pipe #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int TABLE_ENTRIES  = 4,
  localparam int BANK_BITS      = $clog2(CALENDAR_BANKS),
  localparam int ADDRESS_BITS   = 11 - BANK_BITS,
  localparam int INDEX_BITS     = $clog2(TABLE_ENTRIES)
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,

  input  logic                                        head_valid,
  input  logic [5:0]                                  head_thread,
  output logic                                        head_take,
  input  logic [6:0]                                  request_count,

  input  logic                                        find_enable,
  input  logic [TABLE_ENTRIES-1:0]                    entry_usable,
  input  logic [TABLE_ENTRIES-1:0][63:0]              entry_word,
  input  logic [TABLE_ENTRIES-1:0][2:0]               entry_class,
  input  logic [TABLE_ENTRIES-1:0][4:0]               entry_group,
  input  logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_beats,
  output logic [TABLE_ENTRIES-1:0]                    entry_busy,

  input  logic [CALENDAR_BANKS-1:0]                   bank_full,
  input  logic [CALENDAR_BANKS-1:0]                   bank_hold,
  output logic [CALENDAR_BANKS-1:0]                   bank_waiting,
  input  logic [CALENDAR_BANKS-1:0]                   ingest_waiting,
  input  logic                                        link_starved,
  output logic [CALENDAR_BANKS-1:0]                   pop_valid,
  output logic [ADDRESS_BITS-1:0]                     pop_address,
  output logic [2:0]                                  pop_class,
  output logic [CALENDAR_BANKS-1:0]                   pop_cancel,
  input  logic [CALENDAR_BANKS-1:0]                   pick_last,
  input  logic [CALENDAR_BANKS-1:0][12:0]             pick_head,

  output logic                                        clear_valid,
  output logic [2:0]                                  clear_class,
  output logic [10:0]                                 clear_slot,
  output logic [TABLE_ENTRIES-1:0]                    clear_entry,

  output logic [3:0]                                  link_read_valid,
  output logic [10:0]                                 link_read_address,
  input  logic [3:0][12:0]                            link_next,
  input  logic [3:0][19:0]                            link_handle,

  output logic [CALENDAR_BANKS-1:0]                   fill_valid,
  output logic [ADDRESS_BITS-1:0]                     fill_address,
  output logic [2:0]                                  fill_class,
  output logic [12:0]                                 fill_next,

  output logic                                        disp_rsp_valid,
  output logic [12:0]                                 disp_rsp_flow,
  output logic [19:0]                                 disp_rsp_handle,
  output logic [2:0]                                  disp_rsp_class,
  output logic [5:0]                                  disp_rsp_thread,

  output logic                                        ev_issue_stall
);

  // Link macro of a flow. The low bit pairs of the flow number are folded
  // together, so flows numbered at a regular stride still spread over the
  // four macros. The word address in the macro stays flow[12:2].
  function automatic logic [1:0] link_macro(input logic [12:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ flow[11:10] ^ {1'b0, flow[12]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  logic                      r_valid;
  logic                      r_after;
  logic [INDEX_BITS-1:0]     r_entry;
  logic [10:0]               r_slot;
  logic [2:0]                r_class;
  logic [CALENDAR_BANKS-1:0] r_bank;
  logic [TABLE_ENTRIES-1:0]  r_entry_hot;
  logic [63:0]               r_slot_hot;

  logic                      p4_valid;
  logic [INDEX_BITS-1:0]     p4_entry;
  logic [10:0]               p4_slot;
  logic [2:0]                p4_class;
  logic [CALENDAR_BANKS-1:0] p4_bank;
  logic [TABLE_ENTRIES-1:0]  p4_entry_hot;
  logic [63:0]               p4_slot_hot;

  logic        p5_valid;
  logic [10:0] p5_slot;
  logic [2:0]  p5_class;
  logic [5:0]  p5_thread;
  logic        p5_empties;
  logic [12:0] p5_head;
  logic [63:0] p5_slot_hot;

  logic        p6_valid;
  logic [10:0] p6_slot;
  logic [2:0]  p6_class;
  logic [5:0]  p6_thread;
  logic        p6_chain;
  logic [12:0] p6_flow;
  logic [1:0]  p6_macro;

  logic        p7_valid;
  logic [10:0] p7_slot;
  logic [2:0]  p7_class;
  logic [5:0]  p7_thread;
  logic        p7_chain;
  logic [12:0] p7_flow;
  logic [12:0] p7_next;
  logic [19:0] p7_handle;

  // ---------------------------------------------------------------------------
  // Find
  // ---------------------------------------------------------------------------

  // The find leaves out the buckets of the pops in R and P4 as if both pops
  // empty them. A pop found behind one of those buckets is kept only if the
  // count read at the bank is one, and is otherwise cancelled at its bank.
  //
  // The rank and bank tests are made for every entry ahead of the choice of
  // the best entry, which then only selects one result. The rank of a
  // bucket in flight against an entry's first bucket is read from the word
  // masked up to its slot.
  logic [TABLE_ENTRIES-1:0][63:0] base_word;
  logic [TABLE_ENTRIES-1:0][63:0] find_word;
  logic [TABLE_ENTRIES-1:0]       find_any;
  logic [TABLE_ENTRIES-1:0][5:0]  find_first;
  logic [TABLE_ENTRIES-1:0]       find_best;
  logic [TABLE_ENTRIES-1:0]       r_before;
  logic [TABLE_ENTRIES-1:0]       p4_before;
  logic [TABLE_ENTRIES-1:0]       p5_held;
  logic                           p4_empties;

  // Slot masks of the buckets in flight
  logic [63:0] r_upto;
  logic [63:0] p4_upto;
  logic [63:0] p5_below;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      r_upto[i]   = 6'(i) <= r_slot[5:0];
      p4_upto[i]  = 6'(i) <= p4_slot[5:0];
      p5_below[i] = 6'(i) < p5_slot[5:0];
    end
  end

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      logic [63:0] r_bit;
      logic [63:0] p4_bit;
      logic [63:0] p5_bit;
      r_bit  = r_entry_hot[e] ? r_slot_hot : '0;
      p4_bit = p4_entry_hot[e] ? p4_slot_hot : '0;
      p5_bit = clear_entry[e] ? p5_slot_hot : '0;
      base_word[e] = entry_word[e] & ~p5_bit;
      if (!entry_usable[e]) begin
        base_word[e] = '0;
      end
      find_word[e]  = base_word[e] & ~r_bit & ~p4_bit;
      find_any[e]   = find_word[e] != '0;
      find_first[e] = '0;
      for (int i = 63; i >= 0; i--) begin
        if (find_word[e][i]) begin
          find_first[e] = 6'(i);
        end
      end
      r_before[e]  = (find_word[e] & r_upto) == '0;
      p4_before[e] = (find_word[e] & p4_upto) == '0;

      // First bucket of this entry still held at its bank by the pop at P5
      p5_held[e] = p5_valid && !p5_empties && entry_class[e] == p5_class && entry_group[e] == p5_slot[10:6]
                   && find_word[e][p5_slot[5:0]] && (find_word[e] & p5_below) == '0;
    end
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      find_best[e] = find_any[e];
      for (int f = 0; f < TABLE_ENTRIES; f++) begin
        if (f != e) begin
          find_best[e] = find_best[e] && (!find_any[f] || entry_beats[e][f]);
        end
      end
    end
  end

  logic                  find_found;
  logic [INDEX_BITS-1:0] find_entry;
  logic [10:0]           find_slot;
  logic [2:0]            find_class;

  always_comb begin
    find_found = find_best != '0;
    find_entry = '0;
    find_slot  = '0;
    find_class = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (find_best[e]) begin
        find_entry = INDEX_BITS'(e);
        find_slot  = {entry_group[e], find_first[e]};
        find_class = entry_class[e];
      end
    end
  end

  // Buckets in flight that would still rank first
  logic r_first;
  logic p4_first;

  always_comb begin
    r_first  = r_valid && base_word[r_entry][r_slot[5:0]];
    p4_first = p4_valid && base_word[p4_entry][p4_slot[5:0]];
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (find_best[e]) begin
        if (r_entry == e) begin
          r_first = r_first && r_before[e];
        end else begin
          r_first = r_first && entry_beats[r_entry][e];
        end
        if (p4_entry == e) begin
          p4_first = p4_first && p4_before[e];
        end else begin
          p4_first = p4_first && entry_beats[p4_entry][e];
        end
      end
    end
  end

  // A request is bound to its pop only at P5, so the queue must hold one
  // request more than the pops in R and P4.
  logic request_ready;

  assign request_ready = request_count > 7'(r_valid) + 7'(p4_valid);

  // The best bucket waits for a full bank rather than being passed over,
  // unless the pop at P5 keeps it held there. It also waits while its bank
  // holds pops off, and when the pop in R goes to the same bank while an
  // ingest has waited there for a cycle, so that the ingest gets the port
  // next.
  logic                     issue;
  logic                     found;
  logic [BANK_BITS-1:0]     find_bank;
  logic                     bank_taken;
  logic                     find_held;
  logic [TABLE_ENTRIES-1:0] entry_issue;

  assign find_bank  = find_slot[BANK_BITS-1:0];
  assign bank_taken = r_valid && r_bank[find_bank] && ingest_waiting[find_bank];
  assign find_held  = (find_best & p5_held) != '0;

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      logic [BANK_BITS-1:0] bank;
      bank           = find_first[e][BANK_BITS-1:0];
      entry_issue[e] = find_best[e] && !bank_hold[bank] && (!bank_full[bank] || p5_held[e]);
    end
    issue = find_enable && request_ready && !link_starved && entry_issue != '0 && !bank_taken;
  end

  assign p4_empties = (pick_last & p4_bank) != '0;
  assign found      = issue && (!p4_first || p4_empties);

  // Bank that held back the best bucket, and issue stalls. The bank flags
  // arrive last, from the bank columns, so the reason is taken from them
  // directly and not from the issue flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_waiting   <= '0;
      ev_issue_stall <= 1'b0;
    end else begin
      for (int b = 0; b < CALENDAR_BANKS; b++) begin
        bank_waiting[b] <= find_enable && request_ready && !link_starved && find_found && !bank_taken
                           && find_bank == b && (bank_hold[b] || (bank_full[b] && !find_held));
      end
      ev_issue_stall <= request_ready && !found;
    end
  end

  // ---------------------------------------------------------------------------
  // R issue register
  // ---------------------------------------------------------------------------

  // The pop leaves for its bank from this register. The late count of the
  // pop at P4 decides whether the pop in R is kept.
  logic r_keep;

  assign r_keep = !r_after || p4_empties;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid    <= 1'b0;
      p4_valid   <= 1'b0;
      pop_cancel <= '0;
    end else begin
      r_valid    <= found;
      p4_valid   <= r_valid && r_keep;
      pop_cancel <= r_valid && !r_keep ? r_bank : '0;
    end
  end

  // These registers are loaded in every cycle and read only while r_valid
  // is set, which keeps the issue flag off their enables.
  //
  // Each stage also carries its entry and slot one-hot, so that the find's
  // masks need no decode. The one-hot entry is zero while the stage holds no
  // bucket to leave out, and is clean one edge after a reset, while the find
  // is still stopped.
  always_ff @(posedge clk) begin
    r_after      <= r_first;
    r_entry      <= find_entry;
    r_slot       <= find_slot;
    r_class      <= find_class;
    r_entry_hot  <= found ? find_best : '0;
    r_slot_hot   <= 64'd1 << find_slot[5:0];
    p4_entry_hot <= r_keep ? r_entry_hot : '0;
    clear_entry  <= p4_empties ? p4_entry_hot : '0;
    for (int b = 0; b < CALENDAR_BANKS; b++) begin
      r_bank[b] <= find_bank == b;
    end
  end

  assign pop_valid   = r_valid ? r_bank : '0;
  assign pop_address = r_slot[10:BANK_BITS];
  assign pop_class   = r_class;

  // Entries with a pop before its clear
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      entry_busy[e] = (r_valid && r_entry == e) || (p4_valid && p4_entry == e);
    end
  end

  // ---------------------------------------------------------------------------
  // P4 pick, P5 bound
  // ---------------------------------------------------------------------------

  assign head_take = p4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      p4_entry    <= r_entry;
      p4_slot     <= r_slot;
      p4_class    <= r_class;
      p4_bank     <= r_bank;
      p4_slot_hot <= r_slot_hot;
    end
    if (p4_valid) begin
      p5_slot     <= p4_slot;
      p5_class    <= p4_class;
      p5_thread   <= head_thread;
      p5_empties  <= p4_empties;
      p5_head     <= pick_head[p4_slot[BANK_BITS-1:0]];
      p5_slot_hot <= p4_slot_hot;
    end
  end

  assign clear_valid = p5_valid && p5_empties;
  assign clear_class = p5_class;
  assign clear_slot  = p5_slot;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && p4_valid) begin
      assert (head_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // P6 link read
  // ---------------------------------------------------------------------------

  // Pops of one bucket are at least three cycles apart, so the head of a
  // bucket that kept flows has been filled at its bank before the next pick.
  logic [12:0] read_flow;

  assign read_flow = p5_head;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      link_read_valid[m] = p5_valid && link_macro(read_flow) == m;
    end
  end

  assign link_read_address = read_flow[12:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
      p7_valid <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p5_valid) begin
      p6_slot   <= p5_slot;
      p6_class  <= p5_class;
      p6_thread <= p5_thread;
      p6_chain  <= !p5_empties;
      p6_flow   <= read_flow;
      p6_macro  <= link_macro(read_flow);
    end
    if (p6_valid) begin
      p7_slot   <= p6_slot;
      p7_class  <= p6_class;
      p7_thread <= p6_thread;
      p7_chain  <= p6_chain;
      p7_flow   <= p6_flow;
      p7_next   <= link_next[p6_macro];
      p7_handle <= link_handle[p6_macro];
    end
  end

  // ---------------------------------------------------------------------------
  // Head fill
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < CALENDAR_BANKS; b++) begin
      fill_valid[b] = p7_valid && p7_chain && p7_slot[BANK_BITS-1:0] == b;
    end
  end

  assign fill_address = p7_slot[10:BANK_BITS];
  assign fill_class   = p7_class;
  assign fill_next    = p7_next;

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------

  // The response register is loaded straight from P7. Both ends are
  // registers, so the run from a link macro's column to the west edge
  // carries no logic.

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      disp_rsp_valid <= 1'b0;
    end else begin
      disp_rsp_valid <= p7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p7_valid) begin
      disp_rsp_flow   <= p7_flow;
      disp_rsp_handle <= p7_handle;
      disp_rsp_class  <= p7_class;
      disp_rsp_thread <= p7_thread;
    end
  end

endmodule
