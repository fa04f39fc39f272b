// ----------------------------------------------------------------------------
// tsm_time_base.sv : time base, sync pulse and time broadcast
// ----------------------------------------------------------------------------
module tsm_time_base
  import tsm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Configuration and load
  input  logic                 load,
  input  logic [TIME_W-1:0]    load_value,
  input  logic [PERIOD_W-1:0]  sync_period,
  input  logic [WINDOW_W-1:0]  skew_window,
  output logic [TIME_W-1:0]    time_now,

  // Sync pins
  output logic                 sync_pulse,
  output logic [1:0]           sync_epoch,

  // Broadcast to the partitions
  output logic [TIME_W-1:0]    bcast_time,
  output logic [TIME_W-1:0]    bcast_horizon,
  output logic                 bcast_horizon_valid,
  output logic                 bcast_pulse,
  output logic [1:0]           bcast_epoch,
  output logic                 bcast_load
);

  logic [TIME_W-1:0]   time_q;
  logic [PERIOD_W-1:0] period_count_q;
  logic [PERIOD_W-1:0] period_count_next;
  logic [WINDOW_W-1:0] window_count_q;
  logic [WINDOW_W-1:0] window_count_next;
  logic                window_done_q;
  logic                window_reached;
  logic                pulse_next;
  logic [1:0]          epoch_next;
  logic                loaded_q;

  assign time_now = time_q;

  // ==========================================================================
  // Sync pulse generator
  // ==========================================================================
  // period_count_q is the number of cycles since the last pulse, reset or
  // load. It saturates, so that a period written below the count already
  // reached gives the pulse at once instead of after a wrap.
  always_comb begin
    if (load) begin
      period_count_next = '0;
    end else if (sync_pulse) begin
      period_count_next = PERIOD_W'(1);
    end else if (&period_count_q) begin
      period_count_next = period_count_q;
    end else begin
      period_count_next = period_count_q + PERIOD_W'(1);
    end
  end

  assign pulse_next = (sync_period != '0) && (period_count_next >= sync_period);
  assign epoch_next = load ? 2'd0 : sync_epoch + {1'b0, pulse_next};

  // ==========================================================================
  // Skew window count
  // ==========================================================================
  // The horizon becomes valid once SKEW_WINDOW cycles have passed since reset
  // or a load and then stays valid, so the count stops there.
  assign window_reached = window_done_q | (window_count_q >= skew_window);

  always_comb begin
    if (load) begin
      window_count_next = '0;
    end else if (window_reached) begin
      window_count_next = window_count_q;
    end else begin
      window_count_next = window_count_q + WINDOW_W'(1);
    end
  end

  // ==========================================================================
  // Time base registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_q         <= '0;
      period_count_q <= '0;
      window_count_q <= '0;
      window_done_q  <= 1'b0;
      sync_pulse     <= 1'b0;
      sync_epoch     <= 2'd0;
      loaded_q       <= 1'b0;
    end else begin
      time_q         <= load ? load_value : time_q + TIME_W'(1);
      period_count_q <= period_count_next;
      window_count_q <= window_count_next;
      window_done_q  <= window_reached & ~load;
      sync_pulse     <= pulse_next;
      sync_epoch     <= epoch_next;
      loaded_q       <= load;
    end
  end

  // ==========================================================================
  // Broadcast register
  // ==========================================================================
  // One stage after T for every field, and one set of flops for all five
  // partitions, so that every partition sees the same latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_time          <= '0;
      bcast_horizon       <= '0;
      bcast_horizon_valid <= 1'b0;
      bcast_pulse         <= 1'b0;
      bcast_epoch         <= 2'd0;
      bcast_load          <= 1'b0;
    end else begin
      bcast_time          <= time_q;
      bcast_horizon       <= time_q - {{(TIME_W - WINDOW_W){1'b0}}, skew_window};
      bcast_horizon_valid <= window_reached;
      bcast_pulse         <= sync_pulse;
      bcast_epoch         <= sync_epoch;
      bcast_load          <= loaded_q;
    end
  end

endmodule
