// ----------------------------------------------------------------------------
// tsm_flit_syndrome.sv : Hamming syndrome of a flit
// ----------------------------------------------------------------------------
module tsm_flit_syndrome
  import tsm_pkg::*;
(
  input  logic [FLIT_W-1:0]                 flit,
  output logic [FLIT_W-FLIT_CHECK_LSB-1:0]  syndrome
);

  localparam int DATA_W  = FLIT_CHECK_LSB;
  localparam int CHECK_W = FLIT_W - FLIT_CHECK_LSB;

  // --------------------------------------------------------------------------
  // Code positions
  // --------------------------------------------------------------------------
  // Positions count from 1. Check bits take the powers of two, data bits the
  // remaining positions in increasing order.
  function automatic logic [CHECK_W-1:0][DATA_W-1:0] check_masks();
    int index;
    check_masks = '0;
    index = 0;
    for (int position = 1; position <= FLIT_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < CHECK_W; j++) begin
          check_masks[j][index] = ((position >> j) & 1) != 0;
        end
        index = index + 1;
      end
    end
  endfunction

  localparam logic [CHECK_W-1:0][DATA_W-1:0] CHECK_MASK = check_masks();

  logic [DATA_W-1:0]  data;
  logic [CHECK_W-1:0] check;

  assign data  = flit[DATA_W-1:0];
  assign check = flit[FLIT_W-1:FLIT_CHECK_LSB];

  // --------------------------------------------------------------------------
  // Syndrome
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < CHECK_W; j++) begin
      syndrome[j] = check[j] ^ (^(data & CHECK_MASK[j]));
    end
  end

endmodule
