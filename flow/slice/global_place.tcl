# -----------------------------------------------------------------------------
# global_place.tcl
# Global placement, scan chain stitching and legalization
# -----------------------------------------------------------------------------

source flow/common/procs.tcl
source flow/common/scan.tcl
load_stage 3_pdn.odb

# One tie cell per load, so that ties do not pull logic together.
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
}

global_placement -timing_driven -density $place_density

# Chains follow the placement, so they are stitched only now.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch $ports $scan_column $sync_first_stages

# The global placer leaves cells in the macro halos, which have no rows.
# Legalizing here gives CI a placement that the floorplan check can judge.
detailed_placement

estimate_parasitics -placement
report_stage 4_1_global
write_stage 4_1_global.odb
