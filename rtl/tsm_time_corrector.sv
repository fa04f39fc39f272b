// ----------------------------------------------------------------------------
// tsm_time_corrector.sv : per-cluster drift correction and entry format
// ----------------------------------------------------------------------------
module tsm_time_corrector
  import tsm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        slice_id,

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

  // Rate for the first multiply stage
  input  logic [2:0]                        rate_cluster,
  output logic [RATE_W-1:0]                 rate,

  // Accumulate stage
  input  logic                              flit_valid,
  input  logic [1:0]                        flit_kind,
  input  logic [2:0]                        flit_cluster,
  input  logic [CLUSTERS-1:0]               flit_select,
  input  logic [DELTA_W-1:0]                flit_delta,
  input  logic [PAYLOAD_W-1:0]              flit_payload,
  input  logic                              flit_corrected,
  input  logic [RATE_W+DELTA_W-1:0]         flit_product,

  // Entry and cluster state
  output logic                              entry_valid,
  output logic [2:0]                        entry_cluster,
  output logic [PKT_W-1:0]                  entry_pkt,
  output logic [CLUSTERS-1:0][TIME_W-1:0]   last_time,
  output logic [CLUSTERS-1:0]               started,

  output logic [SLICE_COUNTERS-1:0]         event_pulse,
  output logic                              update_busy
);

  localparam int TRIM_W     = PERIOD_W + FRAC_W;
  localparam int RATE_SUM_W = ((TRIM_W > RATE_W + 1) ? TRIM_W : RATE_W + 1) + 1;

  localparam logic [FRAC_W-1:0] FRAC_ONES = '1;

  // 3:2 compressor, so that a difference against a sum of two terms takes a
  // single carry chain. The free bit of the carry row holds a + b + c + 1.
  function automatic logic [2*ACC_W-1:0] compress(
    input logic [ACC_W-1:0] a,
    input logic [ACC_W-1:0] b,
    input logic [ACC_W-1:0] c
  );
    logic [ACC_W-1:0] half_sum;
    logic [ACC_W-2:0] half_carry;
    half_sum   = a ^ b ^ c;
    half_carry = (a[ACC_W-2:0] & b[ACC_W-2:0]) | ((a[ACC_W-2:0] | b[ACC_W-2:0]) & c[ACC_W-2:0]);
    return {half_sum, half_carry, 1'b1};
  endfunction

  // Sign of a + b. Only the carry into the top bit is formed, by a prefix
  // tree of log depth, because generic adder mapping turned this single
  // output into a serial chain.
  function automatic logic sum_sign(
    input logic [2*ACC_W-1:0] rows
  );
    logic [ACC_W-1:0] a;
    logic [ACC_W-1:0] b;
    logic [ACC_W-2:0] generate_bits;
    logic [ACC_W-2:0] propagate_bits;
    a              = rows[2*ACC_W-1:ACC_W];
    b              = rows[ACC_W-1:0];
    generate_bits  = a[ACC_W-2:0] & b[ACC_W-2:0];
    propagate_bits = a[ACC_W-2:0] | b[ACC_W-2:0];
    for (int span = 1; span < ACC_W - 1; span = span * 2) begin
      for (int i = ACC_W - 2; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return a[ACC_W-1] ^ b[ACC_W-1] ^ generate_bits[ACC_W-2];
  endfunction

  // Per-cluster state
  logic [CLUSTERS-1:0][ACC_W-1:0]     accumulator;
  logic [CLUSTERS-1:0][RATE_W-1:0]    cluster_rate;
  logic [CLUSTERS-1:0][COUNT_W-1:0]   local_count;
  logic [CLUSTERS-1:0]                synced;

  // Pulse table
  logic [3:0][TIME_W-1:0]             pulse_time;
  logic [3:0]                         pulse_valid;

  // Accumulate stage
  logic [ACC_W-1:0]                   acc_now;
  logic [TIME_W-1:0]                  last_now;
  logic [COUNT_W-1:0]                 count_now;
  logic                               started_now;
  logic                               synced_now;
  logic                               is_marker;
  logic [ACC_W-1:0]                   product;
  logic [ACC_W-1:0]                   acc_sum;
  logic [TIME_W-1:0]                  raw_time;
  logic [2*ACC_W-1:0]                 raw_minus_last;
  logic [2*ACC_W-1:0]                 raw_minus_horizon;
  logic [TIME_W-1:0]                  last_minus_horizon;
  logic                               raw_before_last;
  logic                               raw_before_horizon;
  logic                               last_before_horizon;
  logic [TIME_W-1:0]                  later_time;
  logic [TIME_W-1:0]                  packet_time;
  logic                               clamp_hit;
  logic                               late;
  logic [1:0]                         epoch;
  logic [TIME_W-1:0]                  pulse;
  logic                               pulse_hit;
  logic [COUNT_W-1:0]                 sample;
  logic [COUNT_W-1:0]                 count_next;
  logic                               count_match;
  logic [2*ACC_W-1:0]                 phase_rows;
  // The fraction bits of the phase difference only carry into its integer part
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACC_W-1:0]                   phase_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TIME_W-1:0]                  phase_error;
  logic                               resync;
  logic                               lost;
  logic                               decide;
  logic                               use_pulse;
  logic [ACC_W-1:0]                   acc_value;
  logic [COUNT_W-1:0]                 count_value;
  logic                               last_write;
  logic [TIME_W-1:0]                  last_value;

  // Rate update stage
  logic                               update_valid;
  logic [CLUSTERS-1:0]                update_select;
  logic                               update_decide;
  logic                               update_stale;
  logic                               update_lost;
  logic [TIME_W-1:0]                  update_error;
  logic                               error_far;
  logic [TIME_W-1:0]                  update_pulse;
  logic [TIME_W-1:0]                  update_time;
  logic [PERIOD_W-1:0]                half_period;
  logic signed [PERIOD_W:0]           error_wide;
  logic signed [PERIOD_W:0]           half_wide;
  logic                               error_large;
  logic                               accept;
  logic                               reject;
  logic [RATE_W-1:0]                  rate_now;
  logic signed [TRIM_W-1:0]           trim_base;
  logic signed [TRIM_W-1:0]           trim;
  logic signed [RATE_SUM_W-1:0]       rate_sum;
  logic                               rate_low;
  logic                               rate_high;
  logic [RATE_W-1:0]                  new_rate;

  // Aging
  logic [2:0]                         scan;
  logic [TIME_W-1:0]                  age_limit;
  logic [TIME_W-1:0]                  scan_last;
  logic [TIME_W-1:0]                  scan_distance;
  logic                               scan_busy;
  logic                               age;

  logic [SLICE_COUNTERS-1:0]          event_next;

  // --------------------------------------------------------------------------
  // Rate read for the multiplier
  // --------------------------------------------------------------------------
  assign rate = cluster_rate[rate_cluster];

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------
  // State of the flit's cluster, selected by a registered one-hot
  always_comb begin
    acc_now     = '0;
    last_now    = '0;
    count_now   = '0;
    started_now = 1'b0;
    synced_now  = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      acc_now     = acc_now | (accumulator[c] & {ACC_W{flit_select[c]}});
      last_now    = last_now | (last_time[c] & {TIME_W{flit_select[c]}});
      count_now   = count_now | (local_count[c] & {COUNT_W{flit_select[c]}});
      started_now = started_now | (started[c] & flit_select[c]);
      synced_now  = synced_now | (synced[c] & flit_select[c]);
    end
  end

  assign is_marker = flit_kind == KIND_MARKER;

  // Accumulator add
  assign product  = ACC_W'(flit_product);
  assign acc_sum  = acc_now + product;
  assign raw_time = acc_sum[ACC_W-1:FRAC_W];

  // Clamp and horizon tests, in parallel with the add. The full 70-bit
  // difference acc + R * delta - {t, 0} has the sign of raw - t, because the
  // fraction only adds to it.
  assign raw_minus_last      = compress(acc_now, product, {~last_now, FRAC_ONES});
  assign raw_minus_horizon   = compress(acc_now, product, {~bcast_horizon, FRAC_ONES});
  assign last_minus_horizon  = last_now - bcast_horizon;
  assign raw_before_last     = sum_sign(raw_minus_last);
  assign raw_before_horizon  = sum_sign(raw_minus_horizon);
  assign last_before_horizon = last_minus_horizon[TIME_W-1];

  // Packet time. A starting flit takes the time base itself, which is never
  // before the horizon.
  assign later_time  = raw_before_last ? last_now : raw_time;
  assign packet_time = started_now ? later_time : bcast_time;
  assign clamp_hit   = started_now & raw_before_last;
  assign late        = bcast_horizon_valid & started_now & (raw_before_last ? last_before_horizon : raw_before_horizon);

  // Marker sample and pulse
  assign epoch       = flit_payload[33:32];
  assign pulse       = pulse_time[epoch];
  assign pulse_hit   = pulse_valid[epoch];
  assign sample      = flit_payload[COUNT_W-1:0];
  assign count_next  = (started_now ? count_now : '0) + COUNT_W'(flit_delta);
  assign count_match = count_next == sample;

  // Phase error p - m, also beside the add. The integer part of
  // {p, all ones} - (acc + R * delta) is exactly p - m.
  assign phase_rows  = compress({pulse, FRAC_ONES}, ~acc_now, ~product);
  assign phase_wide  = phase_rows[2*ACC_W-1:ACC_W] + phase_rows[ACC_W-1:0] + 1'b1;
  assign phase_error = phase_wide[ACC_W-1:FRAC_W];

  // Marker cases. A start counts as not synced. The choice between a
  // discard for a large error and an accepted marker waits for the rate
  // update stage, which also writes that marker's accumulator and last time.
  assign resync    = pulse_hit & !(started_now & synced_now);
  assign lost      = pulse_hit & started_now & synced_now & !count_match;
  assign decide    = pulse_hit & started_now & synced_now & count_match;
  assign use_pulse = is_marker & (resync | lost);

  // Values written for the flit's cluster
  always_comb begin
    if (use_pulse) begin
      acc_value = {pulse, FRAC_W'(0)};
    end else if (started_now) begin
      acc_value = acc_sum;
    end else begin
      acc_value = {bcast_time, FRAC_W'(0)};
    end
  end

  assign count_value = use_pulse ? sample : count_next;

  // A start sets the last time to the start time, so that a stale value from
  // before a load never holds the cluster's time back.
  assign last_write = !started_now | !is_marker | (!pulse_hit & synced_now);

  always_comb begin
    if (started_now) begin
      last_value = later_time;
    end else if (is_marker && pulse_hit) begin
      last_value = pulse;
    end else begin
      last_value = bcast_time;
    end
  end

  // --------------------------------------------------------------------------
  // Entry
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= flit_valid & !is_marker;
    end
  end

  always_ff @(posedge clk) begin
    entry_cluster <= flit_cluster;
    entry_pkt     <= {packet_time, slice_id, flit_cluster, flit_kind[0], late, flit_corrected, flit_payload};
  end

  // --------------------------------------------------------------------------
  // Rate update stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= flit_valid & is_marker;
    end
  end

  always_ff @(posedge clk) begin
    update_select  <= flit_select;
    update_decide  <= decide;
    update_stale   <= !pulse_hit;
    update_lost    <= lost;
    update_error   <= phase_error;
    update_pulse   <= pulse;
    update_time    <= later_time;
  end

  // An error outside the signed range of PERIOD_W bits is at least half of
  // any sync period, so the magnitude test and the trim need only those bits.
  assign error_far   = !((&update_error[TIME_W-1:PERIOD_W-1]) | !(|update_error[TIME_W-1:PERIOD_W-1]));
  assign half_period = sync_period >> 1;
  assign error_wide  = {update_error[PERIOD_W-1], update_error[PERIOD_W-1:0]};
  assign half_wide   = (PERIOD_W + 1)'(half_period);
  assign error_large = error_far | (error_wide >= half_wide) | (error_wide <= -half_wide);
  assign accept      = update_valid & update_decide & !error_large;
  assign reject      = update_valid & update_decide & error_large;

  always_comb begin
    rate_now = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      rate_now = rate_now | (cluster_rate[c] & {RATE_W{update_select[c]}});
    end
  end

  assign trim_base = {update_error[PERIOD_W-1:0], FRAC_W'(0)};
  assign trim      = trim_base >>> gain_shift;
  assign rate_sum  = $signed({(RATE_SUM_W - RATE_W)'(0), rate_now}) + RATE_SUM_W'(trim);

  // Saturation from the sign and the bits above the rate, without a compare
  assign rate_low  = rate_sum[RATE_SUM_W-1];
  assign rate_high = !rate_sum[RATE_SUM_W-1] & (|rate_sum[RATE_SUM_W-2:RATE_W]);

  always_comb begin
    if (rate_low) begin
      new_rate = '0;
    end else if (rate_high) begin
      new_rate = '1;
    end else begin
      new_rate = rate_sum[RATE_W-1:0];
    end
  end

  assign update_busy = update_valid;

  // --------------------------------------------------------------------------
  // Aging scan
  // --------------------------------------------------------------------------
  // A cluster in the accumulate or rate update stage is skipped, because its
  // state is being written by the flit.
  assign age_limit     = {bcast_time[TIME_W-1:TIME_W-2] - 2'd1, bcast_time[TIME_W-3:0]};
  assign scan_last     = last_time[scan];
  assign scan_distance = scan_last - age_limit;
  assign scan_busy     = (flit_valid & flit_select[scan]) | (update_valid & update_select[scan]);
  assign age           = scan_distance[TIME_W-1] & !scan_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
    end else begin
      scan <= scan + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Cluster state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (flit_valid && flit_select[c]) begin
        accumulator[c] <= acc_value;
        local_count[c] <= count_value;
      end else if (accept && update_select[c]) begin
        accumulator[c] <= {update_pulse, FRAC_W'(0)};
      end

      if (!started[c]) begin
        cluster_rate[c] <= nominal_rate;
      end else if (accept && update_select[c]) begin
        cluster_rate[c] <= new_rate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_time <= '0;
      started   <= '0;
      synced    <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        if (flit_valid && flit_select[c] && last_write) begin
          last_time[c] <= last_value;
        end else if (accept && update_select[c]) begin
          last_time[c] <= update_time;
        end else if (age && scan == 3'(c)) begin
          last_time[c] <= age_limit;
        end

        if (bcast_load) begin
          started[c] <= 1'b0;
        end else if (flit_valid && flit_select[c]) begin
          started[c] <= 1'b1;
        end

        if (bcast_load) begin
          synced[c] <= 1'b0;
        end else if (flit_valid && flit_select[c] && is_marker && resync) begin
          synced[c] <= 1'b1;
        end else if ((reject && update_select[c]) || (age && scan == 3'(c))) begin
          synced[c] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pulse table
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (bcast_pulse) begin
      pulse_time[bcast_epoch] <= bcast_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_valid <= '0;
    end else if (bcast_load) begin
      pulse_valid <= '0;
    end else if (bcast_pulse) begin
      pulse_valid[bcast_epoch] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always_comb begin
    event_next                = '0;
    event_next[CNT_CORRECTED] = flit_valid & flit_corrected;
    event_next[CNT_RESERVED]  = flit_valid & (flit_kind == KIND_RESERVED);
    event_next[CNT_CLAMP]     = flit_valid & !is_marker & clamp_hit;
    event_next[CNT_BEYOND]    = flit_valid & !is_marker & late;
    event_next[CNT_LOST]      = update_valid & update_lost;
    event_next[CNT_DISCARDED] = update_valid & (update_stale | reject);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= event_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  select_matches_cluster : assert property (@(posedge clk) disable iff (!rst_n)
    !flit_valid || (flit_select == (CLUSTERS'(1) << flit_cluster)));

  marker_state_private : assert property (@(posedge clk) disable iff (!rst_n)
    !(flit_valid && update_valid && (|(flit_select & update_select))));

endmodule
