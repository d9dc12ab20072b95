// -----------------------------------------------------------------------------
// west_port.sv  Dispatch request and response port registers
// -----------------------------------------------------------------------------
module west_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic             disp_req_valid,
  output logic             disp_req_ready,
  input  logic [5:0]       disp_req_thread,

  output logic             disp_rsp_valid,
  output logic [12:0]      disp_rsp_flow,
  output logic [19:0]      disp_rsp_handle,
  output logic [2:0]       disp_rsp_class,
  output logic [5:0]       disp_rsp_thread,

  output logic             p1_valid,
  output logic [5:0]       p1_thread,
  input  logic             req_credit,

  input  logic             confirm_valid,
  input  logic [5:0]       confirm_thread,
  input  logic [2:0]       confirm_class,

  input  logic [1:0]       p7_valid,
  input  logic [1:0][12:0] p7_flow,
  input  logic [1:0][19:0] p7_handle
);

  // Request queue depth
  localparam int CREDITS = 64;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // ---------------------------------------------------------------------------
  // P1 request register
  // ---------------------------------------------------------------------------

  // The port register and the ready flag see the reset pin directly, so
  // the port is quiet from the first edge of a reset. The credit count uses
  // the handshake without the pin. A credit lost at that edge is restored
  // by the core reset two edges later.
  logic handshake;
  logic transfer;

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
  // Request credits
  // ---------------------------------------------------------------------------

  // Both counts are prepared ahead, so the credit pulse and the handshake
  // only steer a select into the flops.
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
    end else if (req_credit && !handshake) begin
      credits <= credits_up;
    end else if (handshake && !req_credit) begin
      credits <= credits_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      disp_req_ready <= 1'b0;
    end else begin
      disp_req_ready <= req_credit || (handshake ? ready_taken : ready_idle);
    end
  end

  // ---------------------------------------------------------------------------
  // W confirm register
  // ---------------------------------------------------------------------------

  logic       w_valid;
  logic [5:0] w_thread;
  logic [2:0] w_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= confirm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (confirm_valid) begin
      w_thread <= confirm_thread;
      w_class  <= confirm_class;
    end
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------

  // A squashed pop still reaches P7 but has no confirm, so W alone decides.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      disp_rsp_valid <= 1'b0;
    end else begin
      disp_rsp_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      disp_rsp_flow   <= ({13{p7_valid[0]}} & p7_flow[0]) | ({13{p7_valid[1]}} & p7_flow[1]);
      disp_rsp_handle <= ({20{p7_valid[0]}} & p7_handle[0]) | ({20{p7_valid[1]}} & p7_handle[1]);
      disp_rsp_class  <= w_class;
      disp_rsp_thread <= w_thread;
    end
  end

endmodule
