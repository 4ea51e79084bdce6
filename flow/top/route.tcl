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

# The box around cells between their 2nd and 98th percentile in each
# direction, grown by 5 um, in um.
proc cell_box {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int([llength $xs] * 0.02)}]
  set high [expr {int([llength $xs] * 0.98)}]
  set margin [expr {5.0 * $dbu}]
  return [list [expr {([lindex $xs $low] - $margin) / $dbu}] [expr {([lindex $ys $low] - $margin) / $dbu}] \
               [expr {([lindex $xs $high] + $margin) / $dbu}] [expr {([lindex $ys $high] + $margin) / $dbu}]]
}

# Overflow in a congestion report, which the router writes only where
# congestion is left
proc overflow_of {report} {
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach {all count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
      incr overflow $count
    }
    close $handle
  }
  return $overflow
}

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

  # A quarter of M2 to M5 is held back for the detailed router, as in the
  # platform's own setting. M6 and M7 keep all their tracks: over the slices
  # a gcell between the slice's M6 straps has two or three tracks, which the
  # quarter took to none, and the 384 NoC nets that turn onto M6 beside the
  # south pins then overflowed 1,544 times. Both layers are under 8% used.
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.0

  # The global router copies a macro's obstructions on the layer below the
  # top routing layer onto the top layer itself. With M7 on top, the slices'
  # M6 supply straps closed M7 in every strap row over a slice, so the NoC
  # nets crossed those rows on M3 and M5 through the gaps of the slice
  # abstract, and the detailed router left them shorted to the slice's
  # shapes (top-17: 18 shorts). The global route therefore runs with the
  # next layer on top at no capacity: M7 keeps its tracks and no guide uses
  # the layer above, which the detailed route does not take.
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set cover_layer [[$tech findRoutingLayer [expr {$top_level + 1}]] getName]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$cover_layer -clock $clock_layers
  set_global_routing_layer_adjustment $cover_layer 1.0

  # The slices route on M1 to M5, so top signals cross them on M6 and M7
  # only. The spine-facing 3 um of each slice stay open for its pins.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eri_slice"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[string match R0 [$inst getOrient]]} {
      set x0 [expr {$x0 + 3.0}]
    } else {
      set x1 [expr {$x1 - 3.0}]
    }
    set area [list $x0 [expr {[$box yMin] / double($dbu)}] $x1 [expr {[$box yMax] / double($dbu)}]]
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
    incr slices
  }
  if {$slices != 4} {
    error "route: expected 4 slices, found $slices"
  }

  # Over the register file the detailed router left most of its faults,
  # end-of-line and spacing on M2 to M4, where the global route had put most
  # of the wires while M5 to M7 stayed light (top-16: 5,992 of 10,088 after
  # the second pass). There M2 to M4 keep less capacity, so that the longer
  # wires go up. This took the second pass from 10,088 to 6,863.
  set file_flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match {u_dispatch.u_engine.register*value*} [$inst getName]]} {
      lappend file_flops $inst
    }
  }
  if {[llength $file_flops] == 0} {
    error "route: no register file flops"
  }
  set box [cell_box $file_flops]
  puts [format "register file: %d flops, region %.1f %.1f %.1f %.1f" [llength $file_flops] {*}$box]
  foreach {layer adjustment} $::env(GROUTE_REGION_ADJUSTMENTS) {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }

  file delete -force $reports/groute_congestion.rpt
  global_route -allow_congestion -verbose \
    -congestion_iterations $::env(GROUTE_ITERATIONS) \
    -congestion_report_file $reports/groute_congestion.rpt

  # Overflow from the router's report, in total and by 20 um window, for
  # the floorplan. The router's own table by layer is in the log.
  # The router writes its report only where congestion is left.
  set text ""
  if {[file exists $reports/groute_congestion.rpt]} {
    set handle [open $reports/groute_congestion.rpt]
    set text [read $handle]
    close $handle
  }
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
  # Clock nets and clock balance
  # ---------------------------------------------------------------------------

  # The tree stage balances the core clock on estimated wires. Routed with
  # the signals, the spine's leaves spread from 427 to 602 ps at SS (top-18).
  # Clock nets are therefore routed again on their own after every full
  # route, and early leaves get delay pads behind their driver up to the
  # window below the latest leaf, taken at most at the cap.
  source flow/top/clock_balance.tcl
  set clock_nets [reroute_clock_nets $reports/groute_clock_congestion.rpt]
  lappend figures "" "[stage_figures 6_1_clock]  clock nets routed again $clock_nets  overflow [overflow_of $reports/groute_clock_congestion.rpt]"
  lassign $::env(CLOCK_BALANCE) window cap rounds
  set pads [balance_clock [expr {$window * 1e-12}] [expr {$cap * 1e-12}] $rounds \
    $::env(CTS_ROOT_BUFFER) $reports/groute_clock_balance.txt]
  lappend figures "[stage_figures 6_1_balanced]  pads $pads"

  # ---------------------------------------------------------------------------
  # Repair at global route
  # ---------------------------------------------------------------------------

  # Routed wires cost 35 ps of setup and 40 ps of hold against the tree
  # stage's estimates (top-10). Repair follows the tree stage: sizing and Vt
  # swap for setup, and hold buffers that may not cost setup, with scan
  # enable freed for the shift paths. Moved and new cells are legalized and
  # the top is routed again after each repair, since the incremental router
  # took over 20 minutes on the repaired top.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 2 \
    -skip_buffering -skip_gate_cloning -skip_last_gasp
  detailed_placement
  file delete -force $reports/groute_setup_congestion.rpt
  global_route -allow_congestion \
    -congestion_iterations $::env(GROUTE_ITERATIONS) \
    -congestion_report_file $reports/groute_setup_congestion.rpt
  reroute_clock_nets $reports/groute_setup_clock_congestion.rpt
  lappend figures "" "[stage_figures 6_1_setup]  overflow [overflow_of $reports/groute_setup_clock_congestion.rpt]"

  # Hold is repaired on a route of every net. On the first route's estimate,
  # with the repair's new buffers unrouted, it stopped at -18.9 ps after 71
  # buffers (RSZ-0064), and the next route read -46.9 ps. Repaired on the
  # second route, the top reads -15.3 ps after the third, for 25 ps of setup
  # (-38.4 against -13.2 ps) and about 10 minutes more (top-17).
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  file delete -force $reports/groute_repair_congestion.rpt
  global_route -allow_congestion \
    -congestion_iterations $::env(GROUTE_ITERATIONS) \
    -congestion_report_file $reports/groute_repair_congestion.rpt

  reroute_clock_nets $reports/groute_repair_clock_congestion.rpt
  lappend figures "" "[stage_figures 6_1_repaired]  overflow [overflow_of $reports/groute_repair_clock_congestion.rpt]"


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

  # A report is written after every pass, so that a route stopped before its
  # end still leaves the positions of its violations.
  detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $::env(DROUTE_ITERATIONS) \
    -verbose 1

  set violations [detailed_route_num_drvs]
  set file [open $reports/route_figures.txt w]
  puts $file "router violations $violations"
  close $file
  puts "router violations: $violations"

  write_db $::env(BUILD_DIR)/6_route.odb
}
