// ----------------------------------------------------------------------------
// tsm_time_compare.sv : sign of a 48-bit time difference
// ----------------------------------------------------------------------------
module tsm_time_compare
  import tsm_pkg::*;
(
  input  logic [TIME_W-1:0] a,
  input  logic [TIME_W-1:0] b,
  output logic              earlier
);

  localparam int LOW_W = TIME_W - 1;

  // The sign of a - b is the top bits of both operands XORed with the borrow
  // out of the lower bits. The borrow is built as a tree of less and equal
  // terms, because the adder that synthesis infers from a - b has about twice
  // the logic depth.
  function automatic logic borrow(input logic [LOW_W-1:0] x,
                                  input logic [LOW_W-1:0] y);
    logic [LOW_W-1:0] less;
    logic [LOW_W-1:0] equal;
    less  = ~x & y;
    equal = ~(x ^ y);
    for (int span = 1; span < LOW_W; span = span * 2) begin
      for (int i = 0; i + span < LOW_W; i = i + 2 * span) begin
        less[i]  = less[i + span] | (equal[i + span] & less[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return less[0];
  endfunction

  assign earlier = a[TIME_W-1] ^ b[TIME_W-1] ^ borrow(a[LOW_W-1:0], b[LOW_W-1:0]);

endmodule
