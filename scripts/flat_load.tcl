# -----------------------------------------------------------------------------
# flat_load.tcl
# Both levels linked flat with their parasitics
# -----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The slice netlist defines eri_slice as a module, so the four instances
# link to its gates and not to the slice's timing views.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design eri_cluster

# parasitics, the slice's once for each instance
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance {u_slice_nw u_slice_sw u_slice_ne u_slice_se} {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }
}
read_parasitics

# With the tree built, the SDC's port budgets take the clock's mean arrival
# from the parasitics read above.
set ::env(SDC_MODE) $::env(FLAT_MODE)
if {$::env(FLAT_CLOCKS) eq "propagated" && $::env(FLAT_BUDGETS)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1,
# which leaves every gated register untimed in shift. Those SE pins are
# taken off the test_mode tree for the session, so the gates pass the clock.
set held {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
if {[llength $held] > 0} {
  unset_case_analysis [get_ports test_mode]
  foreach pin $held {
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  set_case_analysis 1 [get_ports test_mode]
}
puts "FREE_ENABLES [llength $held]"

# Loads set by the SDC after the SPEF are timed wrongly until it is read again.
read_parasitics

# Drivers without parasitics, listed only where they have loads. Unused
# input ports have no net in the SPEF and drive nothing.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads > 0} {
    puts "UNANNOTATED $name $loads"
  }
}
