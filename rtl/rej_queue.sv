// -----------------------------------------------------------------------------
// rej_queue.sv  Reject queue memory and FIFO credit read
// -----------------------------------------------------------------------------
module rej_queue #(
  parameter int FIFO_CREDITS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        push_valid,
  input  logic [12:0] push_flow,
  input  logic [19:0] push_handle,
  input  logic [10:0] push_slot,
  input  logic [1:0]  push_cause,
  output logic [5:0]  space,
  output logic [5:0]  count,

  output logic        reject_valid,
  output logic [45:0] reject_word,
  input  logic        reject_credit
);

  // Regfile words plus the places of the east FIFO
  localparam logic [5:0] CAPACITY    = 6'(32 + FIFO_CREDITS);
  localparam int         CREDIT_BITS = $clog2(FIFO_CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       stored;
  logic       issue;

  assign stored = write_pointer != read_pointer;

  sram_reject storage (
    .clk           (core_clk),
    .read_enable   (issue),
    .read_address  (read_pointer[4:0]),
    .read_data     (reject_word),
    .write_enable  (push_valid),
    .write_address (write_pointer[4:0]),
    .write_data    ({push_flow, push_handle, push_slot, push_cause})
  );

  // ---------------------------------------------------------------------------
  // FIFO credits and read
  // ---------------------------------------------------------------------------

  // A returned credit is registered here before it counts, because it comes
  // from the east edge. The registered credit may be spent in the cycle it
  // arrives, which closes the loop in four edges, one per FIFO place.
  logic                   credit_q;
  logic [CREDIT_BITS-1:0] credits;

  assign issue = stored && (credits != '0 || credit_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      credit_q      <= 1'b0;
      credits       <= CREDIT_BITS'(FIFO_CREDITS);
      reject_valid  <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      credit_q <= reject_credit;
      if (credit_q && !issue) begin
        credits <= credits + 1'b1;
      end else if (issue && !credit_q) begin
        credits <= credits - 1'b1;
      end
      reject_valid <= issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // A reject leaves the count when its credit is registered here. Until
  // then its FIFO place is still owed, which also keeps a push from
  // meeting a read of the same word.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= '0;
      space <= CAPACITY;
    end else if (push_valid && !credit_q) begin
      count <= count + 6'd1;
      space <= space - 6'd1;
    end else if (credit_q && !push_valid) begin
      count <= count - 6'd1;
      space <= space + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst_n && push_valid) begin
      assert (space != '0);
    end
  end

endmodule
