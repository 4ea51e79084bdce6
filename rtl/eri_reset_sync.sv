// -----------------------------------------------------------------------------
// eri_reset_sync.sv
// Asynchronous assert, synchronised release reset
// -----------------------------------------------------------------------------

module eri_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  // In test mode the reset is held released, so that scan controls every flop.
  logic reset_in_n;
  logic stage1;
  logic stage2;

  assign reset_in_n = rst_n || test_mode;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2 || test_mode;

endmodule
