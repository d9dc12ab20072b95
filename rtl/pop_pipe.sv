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
  output logic                                        waiting,

  input  logic                                        find_enable,
  input  logic [TABLE_ENTRIES-1:0]                    entry_usable,
  input  logic [TABLE_ENTRIES-1:0][63:0]              entry_word,
  input  logic [TABLE_ENTRIES-1:0][2:0]               entry_class,
  input  logic [TABLE_ENTRIES-1:0][4:0]               entry_group,
  input  logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_beats,
  output logic                                        p4_valid,
  output logic [INDEX_BITS-1:0]                       p4_entry,

  input  logic [CALENDAR_BANKS-1:0]                   bank_full,
  input  logic [CALENDAR_BANKS-1:0]                   bank_hold,
  output logic [CALENDAR_BANKS-1:0]                   bank_waiting,
  input  logic                                        link_starved,
  output logic [CALENDAR_BANKS-1:0]                   pop_valid,
  output logic [ADDRESS_BITS-1:0]                     pop_address,
  output logic [2:0]                                  pop_class,
  input  logic [CALENDAR_BANKS-1:0][5:0]              pick_count,
  input  logic [CALENDAR_BANKS-1:0]                   pick_last,
  input  logic [CALENDAR_BANKS-1:0][12:0]             pick_head,
  input  logic [CALENDAR_BANKS-1:0][1:0]              pick_source,

  output logic                                        clear_valid,
  output logic [2:0]                                  clear_class,
  output logic [10:0]                                 clear_slot,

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
  output logic [5:0]                                  disp_rsp_thread
);

  // Link macro of a flow. The low bit pairs of the flow number are folded
  // together, so flows numbered at a regular stride still spread over the
  // four macros. The word address in the macro stays flow[12:2].
  function automatic logic [1:0] link_macro(input logic [12:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ flow[11:10] ^ {1'b0, flow[12]};
  endfunction

  // ---------------------------------------------------------------------------
  // P3 request register
  // ---------------------------------------------------------------------------

  logic       p3_valid;
  logic [5:0] p3_thread;
  logic       found;

  assign head_take = head_valid && (!p3_valid || found);
  assign waiting   = p3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (!p3_valid || found) begin
      p3_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      p3_thread <= head_thread;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  logic [10:0] p4_slot;
  logic [2:0]  p4_class;
  logic [5:0]  p4_thread;

  logic                  p5_valid;
  logic [INDEX_BITS-1:0] p5_entry;
  logic [10:0]           p5_slot;
  logic [2:0]            p5_class;
  logic [5:0]            p5_thread;
  logic [5:0]            p5_count;
  logic [12:0]           p5_head;
  logic [1:0]            p5_source;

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

  logic        p8_valid;
  logic [12:0] p8_flow;
  logic [19:0] p8_handle;
  logic [2:0]  p8_class;
  logic [5:0]  p8_thread;

  // ---------------------------------------------------------------------------
  // Find
  // ---------------------------------------------------------------------------

  // Two finds run side by side: one as if the pop now at the bank empties
  // its bucket, one as if it keeps flows. The count from the bank arrives
  // late in the cycle and chooses between them.
  logic [TABLE_ENTRIES-1:0][63:0]        base_word;
  logic [TABLE_ENTRIES-1:0][63:0]        empties_word;
  logic [TABLE_ENTRIES-1:0]              empties_any;
  logic [TABLE_ENTRIES-1:0]              keeps_any;
  logic [TABLE_ENTRIES-1:0][5:0]         empties_first;
  logic [TABLE_ENTRIES-1:0][5:0]         keeps_first;
  logic [TABLE_ENTRIES-1:0]              empties_best;
  logic [TABLE_ENTRIES-1:0]              keeps_best;
  logic                                  p5_empties;
  logic                                  p4_empties;

  assign p5_empties = p5_count == 6'd1;

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      logic [63:0] p4_bit;
      logic [63:0] p5_bit;
      p4_bit = (p4_valid && p4_entry == e) ? 64'd1 << p4_slot[5:0] : '0;
      p5_bit = (p5_valid && p5_entry == e) ? 64'd1 << p5_slot[5:0] : '0;
      base_word[e] = entry_word[e] & ~(p5_empties ? p5_bit : '0);
      if (!entry_usable[e]) begin
        base_word[e] = '0;
      end
      empties_word[e] = base_word[e] & ~p4_bit;
      empties_any[e]  = empties_word[e] != '0;
      keeps_any[e]    = base_word[e] != '0;
      empties_first[e] = '0;
      keeps_first[e]   = '0;
      for (int i = 63; i >= 0; i--) begin
        if (empties_word[e][i]) begin
          empties_first[e] = 6'(i);
        end
        if (base_word[e][i]) begin
          keeps_first[e] = 6'(i);
        end
      end
    end
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      empties_best[e] = empties_any[e];
      keeps_best[e]   = keeps_any[e];
      for (int f = 0; f < TABLE_ENTRIES; f++) begin
        if (f != e) begin
          empties_best[e] = empties_best[e] && (!empties_any[f] || entry_beats[e][f]);
          keeps_best[e]   = keeps_best[e] && (!keeps_any[f] || entry_beats[e][f]);
        end
      end
    end
  end

  logic                  empties_found;
  logic [INDEX_BITS-1:0] empties_entry;
  logic [10:0]           empties_slot;
  logic [2:0]            empties_class;
  logic                  keeps_found;
  logic [INDEX_BITS-1:0] keeps_entry;
  logic [10:0]           keeps_slot;
  logic [2:0]            keeps_class;

  always_comb begin
    empties_found = empties_best != '0;
    keeps_found   = keeps_best != '0;
    empties_entry = '0;
    keeps_entry   = '0;
    empties_slot  = '0;
    keeps_slot    = '0;
    empties_class = '0;
    keeps_class   = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (empties_best[e]) begin
        empties_entry = INDEX_BITS'(e);
        empties_slot  = {entry_group[e], empties_first[e]};
        empties_class = entry_class[e];
      end
      if (keeps_best[e]) begin
        keeps_entry = INDEX_BITS'(e);
        keeps_slot  = {entry_group[e], keeps_first[e]};
        keeps_class = entry_class[e];
      end
    end
  end

  // The best bucket waits for a full bank rather than being passed over,
  // unless a pop in flight already holds it. It also waits while its bank
  // holds pops off. Both candidates are judged before the late count
  // arrives, so the count drives only the final selects.
  logic                      empties_issue;
  logic                      keeps_issue;
  logic [CALENDAR_BANKS-1:0] empties_bank;
  logic [CALENDAR_BANKS-1:0] keeps_bank;
  logic [INDEX_BITS-1:0]     find_entry;
  logic [10:0]               find_slot;
  logic [2:0]                find_class;

  function automatic logic held_by_pop(input logic [10:0] slot, input logic [2:0] class_number);
    return (p4_valid && slot == p4_slot && class_number == p4_class)
           || (p5_valid && !p5_empties && slot == p5_slot && class_number == p5_class);
  endfunction

  always_comb begin
    logic [BANK_BITS-1:0] empties_index;
    logic [BANK_BITS-1:0] keeps_index;
    empties_index = empties_slot[BANK_BITS-1:0];
    keeps_index   = keeps_slot[BANK_BITS-1:0];
    empties_issue = find_enable && p3_valid && !link_starved && empties_found && !bank_hold[empties_index]
                    && (!bank_full[empties_index] || held_by_pop(empties_slot, empties_class));
    keeps_issue   = find_enable && p3_valid && !link_starved && keeps_found && !bank_hold[keeps_index]
                    && (!bank_full[keeps_index] || held_by_pop(keeps_slot, keeps_class));
    for (int b = 0; b < CALENDAR_BANKS; b++) begin
      empties_bank[b] = empties_issue && empties_index == b;
      keeps_bank[b]   = keeps_issue && keeps_index == b;
    end
  end

  // The bank of the pop in flight is kept one-hot, so the late count passes
  // a single AND-OR level.
  logic [CALENDAR_BANKS-1:0] p4_bank;

  assign p4_empties = (pick_last & p4_bank) != '0;

  // Bank that held back the chosen bucket
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_waiting <= '0;
    end else begin
      for (int b = 0; b < CALENDAR_BANKS; b++) begin
        bank_waiting[b] <= find_enable && p3_valid && !link_starved
                           && (p4_empties ? empties_found && !empties_issue && empties_slot[BANK_BITS-1:0] == b
                                          : keeps_found && !keeps_issue && keeps_slot[BANK_BITS-1:0] == b);
      end
    end
  end
  assign found      = p4_empties ? empties_issue : keeps_issue;
  assign pop_valid  = p4_empties ? empties_bank  : keeps_bank;
  assign find_entry = p4_empties ? empties_entry : keeps_entry;
  assign find_slot  = p4_empties ? empties_slot  : keeps_slot;
  assign find_class = p4_empties ? empties_class : keeps_class;

  assign pop_address = find_slot[10:BANK_BITS];
  assign pop_class   = find_class;

  // ---------------------------------------------------------------------------
  // P4 issued, P5 picked
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_bank  <= '0;
      p5_valid <= 1'b0;
    end else begin
      p4_valid <= found;
      p4_bank  <= pop_valid;
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      p4_entry  <= find_entry;
      p4_slot   <= find_slot;
      p4_class  <= find_class;
      p4_thread <= p3_thread;
    end
    if (p4_valid) begin
      p5_entry  <= p4_entry;
      p5_slot   <= p4_slot;
      p5_class  <= p4_class;
      p5_thread <= p4_thread;
      p5_count  <= pick_count[p4_slot[BANK_BITS-1:0]];
      p5_head   <= pick_head[p4_slot[BANK_BITS-1:0]];
      p5_source <= pick_source[p4_slot[BANK_BITS-1:0]];
    end
  end

  assign clear_valid = p5_valid && p5_empties;
  assign clear_class = p5_class;
  assign clear_slot  = p5_slot;

  // ---------------------------------------------------------------------------
  // P6 link read
  // ---------------------------------------------------------------------------

  // A pop behind another pop of the same bucket takes its head from the
  // link word that the earlier pop is reading now (source 1) or has just
  // registered (source 2).
  logic [12:0] chain_next;
  logic [12:0] read_flow;

  assign chain_next = link_next[p6_macro];

  always_comb begin
    case (p5_source)
      2'd1:    read_flow = chain_next;
      2'd2:    read_flow = p7_next;
      default: read_flow = p5_head;
    endcase
  end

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
      p8_valid <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
      p7_valid <= p6_valid;
      p8_valid <= p7_valid;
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
    if (p7_valid) begin
      p8_flow   <= p7_flow;
      p8_handle <= p7_handle;
      p8_class  <= p7_class;
      p8_thread <= p7_thread;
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

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      disp_rsp_valid <= 1'b0;
    end else begin
      disp_rsp_valid <= p8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p8_valid) begin
      disp_rsp_flow   <= p8_flow;
      disp_rsp_handle <= p8_handle;
      disp_rsp_class  <= p8_class;
      disp_rsp_thread <= p8_thread;
    end
  end

endmodule
