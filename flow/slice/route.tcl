# -----------------------------------------------------------------------------
# route.tcl
# Global route, repair, antenna check and detailed route
# -----------------------------------------------------------------------------

source flow/common/procs.tcl
source flow/slice/backend.tcl

# The tree stands, so the constraints are read with propagated clocks and
# port budgets from the mean arrival.
set ::clock_tree_built 1
load_corners 5_cts.odb

# -----------------------------------------------------------------------------
# global route
# -----------------------------------------------------------------------------

# Signals stay on M5 and below, and M6 carries only the supply straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$signal_top_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$signal_top_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$signal_top_layer $route_adjustment

# Without -allow_congestion the router stops on any overflow that its
# iterations leave.
pin_access
global_route -congestion_iterations $route_iterations -verbose \
  -congestion_report_file $::report_dir/6_global_congestion.rpt

estimate_parasitics -global_routing
report_stage 6_global
report_corners 6_global
report_clock_tree 6_global

# -----------------------------------------------------------------------------
# repair at global route
# -----------------------------------------------------------------------------

# Slews grow from the global-route estimate to the extracted wires (two
# data pins reached 324 ps against 320 in slice-10), so repair aims 10%
# under the limits.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# Leaf nets of the accumulator FIFOs span up to 40 um, and their far clock
# pins came within 0.2 ps of the slew limit at TT (60 ps, with 63.1 ps at
# SS after routing in slice-08). Drivers of pins over 52 ps at SS move up a
# size, which the legalization below makes room for.
set leaf_slew_limit 52
set leaf_upsize {
  BUFx4_ASAP7_75t_SL   BUFx6f_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL  BUFx8_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL   BUFx12_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL  BUFx16f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $leaf_slew_limit} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[llength $driver] != 1} {
    puts "6_global   clock pin [get_full_name $pin] over the leaf slew limit without a driving cell, left"
    continue
  }
  set name [get_full_name $driver]
  if {$name in $upsized} {
    continue
  }
  set master [get_property $driver ref_name]
  if {![dict exists $leaf_upsize $master]} {
    puts "6_global   clock pin [get_full_name $pin] over the leaf slew limit behind $master, left"
    continue
  }
  replace_cell $driver [dict get $leaf_upsize $master]
  lappend upsized $name
}
puts "6_global   leaf drivers upsized [llength $upsized]"

# Repaired cells are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::report_dir/6_repair_congestion.rpt

estimate_parasitics -global_routing
report_stage 6_repaired
report_corners 6_repaired

# -----------------------------------------------------------------------------
# antennas
# -----------------------------------------------------------------------------

# The technology LEF gives no antenna rule and the library no diode, so a
# violation here can only be reported, and it stops the stage.
set antenna_nets [check_antennas -report_file $::report_dir/6_antenna.rpt]
if {$antenna_nets} {
  error "route: $antenna_nets nets break antenna rules, and the kit has no diode to repair them"
}

# -----------------------------------------------------------------------------
# detailed route
# -----------------------------------------------------------------------------

# Detailed route is the one step allowed more threads.
set threads [thread_count]
set_thread_count $route_threads
detailed_route -output_drc $::report_dir/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set_thread_count $threads

set violations [detailed_route_num_drvs]
puts "6_route    violations $violations"
if {$violations} {
  write_stage 6_route_failed.odb
  error "route: $violations violations left after detailed route"
}
set antenna_nets [check_antennas -report_file $::report_dir/6_route_antenna.rpt]
puts "6_route    antenna nets $antenna_nets"
if {$antenna_nets} {
  write_stage 6_route_failed.odb
  error "route: $antenna_nets nets break antenna rules after detailed route"
}

# The database is written before extraction, which drops the router's
# patches.
write_stage 6_route.odb

extract_corners $::build_dir/6_route.spef
report_stage 6_route
report_corners 6_route
report_clock_tree 6_route
