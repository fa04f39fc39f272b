// ----------------------------------------------------------------------------
// tsm_rate_multiplier.sv : rate times delta reduced to two rows
// ----------------------------------------------------------------------------
module tsm_rate_multiplier
  import tsm_pkg::*;
(
  input  logic                        clk,
  input  logic [RATE_W-1:0]           rate,
  input  logic [DELTA_W-1:0]          delta,
  output logic [RATE_W+DELTA_W-1:0]   sum_row,
  output logic [RATE_W+DELTA_W-1:0]   carry_row
);

  localparam int PRODUCT_W = RATE_W + DELTA_W;

  typedef logic [PRODUCT_W-1:0] row_t;

  // 3:2 compressor on whole rows, the carry row shifted into place
  function automatic void compress(
    input  row_t a,
    input  row_t b,
    input  row_t c,
    output row_t sum,
    output row_t carry
  );
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  row_t partial [DELTA_W];
  row_t level1  [8];
  row_t level2  [6];
  row_t level3  [4];
  row_t level4  [3];
  row_t sum_next;
  row_t carry_next;

  // --------------------------------------------------------------------------
  // Partial products reduced to two rows
  // --------------------------------------------------------------------------
  // The rows are registered and added in the next stage together with the
  // accumulator. No carry is lost at the top of a row, because the rows
  // always add up to the product, which is below 2^PRODUCT_W.
  always_comb begin
    for (int j = 0; j < DELTA_W; j++) begin
      partial[j] = (PRODUCT_W'(rate) & {PRODUCT_W{delta[j]}}) << j;
    end
  end

  // Twelve rows to eight, six, four, three and two
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      compress(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2], level1[2 * g], level1[2 * g + 1]);
    end

    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level1[3], level1[4], level1[5], level2[2], level2[3]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    compress(level2[0], level2[1], level2[2], level3[0], level3[1]);
    compress(level2[3], level2[4], level2[5], level3[2], level3[3]);

    compress(level3[0], level3[1], level3[2], level4[0], level4[1]);
    level4[2] = level3[3];

    compress(level4[0], level4[1], level4[2], sum_next, carry_next);
  end

  always_ff @(posedge clk) begin
    sum_row   <= sum_next;
    carry_row <= carry_next;
  end

endmodule
