# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair and incremental route after routing
# -----------------------------------------------------------------------------

# ECO_STEP is extract (parasitics of the routed database) or repair. The
# steps run in separate sessions because extraction rewrites the wires and
# drops most of the router's patches (78,973 RECT statements in the slice's
# DEF fell to 215), so the database that the repair writes must never have
# been extracted.
set step $::env(ECO_STEP)
if {$step ni {extract repair}} {
  error "ECO_STEP must be extract or repair, not '$step'"
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build   $::env(BUILD_DIR)
set reports $build/reports
set input   [env_or ECO_INPUT 6_route.odb]
set output  [env_or ECO_OUTPUT 6_eco.odb]
set stage   [file rootname $output]
set before_spef $build/${stage}_before.spef
file mkdir $reports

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

read_db $build/$input
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# The clock tree stage names some buffers after their nets (core_clk_trunk),
# and the SPEF reader takes such a net's nodes for pins of the cell, which
# left the clock trunks without parasitics (1,001 STA-1652 warnings). These
# nets take the suffix that the final stage gives them, before extraction.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# The kit has one set of extraction rules, used for both corners.
define_process_corner -ext_model_index 0 X

if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $before_spef
  puts "$stage extract  [llength [$block getNets]] nets to $before_spef"
  exit
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

proc timing_figures {} {
  return [dict create \
    wns   [expr {[sta::worst_slack_cmd max] * 1e12}] \
    tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    hold  [expr {[sta::worst_slack_cmd min] * 1e12}] \
    setup_violators [sta::endpoint_violation_count max] \
    hold_violators  [sta::endpoint_violation_count min] \
    slew_violators  [sta::max_slew_violation_count] \
    cap_violators   [sta::max_capacitance_violation_count] \
    cells [llength [[ord::get_db_block] getInsts]]]
}

proc print_figures {label figures} {
  puts [format "%-14s wns %7.1f  tns %10.1f  hold %7.1f  (ps)  violators setup %d hold %d slew %d cap %d" \
    $label [dict get $figures wns] [dict get $figures tns] [dict get $figures hold] \
    [dict get $figures setup_violators] [dict get $figures hold_violators] \
    [dict get $figures slew_violators] [dict get $figures cap_violators]]
}

proc timing_reports {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 -scenes fast >> $file
}

# Counts are kept as the stage goes, so that a stage that stops early still
# leaves a summary of how far it came.
set counts [dict create result "FAILED: stopped before repair" fillers 0 added 0 resized 0 removed 0 \
  moved 0 rerouted 0 attempts 0 violations "not routed" router_note ""]
set after {}

proc write_summary {} {
  global counts before after reports input output
  set rows {
    wns             "setup wns (ps)"     %.1f
    tns             "setup tns (ps)"     %.1f
    hold            "hold wns (ps)"      %.1f
    setup_violators "setup violators"    %d
    hold_violators  "hold violators"     %d
    slew_violators  "slew violators"     %d
    cap_violators   "cap violators"      %d
    cells           "cells"              %d
  }
  set file [open $reports/eco_summary.txt w]
  puts $file "$::env(DESIGN)  $input to $output"
  puts $file [format "%-20s %s" result [dict get $counts result]]
  puts $file ""
  foreach {key label} {
    added      "cells added"
    resized    "cells resized"
    removed    "cells removed"
    moved      "cells moved"
    fillers    "fillers removed"
    rerouted   "nets rerouted"
    attempts   "router runs"
    violations "router violations"
  } {
    puts $file [format "%-20s %s" $label [dict get $counts $key]]
  }
  if {[dict get $counts router_note] ne ""} {
    puts $file [dict get $counts router_note]
  }
  puts $file ""
  puts $file [format "%-20s %10s %10s" "" before after]
  foreach {key label form} $rows {
    set was [format $form [dict get $before $key]]
    set now "-"
    if {[dict exists $after $key]} {
      set now [format $form [dict get $after $key]]
    }
    puts $file [format "%-20s %10s %10s" $label $was $now]
  }
  close $file
}

# -----------------------------------------------------------------------------
# Timing before repair
# -----------------------------------------------------------------------------

if {![file exists $before_spef]} {
  error "eco: $before_spef is missing, run ECO_STEP=extract first"
}
read_spef -corner slow $before_spef
read_spef -corner fast $before_spef

set before [timing_figures]
print_figures "$stage before" $before
timing_reports $reports/eco_timing_before.txt
write_summary

# -----------------------------------------------------------------------------
# Snapshot of cells and nets
# -----------------------------------------------------------------------------

proc cell_key {inst} {
  set origin [$inst getOrigin]
  return [list [[$inst getMaster] getName] {*}$origin [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The route stages place no filler, but a database from the final stage
# would carry them.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
}
dict set counts fillers $fillers

# Layer adjustments and limits as at global route: the layer above the top
# one at no capacity, so that M7 stays open over the slices' M6 straps, and
# no M2 to M5 over the slices but for their spine-facing 3 um
foreach {layers adjustment} [env_or GROUTE_ADJUSTMENTS {M2-M5 0.25 M6-M7 0.0}] {
  set_global_routing_layer_adjustment $layers $adjustment
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set cover_layer [[$tech findRoutingLayer [expr {$top_level + 1}]] getName]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$cover_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $cover_layer 1.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eri_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {$x0 + 3.0}]
  } else {
    set x1 [expr {$x1 - 3.0}]
  }
  foreach layer {M2 M3 M4 M5} {
    set_global_routing_region_adjustment [list $x0 [expr {[$box yMin] / double($dbu)}] $x1 [expr {[$box yMax] / double($dbu)}]] \
      -layer $layer -adjustment 1.0
  }
}
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10

# Scan enable is freed for hold repair so that the shift paths are repaired
# too, and its value from the SDC is put back after.
set scan_port [get_ports [env_or SCAN_ENABLE scan_en]]
set scan_value [sta::pin_case_logic_value [sta::get_port_pin $scan_port]]
if {$scan_value in {0 1}} {
  unset_case_analysis $scan_port
}
repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 5]
if {$scan_value in {0 1}} {
  set_case_analysis $scan_value $scan_port
}

# Setup is repaired by sizing and Vt swap only, which adds no cells to the
# routed block.
repair_timing -setup -setup_margin [env_or ECO_SETUP_MARGIN 0] -repair_tns 20 -max_passes 2 \
  -skip_buffering -skip_gate_cloning -skip_last_gasp

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] - [llength [$block getInsts]] + [llength $added]}]
dict set counts added   [llength $added]
dict set counts resized [llength $resized]
dict set counts removed $removed

# Only new and resized cells may move. Every cell locked here is put back
# to PLACED, including when legalization fails.
set failed [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  dict set counts result "FAILED: detailed_placement stopped ($message)"
  write_summary
  error "eco: detailed_placement failed: $message"
}
check_placement -verbose

set moved 0
set touched [concat $added $resized]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 end] ne [lrange [cell_key $inst] 1 end]} {
    incr moved
    if {$inst ni $resized} {
      lappend touched $inst
    }
  }
}
dict set counts moved $moved
puts "$stage cells added [llength $added] resized [llength $resized] removed $removed moved $moved"

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

# A net is routed again when its pins changed, or when one of its cells was
# resized or moved. Nets that are new have no wire yet.
set dirty [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict set counts rerouted [dict size $dirty]
puts "$stage nets to route again [dict size $dirty]"

if {[dict size $dirty] == 0 && $removed == 0} {
  dict set counts result "nothing to repair, database written unchanged"
  dict set counts violations "not routed"
  write_db $build/$output
  set after $before
  write_summary
  puts "$stage nothing to repair"
  exit
}

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The detailed router stays on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A trial of the repair alone on a large block stops here, and fails, so that
# it is never taken for a finished stage.
# Its figures after are those the repair saw, with the extracted parasitics
# on unchanged nets and none on new ones.
if {[env_or ECO_STOP ""] eq "global"} {
  set after [timing_figures]
  print_figures "$stage repaired" $after
  dict set counts result "STOPPED after incremental global route (ECO_STOP), no database written, after = repair's own estimate"
  write_summary
  error "eco: stopped after the incremental global route, as ECO_STOP asks"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of a net that the repair never
# touched. That net's wire is removed as well and the router runs again.
# The error carries only its code, so the pins are read from the router's
# own messages, which tee keeps.
proc access_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL"} {
      puts "6_eco pin $pin of DRT-1231 not found in the block"
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# The router stopped with DRT-1231 on pins that the repair never touched
# three times in one run (top-20, 1,711 hold buffers), each time at a new
# pin and up to 35 minutes in. Every signal wire is therefore removed and
# the whole top is routed again along its guides. The route stage does
# that in 48 minutes, less than the incremental route's passes over the
# die took.
set rerouted [dict get $counts rerouted]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
dict set counts rerouted $rerouted
puts "$stage nets routed again in all $rerouted"

set route_options [list -output_drc $reports/eco_drc.rpt -verbose 1]
set end_iteration [env_or ECO_DROUTE_ITERATIONS [env_or DROUTE_ITERATIONS ""]]
if {$end_iteration ne ""} {
  lappend route_options -droute_end_iter $end_iteration
}

# A router that crashes leaves this summary behind.
dict set counts result "FAILED: detailed_route did not finish"
write_summary

set attempts [env_or ECO_ROUTE_ATTEMPTS 3]
set routed 0
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  dict set counts attempts $attempt
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route {*}$route_options]} message]} {
    set routed 1
    break
  }
  puts "$stage detailed_route run $attempt stopped: $message"
  if {$message ne "DRT-1231"} {
    break
  }
  set nets [access_nets $route_log]
  if {[llength $nets] == 0} {
    set message "DRT-1231 on no pin that could be found in the block"
    break
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict incr counts rerouted
    dict append counts router_note "DRT-1231 on [$net getName], its wire removed\n"
  }
}

if {!$routed} {
  dict set counts result "FAILED: detailed_route stopped ($message)"
  write_summary
  write_db $build/${stage}_failed.odb
  error "eco: detailed_route failed: $message"
}

set violations [detailed_route_num_drvs]
dict set counts violations $violations
puts "$stage router violations $violations"

# The database is written before extraction, which drops the router's
# patches.
if {$violations > 0 && [env_or ECO_ALLOW_VIOLATIONS 0] ne "1"} {
  dict set counts result "FAILED: $violations router violations, written as ${stage}_failed.odb"
  write_db $build/${stage}_failed.odb
} elseif {$violations > 0} {
  dict set counts result "FAILED: $violations router violations, written as $output since ECO_ALLOW_VIOLATIONS is 1"
  write_db $build/$output
} else {
  dict set counts result "routed clean"
  write_db $build/$output
}
write_summary

# -----------------------------------------------------------------------------
# Timing after repair
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$stage.spef
read_spef -corner slow $build/$stage.spef
read_spef -corner fast $build/$stage.spef

set after [timing_figures]
print_figures "$stage after" $after
timing_reports $reports/eco_timing_after.txt
write_summary

if {$violations > 0 && [env_or ECO_ALLOW_VIOLATIONS 0] ne "1"} {
  error "eco: $violations router violations left after detailed route"
}
