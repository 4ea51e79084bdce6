# -----------------------------------------------------------------------------
# congestion.tcl
# Trial global route of the placed top
# -----------------------------------------------------------------------------

source flow/top/libraries.tcl
read_db $::env(BUILD_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)

# The platform's script sets 0.25 on every layer and the routing layers.
source $::env(PLATFORM_DIR)/fastroute.tcl

# Three rounds of rip-up and reroute give the overflow in under a minute.
# The default fifty were still running after 37 minutes.
global_route -allow_congestion -verbose -congestion_iterations 3 \
  -congestion_report_file $::env(BUILD_DIR)/reports/place_congestion.rpt

# Timing with global-route parasitics, for comparison with the placement's.
estimate_parasitics -global_routing
set file $::env(BUILD_DIR)/reports/place_groute_timing.txt
report_worst_slack -max > $file
report_worst_slack -min >> $file
report_tns >> $file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
