// ----------------------------------------------------------------------------
// tsm_slice_front.sv : slice front end, flit to corrected queue entry
// ----------------------------------------------------------------------------
module tsm_slice_front
  import tsm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        slice_id,

  // Ingress from the slice input register
  input  logic                              in_valid,
  input  logic [FLIT_W-1:0]                 in_flit,
  output logic                              in_ready,

  // Time broadcast and configuration
  input  logic [TIME_W-1:0]                 bcast_time,
  input  logic [TIME_W-1:0]                 bcast_horizon,
  input  logic                              bcast_horizon_valid,
  input  logic                              bcast_pulse,
  input  logic [1:0]                        bcast_epoch,
  input  logic                              bcast_load,
  input  logic [RATE_W-1:0]                 nominal_rate,
  input  logic [SHIFT_W-1:0]                gain_shift,
  input  logic [PERIOD_W-1:0]               sync_period,

  // Entry to the cluster queues
  output logic                              entry_valid,
  output logic [2:0]                        entry_cluster,
  output logic [PKT_W-1:0]                  entry_pkt,
  output logic [CLUSTERS-1:0][TIME_W-1:0]   last_time,
  output logic [CLUSTERS-1:0]               started,
  input  logic [CLUSTERS-1:0]               cluster_ready,

  // Register bus
  input  logic [REG_ADDR_W-1:0]             reg_addr,
  // A write of any value clears a counter, so the write data is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              reg_write,
  input  logic                              reg_read,
  output logic [31:0]                       reg_rdata,

  // Interrupt events
  output logic                              evt_corrected,
  output logic                              evt_reserved,
  output logic                              evt_lost,
  output logic                              evt_clamp,
  output logic                              evt_discarded,

  output logic                              front_idle,

  // Clock gate override for scan
  input  logic                              test_mode
);

  localparam int PRODUCT_W = RATE_W + DELTA_W;
  localparam int CHECK_W   = FLIT_W - FLIT_CHECK_LSB;
  localparam int FIELD_W   = FLIT_CHECK_LSB - PAYLOAD_W;

  // Decode stage
  logic [CHECK_W-1:0]          in_syndrome;
  logic                        head_valid;
  logic [FLIT_CHECK_LSB-1:0]   head_data;
  logic [CHECK_W-1:0]          head_syndrome;
  logic                        skid_empty;
  logic [FIELD_W-1:0]          dec_fields;
  logic [1:0]                  dec_kind;
  logic [2:0]                  dec_cluster;
  logic [CLUSTERS-1:0]         dec_select;
  logic [DELTA_W-1:0]          dec_delta;
  logic [4:0]                  dec_field_fix;
  logic [CLUSTERS-1:0]         marker_ahead;
  logic [CLUSTERS-1:0]         marker_later;
  logic [CLUSTERS-1:0]         packet_blocked;
  logic [5:0]                  guess_blocked;
  logic [5:0]                  guess_select;
  logic                        dec_take;

  // First multiply stage
  logic                        mul1_valid;
  logic [1:0]                  mul1_kind;
  logic [2:0]                  mul1_cluster;
  logic [CLUSTERS-1:0]         mul1_select;
  logic [DELTA_W-1:0]          mul1_delta;
  logic [PAYLOAD_W-1:0]        mul1_payload;
  logic [CHECK_W-1:0]          mul1_syndrome;
  logic [PAYLOAD_W-1:0]        mul1_fixed_payload;
  logic [RATE_W-1:0]           mul1_rate;

  // Second multiply stage
  logic                        mul2_valid;
  logic [1:0]                  mul2_kind;
  logic [2:0]                  mul2_cluster;
  logic [CLUSTERS-1:0]         mul2_select;
  logic [DELTA_W-1:0]          mul2_delta;
  logic [PAYLOAD_W-1:0]        mul2_payload;
  logic                        mul2_corrected;
  logic [PRODUCT_W-1:0]        mul2_product_sum;
  logic [PRODUCT_W-1:0]        mul2_product_carry;

  // Accumulate stage
  logic                        sum_valid;
  logic [1:0]                  sum_kind;
  logic [2:0]                  sum_cluster;
  logic [CLUSTERS-1:0]         sum_select;
  logic [DELTA_W-1:0]          sum_delta;
  logic [PAYLOAD_W-1:0]        sum_payload;
  logic                        sum_corrected;

  logic                        update_busy;
  logic [SLICE_COUNTERS-1:0]   event_pulse;

  // --------------------------------------------------------------------------
  // Skid FIFO and decode
  // --------------------------------------------------------------------------
  tsm_flit_syndrome u_syndrome (
    .flit     (in_flit),
    .syndrome (in_syndrome)
  );

  tsm_skid_fifo u_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (in_valid),
    .in_data      (in_flit[FLIT_CHECK_LSB-1:0]),
    .in_syndrome  (in_syndrome),
    .in_ready     (in_ready),
    .out_valid    (head_valid),
    .out_data     (head_data),
    .out_syndrome (head_syndrome),
    .out_take     (dec_take),
    .empty        (skid_empty)
  );

  // Kind, cluster and delta are corrected here. The payload is needed only at
  // the accumulate stage, so it is corrected in the first multiply stage.
  tsm_flit_decoder #(
    .LSB   (PAYLOAD_W),
    .WIDTH (FIELD_W)
  ) u_field_decoder (
    .data     (head_data[FLIT_CHECK_LSB-1:PAYLOAD_W]),
    .syndrome (head_syndrome),
    .fixed    (dec_fields)
  );

  assign dec_kind      = dec_fields[FLIT_CHECK_LSB-PAYLOAD_W-1:FLIT_KIND_LSB-PAYLOAD_W];
  assign dec_cluster   = dec_fields[FLIT_KIND_LSB-PAYLOAD_W-1:FLIT_CLUSTER_LSB-PAYLOAD_W];
  assign dec_delta     = dec_fields[FLIT_CLUSTER_LSB-PAYLOAD_W-1:0];
  assign dec_field_fix = dec_fields[FIELD_W-1:FLIT_CLUSTER_LSB-PAYLOAD_W] ^ head_data[FLIT_CHECK_LSB-1:FLIT_CLUSTER_LSB];

  assign dec_select = CLUSTERS'(1) << dec_cluster;

  // Rate forwarding hold. A flit waits while a marker of its cluster is
  // ahead of the rate update stage, so that it reads the updated rate at the
  // first multiply stage. Markers take no queue entry and skip the
  // cluster_ready test. The markers in the second multiply and accumulate
  // stages are collected a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_later <= '0;
    end else begin
      marker_later <= ((mul1_valid && mul1_kind == KIND_MARKER) ? mul1_select : '0)
                    | ((mul2_valid && mul2_kind == KIND_MARKER) ? mul2_select : '0);
    end
  end

  assign marker_ahead = marker_later | ((mul1_valid && mul1_kind == KIND_MARKER) ? mul1_select : '0);

  assign packet_blocked = marker_ahead | ~cluster_ready;

  // The hold is first evaluated for the received kind and cluster and for
  // each single flip of those five bits, and the syndrome then picks one.
  // This keeps the cluster lookup out of the path behind the Hamming decode.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [4:0] field;
      field = head_data[FLIT_CHECK_LSB-1:FLIT_CLUSTER_LSB];
      if (k > 0) begin
        field[k-1] = !field[k-1];
      end
      if (field[4:3] == KIND_MARKER) begin
        guess_blocked[k] = marker_ahead[field[2:0]];
      end else begin
        guess_blocked[k] = packet_blocked[field[2:0]];
      end
    end
  end

  assign guess_select = {dec_field_fix, !(|dec_field_fix)};
  assign dec_take     = head_valid & !(|(guess_blocked & guess_select));

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul1_valid <= 1'b0;
      mul2_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      mul1_valid <= dec_take;
      mul2_valid <= mul1_valid;
      sum_valid  <= mul2_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul1_kind      <= dec_kind;
    mul1_cluster   <= dec_cluster;
    mul1_select    <= dec_select;
    mul1_delta     <= dec_delta;
    mul1_payload   <= head_data[PAYLOAD_W-1:0];
    mul1_syndrome  <= head_syndrome;

    mul2_kind      <= mul1_kind;
    mul2_cluster   <= mul1_cluster;
    mul2_select    <= mul1_select;
    mul2_delta     <= mul1_delta;
    mul2_payload   <= mul1_fixed_payload;
    mul2_corrected <= |mul1_syndrome;

    sum_kind       <= mul2_kind;
    sum_cluster    <= mul2_cluster;
    sum_select     <= mul2_select;
    sum_delta      <= mul2_delta;
    sum_payload    <= mul2_payload;
    sum_corrected  <= mul2_corrected;
  end

  // --------------------------------------------------------------------------
  // Payload correction
  // --------------------------------------------------------------------------
  tsm_flit_decoder #(
    .LSB   (0),
    .WIDTH (PAYLOAD_W)
  ) u_payload_decoder (
    .data     (mul1_payload),
    .syndrome (mul1_syndrome),
    .fixed    (mul1_fixed_payload)
  );

  // --------------------------------------------------------------------------
  // Rate multiply
  // --------------------------------------------------------------------------
  tsm_rate_multiplier u_multiplier (
    .clk       (clk),
    .rate      (mul1_rate),
    .delta     (mul1_delta),
    .sum_row   (mul2_product_sum),
    .carry_row (mul2_product_carry)
  );

  // --------------------------------------------------------------------------
  // Accumulate, markers and entry format
  // --------------------------------------------------------------------------
  tsm_time_corrector u_corrector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .slice_id            (slice_id),
    .bcast_time          (bcast_time),
    .bcast_horizon       (bcast_horizon),
    .bcast_horizon_valid (bcast_horizon_valid),
    .bcast_pulse         (bcast_pulse),
    .bcast_epoch         (bcast_epoch),
    .bcast_load          (bcast_load),
    .nominal_rate        (nominal_rate),
    .gain_shift          (gain_shift),
    .sync_period         (sync_period),
    .rate_valid          (mul1_valid),
    .rate_select         (mul1_select),
    .decode_cluster      (dec_cluster),
    .rate                (mul1_rate),
    .read_valid          (mul2_valid),
    .read_cluster        (mul2_cluster),
    .read_select         (mul2_select),
    .read_delta          (mul2_delta),
    .read_epoch          (mul2_payload[33:32]),
    .read_sample         (mul2_payload[COUNT_W-1:0]),
    .product_sum         (mul2_product_sum),
    .product_carry       (mul2_product_carry),
    .flit_valid          (sum_valid),
    .flit_kind           (sum_kind),
    .flit_cluster        (sum_cluster),
    .flit_select         (sum_select),
    .flit_delta          (sum_delta),
    .flit_payload        (sum_payload),
    .flit_corrected      (sum_corrected),
    .entry_valid         (entry_valid),
    .entry_cluster       (entry_cluster),
    .entry_pkt           (entry_pkt),
    .last_time           (last_time),
    .started             (started),
    .event_pulse         (event_pulse),
    .update_busy         (update_busy)
  );

  // --------------------------------------------------------------------------
  // Counters and events
  // --------------------------------------------------------------------------
  tsm_slice_counters u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (slice_id),
    .event_pulse (event_pulse),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_rdata   (reg_rdata)
  );

  assign evt_corrected = event_pulse[CNT_CORRECTED];
  assign evt_reserved  = event_pulse[CNT_RESERVED];
  assign evt_lost      = event_pulse[CNT_LOST];
  assign evt_clamp     = event_pulse[CNT_CLAMP];
  assign evt_discarded = event_pulse[CNT_DISCARDED];

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  assign front_idle = skid_empty & !in_valid & !mul1_valid & !mul2_valid & !sum_valid & !update_busy & !entry_valid;

endmodule
