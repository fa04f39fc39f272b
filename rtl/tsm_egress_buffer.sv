// ----------------------------------------------------------------------------
// tsm_egress_buffer.sv : egress FIFO with bypass and output stage
// ----------------------------------------------------------------------------
module tsm_egress_buffer
  import tsm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Release stream from the merger
  input  logic                 rel_valid,
  input  logic [PKT_W-1:0]     rel_pkt,
  output logic                 rel_credit,

  // Egress pins
  output logic                 egr_valid,
  output logic [PKT_W-1:0]     egr_pkt,
  input  logic                 egr_ready,

  output logic                 empty
);

  localparam int RF_DEPTH    = 128;
  localparam int RF_ADDR_W   = 7;
  localparam int STAGE_DEPTH = 2;

  // Input register
  logic                 in_valid_q;
  logic [PKT_W-1:0]     in_pkt_q;

  // Register file
  logic [RF_ADDR_W-1:0] rf_write_ptr_q;
  logic [RF_ADDR_W-1:0] rf_read_ptr_q;
  logic [RF_ADDR_W:0]   rf_count_q;
  logic                 rf_empty;
  logic                 rf_write;
  logic                 rf_read;
  logic                 rf_data_valid_q;
  logic [PKT_W-1:0]     rf_read_data;

  // Staging FIFO between the register file and the output register
  logic [PKT_W-1:0]     stage_pkt_q [STAGE_DEPTH];
  logic                 stage_write_ptr_q;
  logic                 stage_read_ptr_q;
  logic [1:0]           stage_count_q;

  logic [2:0]           held;
  logic                 bypass;
  logic                 arrive;
  logic [PKT_W-1:0]     arrive_pkt;
  logic                 head_valid;
  logic [PKT_W-1:0]     head_pkt;
  logic                 out_load;
  logic                 pop;

  // ==========================================================================
  // Input register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_valid) begin
      in_pkt_q <= rel_pkt;
    end
  end

  // ==========================================================================
  // Routing and read decisions
  // ==========================================================================
  // held counts the packets in the output register and the staging FIFO.
  // The output register, the staging FIFO and a read in flight hold at most
  // three packets. Reads and bypass are decided from registered state only,
  // assuming no packet leaves this cycle, so that egr_ready reaches nothing
  // but the output stage.
  assign held     = {2'b0, egr_valid} + {1'b0, stage_count_q};
  assign rf_empty = rf_count_q == '0;
  assign bypass   = in_valid_q & rf_empty & ~rf_data_valid_q & (held != 3'd3);
  assign rf_write = in_valid_q & ~bypass;
  assign rf_read  = ~rf_empty & (held + {2'b0, rf_data_valid_q} <= 3'd2);

  // ==========================================================================
  // Register file, bits 63:0 and 127:64
  // ==========================================================================
  tsm_regfile_128x64 u_rf_low (
    .clk           (clk),
    .write         (rf_write),
    .write_address (rf_write_ptr_q),
    .write_data    (in_pkt_q[63:0]),
    .read          (rf_read),
    .read_address  (rf_read_ptr_q),
    .read_data     (rf_read_data[63:0])
  );

  tsm_regfile_128x64 u_rf_high (
    .clk           (clk),
    .write         (rf_write),
    .write_address (rf_write_ptr_q),
    .write_data    (in_pkt_q[127:64]),
    .read          (rf_read),
    .read_address  (rf_read_ptr_q),
    .read_data     (rf_read_data[127:64])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_write_ptr_q  <= '0;
      rf_read_ptr_q   <= '0;
      rf_count_q      <= '0;
      rf_data_valid_q <= 1'b0;
    end else begin
      rf_write_ptr_q  <= rf_write_ptr_q + RF_ADDR_W'(rf_write);
      rf_read_ptr_q   <= rf_read_ptr_q + RF_ADDR_W'(rf_read);
      rf_count_q      <= rf_count_q + (RF_ADDR_W + 1)'(rf_write) - (RF_ADDR_W + 1)'(rf_read);
      rf_data_valid_q <= rf_read;
    end
  end

  // ==========================================================================
  // Staging FIFO and output register
  // ==========================================================================
  // Every arriving packet is written into the staging FIFO, also when the
  // output register takes it at once, so that the staging write enables do
  // not depend on egr_ready.
  assign arrive     = rf_data_valid_q | bypass;
  assign arrive_pkt = rf_data_valid_q ? rf_read_data : in_pkt_q;
  assign head_valid = (stage_count_q != 2'd0) | arrive;
  assign head_pkt   = (stage_count_q != 2'd0) ? stage_pkt_q[stage_read_ptr_q] : arrive_pkt;
  assign out_load   = ~egr_valid | egr_ready;
  assign pop        = out_load & head_valid;

  always_ff @(posedge clk) begin
    if (arrive) begin
      stage_pkt_q[stage_write_ptr_q] <= arrive_pkt;
    end
    if (pop) begin
      egr_pkt <= head_pkt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_ptr_q <= 1'b0;
      stage_read_ptr_q  <= 1'b0;
      stage_count_q     <= 2'd0;
      egr_valid         <= 1'b0;
      rel_credit        <= 1'b0;
    end else begin
      stage_write_ptr_q <= stage_write_ptr_q ^ arrive;
      stage_read_ptr_q  <= stage_read_ptr_q ^ pop;
      stage_count_q     <= stage_count_q + 2'(arrive) - 2'(pop);
      egr_valid         <= head_valid | (egr_valid & ~egr_ready);
      rel_credit        <= egr_valid & egr_ready;
    end
  end

  assign empty = ~in_valid_q & rf_empty & ~rf_data_valid_q & (held == 3'd0);

  // ==========================================================================
  // Assertions
  // ==========================================================================
  rf_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    rf_count_q <= (RF_ADDR_W + 1)'(RF_DEPTH));

  stage_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !arrive || stage_count_q < 2'(STAGE_DEPTH));

endmodule
