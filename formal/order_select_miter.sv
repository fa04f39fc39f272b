// ----------------------------------------------------------------------------
// order_select_miter.sv : order select against a mutant copy, same inputs
// ----------------------------------------------------------------------------
module order_select_miter
  import tsm_pkg::*;
(
  input  logic                             clk,

  input  logic [CLUSTERS-1:0]              head_valid,
  input  logic [CLUSTERS-1:0][PKT_W-1:0]   head_pkt,
  input  logic [CLUSTERS-1:0]              next_valid,
  input  logic [CLUSTERS-1:0][TIME_W-1:0]  next_time,
  input  logic [CLUSTERS-1:0]              refill_pending,
  input  logic [TIME_W-1:0]                refill_time,
  input  logic                             entry_valid,
  input  logic [2:0]                       entry_cluster,
  input  logic [TIME_W-1:0]                entry_time,
  input  logic [CLUSTERS-1:0][TIME_W-1:0]  last_time,
  input  logic [CLUSTERS-1:0]              started,
  input  logic [TIME_W-1:0]                horizon,
  input  logic                             horizon_valid,
  input  logic                             credit_return,

  // A load of the time base
  input  logic                             load
);

  // The order select uses times only through their differences and passes
  // them on unchanged, so a common offset added to every time input moves
  // every time output by the same offset and changes nothing else. The
  // time base at the last reset or load is therefore fixed at BASE. Only
  // the zero reset values are not moved, and they leave as an invalid
  // bound. Inputs are free in the cycles after a load, which covers the
  // old times still held then.
  localparam logic [TIME_W-1:0] BASE        = TIME_W'(1) << (TIME_W - 1);
  localparam logic [TIME_W-1:0] WINDOW_SPAN = TIME_W'(1) << WINDOW_W;
  localparam logic [TIME_W-1:0] TIME_SPAN   = TIME_W'(1) << 46;
  localparam int                TRANSITION  = 4;
  localparam int                QUIET       = 8;

  // ==========================================================================
  // Reset, time base and loads
  // ==========================================================================
  logic              first = 1'b1;
  logic              rst_n;
  logic [3:0]        since_load;
  logic [3:0]        since_packet;
  logic              packets;
  logic              settled;

  always_ff @(posedge clk) first <= 1'b0;
  assign rst_n = !first;

  assign packets = (|head_valid) | (|next_valid) | (|refill_pending) | entry_valid;

  always_ff @(posedge clk) begin
    if (first || load) since_load <= '0;
    else if (since_load != '1) since_load <= since_load + 1'b1;
    if (first || packets) since_packet <= '0;
    else if (since_packet != '1) since_packet <= since_packet + 1'b1;
  end

  // The broadcast register, the slice's input register and the front's
  // started bits bring a reset or load to the order select within four
  // cycles, and the time assumptions hold from then on
  assign settled = !first && !load && since_load >= 4'(TRANSITION);

  function automatic logic after_base(input logic [TIME_W-1:0] value);
    return value > BASE && value < BASE + TIME_SPAN;
  endfunction

  function automatic logic not_after_base(input logic [TIME_W-1:0] value);
    return value <= BASE && value > BASE - WINDOW_SPAN;
  endfunction

  // ==========================================================================
  // Input assumptions
  // ==========================================================================
  // Resets and loads. A load is accepted only with ingress disabled and the
  // unit empty (ports and registers, section 3.5), and after a reset ingress
  // stays off until software enables it (specification, section 11.2). The
  // first flit then needs an APB write and six pipeline stages to reach the
  // head entries (specification, section 2), so no packet is near the order
  // select from four cycles before a load to eight cycles after it or a
  // reset. A later reset restarts both copies alike and is not modelled.
  always_comb begin
    if (load) assume (!first && !packets && since_packet >= 4'd4);
    if (!first && since_load < 4'(QUIET)) assume (!packets);
  end

  // Queue structure. A cluster's first flit starts it, and its entry comes
  // with started set on the same edge (specification, sections 1.3 and 4.2).
  // A packet reaches the queue only from an entry, one cycle later, and
  // started falls only at a reset or a load, both with the queues empty.
  logic [CLUSTERS-1:0] started_q;

  always_ff @(posedge clk) started_q <= started;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (head_valid[c] || next_valid[c] || refill_pending[c]) assume (started[c] && (first || started_q[c]));
    end
    if (entry_valid) assume (started[entry_cluster]);
  end

  // Times while the horizon is not valid. The horizon is T - SKEW_WINDOW
  // and stays invalid until SKEW_WINDOW cycles (below 2^32) have passed
  // since the reset or load (specification, section 5.4), so it lies at or
  // before the time base then loaded. A first flit takes the broadcast
  // time, which is later than that, and times never fall within a cluster
  // (sections 4.2 and 4.3). One flit a cycle moves its cluster by less than
  // 2^14, so in fewer than 2^32 cycles every time stays within 2^46 of the
  // base (section 14).
  always_comb begin
    if (settled && !horizon_valid) begin
      assume (not_after_base(horizon));
      for (int c = 0; c < CLUSTERS; c++) begin
        if (head_valid[c]) assume (after_base(head_pkt[c][PKT_W-1:PKT_TIME_LSB]));
        if (next_valid[c]) assume (after_base(next_time[c]));
        if (started[c]) assume (after_base(last_time[c]));
      end
      if (|refill_pending) assume (after_base(refill_time));
      if (entry_valid) assume (after_base(entry_time));
    end
  end

  // ==========================================================================
  // Both copies
  // ==========================================================================
  logic [CLUSTERS-1:0] head_pkt_late;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) head_pkt_late[c] = head_pkt[c][PKT_LATE_BIT];
  end

  logic [CLUSTERS-1:0] pop_design;
  logic                cand_valid_design;
  logic [PKT_W-1:0]    cand_pkt_design;
  logic [TIME_W-1:0]   cand_bound_design;
  logic                cand_bound_valid_design;
  logic [CLUSTERS-1:0] pop_mutant;
  logic                cand_valid_mutant;
  logic [PKT_W-1:0]    cand_pkt_mutant;
  logic [TIME_W-1:0]   cand_bound_mutant;
  logic                cand_bound_valid_mutant;

  tsm_order_select u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .head_valid       (head_valid),
    .head_pkt         (head_pkt),
    .next_valid       (next_valid),
    .next_time        (next_time),
    .refill_pending   (refill_pending),
    .refill_time      (refill_time),
    .pop              (pop_design),
    .entry_valid      (entry_valid),
    .entry_cluster    (entry_cluster),
    .entry_time       (entry_time),
    .last_time        (last_time),
    .started          (started),
    .horizon          (horizon),
    .horizon_valid    (horizon_valid),
    .credit_return    (credit_return),
    .cand_valid       (cand_valid_design),
    .cand_pkt         (cand_pkt_design),
    .cand_bound       (cand_bound_design),
    .cand_bound_valid (cand_bound_valid_design)
  );

  tsm_order_select_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .head_valid       (head_valid),
    .head_pkt         (head_pkt),
    .next_valid       (next_valid),
    .next_time        (next_time),
    .refill_pending   (refill_pending),
    .refill_time      (refill_time),
    .pop              (pop_mutant),
    .entry_valid      (entry_valid),
    .entry_cluster    (entry_cluster),
    .entry_time       (entry_time),
    .last_time        (last_time),
    .started          (started),
    .horizon          (horizon),
    .horizon_valid    (horizon_valid),
    .credit_return    (credit_return),
    .cand_valid       (cand_valid_mutant),
    .cand_pkt         (cand_pkt_mutant),
    .cand_bound       (cand_bound_mutant),
    .cand_bound_valid (cand_bound_valid_mutant)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // Both copies start from arbitrary register values, so the outputs count
  // from the cycle after the reset edge. A bound-valid bit may differ only
  // where the mutant shows a bound that every packet in the unit is after,
  // which the merger treats like no bound. Right after a load the unit is
  // empty and the bound is not compared.
  logic counting;
  logic bound_counting;

  assign counting       = !first;
  assign bound_counting = counting && !load && since_load >= 4'(QUIET);

  always_comb begin
    if (counting) begin
      assert (pop_design == pop_mutant);
      assert (cand_valid_design == cand_valid_mutant);
      assert (!cand_valid_design || cand_pkt_design == cand_pkt_mutant);
      assert (cand_bound_design == cand_bound_mutant);
    end
    if (bound_counting) begin
      assert (cand_bound_valid_design == cand_bound_valid_mutant ||
              (!cand_bound_valid_design && not_after_base(cand_bound_mutant)));
    end
  end

  // ==========================================================================
  // Invariants for induction
  // ==========================================================================
  // Every register of the copies except the credit count is rebuilt from
  // the inputs each cycle. These state what the previous cycle's inputs
  // leave behind, so that induction closes at depth 2. They hold for the
  // survivor's mutation only, so the runs against other copies leave them
  // out and compare outputs alone.
`ifdef INVARIANTS
  function automatic int pair(input int i, input int j);
    return i * (2 * CLUSTERS - i - 1) / 2 + j - i - 1;
  endfunction

  function automatic logic precedes(input logic [TIME_W-1:0] a, input logic [TIME_W-1:0] b);
    logic [TIME_W-1:0] difference;
    difference = a - b - TIME_W'(1);
    return difference[TIME_W-1];
  endfunction

  logic                constrained_q;
  logic [TIME_W-1:0]   horizon_q;
  logic [CLUSTERS-1:0] mutant_only;

  always_ff @(posedge clk) begin
    constrained_q <= settled && !horizon_valid;
    horizon_q     <= horizon;
  end

  assign mutant_only = u_mutant.value_valid_q & ~u_design.value_valid_q;

  always_comb begin
    if (counting) begin
      assert (u_design.credits_q == u_mutant.credits_q);
      assert (u_design.value_q == u_mutant.value_q);
      assert (u_design.order_q == u_mutant.order_q);
      assert ((u_design.value_valid_q & ~u_mutant.value_valid_q) == '0);
      for (int i = 0; i < CLUSTERS; i++) begin
        for (int j = i + 1; j < CLUSTERS; j++) begin
          assert (u_design.order_q[pair(i, j)] == precedes(u_design.value_q[i], u_design.value_q[j]));
        end
      end

      // A bound that only the mutant has belongs to a cluster that had not
      // started, and arose from inputs that met the time assumptions or
      // lies in the empty cycles after a reset or load
      assert ((mutant_only & started_q) == '0);
      if (mutant_only != '0) assert (constrained_q || since_load <= 4'(TRANSITION));
      if (constrained_q) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          if (u_design.value_valid_q[c]) assert (after_base(u_design.value_q[c]));
          if (mutant_only[c]) assert (u_design.value_q[c] == horizon_q && not_after_base(horizon_q));
        end
      end
    end
  end
`endif

  // States that show the assumptions leave the case open: a bound that only
  // the mutant has, compared at the output, an ordered pop while the
  // horizon is not valid, and a late pop beside a mutant-only bound
`ifdef COVERS
  logic [CLUSTERS-1:0] extra_bounds;

  assign extra_bounds = u_mutant.value_valid_q & ~u_design.value_valid_q;

  always_comb begin
    cover (bound_counting && !cand_bound_valid_design && cand_bound_valid_mutant);
    cover (bound_counting && !horizon_valid && pop_design != '0 && (pop_design & head_pkt_late) == '0);
    cover (bound_counting && extra_bounds != '0 && pop_design != '0);
  end
`endif

  // Output equality in the strict sense, for the run that shows where the
  // copies differ
`ifdef STRICT
  always_comb begin
    if (counting) assert (cand_bound_valid_design == cand_bound_valid_mutant);
  end
`endif

endmodule
