# -----------------------------------------------------------------------------
# libraries.tcl
# Technology, cell and macro views of the top level
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# slow corner only; the fast one joins at the clock tree
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
