// -----------------------------------------------------------------------------
// eri_sync.sv
// Two-flop synchroniser, per-bit, optional reset
// -----------------------------------------------------------------------------

module eri_sync #(
  parameter int unsigned          WIDTH       = 1,
  parameter logic [WIDTH - 1:0]   RESET_VALUE = '0
) (
  input  logic                 clk,
  input  logic                 rst_n = 1'b1,
  input  logic [WIDTH - 1:0]   d,
  output logic [WIDTH - 1:0]   q
);

  // Each bit is synchronised on its own, so a multi-bit value must be Gray
  // coded or otherwise stable while it crosses. Left unconnected, rst_n
  // defaults high and synthesis drops the reset.
  logic [WIDTH - 1:0] stage1;
  logic [WIDTH - 1:0] stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
