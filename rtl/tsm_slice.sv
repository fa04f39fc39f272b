// ----------------------------------------------------------------------------
// tsm_slice.sv : slice partition, one ingress link of eight clusters
// ----------------------------------------------------------------------------
module tsm_slice
  import tsm_pkg::*;
(
  input  logic                 trace_clk,
  input  logic                 trace_rst_n,
  input  logic [1:0]           slice_id,

  // Ingress link
  input  logic                 ing_valid,
  input  logic [FLIT_W-1:0]    ing_flit,
  output logic                 ing_ready,

  // Candidate stream to the merger
  output logic                 cand_valid,
  output logic [PKT_W-1:0]     cand_pkt,
  output logic [TIME_W-1:0]    cand_bound,
  output logic                 cand_bound_valid,
  input  logic                 cand_credit,

  // Time broadcast
  input  logic [TIME_W-1:0]    bcast_time,
  input  logic [TIME_W-1:0]    bcast_horizon,
  input  logic                 bcast_horizon_valid,
  input  logic                 bcast_pulse,
  input  logic [1:0]           bcast_epoch,
  input  logic                 bcast_load,

  // Register bus
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]          reg_wdata,
  input  logic                 reg_write,
  input  logic                 reg_read,
  output logic [31:0]          reg_rdata,
  input  logic [RATE_W-1:0]    reg_nominal_rate,
  input  logic [SHIFT_W-1:0]   reg_gain_shift,
  input  logic [PERIOD_W-1:0]  reg_sync_period,
  output logic                 reg_idle,

  // Interrupt events
  output logic                 evt_corrected,
  output logic                 evt_reserved,
  output logic                 evt_lost,
  output logic                 evt_clamp,
  output logic                 evt_discarded,

  // Scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // ==========================================================================
  // Reset input register
  // ==========================================================================
  // The reset port is registered like every other port, so that it reaches
  // the partition's flops from one driver placed by the tool.
  logic rst_n;

  always_ff @(posedge trace_clk) begin
    rst_n <= trace_rst_n;
  end

  // Port registers
  logic                              in_valid_q;
  logic [FLIT_W-1:0]                 in_flit_q;
  logic [1:0]                        slice_id_q;
  logic                              cand_credit_q;
  logic [TIME_W-1:0]                 bcast_time_q;
  logic [TIME_W-1:0]                 bcast_horizon_q;
  logic                              bcast_horizon_valid_q;
  logic                              bcast_pulse_q;
  logic [1:0]                        bcast_epoch_q;
  logic                              bcast_load_q;
  logic [REG_ADDR_W-1:0]             reg_addr_q;
  logic [31:0]                       reg_wdata_q;
  logic                              reg_write_q;
  logic                              reg_read_q;
  logic [RATE_W-1:0]                 nominal_rate_q;
  logic [SHIFT_W-1:0]                gain_shift_q;
  logic [PERIOD_W-1:0]               sync_period_q;

  // Front
  logic                              entry_valid;
  logic [2:0]                        entry_cluster;
  logic [PKT_W-1:0]                  entry_pkt;
  logic [CLUSTERS-1:0][TIME_W-1:0]   last_time;
  logic [CLUSTERS-1:0]               started;
  logic [CLUSTERS-1:0]               cluster_ready;
  logic [31:0]                       front_rdata;
  logic                              front_corrected;
  logic                              front_reserved;
  logic                              front_lost;
  logic                              front_clamp;
  logic                              front_discarded;
  logic                              front_idle;

  // Queues and order select
  logic [CLUSTERS-1:0]               head_valid;
  logic [CLUSTERS-1:0][PKT_W-1:0]    head_pkt;
  logic [CLUSTERS-1:0]               next_valid;
  logic [CLUSTERS-1:0][TIME_W-1:0]   next_time;
  logic [CLUSTERS-1:0]               refill_pending;
  logic [TIME_W-1:0]                 refill_time;
  logic [CLUSTERS-1:0]               pop;
  logic                              queues_empty;

  // SRAM banks
  logic [1:0]                        bank_enable;
  logic [1:0]                        bank_write;
  logic [1:0][7:0]                   bank_address;
  logic [1:0][PKT_W-1:0]             bank_write_data;
  logic [1:0][PKT_W-1:0]             bank_read_data;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      in_valid_q            <= 1'b0;
      cand_credit_q         <= 1'b0;
      bcast_horizon_valid_q <= 1'b0;
      bcast_pulse_q         <= 1'b0;
      bcast_load_q          <= 1'b0;
      reg_write_q           <= 1'b0;
      reg_read_q            <= 1'b0;
    end else begin
      in_valid_q            <= ing_valid;
      cand_credit_q         <= cand_credit;
      bcast_horizon_valid_q <= bcast_horizon_valid;
      bcast_pulse_q         <= bcast_pulse;
      bcast_load_q          <= bcast_load;
      reg_write_q           <= reg_write;
      reg_read_q            <= reg_read;
    end
  end

  // These load every cycle, so reset leaves them holding their source's value
  always_ff @(posedge trace_clk) begin
    in_flit_q       <= ing_flit;
    slice_id_q      <= slice_id;
    bcast_time_q    <= bcast_time;
    bcast_horizon_q <= bcast_horizon;
    bcast_epoch_q   <= bcast_epoch;
    reg_addr_q      <= reg_addr;
    reg_wdata_q     <= reg_wdata;
    nominal_rate_q  <= reg_nominal_rate;
    gain_shift_q    <= reg_gain_shift;
    sync_period_q   <= reg_sync_period;
  end

  // --------------------------------------------------------------------------
  // Front
  // --------------------------------------------------------------------------
  tsm_slice_front u_front (
    .clk                 (trace_clk),
    .rst_n               (rst_n),
    .slice_id            (slice_id_q),
    .in_valid            (in_valid_q),
    .in_flit             (in_flit_q),
    .in_ready            (ing_ready),
    .bcast_time          (bcast_time_q),
    .bcast_horizon       (bcast_horizon_q),
    .bcast_horizon_valid (bcast_horizon_valid_q),
    .bcast_pulse         (bcast_pulse_q),
    .bcast_epoch         (bcast_epoch_q),
    .bcast_load          (bcast_load_q),
    .nominal_rate        (nominal_rate_q),
    .gain_shift          (gain_shift_q),
    .sync_period         (sync_period_q),
    .entry_valid         (entry_valid),
    .entry_cluster       (entry_cluster),
    .entry_pkt           (entry_pkt),
    .last_time           (last_time),
    .started             (started),
    .cluster_ready       (cluster_ready),
    .reg_addr            (reg_addr_q),
    .reg_wdata           (reg_wdata_q),
    .reg_write           (reg_write_q),
    .reg_read            (reg_read_q),
    .reg_rdata           (front_rdata),
    .evt_corrected       (front_corrected),
    .evt_reserved        (front_reserved),
    .evt_lost            (front_lost),
    .evt_clamp           (front_clamp),
    .evt_discarded       (front_discarded),
    .front_idle          (front_idle),
    .test_mode           (test_mode)
  );

  // --------------------------------------------------------------------------
  // Cluster queues
  // --------------------------------------------------------------------------
  tsm_cluster_queues u_queues (
    .clk             (trace_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .entry_valid     (entry_valid),
    .entry_cluster   (entry_cluster),
    .entry_pkt       (entry_pkt),
    .cluster_ready   (cluster_ready),
    .head_valid      (head_valid),
    .head_pkt        (head_pkt),
    .next_valid      (next_valid),
    .next_time       (next_time),
    .refill_pending  (refill_pending),
    .refill_time     (refill_time),
    .pop             (pop),
    .queues_empty    (queues_empty),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  // Bank b is SRAM 2b for bits 63:0 and SRAM 2b+1 for bits 127:64
  tsm_sram_256x64 u_sram0 (
    .clk        (trace_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][63:0]),
    .read_data  (bank_read_data[0][63:0])
  );

  tsm_sram_256x64 u_sram1 (
    .clk        (trace_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][127:64]),
    .read_data  (bank_read_data[0][127:64])
  );

  tsm_sram_256x64 u_sram2 (
    .clk        (trace_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][63:0]),
    .read_data  (bank_read_data[1][63:0])
  );

  tsm_sram_256x64 u_sram3 (
    .clk        (trace_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][127:64]),
    .read_data  (bank_read_data[1][127:64])
  );

  // --------------------------------------------------------------------------
  // Order select and candidate stream
  // --------------------------------------------------------------------------
  tsm_order_select u_select (
    .clk              (trace_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .head_valid       (head_valid),
    .head_pkt         (head_pkt),
    .next_valid       (next_valid),
    .next_time        (next_time),
    .refill_pending   (refill_pending),
    .refill_time      (refill_time),
    .pop              (pop),
    .entry_valid      (entry_valid),
    .entry_cluster    (entry_cluster),
    .entry_time       (entry_pkt[PKT_W-1:PKT_TIME_LSB]),
    .last_time        (last_time),
    .started          (started),
    .horizon          (bcast_horizon_q),
    .horizon_valid    (bcast_horizon_valid_q),
    .credit_return    (cand_credit_q),
    .cand_valid       (cand_valid),
    .cand_pkt         (cand_pkt),
    .cand_bound       (cand_bound),
    .cand_bound_valid (cand_bound_valid)
  );

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      reg_rdata     <= '0;
      reg_idle      <= 1'b1;
      evt_corrected <= 1'b0;
      evt_reserved  <= 1'b0;
      evt_lost      <= 1'b0;
      evt_clamp     <= 1'b0;
      evt_discarded <= 1'b0;
    end else begin
      reg_rdata     <= front_rdata;
      reg_idle      <= front_idle & !entry_valid & queues_empty & !cand_valid;
      evt_corrected <= front_corrected;
      evt_reserved  <= front_reserved;
      evt_lost      <= front_lost;
      evt_clamp     <= front_clamp;
      evt_discarded <= front_discarded;
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Scan insertion connects scan_en and scan_in
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in};
  assign scan_out      = '0;

endmodule
