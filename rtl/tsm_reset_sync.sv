// ----------------------------------------------------------------------------
// tsm_reset_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module tsm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan shift bypasses the synchronizer so that the reset pin controls every flop
  assign sync_rst_n = test_mode ? rst_n : held;

endmodule
