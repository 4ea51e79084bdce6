// -----------------------------------------------------------------------------
// eri_acc_ram.sv
// Accumulator register file with registered read data
// -----------------------------------------------------------------------------

module eri_acc_ram (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddress,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddress,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddress),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddress),
    .rdata_out (macro_rdata)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
