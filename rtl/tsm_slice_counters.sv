// ----------------------------------------------------------------------------
// tsm_slice_counters.sv : slice event counters and their register words
// ----------------------------------------------------------------------------
module tsm_slice_counters
  import tsm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  slice_id,

  input  logic [SLICE_COUNTERS-1:0]   event_pulse,

  // Register bus
  input  logic [REG_ADDR_W-1:0]       reg_addr,
  input  logic                        reg_write,
  input  logic                        reg_read,
  output logic [31:0]                 reg_rdata
);

  localparam int HALF_W = COUNT_W / 2;

  logic [SLICE_COUNTERS-1:0][COUNT_W-1:0] count;
  logic [SLICE_COUNTERS-1:0]              low_full;
  logic [REG_ADDR_W-4:0]                  slice_block;
  logic                                   block_hit;
  logic [2:0]                             index;
  logic                                   word_hit;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign slice_block = REG_SLICE_BASE[REG_ADDR_W-1:3] + {3'b000, slice_id};
  assign block_hit   = reg_addr[REG_ADDR_W-1:3] == slice_block;
  assign index       = reg_addr[2:0];
  assign word_hit    = block_hit & (index < 3'(SLICE_COUNTERS));

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // A clearing write and an event in the same cycle leave the count at one.
  // Each count is incremented in two halves. A flag register records a full
  // low half, so that no carry runs through all the bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      low_full <= '0;
    end else begin
      for (int i = 0; i < SLICE_COUNTERS; i++) begin
        if (reg_write && word_hit && index == 3'(i)) begin
          count[i]    <= COUNT_W'(event_pulse[i]);
          low_full[i] <= 1'b0;
        end else if (event_pulse[i] && !(low_full[i] && (&count[i][COUNT_W-1:HALF_W]))) begin
          count[i][HALF_W-1:0]       <= count[i][HALF_W-1:0] + 1'b1;
          count[i][COUNT_W-1:HALF_W] <= count[i][COUNT_W-1:HALF_W] + HALF_W'(low_full[i]);
          low_full[i]                <= count[i][HALF_W-1:0] == {{(HALF_W - 1){1'b1}}, 1'b0};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_comb begin
    reg_rdata = '0;
    for (int i = 0; i < SLICE_COUNTERS; i++) begin
      if (reg_read && block_hit && index == 3'(i)) begin
        reg_rdata = count[i];
      end
    end
  end

endmodule
