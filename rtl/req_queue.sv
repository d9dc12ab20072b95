// -----------------------------------------------------------------------------
// req_queue.sv  Centre request queue and request credits
// -----------------------------------------------------------------------------
module req_queue #(
  parameter  int DEPTH      = 64,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                port_enable,

  input  logic                p1_valid,
  input  logic [5:0]          p1_thread,
  output logic                req_credit,

  output logic                head_valid,
  output logic [5:0]          head_thread,
  input  logic                head_take,

  output logic [6:0]          count,
  output logic [6:0]          count_next
);

  // ---------------------------------------------------------------------------
  // Q input register
  // ---------------------------------------------------------------------------

  logic       q_valid;
  logic [5:0] q_thread;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      q_thread <= p1_thread;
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
  assign bypass    = head_load && stored == '0 && q_valid;
  assign store     = q_valid && !bypass;

  logic storage_gclk;

  clock_gate u_storage_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (storage_gclk)
  );

  always_ff @(posedge storage_gclk) begin
    storage[write_pointer[INDEX_BITS-1:0]] <= q_thread;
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
          head_valid <= q_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_thread <= stored != '0 ? storage[read_pointer[INDEX_BITS-1:0]] : q_thread;
    end
  end

  assign count      = 7'(stored) + {6'd0, head_valid} + {6'd0, q_valid};
  assign count_next = count + {6'd0, p1_valid} - {6'd0, head_take};

  // ---------------------------------------------------------------------------
  // Request credits
  // ---------------------------------------------------------------------------

  // The west port starts without credits. The whole pool is owed from the
  // core reset and paid out one a cycle once the sweep is over, and every
  // request that leaves the queue adds one more.
  logic [6:0] owed;
  logic       pay;

  assign pay = port_enable && owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= 7'(DEPTH);
      req_credit <= 1'b0;
    end else begin
      owed       <= owed - {6'd0, pay} + {6'd0, head_take};
      req_credit <= pay;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && stored == (INDEX_BITS+1)'(DEPTH)));
      assert (!(head_take && !head_valid));
    end
  end

endmodule
