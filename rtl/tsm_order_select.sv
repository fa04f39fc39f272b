// ----------------------------------------------------------------------------
// tsm_order_select.sv : slice order select, candidate stream and bound
// ----------------------------------------------------------------------------
module tsm_order_select
  import tsm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // Queue heads
  input  logic [CLUSTERS-1:0]              head_valid,
  input  logic [CLUSTERS-1:0][PKT_W-1:0]   head_pkt,
  input  logic [CLUSTERS-1:0]              next_valid,
  input  logic [CLUSTERS-1:0][TIME_W-1:0]  next_time,
  input  logic [CLUSTERS-1:0]              refill_pending,
  input  logic [TIME_W-1:0]                refill_time,
  output logic [CLUSTERS-1:0]              pop,

  // Entry and cluster state from the front
  input  logic                             entry_valid,
  input  logic [2:0]                       entry_cluster,
  input  logic [TIME_W-1:0]                entry_time,
  input  logic [CLUSTERS-1:0][TIME_W-1:0]  last_time,
  input  logic [CLUSTERS-1:0]              started,
  input  logic [TIME_W-1:0]                horizon,
  input  logic                             horizon_valid,

  // Candidate stream
  input  logic                             credit_return,
  output logic                             cand_valid,
  output logic [PKT_W-1:0]                 cand_pkt,
  output logic [TIME_W-1:0]                cand_bound,
  output logic                             cand_bound_valid
);

  localparam int PAIRS    = CLUSTERS * (CLUSTERS - 1) / 2;
  localparam int CREDIT_W = 4;

  // Order register position of the cluster pair i < j
  function automatic int pair(input int i, input int j);
    return i * (2 * CLUSTERS - i - 1) / 2 + j - i - 1;
  endfunction

  // Sign of the 48-bit difference a - b - tie. With tie set, equal times
  // count as before, which is how a lower cluster number breaks a tie.
  function automatic logic precedes(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b, input logic tie);
    logic [TIME_W-1:0] difference;
    difference = a - b - TIME_W'(tie);
    return difference[TIME_W-1];
  endfunction

  logic [PAIRS-1:0]                  order_q;
  logic [PAIRS-1:0]                  order_next;
  logic [CLUSTERS-1:0][TIME_W-1:0]   value_q;
  logic [CLUSTERS-1:0]               value_valid_q;
  logic [CREDIT_W-1:0]               credits_q;

  logic [CLUSTERS-1:0][TIME_W-1:0]   head_time;
  logic [CLUSTERS-1:0]               head_late;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] ahead;
  logic [CLUSTERS-1:0]               least;
  logic                              all_bounds;
  logic [CLUSTERS-1:0]               candidate;
  logic [CLUSTERS-1:0]               late_candidate;
  logic [CLUSTERS-1:0]               late_first;
  logic                              credit_ok;
  logic                              send;

  logic [CLUSTERS-1:0]               entry_match;
  logic [CLUSTERS-1:0][TIME_W-1:0]   idle_next;
  logic [CLUSTERS-1:0]               idle_next_valid;
  logic [CLUSTERS-1:0][TIME_W-1:0]   held_value;
  logic [CLUSTERS-1:0][TIME_W-1:0]   next_value;
  logic [CLUSTERS-1:0]               next_value_valid;

  logic [PKT_W-1:0]                  send_pkt;
  logic [TIME_W-1:0]                 least_bound;
  logic                              packet_clk;

  // --------------------------------------------------------------------------
  // Select
  // --------------------------------------------------------------------------
  // The order register holds, for every pair, whether the lower cluster's
  // value is before the other's, so the pick is one AND over registered bits.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      head_time[c] = head_pkt[c][PKT_W-1:PKT_TIME_LSB];
      head_late[c] = head_pkt[c][PKT_LATE_BIT];
    end
  end

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int j = 0; j < CLUSTERS; j++) begin
        if (i < j) begin
          ahead[i][j] = order_q[pair(i, j)];
        end else if (i > j) begin
          ahead[i][j] = !order_q[pair(j, i)];
        end else begin
          ahead[i][j] = 1'b1;
        end
      end
      least[i] = &ahead[i];
    end
  end

  assign all_bounds     = &value_valid_q;
  assign candidate      = head_valid;
  assign late_candidate = candidate & head_late;
  assign late_first     = late_candidate & (~late_candidate + 1'b1);
  assign credit_ok      = credits_q != '0;

  // Late heads leave first, lowest cluster first
  always_comb begin
    if (!credit_ok) begin
      pop = '0;
    end else if (|late_candidate) begin
      pop = late_first;
    end else begin
      pop = candidate & least & {CLUSTERS{all_bounds}};
    end
  end

  assign send = |pop;

  // --------------------------------------------------------------------------
  // Next cycle's cluster values
  // --------------------------------------------------------------------------
  // An empty cluster is bounded by its last time raised to the horizon, or
  // by the horizon alone before its first flit.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      entry_match[c]     = entry_valid & (entry_cluster == 3'(c));
      idle_next_valid[c] = started[c] | horizon_valid;
      if (!started[c] || (horizon_valid && precedes(last_time[c], horizon, 1'b0))) begin
        idle_next[c] = horizon;
      end else begin
        idle_next[c] = last_time[c];
      end
    end
  end

  // The value a cluster shows next cycle depends on whether it is popped
  // now. The landing refill is the last choice, because its data arrives
  // late from the SRAM. A popped cluster always has its next head in place
  // or landing when it has stored entries, so the last packet sent is never
  // needed as a bound.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (pop[c] && next_valid[c]) begin
        held_value[c] = next_time[c];
      end else if (!pop[c] && head_valid[c]) begin
        held_value[c] = head_time[c];
      end else if (entry_match[c]) begin
        held_value[c] = entry_time;
      end else begin
        held_value[c] = idle_next[c];
      end

      if (pop[c] && refill_pending[c]) begin
        next_value[c] = refill_time;
      end else begin
        next_value[c] = held_value[c];
      end

      next_value_valid[c] = (pop[c] ? (next_valid[c] | refill_pending[c]) : head_valid[c]) | entry_match[c] | idle_next_valid[c];
    end
  end

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int j = i + 1; j < CLUSTERS; j++) begin
        order_next[pair(i, j)] = precedes(next_value[i], next_value[j], 1'b1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice bound
  // --------------------------------------------------------------------------
  // The least cluster is found from the order bits, and its value is taken
  // from the registers that those bits were computed from.
  always_comb begin
    least_bound = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (least[c]) begin
        least_bound = least_bound | value_q[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // Every cluster starts out empty with a zero bound, so the reset order is
  // the cluster number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_q            <= '1;
      value_q            <= '0;
      value_valid_q      <= '0;
      credits_q          <= CREDIT_W'(CAND_FIFO_DEPTH);
      cand_valid         <= 1'b0;
      cand_bound         <= '0;
      cand_bound_valid   <= 1'b0;
    end else begin
      order_q            <= order_next;
      value_q            <= next_value;
      value_valid_q      <= next_value_valid;
      credits_q          <= credits_q + CREDIT_W'(credit_return) - CREDIT_W'(send);
      cand_valid         <= send;
      cand_bound         <= least_bound;
      cand_bound_valid   <= all_bounds;
    end
  end

  always_comb begin
    send_pkt = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (pop[c]) begin
        send_pkt = send_pkt | head_pkt[c];
      end
    end
  end

  tsm_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (send),
    .test_mode (test_mode),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    cand_pkt <= send_pkt;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Credits stay within the merger FIFO depth
  credit_limit : assert property (@(posedge clk) disable iff (!rst_n)
    credits_q <= CREDIT_W'(CAND_FIFO_DEPTH));
  credit_return_owed : assert property (@(posedge clk) disable iff (!rst_n)
    !(credit_return & (credits_q == CREDIT_W'(CAND_FIFO_DEPTH))));

  // With every bound valid, exactly one cluster is least
  least_single : assert property (@(posedge clk) disable iff (!rst_n)
    !all_bounds | ((least != '0) & ((least & (least - 1'b1)) == '0)));

endmodule
