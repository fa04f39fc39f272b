// ----------------------------------------------------------------------------
// tsm_register_block.sv : trace-domain registers and register bus
// ----------------------------------------------------------------------------
module tsm_register_block
  import tsm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Request from the APB side
  input  logic                  req,
  input  logic [11:2]           req_addr,
  input  logic                  req_write,
  input  logic [31:0]           req_wdata,
  input  logic [3:0]            req_strb,
  output logic                  ack,
  output logic [31:0]           ack_rdata,
  output logic                  ack_slverr,

  // Register bus to the partitions
  output logic [REG_ADDR_W-1:0] reg_addr,
  output logic [31:0]           reg_wdata,
  output logic                  reg_write,
  output logic                  reg_read,
  input  logic [31:0]           reg_rdata,
  output logic [RATE_W-1:0]     reg_nominal_rate,
  output logic [SHIFT_W-1:0]    reg_gain_shift,
  output logic [PERIOD_W-1:0]   reg_sync_period,

  // Top level control and state
  output logic                  ingress_enable,
  output logic [WINDOW_W-1:0]   skew_window,
  output logic                  time_load,
  output logic [TIME_W-1:0]     time_load_value,
  input  logic [TIME_W-1:0]     time_now,
  input  logic                  horizon_valid,
  input  logic                  unit_idle,

  // Interrupt
  input  logic [IRQ_BITS-1:0]   irq_events,
  output logic                  irq_level
);

  logic                req_sync;
  logic                served_q;
  logic [2:0]          stage_q;
  logic                start;
  logic                mapped;
  logic                unmapped_q;
  logic [3:0]          strb_q;
  logic [31:0]         byte_mask;
  logic                idle_q;

  logic [31:0]         load_low_q;
  logic [15:0]         load_high_q;
  logic [15:0]         sample_high_q;
  logic [IRQ_BITS-1:0] irq_status_q;
  logic [IRQ_BITS-1:0] irq_enable_q;
  logic [IRQ_BITS-1:0] irq_clear;

  logic                write_ctrl;
  logic                write_rate;
  logic                write_shift;
  logic                write_period;
  logic                write_window;
  logic                write_load_low;
  logic                write_load_high;
  logic                write_irq_status;
  logic                write_irq_enable;
  logic                read_time_low;
  logic                load_error;
  logic [31:0]         period_written;
  logic                period_error;
  logic [31:0]         read_data;

  // ==========================================================================
  // Request handshake
  // ==========================================================================
  // The request synchronizer has no reset, and served_q resets to 1, so that
  // a request already high when the trace reset ends is ignored until it
  // has been seen low.
  tsm_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  assign start = req_sync & ~served_q & ~(|stage_q);

  // Slice s owns words 0x10 + 8s + 0..5, the top and the merger 0x00 to 0x0C
  always_comb begin
    mapped = 1'b0;
    if (req_addr[11:10] == 2'b00) begin
      if (req_addr[9:2] <= REG_LATE_COUNT) begin
        mapped = 1'b1;
      end else if (req_addr[9:2] >= REG_SLICE_BASE
                   && req_addr[9:2] < REG_SLICE_BASE + 8'(8 * SLICES)
                   && req_addr[4:2] < 3'(SLICE_COUNTERS)) begin
        mapped = 1'b1;
      end
    end
  end

  // An abandoned request (req falls before the reply) clears served_q, which
  // keeps the acknowledge low for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q  <= 1'b1;
      stage_q   <= '0;
      ack       <= 1'b0;
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
    end else begin
      served_q  <= req_sync & (served_q | start);
      stage_q   <= {stage_q[1:0], start};
      ack       <= req_sync & served_q & (ack | stage_q[2]);
      reg_write <= start & mapped & req_write;
      reg_read  <= start & mapped & ~req_write;
    end
  end

  // Access payload, also the register bus address and data
  always_ff @(posedge clk) begin
    if (start) begin
      reg_addr   <= req_addr[9:2];
      reg_wdata  <= req_wdata;
      strb_q     <= req_strb;
      unmapped_q <= ~mapped;
    end
  end

  // Reply: top data in the strobe cycle, partition data two cycles later
  always_ff @(posedge clk) begin
    if (stage_q[0]) begin
      ack_rdata  <= reg_read ? read_data : '0;
      ack_slverr <= unmapped_q | load_error | period_error;
    end else if (stage_q[2]) begin
      ack_rdata  <= ack_rdata | reg_rdata;
    end
  end

  // ==========================================================================
  // Register decode
  // ==========================================================================
  assign byte_mask = {{8{strb_q[3]}}, {8{strb_q[2]}}, {8{strb_q[1]}}, {8{strb_q[0]}}};

  assign write_ctrl       = reg_write && reg_addr == REG_CTRL;
  assign write_rate       = reg_write && reg_addr == REG_NOMINAL_RATE;
  assign write_shift      = reg_write && reg_addr == REG_GAIN_SHIFT;
  assign write_period     = reg_write && reg_addr == REG_SYNC_PERIOD;
  assign write_window     = reg_write && reg_addr == REG_SKEW_WINDOW;
  assign write_load_low   = reg_write && reg_addr == REG_TIME_LOAD_LO;
  assign write_load_high  = reg_write && reg_addr == REG_TIME_LOAD_HI;
  assign write_irq_status = reg_write && reg_addr == REG_IRQ_STATUS;
  assign write_irq_enable = reg_write && reg_addr == REG_IRQ_ENABLE;
  assign read_time_low    = reg_read && reg_addr == REG_TIME_LO;

  // A load of T is refused while ingress is enabled or the unit holds data
  assign load_error = write_load_high & (ingress_enable | ~idle_q);

  // A period above SYNC_PERIOD_MAX would let a cluster's 12-bit delta wrap
  assign period_written = (32'(reg_sync_period) & ~byte_mask) | (reg_wdata & byte_mask);
  assign period_error   = write_period & (period_written > 32'(SYNC_PERIOD_MAX));

  assign irq_clear = write_irq_status ? reg_wdata[IRQ_BITS-1:0] & {IRQ_BITS{strb_q[0]}} : '0;

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable   <= 1'b0;
      reg_nominal_rate <= RATE_W'(24'h400000);
      reg_gain_shift   <= SHIFT_W'(12);
      reg_sync_period  <= PERIOD_W'(SYNC_PERIOD_RESET);
      skew_window      <= WINDOW_W'(1024);
      load_low_q       <= '0;
      load_high_q      <= '0;
      sample_high_q    <= '0;
      irq_status_q     <= '0;
      irq_enable_q     <= '0;
      irq_level        <= 1'b0;
      time_load        <= 1'b0;
      idle_q           <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ingress_enable <= strb_q[0] ? reg_wdata[0] : ingress_enable;
      end
      if (write_rate) begin
        reg_nominal_rate <= (reg_nominal_rate & ~byte_mask[RATE_W-1:0]) | (reg_wdata[RATE_W-1:0] & byte_mask[RATE_W-1:0]);
      end
      if (write_shift) begin
        reg_gain_shift <= strb_q[0] ? reg_wdata[SHIFT_W-1:0] : reg_gain_shift;
      end
      if (write_period && !period_error) begin
        reg_sync_period <= period_written[PERIOD_W-1:0];
      end
      if (write_window) begin
        skew_window <= (skew_window & ~byte_mask) | (reg_wdata & byte_mask);
      end
      if (write_load_low) begin
        load_low_q <= (load_low_q & ~byte_mask) | (reg_wdata & byte_mask);
      end
      if (write_load_high && !load_error) begin
        load_high_q <= (load_high_q & ~byte_mask[15:0]) | (reg_wdata[15:0] & byte_mask[15:0]);
      end
      if (read_time_low) begin
        sample_high_q <= time_now[TIME_W-1:32];
      end
      if (write_irq_enable) begin
        irq_enable_q <= strb_q[0] ? reg_wdata[IRQ_BITS-1:0] : irq_enable_q;
      end

      // A new event sets its bit even when the same write clears it
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      irq_level    <= |(irq_status_q & irq_enable_q);
      time_load    <= write_load_high & ~load_error;
      idle_q       <= unit_idle;
    end
  end

  assign time_load_value = {load_high_q, load_low_q};

  // ==========================================================================
  // Read data of the top's own words
  // ==========================================================================
  always_comb begin
    read_data = '0;
    case (reg_addr)
      REG_CTRL:         read_data[0]            = ingress_enable;
      REG_STATUS:       read_data[2:0]          = {ingress_enable, horizon_valid, idle_q};
      REG_NOMINAL_RATE: read_data[RATE_W-1:0]   = reg_nominal_rate;
      REG_GAIN_SHIFT:   read_data[SHIFT_W-1:0]  = reg_gain_shift;
      REG_SYNC_PERIOD:  read_data[PERIOD_W-1:0] = reg_sync_period;
      REG_SKEW_WINDOW:  read_data               = skew_window;
      REG_TIME_LOAD_LO: read_data               = load_low_q;
      REG_TIME_LOAD_HI: read_data[15:0]         = load_high_q;
      REG_TIME_LO:      read_data               = time_now[31:0];
      REG_TIME_HI:      read_data[15:0]         = sample_high_q;
      REG_IRQ_STATUS:   read_data[IRQ_BITS-1:0] = irq_status_q;
      REG_IRQ_ENABLE:   read_data[IRQ_BITS-1:0] = irq_enable_q;
      default:          read_data               = '0;
    endcase
  end

endmodule
