// ----------------------------------------------------------------------------
// tsm_ingress_port.sv : ingress link port register
// ----------------------------------------------------------------------------
module tsm_ingress_port
  import tsm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Link pins
  input  logic                 ing_valid,
  input  logic [FLIT_W-1:0]    ing_flit,
  output logic                 ing_ready,

  // Slice side
  output logic                 slice_valid,
  output logic [FLIT_W-1:0]    slice_flit,
  input  logic                 slice_ready,

  input  logic                 ingress_enable
);

  logic accept;

  assign accept = ing_valid & ing_ready;

  // Ready and valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready   <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      ing_ready   <= slice_ready & ingress_enable;
      slice_valid <= accept;
    end
  end

  // Flit register
  always_ff @(posedge clk) begin
    if (accept) begin
      slice_flit <= ing_flit;
    end
  end

endmodule
