// -----------------------------------------------------------------------------
// eri_clock_mux.sv
// Static select between two clocks on a kit cell
// -----------------------------------------------------------------------------

module eri_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no two-input multiplexer, so an AO22 carries both clocks. It
  // is instantiated so that synthesis cannot restructure the clock path. The
  // select may change only while both clocks' domains are in reset.
  logic select_n;

  assign select_n = !select;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
