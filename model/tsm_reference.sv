// ----------------------------------------------------------------------------
// tsm_reference.sv : reference model of the timestamp unit
// ----------------------------------------------------------------------------
package tsm_reference;

  import tsm_pkg::*;

  typedef logic [TIME_W-1:0]    time_t;
  typedef logic [ACC_W-1:0]     acc_t;
  typedef logic [RATE_W-1:0]    rate_t;
  typedef logic [FLIT_W-1:0]    flit_t;
  typedef logic [PKT_W-1:0]     packet_t;
  typedef logic [88:0]          flit_data_t;

  localparam time_t AGING_LIMIT = time_t'(1) << 46;

  // ==========================================================================
  // Time arithmetic
  // ==========================================================================

  function automatic longint time_difference(time_t a, time_t b);
    time_t difference;
    difference = a - b;
    return longint'($signed(difference));
  endfunction

  function automatic bit time_before(time_t a, time_t b);
    return time_difference(a, b) < 0;
  endfunction

  function automatic time_t time_later(time_t a, time_t b);
    return time_before(a, b) ? b : a;
  endfunction

  // a inside [low, high], all modulo 2^48
  function automatic bit time_inside(time_t a, time_t low, time_t high);
    return !time_before(a, low) && !time_before(high, a);
  endfunction

  // ==========================================================================
  // Hamming code
  // ==========================================================================

  function automatic logic [6:0] hamming_syndrome(flit_t flit);
    logic [6:0] syndrome;
    int         data_index;
    logic       value;
    syndrome   = '0;
    data_index = 0;
    for (int position = 1; position <= FLIT_W; position++) begin
      if ((position & (position - 1)) == 0) begin
        value = flit[FLIT_CHECK_LSB + $clog2(position)];
      end else begin
        value = flit[data_index];
        data_index++;
      end
      if (value) begin
        syndrome ^= 7'(position);
      end
    end
    return syndrome;
  endfunction

  function automatic flit_t hamming_encode(flit_data_t data);
    flit_t flit;
    flit = {7'b0, data};
    flit[FLIT_W-1:FLIT_CHECK_LSB] = hamming_syndrome(flit);
    return flit;
  endfunction

  // Code position (1 to 96) of a flit bit
  function automatic int code_position(int flit_bit);
    int data_index;
    if (flit_bit >= FLIT_CHECK_LSB) begin
      return 1 << (flit_bit - FLIT_CHECK_LSB);
    end
    data_index = 0;
    for (int position = 1; position <= FLIT_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_index == flit_bit) begin
          return position;
        end
        data_index++;
      end
    end
    return 0;
  endfunction

  // Flit bit at a code position, or -1 for a position above 96
  function automatic int flit_bit_at(int position);
    if (position < 1 || position > FLIT_W) begin
      return -1;
    end
    if ((position & (position - 1)) == 0) begin
      return FLIT_CHECK_LSB + $clog2(position);
    end
    return position - 2 - ($clog2(position + 1) - 1);
  endfunction

  typedef struct packed {
    flit_data_t data;
    logic       corrected;
    logic [6:0] syndrome;
  } decoded_t;

  function automatic decoded_t hamming_decode(flit_t flit);
    decoded_t result;
    int       bit_index;
    result.syndrome  = hamming_syndrome(flit);
    result.data      = flit[88:0];
    result.corrected = (result.syndrome != 0);
    bit_index        = flit_bit_at(int'(result.syndrome));
    if (result.syndrome != 0 && bit_index >= 0 && bit_index < FLIT_CHECK_LSB) begin
      result.data[bit_index] = ~result.data[bit_index];
    end
    return result;
  endfunction

  // ==========================================================================
  // Flit and packet fields
  // ==========================================================================

  function automatic flit_data_t flit_fields(logic [1:0] kind, logic [2:0] cluster,
                                             logic [DELTA_W-1:0] delta,
                                             logic [PAYLOAD_W-1:0] payload);
    return {kind, cluster, delta, payload};
  endfunction

  function automatic logic [1:0] flit_kind(flit_data_t data);
    return data[FLIT_KIND_LSB +: 2];
  endfunction

  function automatic logic [2:0] flit_cluster(flit_data_t data);
    return data[FLIT_CLUSTER_LSB +: 3];
  endfunction

  function automatic logic [DELTA_W-1:0] flit_delta(flit_data_t data);
    return data[FLIT_DELTA_LSB +: DELTA_W];
  endfunction

  function automatic logic [PAYLOAD_W-1:0] flit_payload(flit_data_t data);
    return data[PAYLOAD_W-1:0];
  endfunction

  function automatic packet_t make_packet(time_t packet_time, logic [4:0] cluster_number,
                                          bit kind, bit late, bit corrected,
                                          logic [PAYLOAD_W-1:0] payload);
    return {packet_time, cluster_number, kind, late, corrected, payload};
  endfunction

  function automatic time_t time_of_packet(packet_t packet);
    return packet[PKT_TIME_LSB +: TIME_W];
  endfunction

  function automatic int cluster_of_packet(packet_t packet);
    return int'(packet[PKT_CLUSTER_LSB +: 5]);
  endfunction

  // ==========================================================================
  // Rate loop
  // ==========================================================================

  function automatic rate_t rate_step(rate_t rate, time_t phase_error, int gain_shift);
    logic signed [127:0] step;
    logic signed [127:0] sum;
    step = 128'(signed'(phase_error));
    step = (step <<< FRAC_W) >>> gain_shift;
    sum  = $signed({104'b0, rate}) + step;
    if (sum < 0) begin
      return '0;
    end
    if (sum > 128'sd16777215) begin
      return '1;
    end
    return rate_t'(sum);
  endfunction

  function automatic logic [35:0] rate_product(rate_t rate, logic [DELTA_W-1:0] delta);
    return 36'(rate) * 36'(delta);
  endfunction

  // ==========================================================================
  // Cluster state
  // ==========================================================================

  // A start takes the time base at the accumulate stage, which the bench sees
  // only within a window. Until a packet shows it, acc and last_time are kept
  // relative to that unseen base, which lies in [base_low, base_high].
  typedef struct {
    acc_t          acc;
    rate_t         rate;
    time_t         last_time;
    logic [31:0]   count;
    bit            started;
    bit            synced;
    bit            acc_relative;
    bit            last_relative;
    time_t         base_low;
    time_t         base_high;
    int unsigned   lost;
    int unsigned   discarded;
    int unsigned   clamps;
  } cluster_state_t;

  typedef struct {
    bit    valid;
    time_t value;
  } pulse_entry_t;

  typedef struct {
    rate_t nominal_rate;
    int    gain_shift;
    int    sync_period;
  } settings_t;

  function automatic cluster_state_t cluster_reset_state();
    cluster_state_t state;
    state.acc           = '0;
    state.rate          = 24'h400000;
    state.last_time     = '0;
    state.count         = '0;
    state.started       = 0;
    state.synced        = 0;
    state.acc_relative  = 0;
    state.last_relative = 0;
    state.base_low      = '0;
    state.base_high     = '0;
    state.lost          = 0;
    state.discarded     = 0;
    state.clamps        = 0;
    return state;
  endfunction

  function automatic bit same_state(cluster_state_t a, cluster_state_t b);
    if (a.acc != b.acc || a.rate != b.rate || a.last_time != b.last_time) return 0;
    if (a.count != b.count || a.started != b.started || a.synced != b.synced) return 0;
    if (a.acc_relative != b.acc_relative || a.last_relative != b.last_relative) return 0;
    if ((a.acc_relative || a.last_relative) &&
        (a.base_low != b.base_low || a.base_high != b.base_high)) return 0;
    if (a.lost != b.lost || a.discarded != b.discarded || a.clamps != b.clamps) return 0;
    return 1;
  endfunction

  // Start of an unstarted cluster: acc = {Tbc, 0}, last_time = Tbc, kept relative
  function automatic void start_cluster(inout cluster_state_t state, input flit_data_t data,
                                        input settings_t settings,
                                        input time_t base_low, input time_t base_high);
    state.started       = 1;
    state.synced        = 0;
    state.rate          = settings.nominal_rate;
    state.acc           = '0;
    state.last_time     = '0;
    state.acc_relative  = 1;
    state.last_relative = 1;
    state.base_low      = base_low;
    state.base_high     = base_high;
    state.count         = 32'(flit_delta(data));
  endfunction

  function automatic void make_absolute(inout cluster_state_t state, input time_t base);
    if (state.acc_relative) begin
      state.acc = state.acc + {base, 22'b0};
    end
    if (state.last_relative) begin
      state.last_time = state.last_time + base;
    end
    state.acc_relative  = 0;
    state.last_relative = 0;
  endfunction

  // Aging of last_time against the time base at the flit's acceptance
  function automatic void age_state(inout cluster_state_t state, input time_t now);
    time_t behind;
    if (state.last_relative) begin
      return;
    end
    behind = now - state.last_time;
    if (behind > AGING_LIMIT + 64 && behind < (time_t'(1) << 47)) begin
      state.last_time = now - AGING_LIMIT;
      state.synced    = 0;
    end
  endfunction

  // Marker of a started cluster whose state is absolute where the case needs it
  // max(last_time, m) for a last_time that may still be relative to the base
  function automatic bit raise_last(inout cluster_state_t state, input time_t marker_time);
    if (!state.last_relative) begin
      state.last_time = time_later(state.last_time, marker_time);
      return 1;
    end
    if (!time_before(marker_time, state.base_high + state.last_time)) begin
      state.last_time     = marker_time;
      state.last_relative = 0;
      return 1;
    end
    return time_before(marker_time, state.base_low + state.last_time);
  endfunction

  // Returns 0 when the outcome depends on the unseen base
  function automatic bit apply_marker(inout cluster_state_t state, input flit_data_t data,
                                      input pulse_entry_t entry, input settings_t settings,
                                      input time_t base_low, input time_t base_high);
    logic [DELTA_W-1:0]   delta;
    logic [PAYLOAD_W-1:0] payload;
    acc_t                 sum;
    time_t                marker_time;
    time_t                phase_error;
    longint               magnitude;

    delta   = flit_delta(data);
    payload = flit_payload(data);

    if (!state.started) begin
      start_cluster(state, data, settings, base_low, base_high);
      if (!entry.valid) begin
        state.discarded++;
      end else begin
        state.acc           = {entry.value, 22'b0};
        state.last_time     = entry.value;
        state.acc_relative  = 0;
        state.last_relative = 0;
        state.count         = payload[31:0];
        state.synced        = 1;
      end
      return 1;
    end

    sum         = state.acc + acc_t'(rate_product(state.rate, delta));
    marker_time = sum[ACC_W-1:FRAC_W];
    state.count = state.count + 32'(delta);

    if (!entry.valid) begin
      state.discarded++;
      state.acc = sum;
      if (state.synced) begin
        return raise_last(state, marker_time);
      end
    end else if (!state.synced) begin
      state.acc          = {entry.value, 22'b0};
      state.acc_relative = 0;
      state.count        = payload[31:0];
      state.synced       = 1;
    end else if (state.count != payload[31:0]) begin
      state.lost++;
      state.acc   = {entry.value, 22'b0};
      state.count = payload[31:0];
    end else begin
      phase_error = entry.value - marker_time;
      magnitude   = time_difference(entry.value, marker_time);
      if (magnitude < 0) begin
        magnitude = -magnitude;
      end
      if (magnitude >= longint'(settings.sync_period >> 1)) begin
        state.discarded++;
        state.acc    = sum;
        state.synced = 0;
      end else begin
        state.rate      = rate_step(state.rate, phase_error, settings.gain_shift);
        state.acc       = {entry.value, 22'b0};
        return raise_last(state, marker_time);
      end
    end
    return 1;
  endfunction

  // Data, overflow or reserved flit of an absolute started cluster
  function automatic time_t apply_data(inout cluster_state_t state, input flit_data_t data);
    logic [DELTA_W-1:0] delta;
    time_t              raw;
    delta       = flit_delta(data);
    state.acc   = state.acc + acc_t'(rate_product(state.rate, delta));
    state.count = state.count + 32'(delta);
    raw         = state.acc[ACC_W-1:FRAC_W];
    if (time_before(raw, state.last_time)) begin
      state.clamps++;
      raw = state.last_time;
    end
    state.last_time = raw;
    return raw;
  endfunction

  // ==========================================================================
  // Candidate tracker of one cluster
  // ==========================================================================

  // The bench cannot always tell which pulse-table state a marker met, nor the
  // time base at a start. Every state that the cluster can be in is kept, and
  // each packet removes the states that disagree with its time.
  class cluster_tracker;

    cluster_state_t candidates[$];
    int             expand_limit = 20000;
    int             candidate_limit = 64;
    string          note;

    function new();
      reset();
    endfunction

    function void reset();
      candidates.delete();
      candidates.push_back(cluster_reset_state());
    endfunction

    function void load();
      foreach (candidates[i]) begin
        candidates[i].started = 0;
        candidates[i].synced  = 0;
      end
      merge();
    endfunction

    function void clear_counters();
      foreach (candidates[i]) begin
        candidates[i].lost      = 0;
        candidates[i].discarded = 0;
        candidates[i].clamps    = 0;
      end
      merge();
    endfunction

    function void merge();
      cluster_state_t kept[$];
      bit             found;
      foreach (candidates[i]) begin
        found = 0;
        foreach (kept[j]) begin
          if (same_state(kept[j], candidates[i])) begin
            found = 1;
            break;
          end
        end
        if (!found) begin
          kept.push_back(candidates[i]);
        end
      end
      candidates = kept;
    endfunction

    // Replace a relative state by one absolute state for every base in its window
    function bit expand(cluster_state_t state, ref cluster_state_t result[$]);
      longint         width;
      cluster_state_t copy;
      if (!state.acc_relative && !state.last_relative) begin
        result.push_back(state);
        return 1;
      end
      width = time_difference(state.base_high, state.base_low);
      if (width < 0 || width > expand_limit) begin
        note = $sformatf("start window of %0d cycles cannot be expanded", width);
        return 0;
      end
      for (longint offset = 0; offset <= width; offset++) begin
        copy = state;
        make_absolute(copy, state.base_low + time_t'(offset));
        result.push_back(copy);
      end
      return 1;
    endfunction

    function bit take_marker(flit_data_t data, pulse_entry_t options[$], settings_t settings,
                             time_t base_low, time_t base_high, time_t now);
      cluster_state_t next[$];
      cluster_state_t work[$];
      cluster_state_t copy;
      foreach (candidates[i]) begin
        foreach (options[k]) begin
          copy = candidates[i];
          age_state(copy, now);
          if (apply_marker(copy, data, options[k], settings, base_low, base_high)) begin
            next.push_back(copy);
            continue;
          end
          work.delete();
          if (!expand(candidates[i], work)) return 0;
          foreach (work[w]) begin
            copy = work[w];
            age_state(copy, now);
            void'(apply_marker(copy, data, options[k], settings, base_low, base_high));
            next.push_back(copy);
          end
        end
      end
      candidates = next;
      merge();
      if (candidates.size() > candidate_limit) begin
        note = $sformatf("%0d candidate states", candidates.size());
        return 0;
      end
      return 1;
    endfunction

    // Apply a packet-making flit and keep the states that give the observed time
    function bit take_data(flit_data_t data, settings_t settings, time_t base_low, time_t base_high,
                      time_t now, time_t observed, output string expected);
      cluster_state_t next[$];
      cluster_state_t work[$];
      cluster_state_t copy;
      time_t          result;
      acc_t           sum;
      time_t          raw;
      time_t          relative_time;
      time_t          base;
      expected = "";
      foreach (candidates[i]) begin
        copy = candidates[i];
        age_state(copy, now);
        if (!copy.started) begin
          start_cluster(copy, data, settings, base_low, base_high);
          base = observed;
          if (time_inside(base, copy.base_low, copy.base_high)) begin
            make_absolute(copy, base);
            next.push_back(copy);
          end
          expected = {expected, $sformatf(" start in [%0d,%0d]", base_low, base_high)};
          continue;
        end
        if (copy.acc_relative && copy.last_relative) begin
          // Both relative: the clamp does not depend on the base
          sum = copy.acc + acc_t'(rate_product(copy.rate, flit_delta(data)));
          raw = sum[ACC_W-1:FRAC_W];
          relative_time = time_before(raw, copy.last_time) ? copy.last_time : raw;
          base = observed - relative_time;
          expected = {expected, $sformatf(" base+%0d base in [%0d,%0d]", relative_time,
                                          copy.base_low, copy.base_high)};
          if (time_inside(base, copy.base_low, copy.base_high)) begin
            make_absolute(copy, base);
            result = apply_data(copy, data);
            if (result == observed) begin
              next.push_back(copy);
            end
          end
          continue;
        end
        work.delete();
        if (!expand(copy, work)) return 0;
        foreach (work[w]) begin
          result = apply_data(work[w], data);
          if (work.size() <= 4) begin
            expected = {expected, $sformatf(" %0d", result)};
          end
          if (result == observed) begin
            next.push_back(work[w]);
          end
        end
        if (work.size() > 4) begin
          expected = {expected, $sformatf(" (%0d expanded)", work.size())};
        end
      end
      if (next.size() == 0) begin
        return 0;
      end
      candidates = next;
      merge();
      return 1;
    endfunction

    // After a mismatch keep one state that agrees with the packet seen
    function void force_time(flit_data_t data, settings_t settings, time_t observed);
      cluster_state_t copy;
      copy = candidates[0];
      if (!copy.started) begin
        start_cluster(copy, data, settings, observed, observed);
      end
      make_absolute(copy, observed);
      void'(apply_data(copy, data));
      copy.acc       = {observed, copy.acc[FRAC_W-1:0]};
      copy.last_time = observed;
      candidates.delete();
      candidates.push_back(copy);
    endfunction

    function bit exact();
      return candidates.size() == 1 && !candidates[0].acc_relative &&
             !candidates[0].last_relative;
    endfunction

    function void counter_range(output int unsigned lost_min, output int unsigned lost_max,
                                output int unsigned discarded_min, output int unsigned discarded_max,
                                output int unsigned clamps_min, output int unsigned clamps_max);
      lost_min      = '1;
      lost_max      = 0;
      discarded_min = '1;
      discarded_max = 0;
      clamps_min    = '1;
      clamps_max    = 0;
      foreach (candidates[i]) begin
        if (candidates[i].lost < lost_min) lost_min = candidates[i].lost;
        if (candidates[i].lost > lost_max) lost_max = candidates[i].lost;
        if (candidates[i].discarded < discarded_min) discarded_min = candidates[i].discarded;
        if (candidates[i].discarded > discarded_max) discarded_max = candidates[i].discarded;
        if (candidates[i].clamps < clamps_min) clamps_min = candidates[i].clamps;
        if (candidates[i].clamps > clamps_max) clamps_max = candidates[i].clamps;
      end
    endfunction

  endclass

  // ==========================================================================
  // Late rule and release order
  // ==========================================================================

  // A packet must be flagged when it is before the earliest horizon that its
  // format stage can have seen, and may be flagged only when it is before the
  // latest one. An on-time packet is never flagged: the bounds keep it ahead
  // of every later release.
  typedef struct {
    bit must;
    bit may;
  } late_rule_t;

  function automatic late_rule_t late_rule(time_t packet_time,
                                           time_t earliest_horizon, bit horizon_sure,
                                           time_t latest_horizon, bit horizon_possible);
    late_rule_t rule;
    rule.must = horizon_sure && time_before(packet_time, earliest_horizon);
    rule.may  = horizon_possible && time_before(packet_time, latest_horizon);
    return rule;
  endfunction

  class order_checker;

    bit    newest_valid;
    time_t newest_time;
    int    newest_cluster;

    function new();
      clear();
    endfunction

    function void clear();
      newest_valid   = 0;
      newest_time    = '0;
      newest_cluster = 0;
    endfunction

    // Merger late rule: before the newest time released without the flag
    function bit behind_newest(time_t packet_time);
      return newest_valid && time_before(packet_time, newest_time);
    endfunction

    // Returns an empty string when the release is allowed
    function string check_release(time_t packet_time, int cluster, bit late, late_rule_t rule);
      if (late) begin
        if (!rule.may) begin
          return "flagged late although it was inside the window at entry";
        end
        return "";
      end
      if (rule.must) begin
        return "not flagged although it was beyond the window at entry";
      end
      if (newest_valid) begin
        if (time_before(packet_time, newest_time)) begin
          return $sformatf("unflagged and before the newest released time %0d", newest_time);
        end
        if (packet_time == newest_time && cluster < newest_cluster) begin
          return $sformatf("equal time %0d released after cluster %0d", packet_time,
                           newest_cluster);
        end
      end
      newest_valid   = 1;
      newest_time    = packet_time;
      newest_cluster = cluster;
      return "";
    endfunction

  endclass

endpackage
