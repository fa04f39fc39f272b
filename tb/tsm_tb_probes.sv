// ----------------------------------------------------------------------------
// tsm_tb_probes.sv : write buffer monitors bound into the slices, own builds only
// ----------------------------------------------------------------------------

// ============================================================================
// Results shared with the bench
// ============================================================================
package tsm_tb_probes;

  import tsm_pkg::*;

  // The link hold starts while at most WRITE_BUFFER_DEPTH - 6 entries are
  // in use after the cycle, and five more data flits can be past the
  // cluster_ready check when it takes effect, so one entry stays free.
  localparam int ENTRIES_LIMIT = WRITE_BUFFER_DEPTH - 1;

  int buffer_monitors   = 0;
  int entries_largest   = 0;
  int link_hold_longest = 0;
  longint held_cycles   = 0;
  longint run_cycles    = 0;
  int buffer_errors     = 0;

endpackage

// ============================================================================
// Entries in use and link hold, in each slice's write buffer
// ============================================================================
module tsm_write_buffer_monitor
  import tsm_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic [WRITE_BUFFER_DEPTH-1:0] valid_q,
  input logic                          link_hold
);

  int run;
  int entries;
  bit reset_seen = 0;

  initial tsm_tb_probes::buffer_monitors++;

  // Sampled at the falling edge, where the buffer's flops have settled
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_seen = 1;
      run        = 0;
    end else if (reset_seen) begin
      entries = $countones(valid_q);
      run     = link_hold ? run + 1 : 0;
      tsm_tb_probes::run_cycles++;
      if (link_hold) tsm_tb_probes::held_cycles++;
      if (entries > tsm_tb_probes::entries_largest) tsm_tb_probes::entries_largest = entries;
      if (run > tsm_tb_probes::link_hold_longest) tsm_tb_probes::link_hold_longest = run;
      if (entries > tsm_tb_probes::ENTRIES_LIMIT) begin
        tsm_tb_probes::buffer_errors++;
        $display("BENCH ERROR %m: %0d write buffer entries in use, limit %0d", entries,
                 tsm_tb_probes::ENTRIES_LIMIT);
      end
    end
  end

endmodule

bind tsm_write_buffer tsm_write_buffer_monitor u_write_buffer_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .valid_q   (valid_q),
  .link_hold (link_hold)
);
