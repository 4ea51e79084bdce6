# -----------------------------------------------------------------------------
# route.tcl
# Global route with antenna repair, or detailed route
# -----------------------------------------------------------------------------

# ROUTE_STEP is global (5_cts.odb to 6_1_groute.odb) or detail
# (6_1_groute.odb to 6_route.odb).
set step $::env(ROUTE_STEP)
if {$step ni {global detail}} {
  error "ROUTE_STEP must be global or detail, not '$step'"
}

# -----------------------------------------------------------------------------
# Libraries at both corners
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/reports
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc stage_figures {stage} {
  set line [format "%-12s wns %7.1f  tns %10.1f  hold %7.1f  (ps)  cells %d" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [[ord::get_db_block] getInsts]]]
  puts $line
  return $line
}

if {$step eq "global"} {

  # ---------------------------------------------------------------------------
  # Global route
  # ---------------------------------------------------------------------------

  read_db $::env(BUILD_DIR)/5_cts.odb
  read_sdc $::env(SDC_FILE)
  source $::env(RC_SCRIPT)
  set_dont_use $::env(DONT_USE)

  # A quarter of every layer is held back for the detailed router, as in the
  # platform's own setting.
  set_global_routing_layer_adjustment $signal_layers 0.25
  set_routing_layers -signal $signal_layers -clock $clock_layers

  global_route -allow_congestion -verbose \
    -congestion_iterations $::env(GROUTE_ITERATIONS) \
    -congestion_report_file $reports/groute_congestion.rpt

  # Overflow from the router's report, in total and by 20 um window, for
  # the floorplan. The router's own table by layer is in the log.
  set handle [open $reports/groute_congestion.rpt]
  set text [read $handle]
  close $handle
  set overflow 0
  set windows [dict create]
  foreach {all count x0 y0 x1 y1} [regexp -all -inline \
      {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    incr overflow $count
    set key [format "x %3d-%3d y %3d-%3d" [expr {int($x0 / 20) * 20}] [expr {int($x0 / 20) * 20 + 20}] \
      [expr {int($y0 / 20) * 20}] [expr {int($y0 / 20) * 20 + 20}]]
    dict incr windows $key $count
  }

  estimate_parasitics -global_routing
  set figures [list "[stage_figures 6_1_groute]  overflow $overflow"]
  puts [lindex $figures 0]
  lappend figures "" "overflow by 20 um window (um), worst first"
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $windows] 0 23] {
    lappend figures [format "  %s  %6d" $key $count]
  }

  # ---------------------------------------------------------------------------
  # Antennas
  # ---------------------------------------------------------------------------

  # The kit's LEF has no antenna rules, so the check is expected to find
  # nothing. Any violation stops the stage, since the kit has no diode.
  set antennas [check_antennas -report_file $reports/groute_antennas.txt]
  puts "antenna violations: $antennas"
  if {$antennas > 0} {
    error "route: $antennas antenna violations at global route"
  }

  set file [open $reports/groute_figures.txt w]
  puts $file [join $figures \n]
  close $file
  report_worst_slack -max > $reports/groute_timing.txt
  report_worst_slack -min >> $reports/groute_timing.txt
  report_tns >> $reports/groute_timing.txt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/groute_timing.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 -scenes fast >> $reports/groute_timing.txt

  write_db $::env(BUILD_DIR)/6_1_groute.odb

} else {

  # ---------------------------------------------------------------------------
  # Detailed route
  # ---------------------------------------------------------------------------

  read_db $::env(BUILD_DIR)/6_1_groute.odb
  read_sdc $::env(SDC_FILE)
  source $::env(RC_SCRIPT)
  set_routing_layers -signal $signal_layers -clock $clock_layers

  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter $::env(DROUTE_ITERATIONS) \
    -verbose 1

  set violations [detailed_route_num_drvs]
  set file [open $reports/route_figures.txt w]
  puts $file "router violations $violations"
  close $file
  puts "router violations: $violations"

  write_db $::env(BUILD_DIR)/6_route.odb
}
