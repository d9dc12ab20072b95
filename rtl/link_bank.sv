// -----------------------------------------------------------------------------
// link_bank.sv  Link macro port with forwarding write buffer
// -----------------------------------------------------------------------------
module link_bank #(
  parameter int BUFFER_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_valid,
  input  logic [10:0] read_address,
  output logic [12:0] read_next,
  output logic [19:0] read_handle,

  input  logic        new_valid,
  input  logic [10:0] new_address,
  input  logic [19:0] new_handle,

  input  logic        tail_valid,
  input  logic [10:0] tail_address,
  input  logic [12:0] tail_next,

  output logic [$clog2(BUFFER_ENTRIES+1)-1:0] free_count,
  output logic        starving
);

  localparam int INDEX_BITS = $clog2(BUFFER_ENTRIES);
  localparam int COUNT_BITS = $clog2(BUFFER_ENTRIES + 1);

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  // An entry without a known handle belongs to an old tail whose word must
  // be read before it can be written with the new next pointer.
  logic [BUFFER_ENTRIES-1:0]        entry_valid;
  logic [BUFFER_ENTRIES-1:0]        entry_known;
  logic [BUFFER_ENTRIES-1:0]        entry_reading;
  logic [BUFFER_ENTRIES-1:0][10:0]  entry_address;
  logic [BUFFER_ENTRIES-1:0][12:0]  entry_next;
  logic [BUFFER_ENTRIES-1:0][19:0]  entry_handle;
  logic [BUFFER_ENTRIES-1:0]        entry_valid_next;

  logic [10:0]           read_pending_address;
  logic                  fill_pending;
  logic [BUFFER_ENTRIES-1:0] new_match;
  logic [INDEX_BITS-1:0] fill_entry;

  logic [38:0] macro_read;

  // ---------------------------------------------------------------------------
  // Port schedule
  // ---------------------------------------------------------------------------

  logic                  need_read;
  logic [INDEX_BITS-1:0] read_entry;
  logic                  need_write;
  logic [INDEX_BITS-1:0] write_entry;

  always_comb begin
    need_read   = 1'b0;
    read_entry  = '0;
    need_write  = 1'b0;
    write_entry = '0;
    for (int e = BUFFER_ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && !entry_known[e] && !entry_reading[e]) begin
        need_read  = 1'b1;
        read_entry = INDEX_BITS'(e);
      end
      if (entry_valid[e] && entry_known[e]) begin
        need_write  = 1'b1;
        write_entry = INDEX_BITS'(e);
      end
    end
  end

  logic        macro_enable;
  logic        macro_write;
  logic [10:0] macro_address;
  logic [38:0] macro_data;
  logic        issue_fill;
  logic        issue_write;
  logic        write_new;

  // Pop read first, then a write, which frees an entry, then the fill read
  // of an old tail. A fill that has lost three idle ports to writes goes
  // ahead of the next write, so steady writes cannot hold an old tail's
  // entry. A new word meeting an idle port is written at once and takes no
  // entry, unless an entry holds its address.
  logic [1:0] fill_lost;

  assign issue_fill  = !read_valid && need_read && (fill_lost == 2'd3 || !need_write);
  assign issue_write = !read_valid && need_write && !issue_fill;
  assign write_new   = !read_valid && !need_write && !need_read && new_valid && new_match == '0;

  always_comb begin
    macro_enable  = read_valid || need_read || need_write || write_new;
    macro_write   = issue_write || write_new;
    macro_address = read_address;
    macro_data    = {6'b0, entry_next[write_entry], entry_handle[write_entry]};
    if (issue_fill) begin
      macro_address = entry_address[read_entry];
    end else if (issue_write) begin
      macro_address = entry_address[write_entry];
    end else if (write_new) begin
      macro_address = new_address;
      macro_data    = {6'b0, 13'd0, new_handle};
    end
  end

  sram_link u_sram (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_data),
    .read_data    (macro_read)
  );

  // Starvation count
  // The flag itself is registered by the channel, together with the flag
  // of the other macro, so that a single flop drives the centre.
  logic [1:0] blocked_count;
  logic [1:0] blocked_next;

  always_comb begin
    blocked_next = blocked_count;
    if (!(read_valid && (need_read || need_write))) begin
      blocked_next = '0;
    end else if (blocked_count != 2'd3) begin
      blocked_next = blocked_count + 2'd1;
    end
  end

  assign starving = blocked_next == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_count <= '0;
      fill_pending  <= 1'b0;
      fill_lost     <= '0;
    end else begin
      blocked_count <= blocked_next;
      fill_pending  <= issue_fill;
      if (issue_fill) begin
        fill_lost <= '0;
      end else if (issue_write && need_read) begin
        fill_lost <= fill_lost + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_pending_address <= read_address;
    fill_entry           <= read_entry;
  end

  // ---------------------------------------------------------------------------
  // Forwarding to the pop read
  // ---------------------------------------------------------------------------

  // The compare runs one cycle after the read was latched, so it sees every
  // write that was in the command register with the pop or before it. The
  // entry is chosen from the compares alone, so the macro's data passes
  // only the last select.
  logic                  forward_hit;
  logic [INDEX_BITS-1:0] forward_entry;

  always_comb begin
    forward_hit   = 1'b0;
    forward_entry = '0;
    for (int e = 0; e < BUFFER_ENTRIES; e++) begin
      if (entry_valid[e] && entry_address[e] == read_pending_address) begin
        forward_hit   = 1'b1;
        forward_entry = INDEX_BITS'(e);
      end
    end
  end

  assign read_next   = forward_hit ? entry_next[forward_entry] : macro_read[32:20];
  assign read_handle = forward_hit && entry_known[forward_entry] ? entry_handle[forward_entry] : macro_read[19:0];

  // ---------------------------------------------------------------------------
  // Buffer update
  // ---------------------------------------------------------------------------

  logic [BUFFER_ENTRIES-1:0] tail_match;
  logic [BUFFER_ENTRIES-1:0] new_allocate;
  logic [BUFFER_ENTRIES-1:0] tail_allocate;

  always_comb begin
    logic new_found;
    logic tail_found;
    for (int e = 0; e < BUFFER_ENTRIES; e++) begin
      new_match[e]  = new_valid && entry_valid[e] && entry_address[e] == new_address;
      tail_match[e] = tail_valid && entry_valid[e] && entry_address[e] == tail_address;
    end
    new_found     = new_match != '0;
    tail_found    = tail_match != '0;
    new_allocate  = '0;
    tail_allocate = '0;
    for (int e = 0; e < BUFFER_ENTRIES; e++) begin
      if (!entry_valid[e]) begin
        if (new_valid && !new_found && !write_new) begin
          new_allocate[e] = 1'b1;
          new_found       = 1'b1;
        end else if (tail_valid && !tail_found) begin
          tail_allocate[e] = 1'b1;
          tail_found       = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < BUFFER_ENTRIES; e++) begin
      logic written;
      written = issue_write && write_entry == INDEX_BITS'(e);
      entry_valid_next[e] = (entry_valid[e] && !written) || new_match[e] || tail_match[e]
                            || new_allocate[e] || tail_allocate[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_known   <= '0;
      entry_reading <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      for (int e = 0; e < BUFFER_ENTRIES; e++) begin
        if (new_match[e] || new_allocate[e]) begin
          entry_known[e] <= 1'b1;
        end else if (tail_allocate[e]) begin
          entry_known[e] <= 1'b0;
        end else if (fill_pending && fill_entry == INDEX_BITS'(e)) begin
          entry_known[e] <= 1'b1;
        end
        if (new_allocate[e] || tail_allocate[e]) begin
          entry_reading[e] <= 1'b0;
        end else if (issue_fill && read_entry == INDEX_BITS'(e)) begin
          entry_reading[e] <= 1'b1;
        end else if (fill_pending && fill_entry == INDEX_BITS'(e)) begin
          entry_reading[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_ENTRIES; e++) begin
      if (new_match[e] || new_allocate[e]) begin
        entry_address[e] <= new_address;
        entry_next[e]    <= '0;
        entry_handle[e]  <= new_handle;
      end else if (tail_match[e] || tail_allocate[e]) begin
        entry_address[e] <= tail_address;
        entry_next[e]    <= tail_next;
      end
      if (fill_pending && fill_entry == INDEX_BITS'(e) && !entry_known[e] && !new_match[e]) begin
        entry_handle[e] <= macro_read[19:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free entries
  // ---------------------------------------------------------------------------

  // Counted from the next state, so the flop matches the buffer at the
  // same edge and the centre sees it one edge sooner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(BUFFER_ENTRIES);
    end else begin
      free_count <= COUNT_BITS'(BUFFER_ENTRIES - $countones(entry_valid_next));
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The centre's claims must leave an entry for every write that needs one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(new_valid && new_match == '0 && !write_new && new_allocate == '0));
      assert (!(tail_valid && tail_match == '0 && tail_allocate == '0));
    end
  end

endmodule
