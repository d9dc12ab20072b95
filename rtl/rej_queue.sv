// -----------------------------------------------------------------------------
// rej_queue.sv  Reject FIFO with the east output register
// -----------------------------------------------------------------------------

module rej_queue (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        push_valid,
  input  logic [12:0] push_flow,
  input  logic [19:0] push_handle,
  input  logic [10:0] push_slot,
  input  logic [1:0]  push_cause,
  output logic [5:0]  space,
  output logic [5:0]  count,
  output logic        rej_valid,
  input  logic        rej_ready,
  output logic [12:0] rej_flow,
  output logic [19:0] rej_handle,
  output logic [10:0] rej_slot,
  output logic [1:0]  rej_cause
);

  // Regfile words plus the output register. The skid register is not
  // counted, which keeps a write from meeting a read of the same word.
  localparam logic [5:0] CAPACITY = 6'd33;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        stored;
  logic        issue;
  logic [45:0] read_word;

  assign stored = write_pointer != read_pointer;

  sram_reject storage (
    .clk           (core_clk),
    .read_enable   (issue),
    .read_address  (read_pointer[4:0]),
    .read_data     (read_word),
    .write_enable  (push_valid),
    .write_address (write_pointer[4:0]),
    .write_data    ({push_flow, push_handle, push_slot, push_cause})
  );

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  logic        reading;
  logic        skid_valid;
  logic [45:0] skid_word;
  logic [45:0] out_word;
  logic        take;
  logic        load_out;
  logic        load_skid;

  assign take      = rej_valid && rej_ready;
  assign load_out  = !rej_valid || take;
  assign load_skid = reading && (skid_valid || !load_out);

  // Read ahead
  // A word is read only if the output register or the skid can take it in
  // the next cycle. rej_ready enters the read enable, which costs two gates
  // after the pin but lets the queue drain one word a cycle.
  assign issue = stored && (!rej_valid || !(skid_valid || reading) || rej_ready);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      reading       <= 1'b0;
      rej_valid     <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      reading <= issue;
      if (load_out) begin
        rej_valid  <= skid_valid || reading;
        skid_valid <= skid_valid && reading;
      end else begin
        skid_valid <= skid_valid || reading;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_out && (skid_valid || reading)) begin
      out_word <= skid_valid ? skid_word : read_word;
    end
    if (load_skid) begin
      skid_word <= read_word;
    end
  end

  assign {rej_flow, rej_handle, rej_slot, rej_cause} = out_word;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= '0;
      space <= CAPACITY;
    end else if (push_valid && !take) begin
      count <= count + 6'd1;
      space <= space - 6'd1;
    end else if (take && !push_valid) begin
      count <= count - 6'd1;
      space <= space + 6'd1;
    end
  end

endmodule
