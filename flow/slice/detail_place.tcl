# -----------------------------------------------------------------------------
# detail_place.tcl
# Port buffers, electrical repair and legal placement
# -----------------------------------------------------------------------------

source flow/common/procs.tcl
load_stage 4_1_global.odb
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
write_stage 4_place.odb
