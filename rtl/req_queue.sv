// -----------------------------------------------------------------------------
// req_queue.sv  Dispatch request port and thread queue
// -----------------------------------------------------------------------------
module req_queue #(
  parameter  int DEPTH      = 64,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic                port_enable,

  input  logic                disp_req_valid,
  output logic                disp_req_ready,
  input  logic [5:0]          disp_req_thread,

  output logic                head_valid,
  output logic [5:0]          head_thread,
  input  logic                head_take,

  output logic [6:0]          count
);

  // ---------------------------------------------------------------------------
  // P1 input register
  // ---------------------------------------------------------------------------

  logic       transfer;
  logic       handshake;
  logic       p1_valid;
  logic [5:0] p1_thread;

  assign handshake = disp_req_valid && disp_req_ready;
  assign transfer  = handshake && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      p1_thread <= disp_req_thread;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage behind the head register
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][5:0] storage;
  logic [INDEX_BITS:0]   write_pointer;
  logic [INDEX_BITS:0]   read_pointer;
  logic [INDEX_BITS:0]   stored;
  logic                  head_load;
  logic                  bypass;
  logic                  store;

  assign stored    = write_pointer - read_pointer;
  assign head_load = !head_valid || head_take;
  assign bypass    = head_load && stored == '0 && p1_valid;
  assign store     = p1_valid && !bypass;

  logic storage_gclk;

  clock_gate u_storage_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (storage_gclk)
  );

  always_ff @(posedge storage_gclk) begin
    storage[write_pointer[INDEX_BITS-1:0]] <= p1_thread;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_load) begin
        if (stored != '0) begin
          read_pointer <= read_pointer + 1'b1;
          head_valid   <= 1'b1;
        end else begin
          head_valid <= p1_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_thread <= stored != '0 ? storage[read_pointer[INDEX_BITS-1:0]] : p1_thread;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and occupancy
  // ---------------------------------------------------------------------------

  logic [7:0] total_next;

  // The count leaves out the late head take and the reset pin, and so
  // errs on the full side.
  assign total_next = 8'(stored) + {7'd0, p1_valid} + {7'd0, handshake};

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      disp_req_ready <= 1'b0;
    end else begin
      disp_req_ready <= port_enable && total_next + 8'd2 <= 8'(DEPTH);
    end
  end

  assign count = 7'(stored) + {6'd0, head_valid} + {6'd0, p1_valid};

endmodule
