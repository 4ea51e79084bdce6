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

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC's input driver is dropped, because write_timing_model adds the
# driving cell's delay to every arc from an input (25 ps at SS), and the top
# already times its own driver of each slice pin.
rename ::sta::set_driving_cell ::sta::set_driving_cell_kept
proc ::sta::set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename ::sta::set_driving_cell {}
rename ::sta::set_driving_cell_kept ::sta::set_driving_cell

source $::env(RC_SCRIPT)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_timing_model -library_name eri_slice_$corner -cell_name eri_slice $out/eri_slice_$corner.lib

# Until the slice has a clock tree, its clock net is one unbuffered wire to
# some 9,000 pins, and the model gave it a clock tree path of 2.7 to 4.7 ns
# at SS. Those arcs are removed, so the top sees the slice's clock as ideal.
set file [open $out/eri_slice_$corner.lib]
set text [read $file]
close $file
set removed [regsub -all {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (min|max)_clock_tree_path;(\n *cell_(rise|fall)\(scalar\) \{\n *values\("[^"]*"\);\n *\})+\n *\}} $text {} text]
if {$removed != 2} {
  error "expected 2 clock tree path arcs in the $corner model, found $removed"
}
set file [open $out/eri_slice_$corner.lib w]
puts -nonewline $file $text
close $file

# The LEF is written once, from the slow session. Obstructions are the
# block's own shapes; the top keeps its signals off M1 to M5 over a slice.
if {$corner eq "ss"} {
  write_abstract_lef $out/eri_slice.lef
}
