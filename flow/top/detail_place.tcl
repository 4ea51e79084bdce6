# -----------------------------------------------------------------------------
# detail_place.tcl
# Electrical repair and legal placement of the spine
# -----------------------------------------------------------------------------

source flow/top/libraries.tcl
read_db $::env(BUILD_DIR)/4_1_global.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)

set reports $::env(BUILD_DIR)/reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

puts [format "4_place    wns %.1f  tns %.1f  hold %.1f  (ps)  cells %d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [[ord::get_db_block] getInsts]]]

write_db $::env(BUILD_DIR)/4_place.odb
