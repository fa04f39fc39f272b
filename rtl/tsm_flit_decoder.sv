// ----------------------------------------------------------------------------
// tsm_flit_decoder.sv : flit error correction and field split
// ----------------------------------------------------------------------------
module tsm_flit_decoder
  import tsm_pkg::*;
(
  input  logic [FLIT_W-1:0]     flit,
  output logic [1:0]            kind,
  output logic [2:0]            cluster,
  output logic [DELTA_W-1:0]    delta,
  output logic [PAYLOAD_W-1:0]  payload,
  output logic                  corrected,
  output logic [4:0]            field_fix
);

  localparam int DATA_W  = FLIT_CHECK_LSB;
  localparam int CHECK_W = FLIT_W - FLIT_CHECK_LSB;

  // --------------------------------------------------------------------------
  // Code positions
  // --------------------------------------------------------------------------
  // Positions count from 1. Check bits take the powers of two, data bits the
  // remaining positions in increasing order.
  function automatic logic [DATA_W-1:0][CHECK_W-1:0] data_positions();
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

  function automatic logic [CHECK_W-1:0][DATA_W-1:0] check_masks();
    logic [DATA_W-1:0][CHECK_W-1:0] positions;
    positions = data_positions();
    for (int j = 0; j < CHECK_W; j++) begin
      for (int i = 0; i < DATA_W; i++) begin
        check_masks[j][i] = positions[i][j];
      end
    end
  endfunction

  localparam logic [DATA_W-1:0][CHECK_W-1:0] POSITION   = data_positions();
  localparam logic [CHECK_W-1:0][DATA_W-1:0] CHECK_MASK = check_masks();

  logic [DATA_W-1:0]  data;
  logic [CHECK_W-1:0] check;
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  flip;
  logic [DATA_W-1:0]  fixed;

  assign data  = flit[DATA_W-1:0];
  assign check = flit[FLIT_W-1:FLIT_CHECK_LSB];

  // --------------------------------------------------------------------------
  // Syndrome and correction
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < CHECK_W; j++) begin
      syndrome[j] = check[j] ^ (^(data & CHECK_MASK[j]));
    end
  end

  // A syndrome that names a check bit or a position above the flit leaves the
  // data as received.
  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      flip[i] = syndrome == POSITION[i];
    end
  end

  assign fixed     = data ^ flip;
  assign corrected = |syndrome;

  // Flips of the kind and cluster bits, for the early stall decision
  assign field_fix = flip[FLIT_CHECK_LSB-1:FLIT_CLUSTER_LSB];

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------
  assign kind    = fixed[FLIT_CHECK_LSB-1:FLIT_KIND_LSB];
  assign cluster = fixed[FLIT_KIND_LSB-1:FLIT_CLUSTER_LSB];
  assign delta   = fixed[FLIT_CLUSTER_LSB-1:FLIT_DELTA_LSB];
  assign payload = fixed[PAYLOAD_W-1:0];

endmodule
