// -----------------------------------------------------------------------------
// eri_pkg.sv
// Cluster-wide sizes and parameters
// -----------------------------------------------------------------------------

package eri_pkg;

  // sizing
  localparam int unsigned FMA_UNITS   = 1;
  localparam int unsigned FMA_LATENCY = 4;
  localparam int unsigned SLICES      = 4;

  // job limits
  localparam int unsigned MAX_ROOTS     = 5;
  localparam int unsigned MAX_INTEGRALS = 512;
  localparam int unsigned JOB_SLOTS     = 8;
  localparam int unsigned SLOT_BEATS    = 8;
  localparam int unsigned TABLE_ROWS    = 1024;
  localparam int unsigned CLASSES       = 81;

endpackage
