// -----------------------------------------------------------------------------
// east_port.sv  Ingest input register and reject output FIFO
// -----------------------------------------------------------------------------
module east_port #(
  parameter int ING_CREDITS = 10,
  parameter int REJECT_FIFO = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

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

  output logic        e1_valid,
  output logic [12:0] e1_flow,
  output logic [1:0]  e1_macro,
  output logic [2:0]  e1_class,
  output logic [10:0] e1_slot,
  output logic [19:0] e1_handle,
  input  logic        ing_credit,

  input  logic        reject_valid,
  input  logic [45:0] reject_word,
  output logic        reject_credit
);

  localparam int CREDIT_BITS   = $clog2(ING_CREDITS + 1);
  localparam int STORE_ENTRIES = REJECT_FIFO - 1;
  localparam int INDEX_BITS    = STORE_ENTRIES > 1 ? $clog2(STORE_ENTRIES) : 1;
  localparam int COUNT_BITS    = $clog2(STORE_ENTRIES + 1);

  // Link macro of a flow. The low bit pairs of the flow number are folded
  // together, so flows numbered at a regular stride still spread over the
  // four macros. It is taken here, ahead of E1, because the skid head's
  // link check in the centre cannot wait for it.
  function automatic logic [1:0] link_macro(input logic [12:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ flow[11:10] ^ {1'b0, flow[12]};
  endfunction

  // ---------------------------------------------------------------------------
  // E1 ingest register
  // ---------------------------------------------------------------------------

  // The port register and the ready flag see the reset pin directly, so
  // the port is quiet from the first edge of a reset. The credit count uses
  // the handshake without the pin. A credit lost at that edge is restored
  // by the core reset two edges later.
  logic handshake;
  logic transfer;

  assign handshake = ing_valid && ing_ready;
  assign transfer  = handshake && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      e1_flow   <= ing_flow;
      e1_macro  <= link_macro(ing_flow);
      e1_class  <= ing_class;
      e1_slot   <= ing_slot;
      e1_handle <= ing_handle;
    end
  end

  // ---------------------------------------------------------------------------
  // Ingest credits
  // ---------------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_up;
  logic [CREDIT_BITS-1:0] credits_down;
  logic                   ready_idle;
  logic                   ready_taken;

  assign credits_up   = credits + 1'b1;
  assign credits_down = credits - 1'b1;
  assign ready_idle   = credits != '0;
  assign ready_taken  = credits_down != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (ing_credit && !handshake) begin
      credits <= credits_up;
    end else if (handshake && !ing_credit) begin
      credits <= credits_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= ing_credit || (handshake ? ready_taken : ready_idle);
    end
  end

  // ---------------------------------------------------------------------------
  // Reject FIFO storage
  // ---------------------------------------------------------------------------

  // The output register is the head place of the FIFO and the storage
  // holds the rest. Every word from the queue is written to storage, and
  // when storage is empty it is also loaded straight into the output
  // register, so the valid from the centre only enables writes.
  logic [STORE_ENTRIES-1:0][45:0] store_word;
  logic [INDEX_BITS-1:0]          store_write;
  logic [INDEX_BITS-1:0]          store_read;
  logic [COUNT_BITS-1:0]          store_count;
  logic                           stored;
  logic                           out_load;
  logic                           out_fill;
  logic                           store_gclk;

  assign stored   = store_count != '0;
  assign out_load = !rej_valid || rej_ready;
  assign out_fill = out_load && (stored || reject_valid);

  clock_gate u_store_gate (
    .clk       (clk),
    .enable    (reject_valid),
    .scan_en   (scan_en),
    .gated_clk (store_gclk)
  );

  always_ff @(posedge store_gclk) begin
    store_word[store_write] <= reject_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read  <= '0;
      store_count <= '0;
    end else begin
      if (reject_valid) begin
        store_write <= store_write == INDEX_BITS'(STORE_ENTRIES - 1) ? '0 : store_write + 1'b1;
      end
      if (out_fill) begin
        store_read <= store_read == INDEX_BITS'(STORE_ENTRIES - 1) ? '0 : store_read + 1'b1;
      end
      if (reject_valid && !out_fill) begin
        store_count <= store_count + 1'b1;
      end else if (out_fill && !reject_valid) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reject output register
  // ---------------------------------------------------------------------------

  logic [45:0] out_word;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      rej_valid <= 1'b0;
    end else if (out_load) begin
      rej_valid <= stored || reject_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_fill) begin
      out_word <= stored ? store_word[store_read] : reject_word;
    end
  end

  assign {rej_flow, rej_handle, rej_slot, rej_cause} = out_word;

  // One credit per reject taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_credit <= 1'b0;
    end else begin
      reject_credit <= rej_valid && rej_ready;
    end
  end

endmodule
