// -----------------------------------------------------------------------------
// AO22x2_ASAP7_75t_R.v
// Simulation model of the kit AND-OR cell
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module AO22x2_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
