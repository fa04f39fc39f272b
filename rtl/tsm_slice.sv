// ----------------------------------------------------------------------------
// tsm_slice.sv : slice partition, one ingress link of eight clusters
// ----------------------------------------------------------------------------
module tsm_slice
  import tsm_pkg::*;
(
  input  logic                 trace_clk,
  input  logic                 trace_rst_n,
  input  logic [1:0]           slice_id,

  // Ingress link
  input  logic                 ing_valid,
  input  logic [FLIT_W-1:0]    ing_flit,
  output logic                 ing_ready,

  // Candidate stream to the merger
  output logic                 cand_valid,
  output logic [PKT_W-1:0]     cand_pkt,
  output logic [TIME_W-1:0]    cand_bound,
  output logic                 cand_bound_valid,
  input  logic                 cand_credit,

  // Time broadcast
  input  logic [TIME_W-1:0]    bcast_time,
  input  logic [TIME_W-1:0]    bcast_horizon,
  input  logic                 bcast_horizon_valid,
  input  logic                 bcast_pulse,
  input  logic [1:0]           bcast_epoch,
  input  logic                 bcast_load,

  // Register bus
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [31:0]          reg_wdata,
  input  logic                 reg_write,
  input  logic                 reg_read,
  output logic [31:0]          reg_rdata,
  input  logic [RATE_W-1:0]    reg_nominal_rate,
  input  logic [SHIFT_W-1:0]   reg_gain_shift,
  input  logic [PERIOD_W-1:0]  reg_sync_period,
  output logic                 reg_idle,

  // Interrupt events
  output logic                 evt_corrected,
  output logic                 evt_reserved,
  output logic                 evt_lost,
  output logic                 evt_clamp,
  output logic                 evt_discarded,

  // Scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

endmodule
