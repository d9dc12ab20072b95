// -----------------------------------------------------------------------------
// summary_sel.sv  Summary select and candidate word table
// -----------------------------------------------------------------------------
module summary_sel #(
  parameter  int TABLE_ENTRIES   = 4,
  parameter  int INVERSION_LIMIT = 8,
  localparam int INDEX_BITS    = $clog2(TABLE_ENTRIES)
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [10:0]                                 now_slot,
  output logic [10:0]                                 now_q,
  input  logic                                        sweep_active,

  input  logic                                        set_valid,
  input  logic [2:0]                                  set_class,
  input  logic [10:0]                                 set_slot,
  input  logic [2:0]                                  set_next_class,
  input  logic [10:0]                                 set_next_slot,
  input  logic                                        clear_valid,
  input  logic [2:0]                                  clear_class,
  input  logic [10:0]                                 clear_slot,
  input  logic [63:0]                                 clear_bit,
  input  logic [TABLE_ENTRIES-1:0]                    clear_hit,

  output logic [3:0]                                  bitmap_read_valid,
  output logic [3:0][5:0]                             bitmap_read_address,
  input  logic [3:0][63:0]                            bitmap_read_data,
  output logic [3:0]                                  bitmap_write_valid,
  output logic [3:0][5:0]                             bitmap_write_address,
  output logic [3:0][63:0]                            bitmap_write_data,
  output logic                                        bitmap_hold,

  output logic                                        find_enable,
  output logic [TABLE_ENTRIES-1:0]                    entry_usable,
  output logic [TABLE_ENTRIES-1:0][63:0]              entry_word,
  output logic [TABLE_ENTRIES-1:0][2:0]               entry_class,
  output logic [TABLE_ENTRIES-1:0][4:0]               entry_group,
  output logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_beats,
  input  logic [TABLE_ENTRIES-1:0]                    entry_busy,

  output logic [3:0]                                  overrun_count
);

  // ---------------------------------------------------------------------------
  // Current slot and window
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SWEEP,
    RELOAD_EVEN,
    RELOAD_ODD,
    RELOAD_DONE,
    SETTLE,
    RUN,
    FLUSH,
    STEP
  } state_t;

  state_t      state;
  logic [4:0]  window_group;
  logic [4:0]  window_base;
  logic [4:0]  now_group;
  logic [31:0] window_mask;
  logic [31:0] upper_mask;
  logic [31:0] current_onehot;
  logic [63:0] due_mask;

  always_ff @(posedge clk) begin
    now_q <= now_slot;
  end

  assign now_group = now_q[10:6];

  // The window decode is registered. The window group changes only on the
  // way to a reload, four cycles before the select is used again.
  always_ff @(posedge clk) begin
    window_base    <= window_group + 5'd17;
    current_onehot <= 32'd1 << window_group;
    for (int g = 0; g < 32; g++) begin
      logic [4:0] position;
      position       = 5'(g) - (window_group + 5'd17);
      window_mask[g] <= position < 5'd16;
      upper_mask[g]  <= 5'(g) >= window_group + 5'd17;
    end
  end

  // The due mask is registered one cycle behind now_q to keep it off the
  // find path.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      due_mask[i] <= 6'(i) <= now_q[5:0];
    end
  end

  assign find_enable = state == RUN && now_group == window_group;

  // ---------------------------------------------------------------------------
  // Update bus decode
  // ---------------------------------------------------------------------------

  logic [63:0] set_bit;
  logic [7:0]  set_class_bit;
  logic [31:0] set_group_bit;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      set_bit[i] = set_slot[5:0] == i;
    end
    for (int c = 0; c < 8; c++) begin
      set_class_bit[c] = set_valid && set_class == c;
    end
    for (int g = 0; g < 32; g++) begin
      set_group_bit[g] = set_slot[10:6] == g;
    end
  end

  // ---------------------------------------------------------------------------
  // Bitmap reads with forwarding of sets
  // ---------------------------------------------------------------------------

  // A set written in the cycle of a read may or may not be seen by the read,
  // and the next one is not, so both are merged into the loaded word.
  logic [3:0][5:0]   read_address_q;
  logic              forward_valid;
  logic [2:0]        forward_class;
  logic [10:0]       forward_slot;
  logic [3:0][63:0]  load_word;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      load_word[m] = bitmap_read_data[m];
      if (forward_valid && forward_class[2:1] == m && {forward_class[0], forward_slot[10:6]} == read_address_q[m]) begin
        load_word[m] = load_word[m] | (64'd1 << forward_slot[5:0]);
      end
      if (set_valid && set_class[2:1] == m && {set_class[0], set_slot[10:6]} == read_address_q[m]) begin
        load_word[m] = load_word[m] | set_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= bitmap_read_address;
    forward_valid  <= set_valid;
    forward_class  <= set_class;
    forward_slot   <= set_slot;
  end

  // ---------------------------------------------------------------------------
  // Summary and current-group words
  // ---------------------------------------------------------------------------

  logic [7:0][31:0] summary;
  logic [7:0][63:0] current_word;
  logic [7:0]       current_due;
  logic [7:0][31:0] summary_clear;
  logic [7:0][31:0] fetched;
  logic [7:0][31:0] fetched_live;
  logic [7:0][31:0] fetch_bit;
  logic [7:0][31:0] release_bit;
  logic             release_valid;
  logic             release_empty;
  logic [2:0]       release_class;
  logic [4:0]       release_group;
  logic             current_set;

  // The due flags of the current group are registered to keep the select
  // short. A set is merged in the same edge, so that a bucket of the current
  // group becomes a candidate as early as one of another group. A clear may
  // leave a flag stale for one cycle, which costs at most one fetch of a word
  // with nothing due.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      current_due[c] <= (current_word[c] & due_mask) != '0
                        || (current_set && set_class == c && due_mask[set_slot[5:0]]);
    end
  end

  logic summary_gclk;
  logic summary_load;

  assign summary_load = !rst_n || set_valid || summary_clear != '0;

  clock_gate u_summary_gate (
    .clk       (clk),
    .enable    (summary_load),
    .scan_en   (scan_en),
    .gated_clk (summary_gclk)
  );

  always_ff @(posedge summary_gclk) begin
    if (!rst_n) begin
      summary <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        summary[c] <= (summary[c] & ~summary_clear[c]) | (set_class_bit[c] ? set_group_bit : '0);
      end
    end
  end

  logic current_gclk;
  logic current_load;
  logic current_clear;

  assign current_set   = set_valid && set_slot[10:6] == window_group;
  assign current_clear = clear_valid && clear_slot[10:6] == window_group;
  assign current_load  = current_set || current_clear || state == RELOAD_ODD || state == RELOAD_DONE;

  clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_load),
    .scan_en   (scan_en),
    .gated_clk (current_gclk)
  );

  always_ff @(posedge current_gclk) begin
    for (int c = 0; c < 8; c++) begin
      if (state == RELOAD_ODD && c % 2 == 0) begin
        current_word[c] <= load_word[c / 2];
      end else if (state == RELOAD_DONE && c % 2 == 1) begin
        current_word[c] <= load_word[c / 2];
      end else begin
        current_word[c] <= (current_word[c] & ~(current_clear && clear_class == c ? clear_bit : '0))
                           | (current_set && set_class == c ? set_bit : '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate table
  // ---------------------------------------------------------------------------

  logic [TABLE_ENTRIES-1:0]           table_valid;
  logic [TABLE_ENTRIES-1:0]           table_loading;
  logic [TABLE_ENTRIES-1:0]           table_retiring;
  logic [TABLE_ENTRIES-1:0][2:0]      table_class;
  logic [TABLE_ENTRIES-1:0][4:0]      table_group;
  logic [TABLE_ENTRIES-1:0][6:0]      table_key;
  logic [63:0]                        table_word [TABLE_ENTRIES];
  logic [TABLE_ENTRIES-1:0][63:0]     table_word_next;
  logic [TABLE_ENTRIES-1:0][63:0]     table_due;
  logic [TABLE_ENTRIES-1:0]           table_spent;
  logic [TABLE_ENTRIES-1:0]           word_empty;
  logic [TABLE_ENTRIES-1:0]           table_touch;

  // Current-group flags of the entries, registered like the due mask. The
  // find's words have their own copy, since each flag masks 64 bits there
  // and again in the spent test.
  logic [TABLE_ENTRIES-1:0] table_current;
  logic [TABLE_ENTRIES-1:0] find_current;

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      table_current[e] <= table_group[e] == window_group;
      find_current[e]  <= table_group[e] == window_group;
    end
  end

  // Entries hit by the set of the next cycle. The match is made a cycle
  // early against the current keys, which is exact for every valid entry
  // because a key changes only when its entry starts loading, and a loading
  // entry takes its word from the bitmap read instead.
  logic [TABLE_ENTRIES-1:0] set_match;

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      set_match[e] <= set_next_class == table_class[e] && set_next_slot[10:6] == table_group[e];
    end
  end

  // The spent and empty flags are reduced from the registered word, and
  // the clear and set of this cycle join after the reduction. A clear
  // empties a word whose only bit it clears, and a set in the same cycle
  // wins over it, as in the word itself.
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      logic [63:0] due_word;
      logic        set_here;
      logic        set_due;
      table_touch[e]     = 1'b0;
      table_word_next[e] = table_word[e];
      if (clear_hit[e]) begin
        table_word_next[e] = table_word_next[e] & ~clear_bit;
        table_touch[e]     = 1'b1;
      end
      if (set_valid && set_match[e]) begin
        table_word_next[e] = table_word_next[e] | set_bit;
        table_touch[e]     = 1'b1;
      end
      table_due[e]   = table_current[e] ? due_mask : '1;
      due_word       = table_word[e] & table_due[e];
      set_here       = set_valid && set_match[e];
      set_due        = !table_current[e] || due_mask[set_slot[5:0]];
      table_spent[e] = table_valid[e] && !(set_here && set_due)
                       && (due_word == '0 || (clear_hit[e] && (due_word & ~clear_bit) == '0));
      word_empty[e]  = !set_here
                       && (table_word[e] == '0 || (clear_hit[e] && (table_word[e] & ~clear_bit) == '0));
    end
  end

  // When a group outside the table has outranked a usable entry for
  // INVERSION_LIMIT cycles, every entry below that group is held back until
  // it has been fetched. Short inversions are left alone because the
  // visibility bound allows them and most end by themselves.
  logic                                  outside_valid;
  logic [6:0]                            outside_key;
  logic [TABLE_ENTRIES-1:0]              below_outside;
  logic [$clog2(INVERSION_LIMIT+1)-1:0] inversion_age;
  logic                                  inversion_block;

  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      below_outside[e] = outside_valid && table_key[e] < outside_key;
    end
  end

  assign inversion_block = inversion_age == INVERSION_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inversion_age <= '0;
    end else if ((table_valid & ~table_retiring & below_outside) == '0) begin
      inversion_age <= '0;
    end else if (!inversion_block) begin
      inversion_age <= inversion_age + 1'b1;
    end
  end

  // The hold-back itself takes effect one cycle late, which keeps the key
  // comparison off the find path.
  logic [TABLE_ENTRIES-1:0] held_back;

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      held_back[e] <= inversion_block && below_outside[e];
    end
  end

  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_outputs
    assign entry_usable[e] = table_valid[e] && !table_retiring[e] && !held_back[e];
    assign entry_word[e]   = table_word[e] & (find_current[e] ? due_mask : '1);
    assign entry_class[e]  = table_class[e];
    assign entry_group[e]  = table_group[e];
  end

  // The rank order of the entries is registered, one cycle behind the keys.
  // A key is written when its entry starts loading, one cycle before the
  // entry can be used, so the order is current for every usable entry.
  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      for (int f = 0; f < TABLE_ENTRIES; f++) begin
        entry_beats[e][f] <= table_key[e] > table_key[f];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Select
  // ---------------------------------------------------------------------------

  logic [7:0][31:0] candidate;
  logic [7:0]       class_due;
  logic [7:0][31:0] class_first;
  logic [7:0]       best_onehot;
  logic [31:0]      best_first;
  logic             best_valid;
  logic [2:0]       best_class;
  logic [4:0]       best_group;
  logic [6:0]       best_key;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      candidate[c] = (summary[c] & window_mask & ~current_onehot) & ~fetched_live[c];
      if (current_due[c] && (fetched_live[c] & current_onehot) == '0) begin
        candidate[c] = candidate[c] | current_onehot;
      end
      class_due[c] = candidate[c] != '0;
    end
  end

  // First group of each class in window order, one-hot. The groups from the
  // window base up come first, then those below it. The prefix ORs are
  // written in log form because ABC keeps a ripple chain as it is.
  function automatic logic [31:0] lowest_set(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    for (int step = 1; step < 32; step *= 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [31:0] upper;
      upper          = candidate[c] & upper_mask;
      class_first[c] = upper != '0 ? lowest_set(upper) : lowest_set(candidate[c]);
    end
  end

  // Class priority
  always_comb begin
    best_valid = class_due != '0;
    for (int c = 0; c < 8; c++) begin
      best_onehot[c] = class_due[c] && (class_due >> (c + 1)) == '0;
    end
    best_class = '0;
    best_first = '0;
    for (int c = 0; c < 8; c++) begin
      best_class = best_class | (best_onehot[c] ? 3'(c) : 3'd0);
      best_first = best_first | (best_onehot[c] ? class_first[c] : '0);
    end
    best_group = '0;
    for (int g = 0; g < 32; g++) begin
      best_group = best_group | (best_first[g] ? 5'(g) : 5'd0);
    end
    best_key = {best_class, ~4'(best_group - window_base)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outside_valid <= 1'b0;
    end else begin
      outside_valid <= best_valid && find_enable;
    end
  end

  always_ff @(posedge clk) begin
    outside_key <= best_key;
  end

  // ---------------------------------------------------------------------------
  // Fetch, retire and write-back
  // ---------------------------------------------------------------------------

  logic                     have_free;
  logic [INDEX_BITS-1:0]    free_index;
  logic                     fetch;
  logic                     replace;
  logic                     table_settled;
  logic [TABLE_ENTRIES-1:0] worst;
  logic [TABLE_ENTRIES-1:0] outranked;
  logic [TABLE_ENTRIES-1:0] write_back;
  logic                     hold_next;

  always_comb begin
    have_free  = 1'b0;
    free_index = '0;
    for (int e = TABLE_ENTRIES - 1; e >= 0; e--) begin
      if (!table_valid[e] && !table_loading[e]) begin
        have_free  = 1'b1;
        free_index = INDEX_BITS'(e);
      end
    end
  end

  // A better group than the worst settled entry retires that entry, so a
  // newly due bucket of a higher class never waits behind a full table.
  // A replace needs every entry valid and none loading or retiring, so the
  // worst entry is found among all of them by pairwise key compares, the
  // lowest index winning a tie.
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      worst[e] = 1'b1;
      for (int f = 0; f < TABLE_ENTRIES; f++) begin
        if (f < e && table_key[f] <= table_key[e]) begin
          worst[e] = 1'b0;
        end
        if (f > e && table_key[f] < table_key[e]) begin
          worst[e] = 1'b0;
        end
      end
    end
  end

  // Best key above an entry's key, decided without the best key itself. It
  // is above when a higher class is due, or when the entry's own class has a
  // candidate ahead of the entry's group in the window. The window masks
  // are loaded together from the window group, so every candidate lies in
  // the window and the earliest one gives the key.
  always_comb begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      logic [2:0]  entry_class_key;
      logic [3:0]  offset;
      logic [5:0]  limit;
      logic [31:0] ahead;
      logic [7:0]  higher;
      entry_class_key = table_key[e][6:4];
      offset          = ~table_key[e][3:0];
      limit           = 6'(window_base) + 6'(offset);
      for (int g = 0; g < 32; g++) begin
        ahead[g] = limit[5] ? upper_mask[g] || 5'(g) < limit[4:0]
                            : upper_mask[g] && 5'(g) < limit[4:0];
      end
      for (int c = 0; c < 8; c++) begin
        higher[c] = c > entry_class_key;
      end
      outranked[e] = (class_due & higher) != '0
                     || (candidate[entry_class_key] & ahead) != '0;
    end
  end

  assign table_settled = table_valid == '1 && table_retiring == '0 && table_loading == '0;
  assign replace       = find_enable && table_settled && outranked != '0;

  // While an entry that still holds due buckets is being written back, no
  // other group is fetched, so that a worse group of the same class cannot
  // slip in ahead of it.
  logic evicting;

  assign evicting = (table_valid & table_retiring & ~table_spent) != '0;
  assign fetch    = find_enable && best_valid && have_free && !evicting;

  logic [1:0]  fetch_macro;
  logic [63:0] fetch_word;

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_macro <= best_class[2:1];
    end
  end

  assign fetch_word = load_word[fetch_macro];

  always_comb begin
    bitmap_read_valid   = '0;
    bitmap_read_address = '0;
    if (state == RELOAD_EVEN || state == RELOAD_ODD) begin
      bitmap_read_valid = '1;
      for (int m = 0; m < 4; m++) begin
        bitmap_read_address[m] = {state == RELOAD_ODD, window_group};
      end
    end else if (fetch) begin
      bitmap_read_valid[best_class[2:1]] = 1'b1;
      for (int m = 0; m < 4; m++) begin
        bitmap_read_address[m] = {best_class[0], best_group};
      end
    end
  end

  // One write-back a cycle. A set to the same macro takes the port. A spent
  // entry is written in the cycle it empties, which is safe because the find
  // sees the same clear through its own masks and cannot choose it.
  logic                     write_back_valid;
  logic [INDEX_BITS-1:0]    write_back_index;
  logic [2:0]               write_back_class;
  logic [4:0]               write_back_group;
  logic [63:0]              write_back_word;
  logic                     write_back_empty;

  // The word and its empty flag are selected one-hot, because the spent
  // flags arrive late and the index would add a decode after them.
  always_comb begin
    write_back_valid = 1'b0;
    write_back_index = '0;
    write_back       = '0;
    hold_next        = 1'b0;
    for (int e = TABLE_ENTRIES - 1; e >= 0; e--) begin
      if (table_valid[e] && (table_retiring[e] || table_spent[e]) && !entry_busy[e]) begin
        if (set_valid && set_class[2:1] == table_class[e][2:1]) begin
          hold_next = 1'b1;
        end else begin
          write_back_valid = 1'b1;
          write_back_index = INDEX_BITS'(e);
          write_back       = '0;
          write_back[e]    = 1'b1;
        end
      end
    end
    write_back_class = table_class[write_back_index];
    write_back_group = table_group[write_back_index];
    write_back_word  = '0;
    write_back_empty = 1'b0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      write_back_word  = write_back_word | (write_back[e] ? table_word_next[e] : '0);
      write_back_empty = write_back_empty || (write_back[e] && word_empty[e]);
    end
    for (int m = 0; m < 4; m++) begin
      bitmap_write_valid[m]   = write_back_valid && write_back_class[2:1] == m;
      bitmap_write_address[m] = {write_back_class[0], write_back_group};
      bitmap_write_data[m]    = write_back_word;
    end
  end

  // A group leaves the fetched set one cycle after its write-back, and its
  // summary bit is cleared then too when the word had emptied. A set in that
  // cycle wins over the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= write_back_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_empty <= write_back_empty;
    release_class <= write_back_class;
    release_group <= write_back_group;
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int g = 0; g < 32; g++) begin
        fetch_bit[c][g]     = fetch && best_onehot[c] && class_first[c][g];
        release_bit[c][g]   = release_valid && release_class == c && release_group == g;
        summary_clear[c][g] = release_bit[c][g] && release_empty;
      end
    end
  end

  logic fetched_gclk;

  clock_gate u_fetched_gate (
    .clk       (clk),
    .enable    (!rst_n || fetch || release_valid),
    .scan_en   (scan_en),
    .gated_clk (fetched_gclk)
  );

  always_ff @(posedge fetched_gclk) begin
    if (!rst_n) begin
      fetched <= '0;
    end else begin
      fetched <= (fetched & ~release_bit) | fetch_bit;
    end
  end

  // A group written back with flows left is a candidate again from the
  // cycle after its write-back, although it stays in the fetched set for
  // one more cycle. Otherwise a later group of its class could be fetched
  // in that cycle and answer first. The copy without it is registered to
  // keep the release decode off the select. The written-back group is
  // fetched in that cycle, so the fetch bits need no mask.
  //
  // The mask is decoded from each entry's class and group, which are
  // registers, and the late one-hot write-back selects them last. At most
  // one entry is written back, so the class and the group rows together
  // name exactly its group.
  logic [7:0][31:0] keep_next;
  logic [7:0]       keep_class;
  logic [31:0]      keep_group;
  logic             live_gclk;

  always_comb begin
    keep_class = '0;
    keep_group = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (write_back[e] && !word_empty[e]) begin
        keep_class = keep_class | (8'd1 << table_class[e]);
        keep_group = keep_group | (32'd1 << table_group[e]);
      end
    end
    for (int c = 0; c < 8; c++) begin
      for (int g = 0; g < 32; g++) begin
        keep_next[c][g] = keep_class[c] && keep_group[g];
      end
    end
  end

  clock_gate u_live_gate (
    .clk       (clk),
    .enable    (!rst_n || fetch || release_valid || write_back_valid),
    .scan_en   (scan_en),
    .gated_clk (live_gclk)
  );

  always_ff @(posedge live_gclk) begin
    if (!rst_n) begin
      fetched_live <= '0;
    end else begin
      fetched_live <= (fetched & ~release_bit & ~keep_next) | fetch_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_hold <= 1'b0;
    end else begin
      bitmap_hold <= hold_next;
    end
  end

  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_entry
    logic        word_gclk;
    logic        word_load;
    logic        loaded;
    logic [63:0] word_q;

    assign table_word[e] = word_q;

    assign loaded    = table_loading[e];
    assign word_load = loaded || table_touch[e];

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      if (loaded) begin
        word_q <= fetch_word;
      end else begin
        word_q <= table_word_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (fetch && free_index == e) begin
        table_class[e] <= best_class;
        table_group[e] <= best_group;
        table_key[e]   <= best_key;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_valid[e]    <= 1'b0;
        table_loading[e]  <= 1'b0;
        table_retiring[e] <= 1'b0;
      end else if (write_back[e]) begin
        table_valid[e]    <= 1'b0;
        table_retiring[e] <= 1'b0;
      end else if (fetch && free_index == e) begin
        table_loading[e] <= 1'b1;
      end else if (table_loading[e]) begin
        table_loading[e] <= 1'b0;
        table_valid[e]   <= 1'b1;
      end else if (table_valid[e]) begin
        if (table_spent[e] || !find_enable || (replace && worst[e])) begin
          table_retiring[e] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window control
  // ---------------------------------------------------------------------------

  // A change of group, forward or back, moves the window straight to the new
  // group. The groups of the old window that are not in the new one are
  // counted one per cycle, lowest first, before the reload.
  logic [31:0] target_mask;
  logic [31:0] leaving;
  logic [4:0]  leaving_group;
  logic [4:0]  target_group;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      logic [4:0] position;
      position       = 5'(g) - (now_group + 5'd17);
      target_mask[g] = position < 5'd16;
    end
  end

  always_comb begin
    leaving_group = '0;
    for (int g = 31; g >= 0; g--) begin
      if (leaving[g]) begin
        leaving_group = 5'(g);
      end
    end
  end

  // Registered, so that the summary read and the run to the counters fall
  // in different cycles. Each step is counted one cycle later.
  logic [3:0] overrun_next;

  always_comb begin
    overrun_next = '0;
    if (state == STEP && leaving != '0) begin
      for (int c = 0; c < 8; c++) begin
        overrun_next = overrun_next + {3'b0, summary[c][leaving_group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= SWEEP;
      window_group <= '0;
    end else begin
      case (state)
        SWEEP: begin
          if (!sweep_active) begin
            window_group <= now_group;
            state        <= RELOAD_EVEN;
          end
        end
        RELOAD_EVEN: state <= RELOAD_ODD;
        RELOAD_ODD:  state <= RELOAD_DONE;
        RELOAD_DONE: state <= SETTLE;
        SETTLE:      state <= RUN;
        RUN: begin
          if (now_group != window_group) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (table_valid == '0 && table_loading == '0 && !release_valid) begin
            leaving      <= window_mask & ~target_mask;
            target_group <= now_group;
            state        <= STEP;
          end
        end
        STEP: begin
          if (leaving == '0) begin
            window_group <= target_group;
            state        <= RELOAD_EVEN;
          end else begin
            leaving[leaving_group] <= 1'b0;
          end
        end
        default: state <= SWEEP;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        assert (table_spent[e] == (table_valid[e] && (table_word_next[e] & table_due[e]) == '0));
        assert (word_empty[e] == (table_word_next[e] == '0));
        assert (find_current[e] == table_current[e]);
      end
    end
    if (rst_n && clear_valid) begin
      assert (clear_bit == 64'd1 << clear_slot[5:0]);
    end
  end

endmodule
