// -----------------------------------------------------------------------------
// summary_sel_miter.sv  Frozen against revised summary select
// -----------------------------------------------------------------------------
module summary_sel_miter #(
  parameter int TABLE_ENTRIES = 6
) (
  input logic                                        rst_n,
  input logic                                        scan_en,
  input logic [10:0]                                 now_slot,
  input logic                                        sweep_active,
  input logic                                        set_valid,
  input logic [2:0]                                  set_class,
  input logic [10:0]                                 set_slot,
  input logic [2:0]                                  set_next_class,
  input logic [10:0]                                 set_next_slot,
  input logic                                        clear_valid,
  input logic [2:0]                                  clear_class,
  input logic [10:0]                                 clear_slot,
  input logic [TABLE_ENTRIES-1:0]                    clear_entry,
  input logic [3:0][63:0]                            bitmap_read_data,
  input logic [TABLE_ENTRIES-1:0]                    entry_busy
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // ---------------------------------------------------------------------------
  // Both copies on the same inputs
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [10:0]                                 now_q;
    logic [3:0]                                  bitmap_read_valid;
    logic [3:0][5:0]                             bitmap_read_address;
    logic [3:0]                                  bitmap_write_valid;
    logic [3:0][5:0]                             bitmap_write_address;
    logic [3:0][63:0]                            bitmap_write_data;
    logic                                        bitmap_hold;
    logic                                        find_enable;
    logic [TABLE_ENTRIES-1:0]                    entry_usable;
    logic [TABLE_ENTRIES-1:0][63:0]              entry_word;
    logic [TABLE_ENTRIES-1:0][2:0]               entry_class;
    logic [TABLE_ENTRIES-1:0][4:0]               entry_group;
    logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] entry_beats;
    logic [3:0]                                  overrun_count;
  } outputs_t;

  outputs_t frozen;
  outputs_t revised;

  summary_sel_frozen #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_frozen (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .now_slot             (now_slot),
    .now_q                (frozen.now_q),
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
    .bitmap_read_valid    (frozen.bitmap_read_valid),
    .bitmap_read_address  (frozen.bitmap_read_address),
    .bitmap_read_data     (bitmap_read_data),
    .bitmap_write_valid   (frozen.bitmap_write_valid),
    .bitmap_write_address (frozen.bitmap_write_address),
    .bitmap_write_data    (frozen.bitmap_write_data),
    .bitmap_hold          (frozen.bitmap_hold),
    .find_enable          (frozen.find_enable),
    .entry_usable         (frozen.entry_usable),
    .entry_word           (frozen.entry_word),
    .entry_class          (frozen.entry_class),
    .entry_group          (frozen.entry_group),
    .entry_beats          (frozen.entry_beats),
    .entry_busy           (entry_busy),
    .overrun_count        (frozen.overrun_count)
  );

  summary_sel #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_revised (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .now_slot             (now_slot),
    .now_q                (revised.now_q),
    .sweep_active         (sweep_active),
    .set_valid            (set_valid),
    .set_class            (set_class),
    .set_slot             (set_slot),
    .set_next_class       (set_next_class),
    .set_next_slot        (set_next_slot),
    .clear_valid          (clear_valid),
    .clear_class          (clear_class),
    .clear_slot           (clear_slot),
    .clear_bit            (64'd1 << clear_slot[5:0]),
    .clear_hit            (clear_valid ? clear_entry : '0),
    .bitmap_read_valid    (revised.bitmap_read_valid),
    .bitmap_read_address  (revised.bitmap_read_address),
    .bitmap_read_data     (bitmap_read_data),
    .bitmap_write_valid   (revised.bitmap_write_valid),
    .bitmap_write_address (revised.bitmap_write_address),
    .bitmap_write_data    (revised.bitmap_write_data),
    .bitmap_hold          (revised.bitmap_hold),
    .find_enable          (revised.find_enable),
    .entry_usable         (revised.entry_usable),
    .entry_word           (revised.entry_word),
    .entry_class          (revised.entry_class),
    .entry_group          (revised.entry_group),
    .entry_beats          (revised.entry_beats),
    .entry_busy           (entry_busy),
    .overrun_count        (revised.overrun_count)
  );

  // ---------------------------------------------------------------------------
  // Registers of both copies
  // ---------------------------------------------------------------------------

  // The revision changed only logic between registers and added copies of
  // registers, so both copies hold the same registers. Their equality is asserted and proved along with the
  // outputs, which keeps the induction step short.
  logic [40:0] register_match;

  always_comb begin
    register_match[0]  = u_frozen.now_q          == u_revised.now_q;
    register_match[1]  = u_frozen.window_base    == u_revised.window_base;
    register_match[2]  = u_frozen.current_onehot == u_revised.current_onehot;
    register_match[3]  = u_frozen.window_mask    == u_revised.window_mask;
    register_match[4]  = u_frozen.upper_mask     == u_revised.upper_mask;
    register_match[5]  = u_frozen.due_mask       == u_revised.due_mask;
    register_match[6]  = u_frozen.read_address_q == u_revised.read_address_q;
    register_match[7]  = u_frozen.forward_valid  == u_revised.forward_valid;
    register_match[8]  = u_frozen.forward_class  == u_revised.forward_class;
    register_match[9]  = u_frozen.forward_slot   == u_revised.forward_slot;
    register_match[10] = u_frozen.current_due    == u_revised.current_due;
    register_match[11] = u_frozen.summary        == u_revised.summary;
    register_match[12] = u_frozen.current_word   == u_revised.current_word;
    register_match[13] = u_frozen.table_current  == u_revised.table_current;
    register_match[14] = u_frozen.set_match      == u_revised.set_match;
    register_match[15] = u_frozen.inversion_age  == u_revised.inversion_age;
    register_match[16] = u_frozen.held_back      == u_revised.held_back;
    register_match[17] = u_frozen.entry_beats    == u_revised.entry_beats;
    register_match[18] = u_frozen.outside_valid  == u_revised.outside_valid;
    register_match[19] = u_frozen.outside_key    == u_revised.outside_key;
    register_match[20] = u_frozen.fetch_macro    == u_revised.fetch_macro;
    register_match[21] = u_frozen.release_valid  == u_revised.release_valid;
    register_match[22] = u_frozen.release_empty  == u_revised.release_empty;
    register_match[23] = u_frozen.release_class  == u_revised.release_class;
    register_match[24] = u_frozen.release_group  == u_revised.release_group;
    register_match[25] = u_frozen.fetched        == u_revised.fetched;
    register_match[26] = u_frozen.bitmap_hold    == u_revised.bitmap_hold;
    register_match[27] = u_frozen.table_class    == u_revised.table_class;
    register_match[28] = u_frozen.table_group    == u_revised.table_group;
    register_match[29] = u_frozen.table_key      == u_revised.table_key;
    register_match[30] = u_frozen.table_valid    == u_revised.table_valid;
    register_match[31] = u_frozen.table_loading  == u_revised.table_loading;
    register_match[32] = u_frozen.table_retiring == u_revised.table_retiring;
    register_match[33] = u_frozen.overrun_count  == u_revised.overrun_count;
    register_match[34] = u_frozen.state          == u_revised.state;
    register_match[35] = u_frozen.window_group   == u_revised.window_group;
    register_match[36] = u_frozen.leaving        == u_revised.leaving;
    register_match[37] = u_frozen.target_group   == u_revised.target_group;
    register_match[38] = 1'b1;
    register_match[39] = u_revised.fetched_live
                         == (u_frozen.fetched & ~(u_frozen.release_bit & ~u_frozen.summary_clear));
    register_match[40] = u_frozen.table_current  == u_revised.find_current;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      register_match[38] = register_match[38] && u_frozen.table_word[e] == u_revised.table_word[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Window registers in step with the window group
  // ---------------------------------------------------------------------------

  // The revised replace decision reads positions in the window from
  // upper_mask and window_base instead of ranking the best key. The two
  // agree when every window register has been loaded from the current
  // window group, which holds from RELOAD_ODD until the window moves again.
  // With SETTLE after RELOAD_DONE these are the codes 2 to 7.
  logic window_loaded;
  logic window_in_step;

  assign window_loaded = u_revised.state inside {[3'd2:3'd7]};

  always_comb begin
    logic [4:0] base;
    base           = u_revised.window_group + 5'd17;
    window_in_step = u_revised.window_base == base
                     && u_revised.current_onehot == 32'd1 << u_revised.window_group;
    for (int g = 0; g < 32; g++) begin
      window_in_step = window_in_step
                       && u_revised.window_mask[g] == (5'(5'(g) - base) < 5'd16)
                       && u_revised.upper_mask[g] == (5'(g) >= base);
    end
  end

  // ---------------------------------------------------------------------------
  // Lemmas on the revised logic
  // ---------------------------------------------------------------------------

  // Each lemma relates a revised signal to the frozen one in a single cycle,
  // for every state that meets its condition. The lemma task asserts them at
  // one step from a free state, which is a complete proof for a one-cycle
  // fact. The equivalence task assumes them instead and cuts the revised
  // signals loose, so that the solver never compares the two selects itself.
`ifdef CHECK_LEMMAS
  `define LEMMA assert
`else
  `define LEMMA assume
`endif

  always_comb begin
    if (register_match == '1) begin
      best_valid_matches: `LEMMA (u_revised.best_valid == u_frozen.best_valid);
      best_class_matches: `LEMMA (u_revised.best_class == u_frozen.best_class);
      best_group_matches: `LEMMA (u_revised.best_group == u_frozen.best_group);
      best_key_matches:   `LEMMA (u_revised.best_key   == u_frozen.best_key);
      fetch_bit_matches:  `LEMMA (u_revised.fetch_bit  == u_frozen.fetch_bit);
    end
  end

  // The frozen copy ranks only valid entries that are not retiring, and
  // uses the worst one only when every entry is valid and none is loading
  // or retiring.
  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_worst
    always_comb begin
      if (register_match == '1 && u_revised.table_settled) begin
        worst_matches: `LEMMA (u_revised.worst[e] == (u_frozen.worst_index == e));
      end
    end
  end

  always_comb begin
    if (register_match == '1 && (!window_loaded || window_in_step)) begin
      replace_matches: `LEMMA (u_revised.replace == u_frozen.replace);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // Same power-up state in both copies, and reset at the first edge
  always_comb begin
    if (first) begin
      assume (register_match == '1);
      assume (!rst_n);
    end
  end

`ifndef CHECK_LEMMAS
  always_comb begin
    outputs_match:   assert (frozen == revised);
    registers_match: assert (register_match == '1);
  end

  // Before the first edge the state is still the power-up one
  always_comb begin
    if (!first) begin
      window_follows_group: assert (!window_loaded || window_in_step);
    end
  end

  // A group in the table is in the fetched set, once only, and not the group
  // being released. This keeps the group being written back out of the fetch
  // bits and makes fetched_live inductive.
  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_entry_fetched
    always_comb begin
      if (!first && (u_revised.table_valid[e] || u_revised.table_loading[e])) begin
        entry_fetched: assert (u_revised.fetched[u_revised.table_class[e]][u_revised.table_group[e]]);
        entry_released: assert (!(u_revised.release_valid && u_revised.table_class[e] == u_revised.release_class
                                  && u_revised.table_group[e] == u_revised.release_group));
      end
    end
    for (genvar f = e + 1; f < TABLE_ENTRIES; f++) begin : g_pair
      always_comb begin
        if (!first && (u_revised.table_valid[e] || u_revised.table_loading[e])
            && (u_revised.table_valid[f] || u_revised.table_loading[f])) begin
          entry_unique: assert (!(u_revised.table_class[e] == u_revised.table_class[f]
                                  && u_revised.table_group[e] == u_revised.table_group[f]));
        end
      end
    end
  end
`endif

endmodule
