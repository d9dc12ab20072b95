// -----------------------------------------------------------------------------
// pop_pipe.sv  Find, pop issue, squash and confirm
// -----------------------------------------------------------------------------
module pop_pipe #(
  parameter  int CALENDAR_BANKS = 8,
  parameter  int TABLE_ENTRIES  = 6,
  localparam int BANK_BITS      = $clog2(CALENDAR_BANKS),
  localparam int ADDRESS_BITS   = 11 - BANK_BITS,
  localparam int INDEX_BITS     = $clog2(TABLE_ENTRIES),
  localparam int FLIGHT         = 4
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        head_valid,
  input  logic [5:0]                                  head_thread,
  output logic                                        head_take,
  input  logic [6:0]                                  request_count,
  input  logic [6:0]                                  request_next,

  input  logic                                        find_enable,
  input  logic [TABLE_ENTRIES-1:0]                    entry_usable,
  input  logic [TABLE_ENTRIES-1:0][63:0]              entry_word,
  input  logic [TABLE_ENTRIES-1:0][2:0]               entry_class,
  input  logic [TABLE_ENTRIES-1:0][4:0]               entry_group,
  input  logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_beats,
  output logic [TABLE_ENTRIES-1:0]                    entry_busy,

  output logic                                        clear_valid,
  output logic [2:0]                                  clear_class,
  output logic [10:0]                                 clear_slot,
  output logic [63:0]                                 clear_bit,
  output logic [TABLE_ENTRIES-1:0]                    clear_hit,

  input  logic [CALENDAR_BANKS-1:0]                   bank_full,
  output logic [CALENDAR_BANKS-1:0]                   bank_full_c,
  input  logic [1:0]                                  link_starved,
  input  logic                                        link_wait,
  input  logic [CALENDAR_BANKS-1:0]                   ingest_first,
  input  logic [7:0]                                  class_stop,
  input  logic [7:0]                                  group_stop,
  input  logic [4:0]                                  stop_group,
  input  logic                                        hold_valid,
  input  logic [2:0]                                  hold_class,
  input  logic [10:0]                                 hold_slot,
  input  logic [CALENDAR_BANKS-1:0]                   head_bank_hot,

  output logic [CALENDAR_BANKS-1:0]                   pop_issue,
  output logic                                        turn_taken,
  output logic [FLIGHT-2:0]                           pop_bucket_valid,
  output logic [FLIGHT-2:0][10:0]                     pop_bucket_slot,
  output logic [FLIGHT-2:0][2:0]                      pop_bucket_class,

  output logic [CALENDAR_BANKS-1:0]                   pop_valid,
  output logic [ADDRESS_BITS-1:0]                     pop_address,
  output logic [2:0]                                  pop_class,
  output logic                                        squash,
  input  logic [1:0]                                  p5_pop_valid,
  input  logic [1:0]                                  p5_emptied,

  output logic                                        confirm_valid,
  output logic [5:0]                                  confirm_thread,
  output logic [2:0]                                  confirm_class,

  output logic                                        ev_issue_stall
);

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  // Index 0 is R, and 1 to 3 follow the pop through the bank's C, O and P5
  // edges. F holds the pop whose emptied flag has just arrived. A squashed
  // pop keeps its valid bit to the end of F but loses its live bit, and its
  // one-hot entry is zeroed so that the find no longer leaves it out.
  logic [FLIGHT-1:0]                         flight_valid;
  logic [FLIGHT-1:0]                         flight_live;
  logic [FLIGHT-1:0][INDEX_BITS-1:0]         flight_entry;
  logic [FLIGHT-1:0][TABLE_ENTRIES-1:0]      flight_hot;
  logic [FLIGHT-1:0][10:0]                   flight_slot;
  logic [FLIGHT-1:0][63:0]                   flight_slot_hot;
  logic [FLIGHT-1:0][2:0]                    flight_class;

  logic                                      f_live;
  logic [TABLE_ENTRIES-1:0]                  f_hot;
  logic [10:0]                               f_slot;
  logic [63:0]                               f_slot_hot;
  logic [2:0]                                f_class;
  logic                                      f_emptied;
  logic                                      f_picked;

  // ---------------------------------------------------------------------------
  // Centre copies of the channel flags
  // ---------------------------------------------------------------------------

  logic [1:0] starved_c;
  logic       link_starved_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full_c <= '1;
      starved_c   <= '0;
    end else begin
      bank_full_c <= bank_full;
      starved_c   <= link_starved;
    end
  end

  // A starved buffer pauses the find only while the skid head waits for
  // link room. Pending writes hold up nothing else, because pop reads take
  // their values from the buffer.
  assign link_starved_c = starved_c != '0 && link_wait;

  // ---------------------------------------------------------------------------
  // Squash
  // ---------------------------------------------------------------------------

  // A live pop in F that kept flows may rank above every younger pop, which
  // was found with its bucket left out. All of them are squashed, and the
  // find of this cycle uses no in-flight masks.
  logic squash_now;
  logic f_clear;

  assign squash_now = f_live && !f_emptied;
  assign f_clear    = f_live && f_emptied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash <= 1'b0;
    end else begin
      squash <= squash_now && flight_live != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Find
  // ---------------------------------------------------------------------------

  // The usable flag is applied after the word's reduction, because the
  // retiring flags reach the find late. find_first is read only under
  // find_best, which needs find_any.
  //
  // The squash and the clear of the pop in F reach every bit of the six
  // words. Each entry has its own registered copy of both flags, loaded
  // like f_live and f_emptied, so that no single flop drives the whole find.
  logic [TABLE_ENTRIES-1:0] find_clear;
  logic [TABLE_ENTRIES-1:0] find_squash;
  logic [TABLE_ENTRIES-1:0][63:0] flight_mask;
  logic [TABLE_ENTRIES-1:0][63:0] find_word;
  logic [TABLE_ENTRIES-1:0]       find_any;
  logic [TABLE_ENTRIES-1:0][5:0]  find_first;
  logic [TABLE_ENTRIES-1:0]       find_best;

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      flight_mask[e] = '0;
      for (int k = 0; k < FLIGHT; k++) begin
        flight_mask[e] = flight_mask[e] | (flight_hot[k][e] ? flight_slot_hot[k] : '0);
      end
      find_word[e] = entry_word[e] & ~(find_clear[e] ? f_slot_hot : '0)
                                   & ~(find_squash[e] ? '0 : flight_mask[e]);
      find_any[e]   = entry_usable[e] && find_word[e] != '0;
      find_first[e] = '0;
      for (int i = 63; i >= 0; i--) begin
        if (find_word[e][i]) begin
          find_first[e] = 6'(i);
        end
      end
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

  logic [INDEX_BITS-1:0] find_entry;
  logic [10:0]           find_slot;
  logic [63:0]           find_slot_hot;
  logic [2:0]            find_class;

  // The one-hot slot of each entry is decoded beside the find, ahead of the
  // select by find_best, which settles last.
  always_comb begin
    find_entry    = '0;
    find_slot     = '0;
    find_slot_hot = '0;
    find_class    = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (find_best[e]) begin
        find_entry = INDEX_BITS'(e);
        find_slot  = {entry_group[e], find_first[e]};
        find_class = entry_class[e];
      end
      find_slot_hot = find_slot_hot | (find_best[e] ? 64'd1 << find_first[e] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // Every live pop in R to F takes a request at its F, so a new pop needs
  // one more. In the squash cycle only the pop in F is left.
  logic [2:0] live_count;
  logic       request_ready;

  always_comb begin
    live_count = {2'd0, f_live};
    for (int k = 0; k < FLIGHT; k++) begin
      live_count = live_count + {2'd0, flight_live[k]};
    end
    if (squash_now) begin
      live_count = 3'd1;
    end
  end

  // The compare is made a cycle ahead for each outcome of the issue and the
  // squash, because the request count lies in the queue beside the west port
  // and the issue that follows it settles last.
  logic [2:0] older_next;
  logic       ready_none;
  logic       ready_one;
  logic       ready_squash;

  always_comb begin
    older_next = '0;
    for (int k = 0; k < FLIGHT; k++) begin
      older_next = older_next + {2'd0, flight_live[k]};
    end
    if (squash_now) begin
      older_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_none   <= 1'b0;
      ready_one    <= 1'b0;
      ready_squash <= 1'b0;
    end else begin
      ready_none   <= request_next > {4'd0, older_next};
      ready_one    <= request_next > {4'd0, older_next} + 7'd1;
      ready_squash <= request_next > 7'd1;
    end
  end

  assign request_ready = squash_now ? ready_squash : flight_live[0] ? ready_one : ready_none;

  // The best bucket waits instead of being passed over: for a full bank, for
  // a bank that a waiting ingest goes to first, for a bucket that ranks
  // below a late ingest, and while the ingest at the skid head wants that
  // bucket. The last rule stops a deep bucket that is popped every few
  // cycles from holding the ingest until it empties.
  //
  // A group stop covers stop_group and every newer group of its class. The
  // table holds only the 16 due groups, so a newer group lies 0 to 15
  // groups on, and an older one 17 to 31.
  logic [TABLE_ENTRIES-1:0]                      entry_issue;
  logic [TABLE_ENTRIES-1:0][CALENDAR_BANKS-1:0]  entry_bank;
  logic                                          issue;

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      logic [BANK_BITS-1:0] bank;
      logic                 held;
      logic                 stopped;
      bank          = find_first[e][BANK_BITS-1:0];
      held          = hold_valid && hold_class == entry_class[e] && hold_slot[10:6] == entry_group[e]
                      && hold_slot[5:0] == find_first[e];
      stopped       = class_stop[entry_class[e]]
                      || (group_stop[entry_class[e]] && 5'(entry_group[e] - stop_group) <= 5'd16);
      entry_bank[e] = '0;
      entry_bank[e][bank] = 1'b1;
      entry_issue[e] = find_best[e] && !bank_full_c[bank] && !ingest_first[bank] && !stopped && !held;
    end
    issue = find_enable && request_ready && !link_starved_c && entry_issue != '0;
  end

  // One-hot bank of the pop found now, the late select of the ingest issue
  always_comb begin
    pop_issue = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      pop_issue = pop_issue | (entry_issue[e] ? entry_bank[e] : '0);
    end
    if (!(find_enable && request_ready && !link_starved_c)) begin
      pop_issue = '0;
    end
  end

  // Pop found now on the bank of the skid head. Each entry's bank is matched
  // to the head before find_best settles, and the outcome is registered
  // here beside the find. The enqueue pipe selects its prepared next states
  // by that register after the edge.
  logic pop_head;

  always_comb begin
    pop_head = 1'b0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      pop_head = pop_head || (entry_issue[e] && (entry_bank[e] & head_bank_hot) != '0);
    end
    if (!(find_enable && request_ready && !link_starved_c)) begin
      pop_head = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_taken <= 1'b0;
    end else begin
      turn_taken <= pop_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_issue_stall <= 1'b0;
    end else begin
      ev_issue_stall <= request_ready && !issue;
    end
  end

  // ---------------------------------------------------------------------------
  // R and the stages in flight
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_live  <= '0;
      flight_hot   <= '0;
      pop_valid    <= '0;
      f_live       <= 1'b0;
      f_hot        <= '0;
    end else begin
      flight_valid[0] <= issue;
      flight_live[0]  <= issue;
      flight_hot[0]   <= issue ? find_best : '0;
      pop_valid       <= pop_issue;
      for (int k = 1; k < FLIGHT; k++) begin
        flight_valid[k] <= flight_valid[k-1];
        flight_live[k]  <= flight_live[k-1] && !squash_now;
        flight_hot[k]   <= squash_now ? '0 : flight_hot[k-1];
      end
      f_live  <= flight_live[FLIGHT-1] && !squash_now;
      f_hot   <= squash_now ? '0 : flight_hot[FLIGHT-1];
    end
  end

  // Loaded in every cycle and read only under the valid bits
  always_ff @(posedge clk) begin
    flight_entry[0]    <= find_entry;
    flight_slot[0]     <= find_slot;
    flight_slot_hot[0] <= find_slot_hot;
    flight_class[0]    <= find_class;
    for (int k = 1; k < FLIGHT; k++) begin
      if (flight_valid[k-1]) begin
        flight_entry[k]    <= flight_entry[k-1];
        flight_slot[k]     <= flight_slot[k-1];
        flight_slot_hot[k] <= flight_slot_hot[k-1];
        flight_class[k]    <= flight_class[k-1];
      end
    end
    if (flight_valid[FLIGHT-1]) begin
      f_slot     <= flight_slot[FLIGHT-1];
      f_slot_hot <= flight_slot_hot[FLIGHT-1];
      clear_bit  <= flight_slot_hot[FLIGHT-1];
      f_class    <= flight_class[FLIGHT-1];
    end
  end

  assign pop_address = flight_slot[0][10:BANK_BITS];
  assign pop_class   = flight_class[0];

  // Buckets of the pops in R to the O edge, live or squashed. A pop's bank
  // can restore its bucket up to the edge after its P5 (t+6), and an ingest
  // issued now picks three edges on, so older pops no longer matter to it.
  always_comb begin
    for (int k = 0; k < FLIGHT - 1; k++) begin
      pop_bucket_valid[k] = flight_valid[k];
      pop_bucket_slot[k]  = flight_slot[k];
      pop_bucket_class[k] = flight_class[k];
    end
  end

  // An entry is busy while any pop of it, squashed or not, waits for its
  // flag. The clear of the pop in F is merged into the word that a
  // write-back in the same cycle carries, so F needs no turn of its own.
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      entry_busy[e] = 1'b0;
      for (int k = 0; k < FLIGHT; k++) begin
        entry_busy[e] = entry_busy[e] || (flight_valid[k] && flight_entry[k] == INDEX_BITS'(e));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // F flag register
  // ---------------------------------------------------------------------------

  logic                     emptied_next;
  logic                     live_next;
  logic [TABLE_ENTRIES-1:0] hot_next;

  assign emptied_next = (p5_pop_valid[0] && p5_emptied[0]) || (p5_pop_valid[1] && p5_emptied[1]);
  assign live_next    = flight_live[FLIGHT-1] && !squash_now;
  assign hot_next     = squash_now ? '0 : flight_hot[FLIGHT-1];

  always_ff @(posedge clk) begin
    f_emptied <= emptied_next;
    f_picked  <= p5_pop_valid != '0;
  end

  // Copies of the squash and of the clear of each entry: one set for the
  // find, one for the select's words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_clear  <= '0;
      find_squash <= '0;
      clear_hit   <= '0;
    end else begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        find_clear[e]  <= live_next && emptied_next && hot_next[e];
        find_squash[e] <= live_next && !emptied_next;
        clear_hit[e]   <= live_next && emptied_next && hot_next[e];
      end
    end
  end

  assign clear_valid = f_clear;
  assign clear_class = f_class;
  assign clear_slot  = f_slot;

  // ---------------------------------------------------------------------------
  // Confirm
  // ---------------------------------------------------------------------------

  // A copy of f_live for the request queue and the confirm, which lie by
  // the west port. It lets f_live stay beside the find and the select,
  // which use it in the same cycle.
  logic take_west;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_west <= 1'b0;
    end else begin
      take_west <= flight_live[FLIGHT-1] && !squash_now;
    end
  end

  assign head_take = take_west;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_valid <= 1'b0;
    end else begin
      confirm_valid <= take_west;
    end
  end

  always_ff @(posedge clk) begin
    if (take_west) begin
      confirm_thread <= head_thread;
      confirm_class  <= f_class;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(f_live && !head_valid));
      assert (take_west == f_live);
      assert (find_squash == {TABLE_ENTRIES{squash_now}});
      assert (find_clear == (f_clear ? f_hot : '0));
      assert (clear_hit == (f_clear ? f_hot : '0));
      assert (pop_head == ((pop_issue & head_bank_hot) != '0));
      assert (!(f_live && !f_picked));
      assert ($countones(pop_issue) <= 1);
      assert (request_ready == (request_count > {4'd0, live_count}));
    end
  end

endmodule
