// ----------------------------------------------------------------------------
// tsm_top.sv : trace timestamp synchronizer and merger, top level
// ----------------------------------------------------------------------------
module tsm_top
  import tsm_pkg::*;
(
  // Clocks and resets
  input  logic                 trace_clk,
  input  logic                 trace_rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  // Ingress links
  input  logic                 ing0_valid,
  input  logic [FLIT_W-1:0]    ing0_flit,
  output logic                 ing0_ready,
  input  logic                 ing1_valid,
  input  logic [FLIT_W-1:0]    ing1_flit,
  output logic                 ing1_ready,
  input  logic                 ing2_valid,
  input  logic [FLIT_W-1:0]    ing2_flit,
  output logic                 ing2_ready,
  input  logic                 ing3_valid,
  input  logic [FLIT_W-1:0]    ing3_flit,
  output logic                 ing3_ready,

  // Egress link
  output logic                 egr_valid,
  output logic [PKT_W-1:0]     egr_pkt,
  input  logic                 egr_ready,

  // Sync broadcast
  output logic                 sync_pulse,
  output logic [1:0]           sync_epoch,

  // APB4 slave
  input  logic [11:0]          apb_addr,
  input  logic                 apb_sel,
  input  logic                 apb_enable,
  input  logic                 apb_write,
  input  logic [31:0]          apb_wdata,
  input  logic [3:0]           apb_strb,
  input  logic [2:0]           apb_prot,
  output logic [31:0]          apb_rdata,
  output logic                 apb_ready,
  output logic                 apb_slverr,

  // Interrupt
  output logic                 irq,

  // Scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

endmodule
