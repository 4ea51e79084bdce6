# -----------------------------------------------------------------------------
# place.tcl
# Timing-driven placement of the spine logic
# -----------------------------------------------------------------------------

source flow/top/libraries.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)

set reports $::env(BUILD_DIR)/reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# A tie cell from synthesis can still feed several pins across the spine.
# Each load gets its own tie cell beside it.
repair_tie_fanout -separation 1 [lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]

# The port buffers keep the long NoC wires over the slices off the register pins.
buffer_ports

# buffer_ports passes over inputs held by case analysis, so the mode pins
# get their port buffers by hand.
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_port_buffer
}

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Electrical repair and legalisation
# -----------------------------------------------------------------------------

# Case analysis leaves the mode pins' nets without slews, so repair would
# skip them. They are freed for the repair and held again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FILE)

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max > $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt

write_db $::env(BUILD_DIR)/4_place.odb
