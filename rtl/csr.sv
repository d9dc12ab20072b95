// -----------------------------------------------------------------------------
// csr.sv  Register map and core side of the ring crossing
// -----------------------------------------------------------------------------

module csr #(
  parameter int CALENDAR_BANKS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic [9:0]  cfg_horizon,
  input  logic        stat_sweep_done,
  input  logic [6:0]  stat_req_count,
  input  logic [5:0]  stat_rej_count,
  input  logic        ev_ingest,
  input  logic        ev_dispatch,
  input  logic        ev_rej_horizon,
  input  logic        ev_rej_full,
  input  logic        ev_issue_stall,
  input  logic [3:0]  ev_overrun,
  input  logic        req_sync_in,
  input  logic [7:0]  addr,
  input  logic        write,
  input  logic [31:0] wr_data,
  output logic        ack,
  output logic [31:0] rd_data,
  output logic        rd_ok,
  output logic        core_busy
);

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_HORIZON   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [4:0]  ADDR_COUNTERS  = 5'b00010;
  localparam logic [31:0] ID_VALUE       = 32'hCA5C_0100 + 32'(CALENDAR_BANKS);
  localparam logic [9:0]  HORIZON_RESET  = 10'd1023;
  localparam logic [4:0]  BUSY_STRETCH   = 5'd16;

  // ---------------------------------------------------------------------------
  // Crossing from the ring
  // ---------------------------------------------------------------------------

  logic req_sync;

  sync_2ff #(
    .WIDTH (1)
  ) req_synchronizer (
    .clk (core_clk),
    .d   (req_sync_in),
    .q   (req_sync)
  );

  // In-reset indication
  // It is held until the ring has dropped its request, so a request that was
  // raised before the reset is never served after it.
  logic [4:0] stretch;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stretch   <= '0;
      core_busy <= 1'b1;
    end else begin
      if (stretch != BUSY_STRETCH) begin
        stretch <= stretch + 5'd1;
      end
      if (stretch == BUSY_STRETCH && !req_sync) begin
        core_busy <= 1'b0;
      end
    end
  end

  // Command capture
  // The ring holds addr, write and wr_data stable while its request is
  // raised, so they are sampled directly under the synchronized request.
  // HORIZON is the only register that takes write data.
  logic        capture;
  logic        command_clk;
  logic        cmd_valid;
  logic        read_finish;
  logic [7:0]  cmd_addr;
  logic        cmd_write;
  logic [9:0]  cmd_data;

  assign capture = req_sync && !ack && !cmd_valid && !read_finish && !core_busy;

  clock_gate command_gate (
    .clk       (core_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_addr  <= addr;
    cmd_write <= write;
    cmd_data  <= wr_data[9:0];
  end

  // Handshake
  // A write is done in the cycle after capture and a read one cycle later.
  logic read_start;
  logic done;

  assign read_start = cmd_valid && !cmd_write;
  assign done       = (cmd_valid && cmd_write) || read_finish;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid   <= 1'b0;
      read_finish <= 1'b0;
      ack         <= 1'b0;
      rd_ok       <= 1'b0;
    end else begin
      cmd_valid   <= capture;
      read_finish <= read_start;
      if (done) begin
        ack   <= 1'b1;
        rd_ok <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic       write_horizon;
  logic [5:0] clear;

  assign write_horizon = cmd_valid && cmd_write && cmd_addr == ADDR_HORIZON && cmd_data != 10'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_horizon <= HORIZON_RESET;
    end else if (write_horizon) begin
      cfg_horizon <= cmd_data;
    end
  end

  // Counter clears
  for (genvar i = 0; i < 6; i++) begin : counter_clear
    assign clear[i] = cmd_valid && cmd_write && cmd_addr == {ADDR_COUNTERS, 3'(i)};
  end

  logic [31:0] counter_value;
  logic        counter_carry;

  counters event_counters (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ev_ingest      (ev_ingest),
    .ev_dispatch    (ev_dispatch),
    .ev_rej_horizon (ev_rej_horizon),
    .ev_rej_full    (ev_rej_full),
    .ev_issue_stall (ev_issue_stall),
    .ev_overrun     (ev_overrun),
    .clear          (clear),
    .select         (cmd_addr[2:0]),
    .selected       (counter_value),
    .selected_carry (counter_carry)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_carry;
  logic        read_clk;

  assign status = {10'd0, stat_rej_count, 1'b0, stat_req_count, 7'd0, stat_sweep_done};

  always_comb begin
    case (cmd_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_HORIZON: read_value = {22'd0, cfg_horizon};
      ADDR_STATUS:  read_value = status;
      8'h10, 8'h11: read_value = counter_value;
      8'h12, 8'h13: read_value = counter_value;
      8'h14, 8'h15: read_value = counter_value;
      default:      read_value = 32'd0;
    endcase
  end

  clock_gate read_gate (
    .clk       (core_clk),
    .enable    (read_start || read_finish),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Select, then add the counter carry
  always_ff @(posedge read_clk) begin
    if (read_finish) begin
      rd_data[31:16] <= rd_data[31:16] + {15'd0, read_carry};
    end else begin
      rd_data    <= read_value;
      read_carry <= cmd_addr[7:3] == ADDR_COUNTERS && counter_carry;
    end
  end

endmodule
