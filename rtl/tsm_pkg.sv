// ----------------------------------------------------------------------------
// tsm_pkg.sv : widths, formats and register map
// ----------------------------------------------------------------------------
package tsm_pkg;

  // Sizes
  localparam int SLICES        = 4;
  localparam int CLUSTERS      = 8;
  localparam int HEAD_DEPTH    = 2;
  localparam int SRAM_SLOTS    = 64;
  localparam int WRITE_BUFFER_DEPTH = 8;

  // Widths
  localparam int FLIT_W        = 96;
  localparam int PKT_W         = 128;
  localparam int TIME_W        = 48;
  localparam int FRAC_W        = 22;
  localparam int ACC_W         = TIME_W + FRAC_W;
  localparam int RATE_W        = 24;
  localparam int DELTA_W       = 12;
  localparam int PAYLOAD_W     = 72;
  localparam int COUNT_W       = 32;
  localparam int WINDOW_W      = 32;
  localparam int PERIOD_W      = 11;
  localparam int SHIFT_W       = 5;
  localparam int REG_ADDR_W    = 8;

  // Flit fields
  localparam int FLIT_CHECK_LSB   = 89;
  localparam int FLIT_KIND_LSB    = 87;
  localparam int FLIT_CLUSTER_LSB = 84;
  localparam int FLIT_DELTA_LSB   = 72;

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_OVERFLOW = 2'd1;
  localparam logic [1:0] KIND_MARKER   = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Packet fields
  localparam int PKT_TIME_LSB    = 80;
  localparam int PKT_CLUSTER_LSB = 75;
  localparam int PKT_KIND_BIT    = 74;
  localparam int PKT_LATE_BIT    = 73;
  localparam int PKT_CORR_BIT    = 72;

  // Sync period limits
  localparam int SYNC_PERIOD_RESET = 2000;
  localparam int SYNC_PERIOD_MAX   = 2047;

  // Credits
  localparam int CAND_FIFO_DEPTH = 8;
  localparam int EGRESS_CREDITS  = 128;

  // Register map (word addresses, byte address bits [9:2])
  localparam logic [7:0] REG_CTRL         = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h01;
  localparam logic [7:0] REG_NOMINAL_RATE = 8'h02;
  localparam logic [7:0] REG_GAIN_SHIFT   = 8'h03;
  localparam logic [7:0] REG_SYNC_PERIOD  = 8'h04;
  localparam logic [7:0] REG_SKEW_WINDOW  = 8'h05;
  localparam logic [7:0] REG_TIME_LOAD_LO = 8'h06;
  localparam logic [7:0] REG_TIME_LOAD_HI = 8'h07;
  localparam logic [7:0] REG_TIME_LO      = 8'h08;
  localparam logic [7:0] REG_TIME_HI      = 8'h09;
  localparam logic [7:0] REG_IRQ_STATUS   = 8'h0A;
  localparam logic [7:0] REG_IRQ_ENABLE   = 8'h0B;
  localparam logic [7:0] REG_LATE_COUNT   = 8'h0C;
  localparam logic [7:0] REG_SLICE_BASE   = 8'h10;

  // Slice counters, at REG_SLICE_BASE + 8 * slice + index
  localparam int CNT_CORRECTED = 0;
  localparam int CNT_RESERVED  = 1;
  localparam int CNT_LOST      = 2;
  localparam int CNT_CLAMP     = 3;
  localparam int CNT_DISCARDED = 4;
  localparam int CNT_BEYOND    = 5;
  localparam int SLICE_COUNTERS = 6;

  // Interrupt status bits
  localparam int IRQ_LATE      = 0;
  localparam int IRQ_CORRECTED = 1;
  localparam int IRQ_RESERVED  = 2;
  localparam int IRQ_LOST      = 3;
  localparam int IRQ_CLAMP     = 4;
  localparam int IRQ_DISCARDED = 5;
  localparam int IRQ_BITS      = 6;

endpackage
