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

endmodule
