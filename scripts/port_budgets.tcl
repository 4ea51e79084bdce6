# -----------------------------------------------------------------------------
# port_budgets.tcl
# Flat arrivals and required times at the slice pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/flat_load.tcl

sta::worst_slack_cmd max

proc worst_of {pins property pick} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e20} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

# Required times from arrival and slack, edge by edge, so that both come
# from the same transition.
proc required_of {pin side} {
  set values {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $slack]} {
      continue
    }
    if {abs($arrival) > 1e20 || abs($slack) > 1e20} {
      continue
    }
    lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  if {![llength $values]} {
    return none
  }
  set pick [expr {$side eq "max" ? "min" : "max"}]
  return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

# -----------------------------------------------------------------------------
# Clock at each slice
# -----------------------------------------------------------------------------

# The slice's SDC refers its budgets to the register nearest the mean
# arrival, midway between early and late, with macros left out.
set slices {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set is_macro([get_full_name $macro]) 1
}
foreach instance $slices {
  if {[get_cells -quiet $instance] eq ""} {
    error "$instance is not in the top netlist"
  }
  # rising edge only, as the falling one comes half a period later
  set clock_loads [get_pins -of_objects [get_nets $instance/core_clk] -filter "direction == input"]
  set pin_late [tcl::mathfunc::max {*}[lmap pin $clock_loads {get_property $pin arrival_max_rise}]]
  set pin_early [tcl::mathfunc::min {*}[lmap pin $clock_loads {get_property $pin arrival_min_rise}]]

  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name] || [info exists is_macro([file dirname $name])]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e20 || abs($early) > 1e20} {
      continue
    }
    set sum [expr {$sum + ($late + $early) / 2}]
    incr count
  }
  if {!$count || abs($pin_late) > 1e20 || abs($pin_early) > 1e20} {
    puts "CLOCK $instance none"
    continue
  }
  puts [format "CLOCK %s pin_late %.1f pin_early %.1f registers %.1f count %d" $instance $pin_late $pin_early \
    [expr {$sum / $count}] $count]
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Each port is measured on the slice's side of its net: an input at the
# slice cells it drives, an output at the slice cell that drives it.
foreach instance $slices {
  foreach port [get_pins $instance/*] {
    set name [string range [get_full_name $port] [string length $instance/] end]
    if {$name eq "core_clk"} {
      continue
    }
    set direction [get_property $port direction]
    set net [get_nets -quiet $instance/$name]
    if {$net eq ""} {
      puts "PORT $instance $name $direction unconnected"
      continue
    }
    set cells [get_pins -of_objects $net -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
    if {![llength $cells]} {
      puts "PORT $instance $name $direction unconnected"
      continue
    }
    set values [lsort -unique [lmap pin $cells {sta::pin_sim_logic_value $pin}]]
    if {$values in {0 1}} {
      puts "PORT $instance $name $direction constant $values"
      continue
    }
    if {$direction eq "input"} {
      puts "PORT $instance $name input latest [worst_of $cells arrival_max max] earliest [worst_of $cells arrival_min min]"
    } else {
      set outside [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
      if {![llength $outside]} {
        puts "PORT $instance $name output unloaded"
        continue
      }
      set driver [lindex $cells 0]
      puts "PORT $instance $name output setup [required_of $driver max] hold [required_of $driver min]"
    }
  }
}
puts "PORTS DONE"
