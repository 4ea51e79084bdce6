# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold across both levels, one corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/flat_load.tcl

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_tns -digits 1

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "FLAT setup %.1f %d hold %.1f %d" [expr {$setup * 1e12}] [sta::endpoint_violation_count max] \
  [expr {$hold * 1e12}] [sta::endpoint_violation_count min]]

# -----------------------------------------------------------------------------
# Worst paths by group and by side
# -----------------------------------------------------------------------------

# "slack start end" of the worst path in ps, or "none - -"
proc worst_path {side args} {
  set best "none - -"
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {[lindex $best 0] eq "none" || $slack < [lindex $best 0]} {
      set best [format "%.1f %s %s" $slack [get_full_name [get_property $end startpoint]] \
                  [get_full_name [get_property $end endpoint]]]
    }
  }
  return $best
}

proc report_class {name args} {
  puts "CLASS $name setup [worst_path max {*}$args] hold [worst_path min {*}$args]"
}

foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set setup [lindex [worst_path max -path_group [list $group]] 0]
  set hold [lindex [worst_path min -path_group [list $group]] 0]
  puts "GROUP [string map {" " _} $group] setup $setup hold $hold"
}

# Start and end points split by level. Only the slices' names hold a
# slash, because the top netlist is flattened with dotted names.
set slices {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
foreach instance $slices {
  if {[get_cells -quiet $instance] eq ""} {
    error "$instance is not in the top netlist"
  }
  set starts($instance) {}
  set ends($instance) {}
}
set starts(top) [concat [all_inputs] [get_pins -quiet u_pll/lock]]
set ends(top) {}

foreach pin [concat [all_registers -clock_pins] \
                    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock"]] {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $slices} {
    set level top
  }
  lappend starts($level) $pin
}

foreach pin [sta::endpoints] {
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $slices} {
    set level top
  }
  lappend ends($level) $pin
}

set slice_starts [concat $starts(u_slice_sw) $starts(u_slice_nw) $starts(u_slice_se) $starts(u_slice_ne)]
set slice_ends [concat $ends(u_slice_sw) $ends(u_slice_nw) $ends(u_slice_se) $ends(u_slice_ne)]
foreach level [concat $slices top] {
  puts "POINTS $level starts [llength $starts($level)] ends [llength $ends($level)]"
}

report_class into_slice -from $starts(top) -to $slice_ends
report_class out_of_slice -from $slice_starts -to $ends(top)
foreach instance $slices {
  report_class inside_$instance -from $starts($instance) -to $ends($instance)
}
report_class top_only -from $starts(top) -to $ends(top)
set slice_inputs [get_pins -filter "direction == input" [lmap instance $slices {string cat $instance /*}]]
set slice_outputs [get_pins -filter "direction == output" [lmap instance $slices {string cat $instance /*}]]
report_class slice_to_slice -from $slice_starts -through $slice_outputs -through $slice_inputs -to $slice_ends

# Crossings, launch clock against every other clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clocks {
  set others [lsearch -all -inline -not -exact $clocks $launch]
  report_class crossing_from_$launch -from [get_clocks $launch] -to [get_clocks $others]
}

# Every path must fall in one of the classes above but the crossings.
puts "WORST setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
