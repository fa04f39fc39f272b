// ----------------------------------------------------------------------------
// tsm_flit_decoder.sv : Hamming correction of a flit bit range
// ----------------------------------------------------------------------------
module tsm_flit_decoder
  import tsm_pkg::*;
#(
  parameter int LSB   = 0,
  parameter int WIDTH = FLIT_CHECK_LSB
)
(
  input  logic [WIDTH-1:0]                  data,
  input  logic [FLIT_W-FLIT_CHECK_LSB-1:0]  syndrome,
  output logic [WIDTH-1:0]                  fixed
);

  localparam int CHECK_W = FLIT_W - FLIT_CHECK_LSB;

  // --------------------------------------------------------------------------
  // Code positions
  // --------------------------------------------------------------------------
  // Positions count from 1. Check bits take the powers of two, data bits the
  // remaining positions in increasing order.
  function automatic logic [FLIT_CHECK_LSB-1:0][CHECK_W-1:0] data_positions();
    int index;
    data_positions = '0;
    index = 0;
    for (int position = 1; position <= FLIT_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        data_positions[index] = CHECK_W'(position);
        index = index + 1;
      end
    end
  endfunction

  localparam logic [FLIT_CHECK_LSB-1:0][CHECK_W-1:0] POSITION = data_positions();

  logic [WIDTH-1:0] flip;

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  // A syndrome that names a check bit or a position above the flit leaves the
  // data as received.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      flip[i] = syndrome == POSITION[LSB + i];
    end
  end

  assign fixed = data ^ flip;

endmodule
