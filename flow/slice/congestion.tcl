# -----------------------------------------------------------------------------
# congestion.tcl
# Trial global route of the placed slice
# -----------------------------------------------------------------------------

source flow/common/procs.tcl
load_stage 4_place.odb

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$signal_top_layer 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $::report_dir/4_place_congestion.rpt

estimate_parasitics -global_routing
report_stage 4_place_groute
