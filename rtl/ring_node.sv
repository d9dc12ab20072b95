// -----------------------------------------------------------------------------
// ring_node.sv  Register ring node and ring side of the crossing
// -----------------------------------------------------------------------------

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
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
  output logic        req,
  output logic [7:0]  addr,
  output logic        write,
  output logic [31:0] wr_data,
  input  logic        ack,
  input  logic [31:0] rd_data,
  input  logic        rd_ok,
  input  logic        core_busy
);

  localparam logic [1:0] STATUS_IDLE  = 2'd0;
  localparam logic [1:0] STATUS_DONE  = 2'd1;
  localparam logic [1:0] STATUS_BUSY  = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  // ---------------------------------------------------------------------------
  // Crossing from the core
  // ---------------------------------------------------------------------------

  logic ack_sync;
  logic busy_sync;

  sync_2ff #(
    .WIDTH (1)
  ) ack_synchronizer (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) busy_synchronizer (
    .clk (ring_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------

  logic        releasing;
  logic [2:0]  quiet;
  logic        result_valid;
  logic        result_ok;
  logic [31:0] result_data;
  logic        target;
  logic        mapped;
  logic        in_flight;
  logic        result_hit;
  logic [1:0]  answer;
  logic        start;
  logic        consume;

  assign target = ring_in_valid && ring_in_hop == 4'd0 && ring_in_status == STATUS_IDLE;

  always_comb begin
    case (ring_in_addr)
      8'h00, 8'h01, 8'h02: mapped = 1'b1;
      8'h10, 8'h11, 8'h12: mapped = 1'b1;
      8'h13, 8'h14, 8'h15: mapped = 1'b1;
      default:             mapped = 1'b0;
    endcase
  end

  assign in_flight  = req || releasing || quiet != QUIET_CYCLES;
  assign result_hit = result_valid && !ring_in_write && ring_in_addr == addr;

  // Answer, first matching rule
  always_comb begin
    answer  = STATUS_ERROR;
    start   = 1'b0;
    consume = 1'b0;
    if (busy_sync || !mapped) begin
      answer = STATUS_ERROR;
    end else if (in_flight) begin
      answer = STATUS_BUSY;
    end else if (result_hit) begin
      answer  = result_ok ? STATUS_DONE : STATUS_ERROR;
      consume = 1'b1;
    end else begin
      answer = ring_in_write ? STATUS_DONE : STATUS_BUSY;
      start  = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------

  logic start_access;
  logic complete;
  logic abort;

  // The held request fields must not change during a ring reset, because the
  // core can still be sampling them for a request that the reset cut short.
  assign start_access = ring_rst_n && target && start;
  assign complete     = req && ack_sync && !busy_sync;
  assign abort        = req && busy_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req          <= 1'b0;
      releasing    <= 1'b0;
      result_valid <= 1'b0;
      quiet        <= '0;
    end else begin
      // After a ring reset the node waits for ack to stay low for four
      // cycles, so an ack for a request that the reset cut short is never
      // taken for a new one.
      if (quiet != QUIET_CYCLES) begin
        quiet <= ack_sync ? 3'd0 : quiet + 3'd1;
      end

      // A held result is replaced or dropped when the next access ends, and
      // frames are answered busy until then.
      if (start_access) begin
        req <= 1'b1;
      end else if (complete || abort) begin
        req          <= 1'b0;
        releasing    <= 1'b1;
        result_valid <= !write;
      end else if (releasing && !ack_sync) begin
        releasing <= 1'b0;
      end else if (target && consume) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Request fields
  always_ff @(posedge ring_clk) begin
    if (start_access) begin
      addr    <= ring_in_addr;
      write   <= ring_in_write;
      wr_data <= ring_in_data;
    end
  end

  // Result capture
  // A core reset can clear rd_ok while the synchronized ack still shows the
  // old handshake. Either value is a valid outcome and the data stays held.
  always_ff @(posedge ring_clk) begin
    if (complete) begin
      result_data <= rd_data;
      result_ok   <= rd_ok;
    end else if (abort) begin
      result_ok <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame output
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_hop    <= ring_in_hop - 4'd1;
    ring_out_write  <= ring_in_write;
    ring_out_addr   <= ring_in_addr;
    ring_out_data   <= target && consume && result_ok ? result_data : ring_in_data;
    ring_out_status <= target ? answer : ring_in_status;
  end

endmodule
