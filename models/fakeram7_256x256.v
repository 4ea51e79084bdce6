// -----------------------------------------------------------------------------
// fakeram7_256x256.v
// Simulation model of the 256x256 single-port SRAM
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:255];

  // A write leaves rd_out unchanged.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
