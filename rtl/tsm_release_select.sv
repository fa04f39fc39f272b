// ----------------------------------------------------------------------------
// tsm_release_select.sv : order bits and release choice of four heads
// ----------------------------------------------------------------------------
module tsm_release_select
  import tsm_pkg::*;
(
  input  logic                             clk,

  input  logic [SLICES-1:0]                head_valid,
  input  logic [SLICES-1:0][TIME_W-1:0]    head_time,
  input  logic [SLICES-1:0]                head_late,
  input  logic [SLICES-1:0][TIME_W-1:0]    next_time,
  input  logic [SLICES-1:0][TIME_W-1:0]    next_bound,
  input  logic [SLICES-1:0]                bound_valid,
  input  logic                             credit_ok,

  output logic [SLICES-1:0]                pop
);

  localparam int PAIRS = SLICES * (SLICES - 1) / 2;

  logic [SLICES-1:0]              advance;
  logic [SLICES-1:0]              advanced;
  logic [PAIRS-1:0]               pair_order;
  logic [SLICES-1:0][SLICES-1:0]  head_order;
  logic [SLICES-1:0][SLICES-1:0]  bound_order;
  logic [SLICES-1:0][SLICES-1:0]  passes;
  logic [SLICES-1:0]              flagged;
  logic [SLICES-1:0]              ordered;
  logic [SLICES-1:0]              candidates;
  logic [SLICES-1:0]              choice;

  // A head moves when it is released or when it is empty
  assign advance = ~head_valid | pop;

  always_ff @(posedge clk) begin
    advanced <= advance;
  end

  // --------------------------------------------------------------------------
  // Order bits
  // --------------------------------------------------------------------------
  // Every head that a stream can hold next cycle is compared one cycle ahead,
  // and each result has its own flop. The registered advance picks one after
  // the clock. Synthesis then cannot merge the comparators behind a mux on
  // the release, and the loop through the release holds no comparator.
  for (genvar s = 0; s < SLICES; s++) begin : g_row
    for (genvar j = 0; j < SLICES; j++) begin : g_col
      if (s < j) begin : g_pair
        localparam int P = s * (2 * SLICES - s - 1) / 2 + j - s - 1;

        logic order_kept;
        logic order_s_moved;
        logic order_j_moved;
        logic order_both_moved;
        logic j_ahead_s_moves;
        logic j_ahead_j_moves;
        logic j_ahead_both_move;

        // Equal times go to the lower stream, so s precedes j unless j is
        // strictly earlier
        tsm_time_compare u_s_moves (
          .a       (head_time[j]),
          .b       (next_time[s]),
          .earlier (j_ahead_s_moves)
        );

        tsm_time_compare u_j_moves (
          .a       (next_time[j]),
          .b       (head_time[s]),
          .earlier (j_ahead_j_moves)
        );

        tsm_time_compare u_both_move (
          .a       (next_time[j]),
          .b       (next_time[s]),
          .earlier (j_ahead_both_move)
        );

        always_ff @(posedge clk) begin
          order_kept       <= pair_order[P];
          order_s_moved    <= !j_ahead_s_moves;
          order_j_moved    <= !j_ahead_j_moves;
          order_both_moved <= !j_ahead_both_move;
        end

        assign pair_order[P] = advanced[s] ? (advanced[j] ? order_both_moved : order_s_moved)
                                           : (advanced[j] ? order_j_moved : order_kept);

        assign head_order[s][j] = pair_order[P];
      end else if (s > j) begin : g_mirror
        localparam int P = j * (2 * SLICES - j - 1) / 2 + s - j - 1;

        assign head_order[s][j] = !pair_order[P];
      end else begin : g_self
        assign head_order[s][j] = 1'b1;
      end

      if (s != j) begin : g_bound
        logic bound_head_stays;
        logic bound_head_moves;
        logic stays_first;
        logic moves_first;

        // Head against the last bound of j, same tie rule
        if (s < j) begin : g_lower
          logic bound_ahead_stays;
          logic bound_ahead_moves;

          tsm_time_compare u_stays (
            .a       (next_bound[j]),
            .b       (head_time[s]),
            .earlier (bound_ahead_stays)
          );

          tsm_time_compare u_moves (
            .a       (next_bound[j]),
            .b       (next_time[s]),
            .earlier (bound_ahead_moves)
          );

          assign stays_first = !bound_ahead_stays;
          assign moves_first = !bound_ahead_moves;
        end else begin : g_higher
          tsm_time_compare u_stays (
            .a       (head_time[s]),
            .b       (next_bound[j]),
            .earlier (stays_first)
          );

          tsm_time_compare u_moves (
            .a       (next_time[s]),
            .b       (next_bound[j]),
            .earlier (moves_first)
          );
        end

        always_ff @(posedge clk) begin
          bound_head_stays <= stays_first;
          bound_head_moves <= moves_first;
        end

        assign bound_order[s][j] = advanced[s] ? bound_head_moves : bound_head_stays;
      end else begin : g_bound_self
        assign bound_order[s][j] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release rule
  // --------------------------------------------------------------------------
  // The bound of a stream is its head time while the FIFO holds a packet and
  // its last received bound otherwise.
  for (genvar s = 0; s < SLICES; s++) begin : g_rule
    for (genvar j = 0; j < SLICES; j++) begin : g_other
      assign passes[s][j] = head_valid[j] ? head_order[s][j] : (bound_valid[j] & bound_order[s][j]);
    end

    assign flagged[s] = head_valid[s] & head_late[s];
    assign ordered[s] = head_valid[s] & (&passes[s]);
  end

  // Late heads first, lowest stream first
  assign candidates = (|flagged) ? flagged : ordered;
  assign choice     = candidates & ~(candidates - 1'b1);
  assign pop        = credit_ok ? choice : '0;

endmodule
