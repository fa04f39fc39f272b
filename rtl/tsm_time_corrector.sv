// ----------------------------------------------------------------------------
// tsm_time_corrector.sv : per-cluster drift correction and entry format
// ----------------------------------------------------------------------------
module tsm_time_corrector
  import tsm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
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

  // Rate and early state read in the first multiply stage
  input  logic                              rate_valid,
  input  logic [CLUSTERS-1:0]               rate_select,
  output logic [RATE_W-1:0]                 rate,

  // State read in the second multiply stage
  input  logic                              read_valid,
  input  logic [CLUSTERS-1:0]               read_select,
  input  logic [DELTA_W-1:0]                read_delta,
  input  logic [1:0]                        read_epoch,
  input  logic [COUNT_W-1:0]                read_sample,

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

  localparam int TRIM_W = PERIOD_W + FRAC_W;
  localparam int LOW_W  = RATE_W + DELTA_W;
  localparam int HIGH_W = ACC_W - LOW_W;
  localparam int SPAN_W = ACC_W - 32;

  localparam logic [FRAC_W-1:0] FRAC_ONES = '1;

  // 3:2 compressor, so that a sum of three terms takes a single carry chain.
  // The free bit of the carry row holds a + b + c + 1.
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

  // a + b + carry_in == 0 and == all ones, without a carry chain. Each bit
  // must match the carry that the bit below produces when the lower bits
  // already match. Only bit 0 sees the carry in, so both results are formed
  // for each carry in and the late carry picks one.
  function automatic logic [3:0] sum_is_uniform(
    input logic [SPAN_W-1:0] a,
    input logic [SPAN_W-1:0] b
  );
    logic [SPAN_W-1:0] zero_miss;
    logic [SPAN_W-1:0] ones_miss;
    logic              zeros_above;
    logic              ones_above;
    zero_miss   = a ^ b ^ {a[SPAN_W-2:0] | b[SPAN_W-2:0], 1'b0};
    ones_miss   = ~(a ^ b ^ {a[SPAN_W-2:0] & b[SPAN_W-2:0], 1'b0});
    zeros_above = !(|zero_miss[SPAN_W-1:1]);
    ones_above  = !(|ones_miss[SPAN_W-1:1]);
    // {zeros with carry 0, ones with carry 0, zeros with carry 1, ones with carry 1}
    return {zeros_above & !zero_miss[0], ones_above & !ones_miss[0],
            zeros_above & zero_miss[0], ones_above & ones_miss[0]};
  endfunction

  // Per-cluster state
  logic [CLUSTERS-1:0][ACC_W-1:0]     accumulator;
  logic [CLUSTERS-1:0][RATE_W-1:0]    cluster_rate;
  logic [CLUSTERS-1:0][COUNT_W-1:0]   local_count;
  logic [CLUSTERS-1:0]                synced;

  // Pulse table
  logic [3:0][TIME_W-1:0]             pulse_time;
  logic [3:0]                         pulse_valid;

  // Early state read, first multiply stage
  logic                               early_hit_flit;
  logic                               early_hit_age;
  logic [ACC_W-1:0]                   early_acc_read;
  logic [TIME_W-1:0]                  early_last_read;
  logic [ACC_W-1:0]                   early_acc;
  logic [TIME_W-1:0]                  early_last;

  // State read, second multiply stage
  logic                               read_hit_flit;
  logic                               read_hit_age;
  logic [COUNT_W-1:0]                 count_read;
  logic                               started_read;
  logic                               synced_read;
  logic [TIME_W-1:0]                  gap_read;
  logic [TIME_W-1:0]                  gap_aged;
  logic                               pulse_write;

  // Accumulate stage
  logic [ACC_W-1:0]                   acc_now;
  logic [TIME_W-1:0]                  last_now;
  logic [TIME_W-1:0]                  gap_now;
  logic [COUNT_W-1:0]                 count_now;
  logic [COUNT_W-1:0]                 target_now;
  logic                               started_now;
  logic                               synced_now;
  logic [TIME_W-1:0]                  pulse_now;
  logic                               pulse_hit_now;
  logic                               is_marker;
  logic [LOW_W-1:0]                   product;
  logic [LOW_W:0]                     acc_low;
  logic [HIGH_W-1:0]                  acc_high;
  logic [ACC_W-1:0]                   acc_sum;
  logic [TIME_W-1:0]                  raw_time;
  logic [LOW_W:0]                     gap_low;
  logic [TIME_W-LOW_W+FRAC_W-1:0]     gap_high;
  logic [TIME_W-1:0]                  gap_next;
  logic [TIME_W-1:0]                  horizon_gap;
  logic [LOW_W:0]                     horizon_low;
  logic [TIME_W-1:0]                  last_minus_horizon;
  logic                               raw_before_last;
  logic                               raw_before_horizon;
  logic                               last_before_horizon;
  logic [TIME_W-1:0]                  later_time;
  logic [TIME_W-1:0]                  packet_time;
  logic                               clamp_hit;
  logic                               late;
  logic [COUNT_W-1:0]                 sample;
  logic [COUNT_W-1:0]                 count_next;
  logic                               count_match;
  logic [2*ACC_W-1:0]                 phase_rows;
  logic [ACC_W-1:0]                   phase_sum_row;
  logic [ACC_W-1:0]                   phase_carry_row;
  // The fraction bits of the phase difference only carry into its integer part
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]                        phase_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                         phase_uniform;
  logic [PERIOD_W-1:0]                phase_error;
  logic                               phase_far;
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
  logic [PERIOD_W-1:0]                update_error;
  logic                               update_far;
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
  logic [TRIM_W-1:0]                  trim;
  logic [RATE_W:0]                    rate_low_sum;
  logic                               rate_carry;
  logic                               trim_high_negative;
  logic                               trim_high_ones;
  logic                               trim_high_zero;
  logic                               rate_low;
  logic                               rate_high;
  logic [RATE_W-1:0]                  new_rate;

  // Aging
  logic [2:0]                         scan;
  logic [2:0]                         scan_next;
  logic [TIME_W-1:0]                  scan_last;
  logic [TIME_W-1:0]                  age_limit;
  logic [TIME_W-1:0]                  scan_distance;
  logic                               scan_busy;
  logic                               age;

  logic [SLICE_COUNTERS-1:0]          event_next;

  // --------------------------------------------------------------------------
  // Rate and early state read, first multiply stage
  // --------------------------------------------------------------------------
  // Accumulator and last time are read two stages ahead, so that their
  // difference can be formed in the second multiply stage. The flit in the
  // accumulate stage and the aging scan may write the same cluster in this
  // cycle, so their values are forwarded. The rate update stage never holds
  // a marker of this cluster, because markers hold the flits behind them.
  always_comb begin
    rate            = '0;
    early_acc_read  = '0;
    early_last_read = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      rate            = rate | (cluster_rate[c] & {RATE_W{rate_select[c]}});
      early_acc_read  = early_acc_read | (accumulator[c] & {ACC_W{rate_select[c]}});
      early_last_read = early_last_read | (last_time[c] & {TIME_W{rate_select[c]}});
    end
  end

  assign early_hit_flit = flit_valid & (|(flit_select & rate_select));
  assign early_hit_age  = age & rate_select[scan];

  always_ff @(posedge clk) begin
    early_acc <= early_hit_flit ? acc_value : early_acc_read;
    if (early_hit_flit && last_write) begin
      early_last <= last_value;
    end else if (early_hit_age) begin
      early_last <= age_limit;
    end else begin
      early_last <= early_last_read;
    end
  end

  // --------------------------------------------------------------------------
  // State read, second multiply stage
  // --------------------------------------------------------------------------
  always_comb begin
    count_read   = '0;
    started_read = 1'b0;
    synced_read  = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      count_read   = count_read | (local_count[c] & {COUNT_W{read_select[c]}});
      started_read = started_read | (started[c] & read_select[c]);
      synced_read  = synced_read | (synced[c] & read_select[c]);
    end
  end

  assign read_hit_flit = flit_valid & (|(flit_select & read_select));
  assign read_hit_age  = age & read_select[scan];

  // Integer part of the accumulator minus the last time, for the clamp test
  assign gap_read = early_acc[ACC_W-1:FRAC_W] - early_last;
  assign gap_aged = early_acc[ACC_W-1:FRAC_W] - age_limit;

  // A pulse in this cycle writes the entry that the accumulate stage reads
  assign pulse_write = bcast_pulse & (bcast_epoch == read_epoch);

  always_ff @(posedge clk) begin
    acc_now     <= read_hit_flit ? acc_value : early_acc;
    started_now <= !bcast_load & (read_hit_flit | started_read);
    synced_now  <= !bcast_load & ((read_hit_flit & is_marker & resync) | (!read_hit_age & synced_read));
    target_now  <= read_sample - COUNT_W'(read_delta);

    if (bcast_load) begin
      count_now <= '0;
    end else if (read_hit_flit) begin
      count_now <= count_value;
    end else begin
      count_now <= started_read ? count_read : '0;
    end

    if (read_hit_flit && last_write) begin
      last_now <= last_value;
    end else if (read_hit_age) begin
      last_now <= age_limit;
    end else begin
      last_now <= early_last;
    end

    if (read_hit_flit) begin
      gap_now <= gap_next;
    end else if (read_hit_age) begin
      gap_now <= gap_aged;
    end else begin
      gap_now <= gap_read;
    end

    pulse_now     <= pulse_write ? bcast_time : pulse_time[read_epoch];
    pulse_hit_now <= !bcast_load & (pulse_write | pulse_valid[read_epoch]);
  end

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------
  assign is_marker = flit_kind == KIND_MARKER;
  assign product   = flit_product;

  // Accumulator add. The product covers the low bits only, so the high bits
  // take an increment chosen by the carry.
  assign acc_low  = {1'b0, acc_now[LOW_W-1:0]} + {1'b0, product};
  assign acc_high = acc_low[LOW_W] ? acc_now[ACC_W-1:LOW_W] + 1'b1 : acc_now[ACC_W-1:LOW_W];
  assign acc_sum  = {acc_high, acc_low[LOW_W-1:0]};
  assign raw_time = acc_sum[ACC_W-1:FRAC_W];

  // Clamp test. raw - last is the registered gap plus an addend below
  // 2^(LOW_W - FRAC_W) + 1, so its sign needs only the low carry and the
  // all-ones test of the gap bits above it.
  assign gap_low         = {1'b0, gap_now[LOW_W-FRAC_W-1:0], acc_now[FRAC_W-1:0]} + {1'b0, product};
  assign raw_before_last = gap_now[TIME_W-1] ^ (gap_low[LOW_W] & (&gap_now[TIME_W-2:LOW_W-FRAC_W]));
  assign gap_high        = gap_low[LOW_W] ? gap_now[TIME_W-1:LOW_W-FRAC_W] + 1'b1 : gap_now[TIME_W-1:LOW_W-FRAC_W];

  // Gap left for the next flit of the cluster: zero unless the time is clamped
  assign gap_next = (started_now & raw_before_last) ? {gap_high, gap_low[LOW_W-1:FRAC_W]} : '0;

  // Horizon test, the same way
  assign horizon_gap         = acc_now[ACC_W-1:FRAC_W] - bcast_horizon;
  assign horizon_low         = {1'b0, horizon_gap[LOW_W-FRAC_W-1:0], acc_now[FRAC_W-1:0]} + {1'b0, product};
  assign raw_before_horizon  = horizon_gap[TIME_W-1] ^ (horizon_low[LOW_W] & (&horizon_gap[TIME_W-2:LOW_W-FRAC_W]));
  assign last_minus_horizon  = last_now - bcast_horizon;
  assign last_before_horizon = last_minus_horizon[TIME_W-1];

  // Packet time. A starting flit takes the time base itself, which is never
  // before the horizon.
  assign later_time  = raw_before_last ? last_now : raw_time;
  assign packet_time = started_now ? later_time : bcast_time;
  assign clamp_hit   = started_now & raw_before_last;
  assign late        = bcast_horizon_valid & started_now & (raw_before_last ? last_before_horizon : raw_before_horizon);

  // Marker count
  assign sample      = flit_payload[COUNT_W-1:0];
  assign count_next  = count_now + COUNT_W'(flit_delta);
  assign count_match = count_now == target_now;

  // Phase error p - m. The integer part of {p, all ones} - (acc + R * delta)
  // is exactly p - m. Only its low PERIOD_W bits are kept, with a flag for a
  // value outside their signed range, which is found without the full add.
  assign phase_rows      = compress({pulse_now, FRAC_ONES}, ~acc_now, ~ACC_W'(product));
  assign phase_sum_row   = phase_rows[2*ACC_W-1:ACC_W];
  assign phase_carry_row = phase_rows[ACC_W-1:0];
  assign phase_low       = {1'b0, phase_sum_row[31:0]} + {1'b0, phase_carry_row[31:0]} + 33'd1;
  assign phase_uniform   = sum_is_uniform(phase_sum_row[ACC_W-1:32], phase_carry_row[ACC_W-1:32]);
  assign phase_error     = {phase_sum_row[32] ^ phase_carry_row[32] ^ phase_low[32], phase_low[31:FRAC_W]};
  assign phase_far       = phase_low[32] ? !(phase_uniform[1] | phase_uniform[0]) : !(phase_uniform[3] | phase_uniform[2]);

  // Marker cases. A start counts as not synced. The choice between a
  // discard for a large error and an accepted marker waits for the rate
  // update stage, which also writes that marker's accumulator and last time.
  assign resync    = pulse_hit_now & !(started_now & synced_now);
  assign lost      = pulse_hit_now & started_now & synced_now & !count_match;
  assign decide    = pulse_hit_now & started_now & synced_now & count_match;
  assign use_pulse = is_marker & (resync | lost);

  // Values written for the flit's cluster
  always_comb begin
    if (use_pulse) begin
      acc_value = {pulse_now, FRAC_W'(0)};
    end else if (started_now) begin
      acc_value = acc_sum;
    end else begin
      acc_value = {bcast_time, FRAC_W'(0)};
    end
  end

  assign count_value = use_pulse ? sample : count_next;

  // A start sets the last time to the start time, so that a stale value from
  // before a load never holds the cluster's time back.
  assign last_write = !started_now | !is_marker | (!pulse_hit_now & synced_now);

  always_comb begin
    if (started_now) begin
      last_value = later_time;
    end else if (is_marker && pulse_hit_now) begin
      last_value = pulse_now;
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
    update_stale   <= !pulse_hit_now;
    update_lost    <= lost;
    update_error   <= phase_error;
    update_far     <= phase_far;
    update_pulse   <= pulse_now;
    update_time    <= later_time;
  end

  // An error outside the signed range of PERIOD_W bits is at least half of
  // any sync period, so the magnitude test and the trim need only those bits.
  assign half_period = sync_period >> 1;
  assign error_wide  = {update_error[PERIOD_W-1], update_error[PERIOD_W-1:0]};
  assign half_wide   = (PERIOD_W + 1)'(half_period);
  assign error_large = update_far | (error_wide >= half_wide) | (error_wide <= -half_wide);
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

  // Saturated R + trim. The trim bits above the rate are known early, so the
  // range test waits only for the carry out of the low add.
  assign rate_low_sum       = {1'b0, rate_now} + {1'b0, trim[RATE_W-1:0]};
  assign rate_carry         = rate_low_sum[RATE_W];
  assign trim_high_negative = trim[TRIM_W-1];
  assign trim_high_ones     = &trim[TRIM_W-1:RATE_W];
  assign trim_high_zero     = !(|trim[TRIM_W-1:RATE_W]);
  assign rate_low           = (trim_high_negative & !trim_high_ones) | (trim_high_ones & !rate_carry);
  assign rate_high          = (!trim_high_negative & !trim_high_zero) | (trim_high_zero & rate_carry);

  always_comb begin
    if (rate_low) begin
      new_rate = '0;
    end else if (rate_high) begin
      new_rate = '1;
    end else begin
      new_rate = rate_low_sum[RATE_W-1:0];
    end
  end

  assign update_busy = update_valid;

  // --------------------------------------------------------------------------
  // Aging scan
  // --------------------------------------------------------------------------
  // A cluster in the accumulate or rate update stage is skipped, because its
  // state is being written by the flit. The last time of the next cluster in
  // turn is registered a cycle ahead, with this cycle's writes forwarded, so
  // that the test starts from a register.
  assign scan_next     = scan + 1'b1;
  assign age_limit     = {bcast_time[TIME_W-1:TIME_W-2] - 2'd1, bcast_time[TIME_W-3:0]};
  assign scan_distance = scan_last - age_limit;
  assign scan_busy     = (flit_valid & flit_select[scan]) | (update_valid & update_select[scan]);
  assign age           = scan_distance[TIME_W-1] & !scan_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
    end else begin
      scan <= scan_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid && flit_select[scan_next] && last_write) begin
      scan_last <= last_value;
    end else if (accept && update_select[scan_next]) begin
      scan_last <= update_time;
    end else begin
      scan_last <= last_time[scan_next];
    end
  end

  // --------------------------------------------------------------------------
  // Cluster state
  // --------------------------------------------------------------------------
  // Accumulator, count, last time and rate load rarely, so each group of each
  // cluster has its own clock gate in place of a hold multiplexer.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic                flit_write;
    logic                update_write;
    logic                age_write;
    logic                acc_clk;
    logic                count_clk;
    logic                last_clk;
    logic                rate_clk;
    logic [ACC_W-1:0]    acc_q;
    logic [COUNT_W-1:0]  count_q;
    logic [TIME_W-1:0]   last_q;
    logic [RATE_W-1:0]   rate_q;

    assign flit_write   = flit_valid & flit_select[c];
    assign update_write = accept & update_select[c];
    assign age_write    = age & (scan == 3'(c));

    tsm_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (flit_write | update_write),
      .test_mode (test_mode),
      .gated_clk (acc_clk)
    );

    tsm_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (flit_write),
      .test_mode (test_mode),
      .gated_clk (count_clk)
    );

    tsm_clock_gate u_last_gate (
      .clk       (clk),
      .enable    (!rst_n | (flit_write & last_write) | update_write | age_write),
      .test_mode (test_mode),
      .gated_clk (last_clk)
    );

    tsm_clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (!started[c] | update_write),
      .test_mode (test_mode),
      .gated_clk (rate_clk)
    );

    always_ff @(posedge acc_clk) begin
      if (flit_write) begin
        acc_q <= acc_value;
      end else begin
        acc_q <= {update_pulse, FRAC_W'(0)};
      end
    end

    always_ff @(posedge count_clk) begin
      count_q <= count_value;
    end

    always_ff @(posedge last_clk) begin
      if (!rst_n) begin
        last_q <= '0;
      end else if (flit_write && last_write) begin
        last_q <= last_value;
      end else if (update_write) begin
        last_q <= update_time;
      end else begin
        last_q <= age_limit;
      end
    end

    always_ff @(posedge rate_clk) begin
      if (!started[c]) begin
        rate_q <= nominal_rate;
      end else begin
        rate_q <= new_rate;
      end
    end

    assign accumulator[c]  = acc_q;
    assign local_count[c]  = count_q;
    assign last_time[c]    = last_q;
    assign cluster_rate[c] = rate_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      synced  <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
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
  for (genvar e = 0; e < 4; e++) begin : g_pulse
    logic               pulse_clk;
    logic [TIME_W-1:0]  time_q;

    tsm_clock_gate u_pulse_gate (
      .clk       (clk),
      .enable    (bcast_pulse && bcast_epoch == 2'(e)),
      .test_mode (test_mode),
      .gated_clk (pulse_clk)
    );

    always_ff @(posedge pulse_clk) begin
      time_q <= bcast_time;
    end

    assign pulse_time[e] = time_q;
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

  read_not_in_update : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && update_valid && (|(read_select & update_select))));

  read_not_behind_marker : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && flit_valid && is_marker && (|(read_select & flit_select))));

  early_not_in_update : assert property (@(posedge clk) disable iff (!rst_n)
    !(rate_valid && update_valid && (|(rate_select & update_select))));

  early_not_behind_marker : assert property (@(posedge clk) disable iff (!rst_n)
    !(rate_valid && early_hit_flit && is_marker));

endmodule
