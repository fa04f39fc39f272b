// ----------------------------------------------------------------------------
// tsm_apb_slave.sv : APB4 slave and interrupt output, pclk side
// ----------------------------------------------------------------------------
module tsm_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,

  // APB4 pins
  input  logic [11:2] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Request to the trace domain
  output logic        req,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr,
  input  logic        trace_active,

  // Interrupt
  input  logic        irq_level,
  output logic        irq
);

  logic ack_sync;
  logic trace_active_sync;
  logic irq_sync;
  logic running_q;
  logic access;
  logic issue;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  // The synchronizers have no reset. They show the true level of the trace
  // domain in the first cycle after presetn is released, so that a stale
  // acknowledge is never taken for a new one and irq recovers at once. The
  // irq output flop is the one that presetn clears.
  tsm_sync2 u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  tsm_sync2 u_trace_active_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (trace_active),
    .q     (trace_active_sync)
  );

  tsm_sync2 u_irq_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (irq_level),
    .q     (irq_sync)
  );

  // ==========================================================================
  // Access control
  // ==========================================================================
  // A new access is taken in its setup phase, or in its access phase when it
  // began while presetn was asserted. The request is raised only after the
  // trace side has dropped the acknowledge of the previous one. running_q
  // keeps the payload registers still during presetn, because the trace side
  // may still be taking the payload of an abandoned request.
  assign access = apb_sel & ~apb_ready & ~req & running_q;
  assign issue  = access & trace_active_sync & ~ack_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      running_q  <= 1'b0;
      req        <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
      irq        <= 1'b0;
    end else begin
      running_q  <= 1'b1;
      irq        <= irq_sync;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;

      if (access && !trace_active_sync) begin
        apb_ready  <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata  <= '0;
      end else if (issue) begin
        req <= 1'b1;
      end else if (req && !trace_active_sync) begin
        req        <= 1'b0;
        apb_ready  <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata  <= '0;
      end else if (req && ack_sync) begin
        req        <= 1'b0;
        apb_ready  <= 1'b1;
        apb_slverr <= ack_slverr;
        apb_rdata  <= ack_rdata;
      end
    end
  end

  // Request payload, held while the request is high
  always_ff @(posedge pclk) begin
    if (issue) begin
      req_addr  <= apb_addr[11:2];
      req_write <= apb_write;
      req_wdata <= apb_wdata;
      req_strb  <= apb_strb;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  ready_in_access_phase : assert property (@(posedge pclk) disable iff (!rst_n)
    !apb_ready || (apb_sel && apb_enable));

endmodule
