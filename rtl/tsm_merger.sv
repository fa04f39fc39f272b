// ----------------------------------------------------------------------------
// tsm_merger.sv : merger partition, time-ordered release of four streams
// ----------------------------------------------------------------------------
module tsm_merger
  import tsm_pkg::*;
(
  input  logic                 trace_clk,
  input  logic                 trace_rst_n,

  // Candidate streams from the slices
  input  logic                 cand0_valid,
  input  logic [PKT_W-1:0]     cand0_pkt,
  input  logic [TIME_W-1:0]    cand0_bound,
  input  logic                 cand0_bound_valid,
  output logic                 cand0_credit,
  input  logic                 cand1_valid,
  input  logic [PKT_W-1:0]     cand1_pkt,
  input  logic [TIME_W-1:0]    cand1_bound,
  input  logic                 cand1_bound_valid,
  output logic                 cand1_credit,
  input  logic                 cand2_valid,
  input  logic [PKT_W-1:0]     cand2_pkt,
  input  logic [TIME_W-1:0]    cand2_bound,
  input  logic                 cand2_bound_valid,
  output logic                 cand2_credit,
  input  logic                 cand3_valid,
  input  logic [PKT_W-1:0]     cand3_pkt,
  input  logic [TIME_W-1:0]    cand3_bound,
  input  logic                 cand3_bound_valid,
  output logic                 cand3_credit,

  // Release stream to the egress buffer
  output logic                 rel_valid,
  output logic [PKT_W-1:0]     rel_pkt,
  input  logic                 rel_credit,

  // Time broadcast
  input  logic [TIME_W-1:0]    bcast_time,
  input  logic                 bcast_load,

  // Register bus
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]          reg_wdata,
  input  logic                 reg_write,
  input  logic                 reg_read,
  output logic [31:0]          reg_rdata,
  output logic                 reg_idle,

  // Interrupt events
  output logic                 evt_late,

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

  // Newest released time is advanced when it falls this far behind
  localparam logic [TIME_W-1:0] AGE_LIMIT = 48'h4000_0000_0000;

  localparam int CREDIT_W = 8;

  logic [SLICES-1:0]                 cand_valid;
  logic [SLICES-1:0][PKT_W-1:0]      cand_pkt;
  logic [SLICES-1:0][TIME_W-1:0]     cand_bound;
  logic [SLICES-1:0]                 cand_bound_valid;
  logic [SLICES-1:0]                 cand_credit;

  logic [SLICES-1:0]                 head_valid;
  logic [SLICES-1:0][PKT_W-1:0]      head_pkt;
  logic [SLICES-1:0][TIME_W-1:0]     head_time;
  logic [SLICES-1:0]                 head_late;
  logic [SLICES-1:0][TIME_W-1:0]     next_time;
  logic [SLICES-1:0][TIME_W-1:0]     next_bound;
  logic [SLICES-1:0]                 bound_valid;
  logic [SLICES-1:0]                 stream_busy;
  logic [SLICES-1:0]                 pop;

  logic                              rel_credit_q;
  logic [TIME_W-1:0]                 bcast_time_q;
  logic                              bcast_load_q;
  logic [REG_ADDR_W-1:0]             reg_addr_q;
  logic                              reg_write_q;
  logic                              reg_read_q;

  logic [CREDIT_W-1:0]               egress_credits;
  logic                              credit_ok;

  logic [SLICES-1:0]                 late_here;
  logic                              release_any;
  logic                              release_late;
  logic                              release_ordered;
  logic [SLICES-1:0][PKT_W-1:0]      release_masked;
  logic [PKT_W-1:0]                  release_head;
  logic [PKT_W-1:0]                  release_pkt;
  logic [TIME_W-1:0]                 release_time;

  logic                              newest_valid;
  logic [TIME_W-1:0]                 newest_time;
  logic [TIME_W-1:0]                 age_edge;
  logic                              age_passed;
  logic                              newest_aged;
  logic [TIME_W-1:0]                 aged_time;

  logic [COUNT_W-1:0]                late_count;
  logic                              late_select;
  logic                              late_clear;

  // --------------------------------------------------------------------------
  // Candidate streams
  // --------------------------------------------------------------------------
  assign cand_valid       = {cand3_valid, cand2_valid, cand1_valid, cand0_valid};
  assign cand_pkt         = {cand3_pkt, cand2_pkt, cand1_pkt, cand0_pkt};
  assign cand_bound       = {cand3_bound, cand2_bound, cand1_bound, cand0_bound};
  assign cand_bound_valid = {cand3_bound_valid, cand2_bound_valid,
                             cand1_bound_valid, cand0_bound_valid};

  for (genvar s = 0; s < SLICES; s++) begin : g_stream
    tsm_candidate_fifo u_fifo (
      .clk              (trace_clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .cand_valid       (cand_valid[s]),
      .cand_pkt         (cand_pkt[s]),
      .cand_bound       (cand_bound[s]),
      .cand_bound_valid (cand_bound_valid[s]),
      .cand_credit      (cand_credit[s]),
      .head_valid       (head_valid[s]),
      .head_pkt         (head_pkt[s]),
      .pop              (pop[s]),
      .next_time        (next_time[s]),
      .next_bound       (next_bound[s]),
      .bound_valid      (bound_valid[s]),
      .busy             (stream_busy[s])
    );

    assign head_time[s] = head_pkt[s][PKT_W-1:PKT_TIME_LSB];
    assign head_late[s] = head_pkt[s][PKT_LATE_BIT];
  end

  assign cand0_credit = cand_credit[0];
  assign cand1_credit = cand_credit[1];
  assign cand2_credit = cand_credit[2];
  assign cand3_credit = cand_credit[3];

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      rel_credit_q <= 1'b0;
      bcast_load_q <= 1'b0;
      reg_write_q  <= 1'b0;
      reg_read_q   <= 1'b0;
    end else begin
      rel_credit_q <= rel_credit;
      bcast_load_q <= bcast_load;
      reg_write_q  <= reg_write;
      reg_read_q   <= reg_read;
    end
  end

  always_ff @(posedge trace_clk) begin
    bcast_time_q <= bcast_time;
    reg_addr_q   <= reg_addr;
  end

  // --------------------------------------------------------------------------
  // Release select
  // --------------------------------------------------------------------------
  tsm_release_select u_select (
    .clk         (trace_clk),
    .head_valid  (head_valid),
    .head_time   (head_time),
    .head_late   (head_late),
    .next_time   (next_time),
    .next_bound  (next_bound),
    .bound_valid (bound_valid),
    .credit_ok   (credit_ok),
    .pop         (pop)
  );

  // Egress credits
  // A release is taken off the count one cycle later, from rel_valid, so the
  // counter is not behind the select. The credit check allows for it.
  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      egress_credits <= CREDIT_W'(EGRESS_CREDITS);
    end else if (rel_credit_q && !rel_valid) begin
      egress_credits <= egress_credits + 1'b1;
    end else if (rel_valid && !rel_credit_q) begin
      egress_credits <= egress_credits - 1'b1;
    end
  end

  assign credit_ok = (egress_credits != '0) & !(rel_valid & (egress_credits == CREDIT_W'(1)));

  // --------------------------------------------------------------------------
  // Late check
  // --------------------------------------------------------------------------
  // Each head is compared with the newest time in parallel with the select,
  // so this comparator is not in series with the order bits.
  for (genvar s = 0; s < SLICES; s++) begin : g_late
    logic behind_newest;

    tsm_time_compare u_late (
      .a       (head_time[s]),
      .b       (newest_time),
      .earlier (behind_newest)
    );

    assign late_here[s] = newest_valid & !head_late[s] & behind_newest;
  end

  assign release_any     = |pop;
  assign release_late    = |(pop & (head_late | late_here));
  assign release_ordered = release_any & !release_late;

  for (genvar s = 0; s < SLICES; s++) begin : g_release
    assign release_masked[s] = {PKT_W{pop[s]}} & head_pkt[s];
  end

  always_comb begin
    release_head = '0;
    for (int s = 0; s < SLICES; s++) begin
      release_head = release_head | release_masked[s];
    end
  end

  assign release_pkt  = {release_head[PKT_W-1:PKT_LATE_BIT+1],
                         release_head[PKT_LATE_BIT] | (|(pop & late_here)),
                         release_head[PKT_LATE_BIT-1:0]};
  assign release_time = release_head[PKT_W-1:PKT_TIME_LSB];

  // --------------------------------------------------------------------------
  // Release register
  // --------------------------------------------------------------------------
  // The packet bits load every cycle and are zero while rel_valid is low.
  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      evt_late  <= 1'b0;
    end else begin
      rel_valid <= release_any;
      evt_late  <= release_late;
    end
  end

  always_ff @(posedge trace_clk) begin
    rel_pkt <= release_pkt;
  end

  // --------------------------------------------------------------------------
  // Newest released time
  // --------------------------------------------------------------------------
  // Aged once the newest time plus the limit is before the time base
  assign age_edge  = newest_time + AGE_LIMIT;
  assign aged_time = bcast_time_q - AGE_LIMIT;

  tsm_time_compare u_age (
    .a       (age_edge),
    .b       (bcast_time_q),
    .earlier (age_passed)
  );

  assign newest_aged = newest_valid & age_passed;

  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
    end else if (bcast_load_q) begin
      newest_valid <= 1'b0;
    end else if (release_ordered) begin
      newest_valid <= 1'b1;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (release_ordered) begin
      newest_time <= release_time;
    end else if (newest_aged) begin
      newest_time <= aged_time;
    end
  end

  // --------------------------------------------------------------------------
  // Register bus
  // --------------------------------------------------------------------------
  assign late_select = reg_addr_q == REG_LATE_COUNT;
  assign late_clear  = reg_write_q & late_select;

  // A late release in the clearing cycle is counted after the clear
  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (late_clear) begin
      late_count <= COUNT_W'(release_late);
    end else if (release_late && late_count != '1) begin
      late_count <= late_count + 1'b1;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read_q && late_select) begin
      reg_rdata <= late_count;
    end else begin
      reg_rdata <= '0;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (!rst_n) begin
      reg_idle <= 1'b1;
    end else begin
      reg_idle <= !(|stream_busy) & !rel_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Scan insertion connects scan_en and scan_in. A write of any value clears
  // LATE_COUNT, so reg_wdata has no load either.
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, reg_wdata};
  assign scan_out      = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  egress_credit_limit : assert property (@(posedge trace_clk) disable iff (!rst_n)
    egress_credits <= CREDIT_W'(EGRESS_CREDITS));

  egress_credit_taken : assert property (@(posedge trace_clk) disable iff (!rst_n)
    !rel_valid || egress_credits != '0);

endmodule
