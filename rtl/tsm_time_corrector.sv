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
  input  logic [2:0]                        decode_cluster,
  output logic [RATE_W-1:0]                 rate,

  // Accumulator add and state read in the second multiply stage
  input  logic                              read_valid,
  input  logic [2:0]                        read_cluster,
  input  logic [CLUSTERS-1:0]               read_select,
  input  logic [DELTA_W-1:0]                read_delta,
  input  logic [1:0]                        read_epoch,
  input  logic [COUNT_W-1:0]                read_sample,
  input  logic [RATE_W+DELTA_W-1:0]         product_sum,
  input  logic [RATE_W+DELTA_W-1:0]         product_carry,

  // Accumulate stage
  input  logic                              flit_valid,
  input  logic [1:0]                        flit_kind,
  input  logic [2:0]                        flit_cluster,
  input  logic [CLUSTERS-1:0]               flit_select,
  input  logic [DELTA_W-1:0]                flit_delta,
  input  logic [PAYLOAD_W-1:0]              flit_payload,
  input  logic                              flit_corrected,

  // Entry and cluster state
  output logic                              entry_valid,
  output logic [2:0]                        entry_cluster,
  output logic [PKT_W-1:0]                  entry_pkt,
  output logic [CLUSTERS-1:0][TIME_W-1:0]   last_time,
  output logic [CLUSTERS-1:0]               started,

  output logic [SLICE_COUNTERS-1:0]         event_pulse,
  output logic                              update_busy
);

  localparam int TRIM_W  = PERIOD_W + FRAC_W;
  localparam int LOW_W   = RATE_W + DELTA_W;
  localparam int HIGH_W  = ACC_W - LOW_W;
  localparam int GROUP_W = (HIGH_W - 1) / 3;
  localparam int THIRD_W    = TIME_W / 3;
  localparam int HALF_LOW_W = LOW_W / 2;
  localparam int CARRY_W    = LOW_W / 3;
  localparam int SPAN_W  = TIME_W - PERIOD_W + 1;

  // a before b, the sign of the 48-bit difference, from the borrow into its
  // top bit. Each upper third is compared with both borrows in, and the
  // borrow from below picks one. Comparisons are used in place of a wide
  // subtraction, which synthesis maps as a separate block without the
  // timing of the path around it.
  function automatic logic is_before(
    input logic [TIME_W-1:0] a,
    input logic [TIME_W-1:0] b
  );
    logic middle_borrow;
    logic top_borrow;
    middle_borrow = (a[THIRD_W-1:0] < b[THIRD_W-1:0]) ? (a[2*THIRD_W-1:THIRD_W] <= b[2*THIRD_W-1:THIRD_W])
                                                     : (a[2*THIRD_W-1:THIRD_W] < b[2*THIRD_W-1:THIRD_W]);
    top_borrow    = middle_borrow ? (a[TIME_W-2:2*THIRD_W] <= b[TIME_W-2:2*THIRD_W])
                                  : (a[TIME_W-2:2*THIRD_W] < b[TIME_W-2:2*THIRD_W]);
    return a[TIME_W-1] ^ b[TIME_W-1] ^ top_borrow;
  endfunction

  // a + b of two rows below the top bit, split in halves. The upper half is
  // added with both carries in, and the carry out of the lower half picks
  // one. a - ~b is a + b + 1 written as a single two-input operator.
  function automatic logic [LOW_W-1:0] add_rows(
    input logic [LOW_W-1:0] a,
    input logic [LOW_W-1:0] b
  );
    logic [HALF_LOW_W-1:0]        low_sum;
    logic [LOW_W-HALF_LOW_W-1:0]  high_plain;
    logic [LOW_W-HALF_LOW_W-1:0]  high_plus;
    low_sum    = a[HALF_LOW_W-1:0] + b[HALF_LOW_W-1:0];
    high_plain = a[LOW_W-1:HALF_LOW_W] + b[LOW_W-1:HALF_LOW_W];
    high_plus  = a[LOW_W-1:HALF_LOW_W] - ~b[LOW_W-1:HALF_LOW_W];
    return {(~b[HALF_LOW_W-1:0] < a[HALF_LOW_W-1:0]) ? high_plus : high_plain, low_sum};
  endfunction

  // Carry out of a + b, which is the comparison ~b < a. Each upper third is
  // compared with both carries in, and the carry from below picks one.
  function automatic logic carry_out(
    input logic [LOW_W-1:0] a,
    input logic [LOW_W-1:0] b
  );
    logic [LOW_W-1:0] b_inverse;
    logic             low_carry;
    logic             middle_carry;
    b_inverse    = ~b;
    low_carry    = b_inverse[CARRY_W-1:0] < a[CARRY_W-1:0];
    middle_carry = low_carry ? (b_inverse[2*CARRY_W-1:CARRY_W] <= a[2*CARRY_W-1:CARRY_W])
                             : (b_inverse[2*CARRY_W-1:CARRY_W] < a[2*CARRY_W-1:CARRY_W]);
    return middle_carry ? (b_inverse[LOW_W-1:2*CARRY_W] <= a[LOW_W-1:2*CARRY_W])
                        : (b_inverse[LOW_W-1:2*CARRY_W] < a[LOW_W-1:2*CARRY_W]);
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

  // All-ones flags of the three groups below the top bit of the high part
  function automatic logic [2:0] group_ones(
    input logic [3*GROUP_W-1:0] value
  );
    return {&value[3*GROUP_W-1:2*GROUP_W], &value[2*GROUP_W-1:GROUP_W], &value[GROUP_W-1:0]};
  endfunction

  // High part plus one. Each group adds the carry of the groups below it,
  // taken from their all-ones flags, so no carry runs across the whole part.
  function automatic logic [HIGH_W-1:0] step_up(
    input logic [HIGH_W-1:0] value,
    input logic [2:0]        ones
  );
    logic [GROUP_W-1:0] low_group;
    logic [GROUP_W-1:0] middle_group;
    logic [GROUP_W-1:0] upper_group;
    low_group    = value[GROUP_W-1:0] + 1'b1;
    middle_group = value[2*GROUP_W-1:GROUP_W] + GROUP_W'(ones[0]);
    upper_group  = value[3*GROUP_W-1:2*GROUP_W] + GROUP_W'(ones[0] & ones[1]);
    return {value[HIGH_W-1:3*GROUP_W] ^ {(HIGH_W - 3 * GROUP_W){&ones}}, upper_group, middle_group, low_group};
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
  logic                               early_hit_write;
  logic                               rate_hit_write;
  logic                               rate_hit_next;
  logic                               read_hit_next;
  logic                               started_next;
  logic                               base_from_sum;
  logic                               base_from_time;
  logic                               base_from_read;
  logic [CLUSTERS-1:0]                rate_open;
  logic [ACC_W-1:0]                   early_acc_read;
  logic [TIME_W-1:0]                  early_last_read;
  logic [ACC_W-1:0]                   early_acc;
  logic [TIME_W-1:0]                  early_last;

  // Accumulator add and state read, second multiply stage
  logic                               read_hit_flit;
  logic                               read_hit_age;
  logic [ACC_W-1:0]                   acc_base;
  logic [LOW_W-1:0]                   low_half_sum;
  logic [LOW_W:0]                     low_half_carry;
  logic [LOW_W-1:0]                   low_sum;
  logic                               low_carry;
  logic [ACC_W-1:0]                   acc_sum;
  logic [COUNT_W-1:0]                 count_read;
  logic                               started_read;
  logic                               synced_read;
  logic                               pulse_write;

  // Accumulate stage
  logic [ACC_W-1:0]                   acc_now;
  logic [TIME_W-1:0]                  last_now;
  logic [COUNT_W-1:0]                 count_now;
  logic [COUNT_W-1:0]                 target_now;
  logic                               started_now;
  logic                               synced_now;
  logic [TIME_W-1:0]                  pulse_now;
  logic                               pulse_hit_now;
  logic                               is_marker;
  logic [ACC_W-1:0]                   acc_data;
  logic [TIME_W-1:0]                  raw_time;
  logic                               raw_before_last;
  logic                               raw_before_horizon;
  logic                               last_before_horizon;
  logic [TIME_W-1:0]                  packet_time;
  logic                               clamp_hit;
  logic                               late;
  logic [COUNT_W-1:0]                 sample;
  logic [COUNT_W-1:0]                 count_next;
  logic                               count_match;
  logic [PERIOD_W-1:0]                phase_error;
  logic                               phase_carry;
  logic [3:0]                         phase_uniform;
  logic                               phase_far;
  logic                               resync;
  logic                               lost;
  logic                               decide;
  logic                               use_pulse;
  logic [ACC_W-1:0]                   acc_value;
  logic [COUNT_W-1:0]                 count_value;
  logic                               last_write;
  logic [TIME_W-1:0]                  last_value;
  logic [TIME_W-1:0]                  last_clamped;
  logic [TIME_W-1:0]                  last_write_value;

  // Rate update stage
  logic                               update_valid;
  logic [CLUSTERS-1:0]                update_select;
  logic [2:0]                         update_cluster;
  logic                               update_decide;
  logic                               update_stale;
  logic                               update_lost;
  logic [PERIOD_W-1:0]                update_error;
  logic                               update_far;
  logic [TIME_W-1:0]                  update_pulse;
  logic [TIME_W-1:0]                  update_time;
  logic [TIME_W-1:0]                  update_last;
  logic [PERIOD_W-1:0]                half_period;
  logic signed [PERIOD_W:0]           error_wide;
  logic signed [PERIOD_W:0]           half_wide;
  logic                               error_large;
  logic                               accept;
  logic                               reject;
  logic [TIME_W-1:0]                  update_last_value;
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

  // Write-back of an accepted marker's accumulator and rate
  logic                               write_valid;
  logic                               write_rate_valid;
  logic [CLUSTERS-1:0]                write_select;
  logic [TIME_W-1:0]                  write_pulse;
  logic [RATE_W-1:0]                  write_rate;

  // Aging
  logic [2:0]                         scan;
  logic [2:0]                         scan_next;
  logic [TIME_W-1:0]                  scan_last;
  logic [TIME_W-1:0]                  age_limit;
  logic                               scan_busy;
  logic                               age;
  logic [TIME_W-1:0]                  scan_value;

  logic [SLICE_COUNTERS-1:0]          event_next;

  // --------------------------------------------------------------------------
  // Rate and early state read, first multiply stage
  // --------------------------------------------------------------------------
  // Accumulator and last time are read two stages ahead, so that the next
  // stage can add the accumulator to the product rows. The flit in the
  // accumulate stage, an accepted marker's write-back and the aging scan may
  // write the same cluster in this cycle, so their values are forwarded. The
  // flit ahead is never a marker of this cluster and the rate update stage
  // never holds one, because markers hold the flits behind them.

  // Hits, a cycle ahead. The rate read gets its own select, which leaves
  // out a cluster whose rate is being written back.
  assign rate_hit_next = accept & (|(update_select & started)) & (update_cluster == decode_cluster);
  assign read_hit_next = read_valid & (read_select == rate_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_hit_flit  <= 1'b0;
      early_hit_write <= 1'b0;
      rate_hit_write  <= 1'b0;
      rate_open       <= '0;
      read_hit_flit   <= 1'b0;
      base_from_sum   <= 1'b0;
      base_from_time  <= 1'b0;
      base_from_read  <= 1'b0;
    end else begin
      early_hit_flit  <= read_valid & (read_cluster == decode_cluster);
      early_hit_write <= accept & (update_cluster == decode_cluster);
      rate_hit_write  <= rate_hit_next;
      rate_open       <= rate_hit_next ? '0 : CLUSTERS'(1) << decode_cluster;
      read_hit_flit   <= read_hit_next;
      base_from_sum   <= read_hit_next & started_next;
      base_from_time  <= read_hit_next & !started_next;
      base_from_read  <= !read_hit_next;
    end
  end

  assign early_hit_age = age & rate_select[scan];

  // The written-back rate joins the read as a ninth term
  always_comb begin
    rate            = rate_hit_write ? write_rate : '0;
    early_acc_read  = '0;
    early_last_read = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      rate            = rate | (cluster_rate[c] & {RATE_W{rate_open[c]}});
      early_acc_read  = early_acc_read | (accumulator[c] & {ACC_W{rate_select[c]}});
      early_last_read = early_last_read | (last_time[c] & {TIME_W{rate_select[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (early_hit_flit) begin
      early_acc <= acc_data;
    end else if (early_hit_write) begin
      early_acc <= {write_pulse, FRAC_W'(0)};
    end else begin
      early_acc <= early_acc_read;
    end

    if (early_hit_flit && last_write) begin
      early_last <= last_write_value;
    end else if (early_hit_age) begin
      early_last <= age_limit;
    end else begin
      early_last <= early_last_read;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator add and state read, second multiply stage
  // --------------------------------------------------------------------------
  assign read_hit_age = age & read_select[scan];

  // acc + R * delta. The product rows cover the low bits only, so the high
  // bits take an increment chosen by the carry out of the low add. The base
  // is the accumulator after the flit ahead when that flit is of the same
  // cluster: its sum, or the time base when it starts the cluster.
  always_comb begin
    acc_base = ({ACC_W{base_from_sum}} & acc_now)
             | ({ACC_W{base_from_time}} & {bcast_time, FRAC_W'(0)})
             | ({ACC_W{base_from_read}} & early_acc);
  end
  assign low_half_sum   = acc_base[LOW_W-1:0] ^ product_sum ^ product_carry;
  assign low_half_carry = {(acc_base[LOW_W-1:0] & product_sum) | ((acc_base[LOW_W-1:0] | product_sum) & product_carry), 1'b0};
  assign low_sum        = add_rows(low_half_sum, low_half_carry[LOW_W-1:0]);
  assign low_carry      = low_half_carry[LOW_W] | carry_out(low_half_sum, low_half_carry[LOW_W-1:0]);
  assign acc_sum        = {low_carry ? step_up(acc_base[ACC_W-1:LOW_W], group_ones(acc_base[ACC_W-2:LOW_W]))
                                     : acc_base[ACC_W-1:LOW_W],
                           low_sum};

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

  assign started_next = !bcast_load & (read_hit_flit | started_read);

  // A pulse in this cycle writes the entry that the accumulate stage reads
  assign pulse_write = bcast_pulse & (bcast_epoch == read_epoch);

  always_ff @(posedge clk) begin
    acc_now     <= acc_sum;
    started_now <= started_next;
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
      last_now <= last_write_value;
    end else if (read_hit_age) begin
      last_now <= age_limit;
    end else begin
      last_now <= early_last;
    end

    pulse_now     <= pulse_write ? bcast_time : pulse_time[read_epoch];
    pulse_hit_now <= !bcast_load & (pulse_write | pulse_valid[read_epoch]);
  end

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------
  // acc_now already holds acc + R * delta, so this stage only compares.
  assign is_marker = flit_kind == KIND_MARKER;
  assign raw_time  = acc_now[ACC_W-1:FRAC_W];

  // Accumulator after a data flit, known early so that the flits behind it
  // can take it
  assign acc_data = started_now ? acc_now : {bcast_time, FRAC_W'(0)};

  // Clamp and horizon tests
  assign raw_before_last     = is_before(raw_time, last_now);
  assign raw_before_horizon  = is_before(raw_time, bcast_horizon);
  assign last_before_horizon = is_before(last_now, bcast_horizon);

  // Packet time. A starting flit takes the time base itself, which is never
  // before the horizon.
  assign clamp_hit   = started_now & raw_before_last;
  assign packet_time = last_write_value;
  assign late        = bcast_horizon_valid & started_now & (raw_before_last ? last_before_horizon : raw_before_horizon);

  // Marker count
  assign sample      = flit_payload[COUNT_W-1:0];
  assign count_next  = count_now + COUNT_W'(flit_delta);
  assign count_match = count_now == target_now;

  // Phase error p - m. Only its low PERIOD_W bits are kept, with a flag for a
  // value outside their signed range, which is found without the full
  // subtraction.
  assign phase_error   = pulse_now[PERIOD_W-1:0] - raw_time[PERIOD_W-1:0];
  assign phase_carry   = pulse_now[PERIOD_W-2:0] >= raw_time[PERIOD_W-2:0];
  assign phase_uniform = sum_is_uniform(pulse_now[TIME_W-1:PERIOD_W-1], ~raw_time[TIME_W-1:PERIOD_W-1]);
  assign phase_far     = phase_carry ? !(phase_uniform[1] | phase_uniform[0]) : !(phase_uniform[3] | phase_uniform[2]);

  // Marker cases. A start counts as not synced. The choice between a
  // discard for a large error and an accepted marker waits for the rate
  // update stage, which also writes that marker's accumulator and last time.
  assign resync    = pulse_hit_now & !(started_now & synced_now);
  assign lost      = pulse_hit_now & started_now & synced_now & !count_match;
  assign decide    = pulse_hit_now & started_now & synced_now & count_match;
  assign use_pulse = is_marker & (resync | lost);

  // Values written for the flit's cluster
  assign acc_value   = use_pulse ? {pulse_now, FRAC_W'(0)} : acc_data;
  assign count_value = use_pulse ? sample : count_next;

  // A start sets the last time to the start time, so that a stale value from
  // before a load never holds the cluster's time back. The clamp decides
  // last, so it picks between last_now and the unclamped value at the end.
  assign last_write = !started_now | !is_marker | (!pulse_hit_now & synced_now);

  always_comb begin
    if (started_now) begin
      last_value = raw_time;
    end else if (is_marker && pulse_hit_now) begin
      last_value = pulse_now;
    end else begin
      last_value = bcast_time;
    end
  end

  assign last_clamped     = started_now ? last_now : last_value;
  assign last_write_value = raw_before_last ? last_clamped : last_value;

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
    update_cluster <= flit_cluster;
    update_decide  <= decide;
    update_stale   <= !pulse_hit_now;
    update_lost    <= lost;
    update_error   <= phase_error;
    update_far     <= phase_far;
    update_pulse   <= pulse_now;
    update_time    <= last_write_value;
    update_last    <= last_now;
  end

  // An error outside the signed range of PERIOD_W bits is at least half of
  // any sync period, so the magnitude test and the trim need only those bits.
  assign half_period = sync_period >> 1;
  assign error_wide  = {update_error[PERIOD_W-1], update_error};
  assign half_wide   = (PERIOD_W + 1)'(half_period);
  assign error_large = update_far | (error_wide >= half_wide) | (error_wide <= -half_wide);
  assign accept      = update_valid & update_decide & !error_large;
  assign reject      = update_valid & update_decide & error_large;

  // Last time of a deciding marker's cluster: the marker's time when
  // accepted, else unchanged
  assign update_last_value = accept ? update_time : update_last;

  always_comb begin
    rate_now = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      rate_now = rate_now | (cluster_rate[c] & {RATE_W{update_select[c]}});
    end
  end

  assign trim_base = {update_error, FRAC_W'(0)};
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
  // Write-back
  // --------------------------------------------------------------------------
  // An accepted marker's accumulator and rate are written one cycle after
  // the rate update stage, so that the clock gate enables come from flops.
  // The first multiply stage, which reads them in that cycle, takes them
  // from here. Last time is written in the update stage, because the queues
  // see it. A cluster that is not started in the update stage keeps
  // following the nominal rate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid      <= 1'b0;
      write_rate_valid <= 1'b0;
    end else begin
      write_valid      <= accept;
      write_rate_valid <= accept & (|(update_select & started));
    end
  end

  always_ff @(posedge clk) begin
    write_select <= update_select;
    write_pulse  <= update_pulse;
    write_rate   <= new_rate;
  end

  // --------------------------------------------------------------------------
  // Aging scan
  // --------------------------------------------------------------------------
  // A cluster in the accumulate or rate update stage is skipped, because its
  // state is being written by the flit. The last time of the next cluster in
  // turn is registered a cycle ahead, with this cycle's writes forwarded, so
  // that the test starts from a register.
  assign scan_next     = scan + 1'b1;
  assign age_limit     = {bcast_time[TIME_W-1:TIME_W-2] - 2'd1, bcast_time[TIME_W-3:0]};
  assign scan_busy     = (flit_valid & flit_select[scan]) | (update_valid & update_select[scan]);
  assign age           = is_before(scan_last, age_limit) & !scan_busy;
  assign scan_value    = age ? age_limit : scan_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
    end else begin
      scan <= scan_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_valid && flit_select[scan_next] && last_write) begin
      scan_last <= last_write_value;
    end else if (update_valid && update_decide && update_select[scan_next]) begin
      scan_last <= update_last_value;
    end else begin
      scan_last <= last_time[scan_next];
    end
  end

  // --------------------------------------------------------------------------
  // Cluster state
  // --------------------------------------------------------------------------
  // Accumulator, count, last time and rate load rarely, so each group of each
  // cluster has its own clock gate in place of a hold multiplexer. Every gate
  // enable is a few gates from flops. Last time is clocked for every deciding
  // marker and every scan turn, and takes its unchanged value when neither
  // writes.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic                flit_write;
    logic                update_write;
    logic                scan_write;
    logic                write_back;
    logic                rate_back;
    logic                acc_clk;
    logic                count_clk;
    logic                last_clk;
    logic                rate_clk;
    logic [ACC_W-1:0]    acc_q;
    logic [COUNT_W-1:0]  count_q;
    logic [TIME_W-1:0]   last_q;
    logic [RATE_W-1:0]   rate_q;

    assign flit_write   = flit_valid & flit_select[c];
    assign update_write = update_valid & update_decide & update_select[c];
    assign scan_write   = (scan == 3'(c)) & !scan_busy;
    assign write_back   = write_valid & write_select[c];
    assign rate_back    = write_rate_valid & write_select[c];

    tsm_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (flit_write | write_back),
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
      .enable    (!rst_n | (flit_write & last_write) | update_write | scan_write),
      .test_mode (test_mode),
      .gated_clk (last_clk)
    );

    tsm_clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (!started[c] | rate_back),
      .test_mode (test_mode),
      .gated_clk (rate_clk)
    );

    always_ff @(posedge acc_clk) begin
      if (flit_write) begin
        acc_q <= acc_value;
      end else begin
        acc_q <= {write_pulse, FRAC_W'(0)};
      end
    end

    always_ff @(posedge count_clk) begin
      count_q <= count_value;
    end

    // The flit's value, which is the latest, is chosen last
    always_ff @(posedge last_clk) begin
      if (rst_n && flit_write && last_write) begin
        last_q <= last_write_value;
      end else if (!rst_n) begin
        last_q <= '0;
      end else if (update_write) begin
        last_q <= update_last_value;
      end else begin
        last_q <= scan_value;
      end
    end

    always_ff @(posedge rate_clk) begin
      if (!started[c]) begin
        rate_q <= nominal_rate;
      end else begin
        rate_q <= write_rate;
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

  early_write_private : assert property (@(posedge clk) disable iff (!rst_n)
    !(rate_valid && early_hit_flit && early_hit_write));

endmodule
