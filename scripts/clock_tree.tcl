# -----------------------------------------------------------------------------
# clock_tree.tcl
# Core clock arrival at every register and SRAM clock pin
# -----------------------------------------------------------------------------

source [file dirname [info script]]/flat_load.tcl

# The tree's own delay at this corner, without the SDC's derates
unset_timing_derate

set sinks [open $::env(CLOCK_SINKS) w]

# registers, clock gates aside, which are part of the tree
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fake* $cell]} {
    continue
  }
  puts $sinks "register [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}

# SRAM clock pins on core_clk; the crossings' NoC-side pins are left out
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {"core_clk" in $clocks} {
      puts $sinks "sram [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
  }
}
close $sinks
puts "CLOCK sinks written"
