# -----------------------------------------------------------------------------
# abstract.tcl
# Slice LEF abstract and one Liberty view per corner
# -----------------------------------------------------------------------------

set corner $::env(ABSTRACT_CORNER)
set db     $::env(ABSTRACT_DB)
set out    $::env(BUILD_DIR)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# One corner a session. With several corners loaded, every view took the
# slow corner's clock-to-output, which hides hold misses at the top.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $db

# Parasitics come before the constraints, as in sign-off, so that the
# register nearest the mean clock arrival is found on the routed wires.
source $::env(RC_SCRIPT)
read_spef $::env(ABSTRACT_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC's input driver is dropped, because write_timing_model adds the
# driving cell's delay to every arc from an input (25 ps at SS), and the top
# already times its own driver of each slice pin.
rename ::sta::set_driving_cell ::sta::set_driving_cell_kept
proc ::sta::set_driving_cell {args} {}

# The clock is propagated through the built tree, and the port budgets
# count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename ::sta::set_driving_cell {}
rename ::sta::set_driving_cell_kept ::sta::set_driving_cell

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The clock tree path arcs stay in the model: they carry the slice's own
# insertion delay, which the top balances its trunk against.
write_timing_model -library_name eri_slice_$corner -cell_name eri_slice $out/eri_slice_$corner.lib

# The LEF is written once, from the slow session. Obstructions are the
# block's own shapes; the top keeps its signals off M1 to M5 over a slice.
if {$corner eq "ss"} {
  write_abstract_lef $out/eri_slice.lef
}
