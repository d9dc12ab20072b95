// -----------------------------------------------------------------------------
// link_channel.sv  Two link macros with their command register
// -----------------------------------------------------------------------------
module link_channel #(
  parameter int FIRST_MACRO  = 0,
  parameter int LINK_ENTRIES = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [1:0]                             pop_valid,
  input  logic [1:0][1:0]                        pop_link_macro,
  input  logic [1:0][12:0]                       pop_head,
  input  logic [1:0]                             pop_chain,
  input  logic [1:0]                             new_valid,
  input  logic [1:0][12:0]                       new_flow,
  input  logic [1:0][19:0]                       new_handle,
  input  logic [1:0][1:0]                        new_macro,
  input  logic [1:0]                             tail_valid,
  input  logic [1:0][12:0]                       tail_flow,
  input  logic [1:0][1:0]                        tail_macro,

  output logic                                   p7_valid,
  output logic                                   p7_chain,
  output logic [12:0]                            p7_flow,
  output logic [12:0]                            p7_next,
  output logic [19:0]                            p7_handle,

  output logic [1:0][$clog2(LINK_ENTRIES+1)-1:0] free_count,
  output logic                                   starved
);

  localparam logic CHANNEL = 1'(FIRST_MACRO / 2);

  // ---------------------------------------------------------------------------
  // L command register
  // ---------------------------------------------------------------------------

  // Index 1 is the east source. At most one pop and one ingest are picked
  // in the block per cycle, so the east valid alone steers each select.
  logic [1:0] pop_here;
  logic [1:0] new_here;
  logic [1:0] tail_here;

  for (genvar s = 0; s < 2; s++) begin : g_source
    assign pop_here[s]  = pop_valid[s] && pop_link_macro[s][1] == CHANNEL;
    assign new_here[s]  = new_valid[s] && new_macro[s][1] == CHANNEL;
    assign tail_here[s] = tail_valid[s] && tail_macro[s][1] == CHANNEL;
  end

  logic        l_pop_valid;
  logic        l_pop_local;
  logic [12:0] l_pop_flow;
  logic        l_pop_chain;
  logic        l_new_valid;
  logic        l_new_local;
  logic [10:0] l_new_address;
  logic [19:0] l_new_handle;
  logic        l_tail_valid;
  logic        l_tail_local;
  logic [10:0] l_tail_address;
  logic [12:0] l_tail_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_pop_valid  <= 1'b0;
      l_new_valid  <= 1'b0;
      l_tail_valid <= 1'b0;
    end else begin
      l_pop_valid  <= pop_here != '0;
      l_new_valid  <= new_here != '0;
      l_tail_valid <= tail_here != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_here != '0) begin
      l_pop_local <= pop_valid[1] ? pop_link_macro[1][0] : pop_link_macro[0][0];
      l_pop_flow  <= pop_valid[1] ? pop_head[1] : pop_head[0];
      l_pop_chain <= pop_valid[1] ? pop_chain[1] : pop_chain[0];
    end
    if (new_here != '0) begin
      l_new_local   <= new_valid[1] ? new_macro[1][0] : new_macro[0][0];
      l_new_address <= new_valid[1] ? new_flow[1][12:2] : new_flow[0][12:2];
      l_new_handle  <= new_valid[1] ? new_handle[1] : new_handle[0];
    end
    if (tail_here != '0) begin
      l_tail_local   <= tail_valid[1] ? tail_macro[1][0] : tail_macro[0][0];
      l_tail_address <= tail_valid[1] ? tail_flow[1][12:2] : tail_flow[0][12:2];
      l_tail_next    <= tail_valid[1] ? new_flow[1] : new_flow[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Link macros
  // ---------------------------------------------------------------------------

  logic [1:0][12:0] bank_next;
  logic [1:0][19:0] bank_handle;
  logic [1:0]       bank_starving;

  for (genvar i = 0; i < 2; i++) begin : g_link
    link_bank #(
      .BUFFER_ENTRIES (LINK_ENTRIES)
    ) u_link_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .read_valid   (l_pop_valid && l_pop_local == i),
      .read_address (l_pop_flow[12:2]),
      .read_next    (bank_next[i]),
      .read_handle  (bank_handle[i]),
      .new_valid    (l_new_valid && l_new_local == i),
      .new_address  (l_new_address),
      .new_handle   (l_new_handle),
      .tail_valid   (l_tail_valid && l_tail_local == i),
      .tail_address (l_tail_address),
      .tail_next    (l_tail_next),
      .free_count   (free_count[i]),
      .starving     (bank_starving[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved <= 1'b0;
    end else begin
      starved <= bank_starving != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read in flight and P7
  // ---------------------------------------------------------------------------

  logic        m_valid;
  logic        m_local;
  logic [12:0] m_flow;
  logic        m_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid  <= 1'b0;
      p7_valid <= 1'b0;
    end else begin
      m_valid  <= l_pop_valid;
      p7_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l_pop_valid) begin
      m_local <= l_pop_local;
      m_flow  <= l_pop_flow;
      m_chain <= l_pop_chain;
    end
    if (m_valid) begin
      p7_chain  <= m_chain;
      p7_flow   <= m_flow;
      p7_next   <= bank_next[m_local];
      p7_handle <= bank_handle[m_local];
    end
  end

endmodule
