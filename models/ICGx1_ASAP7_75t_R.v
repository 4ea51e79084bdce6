// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit clock gate
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // enable latch, transparent while CLK is low
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
