// ----------------------------------------------------------------------------
// tsm_tb_reset_random.svh : minimum-length resets from a random start state
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Reset pairs
  // ==========================================================================
  localparam int TRACE_RESET_MIN = 64;
  localparam int APB_RESET_MIN   = 4;

  localparam int PAIR_TRACE_ALONE = 0;
  localparam int PAIR_APB_ALONE   = 1;
  localparam int PAIR_TOGETHER    = 2;
  localparam int PAIR_TRACE_FIRST = 3;
  localparam int PAIR_APB_FIRST   = 4;
  localparam int PAIR_TRACE_THEN  = 5;
  localparam int PAIR_APB_THEN    = 6;

  int      pair_total          = 7;
  int      first_pair          = -1;
  bit      start_watch         = 0;
  bit      apb_side_reset      = 0;
  realtime apb_reset_released  = -1.0;
  int      trace_low_edges     = 0;
  int      trace_low_pclks     = 0;
  int      apb_low_edges       = 0;
  int      apb_low_pclks       = 0;
  int      pairs_checked       = 0;

  function automatic string pair_name(int kind);
    case (kind)
      PAIR_TRACE_ALONE: return "trace_rst_n alone";
      PAIR_APB_ALONE:   return "presetn alone";
      PAIR_TOGETHER:    return "both together";
      PAIR_TRACE_FIRST: return "overlapping, trace_rst_n first";
      PAIR_APB_FIRST:   return "overlapping, presetn first";
      PAIR_TRACE_THEN:  return "back to back, trace_rst_n then presetn";
      default:          return "back to back, presetn then trace_rst_n";
    endcase
  endfunction

  // Clock edges seen while each reset is low
  always @(negedge trace_rst_n) begin
    trace_low_edges = 0;
    trace_low_pclks = 0;
  end

  always @(negedge presetn) begin
    apb_low_edges = 0;
    apb_low_pclks = 0;
  end

  always @(posedge presetn) apb_reset_released = $realtime;

  always @(posedge trace_clk) begin
    if (!trace_rst_n) trace_low_edges++;
    if (!presetn) apb_low_edges++;
  end

  always @(posedge pclk) begin
    if (!trace_rst_n) trace_low_pclks++;
    if (!presetn) apb_low_pclks++;
  end

  // Outputs of the undefined unit before the first trace reset, for the log
  int start_ready_cycles = 0;
  int start_valid_cycles = 0;
  int start_pulse_cycles = 0;

  always @(posedge trace_clk) begin
    if (start_watch && !checks_armed && trace_rst_n) begin
      for (int link = 0; link < slice_total; link++) begin
        if (ing_ready[link] !== 1'b0) start_ready_cycles++;
      end
      if (egr_valid !== 1'b0) start_valid_cycles++;
      if (sync_pulse !== 1'b0) start_pulse_cycles++;
    end
  end

  // APB pins from the first presetn on, before the bench's own checks are armed
  always @(posedge pclk) begin
    if (start_watch && !checks_armed && !presetn) begin
      if (apb_ready !== 1'b0) fail("apb_ready is not 0 during the first presetn");
      if (irq !== 1'b0) fail("irq is not 0 during the first presetn");
    end
    if (start_watch && apb_side_reset && presetn && apb_ready === 1'b1 && !(apb_sel && apb_enable)) begin
      fail("apb_ready is 1 outside an access phase");
    end
  end

  // Reset pins never change within 20 ps of a clock edge, where the order of
  // events in one time step would decide which edge sees the pin.
  function automatic bit near_clock_edge(realtime at);
    real trace_high;
    real half_pclk;
    real phase;
    trace_high = real'(int'(trace_period_ns * 1000.0) / 2) / 1000.0;
    half_pclk  = pclk_period_ns / 2.0;
    phase      = at - $floor(at / trace_period_ns) * trace_period_ns;
    if (phase < 0.02 || phase > trace_period_ns - 0.02) return 1;
    if (phase > trace_period_ns - trace_high - 0.02 && phase < trace_period_ns - trace_high + 0.02) return 1;
    phase = at - pclk_phase_ns;
    phase = phase - $floor(phase / half_pclk) * half_pclk;
    return phase < 0.02 || phase > half_pclk - 0.02;
  endfunction

  function automatic realtime clear_of_edges(realtime at, real length);
    realtime moved;
    moved = at;
    while (near_clock_edge(moved) || near_clock_edge(moved + length)) moved += 0.013;
    return moved;
  endfunction

  function automatic real trace_reset_length();
    return real'(TRACE_RESET_MIN) * trace_period_ns;
  endfunction

  function automatic real apb_reset_length();
    return real'(APB_RESET_MIN) * pclk_period_ns;
  endfunction

  // The bench's pin checks start with the first trace reset, because the
  // trace side is undefined before it.
  task automatic trace_pulse(input realtime at);
    #(at - $realtime);
    if (!checks_armed) begin
      note($sformatf("before the first trace reset: ingN_ready high %0d times, egr_valid %0d, sync_pulse %0d",
                     start_ready_cycles, start_valid_cycles, start_pulse_cycles));
    end
    trace_rst_n  = 1'b0;
    checks_armed = 1;
    hold_links();
    #(trace_reset_length());
    trace_rst_n = 1'b1;
    note($sformatf("trace_rst_n was low for %0d trace_clk and %0d pclk edges", trace_low_edges,
                   trace_low_pclks));
    if (trace_low_edges != TRACE_RESET_MIN || trace_low_pclks < APB_RESET_MIN) begin
      fail($sformatf("trace_rst_n held for %0d trace_clk and %0d pclk edges, minimum %0d and %0d",
                     trace_low_edges, trace_low_pclks, TRACE_RESET_MIN, APB_RESET_MIN));
    end
    check_scoreboard_clean();
  endtask

  task automatic apb_pulse(input realtime at);
    #(at - $realtime);
    presetn = 1'b0;
    #(apb_reset_length());
    presetn = 1'b1;
    if (start_watch) apb_side_reset = 1;
    if (checks_armed && trace_rst_n) hold_links();
    note($sformatf("presetn was low for %0d pclk and %0d trace_clk edges", apb_low_pclks, apb_low_edges));
    if (apb_low_pclks != APB_RESET_MIN || apb_low_edges < 8) begin
      fail($sformatf("presetn held for %0d pclk and %0d trace_clk edges, minimum %0d and 8", apb_low_pclks,
                     apb_low_edges, APB_RESET_MIN));
    end
  endtask

  // Both resets at their minimum lengths in one of the seven orders. Returns
  // at the last release.
  task automatic reset_pair(input int kind);
    realtime start;
    realtime second;
    real     trace_length;
    real     apb_length;
    trace_length = trace_reset_length();
    apb_length   = apb_reset_length();
    start        = $realtime + 0.05 + real'($urandom_range(1100)) / 1000.0;
    case (kind)
      PAIR_TRACE_ALONE: trace_pulse(clear_of_edges(start, trace_length));
      PAIR_APB_ALONE:   apb_pulse(clear_of_edges(start, apb_length));
      PAIR_TOGETHER: begin
        while (near_clock_edge(start) || near_clock_edge(start + trace_length) ||
               near_clock_edge(start + apb_length)) start += 0.013;
        fork
          trace_pulse(start);
          apb_pulse(start);
        join
      end
      PAIR_TRACE_FIRST: begin
        start  = clear_of_edges(start, trace_length);
        second = clear_of_edges(start + 1.0 + real'($urandom_range(59000)) / 1000.0, apb_length);
        fork
          trace_pulse(start);
          apb_pulse(second);
        join
      end
      PAIR_APB_FIRST: begin
        start  = clear_of_edges(start, apb_length);
        second = clear_of_edges(start + 0.5 + real'($urandom_range(38000)) / 1000.0, trace_length);
        fork
          apb_pulse(start);
          trace_pulse(second);
        join
      end
      PAIR_TRACE_THEN: begin
        start = clear_of_edges(start, trace_length);
        trace_pulse(start);
        apb_pulse(clear_of_edges($realtime + real'($urandom_range(2000)) / 1000.0, apb_length));
      end
      default: begin
        start = clear_of_edges(start, apb_length);
        apb_pulse(start);
        trace_pulse(clear_of_edges($realtime + real'($urandom_range(2000)) / 1000.0, trace_length));
      end
    endcase
  endtask

  // ==========================================================================
  // Checks after a pair
  // ==========================================================================
  // At the release of a trace reset nothing of the unit may remain in the
  // bench's models, and nothing from before the first reset may be counted.
  function automatic void check_scoreboard_clean();
    cluster_state_t fresh;
    fresh = cluster_reset_state();
    for (int cluster = 0; cluster < cluster_total; cluster++) begin
      if (pending[cluster].size() != 0) begin
        fail($sformatf("scoreboard holds %0d flits of cluster %0d after the reset", pending[cluster].size(),
                       cluster));
      end
      if (trackers[cluster].candidates.size() != 1 || !same_state(trackers[cluster].candidates[0], fresh)) begin
        fail($sformatf("cluster %0d model is not in its reset state:%s", cluster, describe(cluster)));
      end
    end
    for (int link = 0; link < slice_total; link++) begin
      if (marker_open[link].size() != 0 || marker_upper[link].num() != 0 || marker_accept[link].num() != 0) begin
        fail($sformatf("link %0d markers still open after the reset", link));
      end
      if (corrected_count[link] != 0 || reserved_count[link] != 0 || beyond_max[link] != 0) begin
        fail($sformatf("slice %0d counter model not cleared by the reset", link));
      end
    end
    if (order.newest_valid || late_total != 0 || pulse_log.size() != 0 || epoch_expected != 0) begin
      fail("release order, late count or pulse log not cleared by the reset");
    end
    if (model_ctrl != 0 || model_window != 32'd1024 || model_period != SYNC_PERIOD_RESET ||
        model_irq_enable != 0 || model_nominal != 32'h400000 || model_gain != 32'd12) begin
      fail("register model not at its reset values");
    end
    if (pairs_checked == 0 && (flits_in != 0 || packets_out != 0)) begin
      fail($sformatf("%0d flits and %0d packets counted before the first reset", flits_in, packets_out));
    end
  endfunction

  // Every word with a reset value, the counters included
  task automatic check_every_reset_value();
    logic [31:0] value;
    apb_result_t result;
    reg_check(REG_STATUS);
    reg_check(REG_CTRL);
    reg_check(REG_NOMINAL_RATE);
    reg_check(REG_GAIN_SHIFT);
    reg_check(REG_SYNC_PERIOD);
    reg_check(REG_SKEW_WINDOW);
    reg_check(REG_TIME_LOAD_LO);
    reg_check(REG_TIME_LOAD_HI);
    reg_check(REG_TIME_HI);
    reg_check(REG_IRQ_ENABLE);
    reg_read(REG_IRQ_STATUS, value, result);
    if (value != 0) fail($sformatf("IRQ_STATUS reads %h after the trace reset", value));
    reg_read(REG_LATE_COUNT, value, result);
    if (value != 0) fail($sformatf("LATE_COUNT reads %h after the trace reset", value));
    for (int link = 0; link < slice_total; link++) begin
      for (int index = 0; index < counter_total; index++) begin
        reg_read(8'(REG_SLICE_BASE + 8 * link + index), value, result);
        if (value != 0) fail($sformatf("slice %0d counter %0d reads %h after the trace reset", link, index, value));
      end
    end
    if (irq !== 1'b0) fail("irq is not 0 after the trace reset");
  endtask

  // An access that begins in the first pclk cycle after the last release. It
  // may meet the trace reset only within 4 pclk cycles of that release.
  task automatic access_after_pair(input int kind);
    apb_result_t result;
    realtime     released;
    bit          trace_recent;
    released = $realtime;
    apb_raw(0, {2'b00, REG_SKEW_WINDOW, 2'b00}, 32'h0, 4'h0, result);
    trace_recent = kind != PAIR_APB_ALONE &&
                   result.start_time <= trace_reset_released + 4.0 * pclk_period_ns;
    note($sformatf("access begun %0.2f ns after the last release: done %0d, slverr %0d, %0d trace cycles",
                   result.start_time - released, result.done, result.error,
                   result.end_cycle - result.start_cycle));
    if (!result.done) begin
      fail("access in the first cycle after the resets did not complete");
    end else if (result.error && !trace_recent) begin
      fail($sformatf("access beginning %0.1f ns after the trace release answered slverr",
                     result.start_time - trace_reset_released));
    end else if (!result.error && result.data != model_window) begin
      fail($sformatf("SKEW_WINDOW reads %h right after the resets, expected %h", result.data, model_window));
    end
  endtask

  // A flit for every link, pushed as a reset asserts or as presetn is
  // released, so that each link offers one in the first cycle after the end
  // of every reset
  function automatic void hold_links();
    for (int link = 0; link < slice_total; link++) begin
      send_flit(link * CLUSTERS + random_range(0, CLUSTERS - 1), KIND_DATA, random_range(1, 200),
                new_payload(link * CLUSTERS), '0, 0, 1);
    end
  endfunction

  function automatic void check_links_held();
    for (int link = 0; link < slice_total; link++) begin
      if (!link_holding[link] || ing_valid[link] !== 1'b1) fail($sformatf("link %0d offers no flit at the release", link));
    end
  endfunction

  // One marker on every link reads a pulse-table entry that no pulse has
  // written since the reset, so it must be discarded whatever the entry held
  // before.
  task automatic configure_after_reset();
    logic [1:0] epoch;
    time_t      pulse_time;
    reg_write(REG_SKEW_WINDOW, 32'd300);
    reg_write(REG_SYNC_PERIOD, 32'd512);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    epoch = epoch_expected + 2'd2;
    if (latest_pulse(epoch, pulse_time)) begin
      fail($sformatf("pulse-table entry %0d already written since the reset", epoch));
    end
    for (int link = 0; link < slice_total; link++) begin
      send_marker(link * CLUSTERS + random_range(0, CLUSTERS - 1), random_range(1, 50), $urandom, epoch, 0, 0);
    end
    reg_write(REG_CTRL, 32'h1);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  task automatic reset_in_traffic(input int kind);
    apb_result_t result;
    logic [31:0] old_window;
    bit          trace_part;
    trace_part = kind != PAIR_APB_ALONE;

    begin_case("reset_random", $sformatf("%s in mid-traffic", pair_name(kind)));
    set_auto_all(15, 40, 1, 300, 4);
    error_ppm      = 2000;
    egress_mode    = EGRESS_RANDOM;
    egress_percent = random_range(40, 90);
    send_flit(2, KIND_DATA, 1, new_payload(2), flit_t'(1) << 7, 0, 0);
    wait_cycles(random_range(300, 900));
    expect_irq(1, "a corrected flit before the resets");

    // A read in flight as the first reset asserts, which is performed only
    // ahead of the reset
    old_window = model_window;
    fork
      begin
        apb_raw(0, {2'b00, REG_SKEW_WINDOW, 2'b00}, 32'h0, 4'h0, result);
        judge_access(result, "read in flight at the reset");
        if (result.done && !result.error && result.data != old_window) begin
          fail($sformatf("SKEW_WINDOW reads %h at the reset, expected %h", result.data, old_window));
        end
      end
      begin
        @(posedge apb_sel);
        #(real'($urandom_range(15000)) / 1000.0);
        if (trace_part) begin
          fork
            begin
              @(posedge trace_rst_n);
              check_links_held();
            end
            reset_pair(kind);
          join
        end else begin
          reset_pair(kind);
        end
      end
    join
    pairs_checked++;

    // First pclk cycle after the last release
    fork
      access_after_pair(kind);
      if (kind == PAIR_APB_ALONE) begin
        // irq shows IRQ_STATUS again within 4 pclk cycles
        repeat (APB_RESET_MIN + 1) @(posedge pclk);
        if (irq !== 1'b1) fail("irq did not return within 4 pclk cycles of the presetn release");
      end
    join

    if (trace_part) begin
      wait_pclk(2);
      check_every_reset_value();
      configure_after_reset();
    end else begin
      reg_check(REG_CTRL);
      reg_check(REG_SYNC_PERIOD);
      reg_check(REG_IRQ_ENABLE);
      expect_irq(1, "IRQ_STATUS kept through presetn");
    end
    wait_cycles(random_range(800, 1500));
    egress_mode = EGRESS_READY;
    error_ppm   = 0;
    quiesce(8000, 1);
    end_case();
  endtask

  task automatic test_reset_random();
    void'($value$plusargs("first_pair=%d", first_pair));
    if (first_pair < PAIR_TOGETHER || first_pair > PAIR_APB_THEN) first_pair = PAIR_TOGETHER + seed % 5;
    start_watch = 1;

    // Power-up: state at random, flits on the links and egress toggling
    // before any reset
    hold_links();
    egress_mode    = EGRESS_RANDOM;
    egress_percent = 50;
    wait_cycles(random_range(2, 40));

    begin_case("reset_random", $sformatf("first resets from a random start, %s", pair_name(first_pair)));
    fork
      begin
        @(negedge trace_rst_n);
        @(posedge trace_rst_n);
        check_links_held();
      end
      reset_pair(first_pair);
    join
    $asserton;
    pairs_checked++;
    access_after_pair(first_pair);
    wait_pclk(2);
    check_every_reset_value();
    configure_after_reset();
    set_auto_all(15, 40, 1, 300, 4);
    wait_cycles(1500);
    egress_mode = EGRESS_READY;
    quiesce(8000, 1);
    end_case();

    for (int kind = 0; kind < pair_total; kind++) begin
      reset_in_traffic(kind);
    end

    $display("RESET_RANDOM complete: seed %0d, first pair %0d (%s), %0d pairs checked", seed, first_pair,
             pair_name(first_pair), pairs_checked);
  endtask

  initial begin wait (test_started); if (test_name == "reset_random") begin test_reset_random(); finish_test(); end end
