# -----------------------------------------------------------------------------
# handoff_sdc.tcl
# One mode's constraints written out flat by OpenSTA
# -----------------------------------------------------------------------------

# libraries and parasitics of every corner
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(SDC_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SDC_DB)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(SDC_SPEF_[string toupper $corner])
}

# The port budgets count from the register nearest the clock's mean arrival
# at every corner, as in sign-off. The written delays name that register as
# their reference pin, so the file reads without the budget helper.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
puts "handoff_sdc: mode $::env(SDC_MODE), clocks [lsort $clocks]"
