# -----------------------------------------------------------------------------
# sta_unit.tcl
# OpenSTA stage slacks of one synthesised unit
# -----------------------------------------------------------------------------

foreach lib $::env(UNIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(OUT_DIR)/netlist.v
link_design $::env(UNIT)

# core clock, with a reserve for clock uncertainty and wires
create_clock -name core_clk -period $::env(UNIT_PERIOD) [get_ports clk]
set_clock_uncertainty $::env(UNIT_RESERVE) [get_clocks core_clk]

# The operands come straight from the user's flops.
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0 -clock core_clk $data_inputs
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_$::env(UNIT_VT) -pin QN $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 3.9 [all_outputs]

# worst slack into each register group
proc group_slack {label pins} {
  if {[llength $pins] == 0} {
    error "no endpoints for $label"
  }
  set path [find_timing_paths -to $pins -path_delay max]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "STAGE %-10s slack %8.1f ps  from %s" $label $slack $start]
  return $slack
}

set worst inf
foreach group $::env(UNIT_GROUPS) {
  set pins [get_pins -quiet ${group}*_reg/D]
  set worst [expr {min($worst, [group_slack $group $pins])}]
}

set flops [get_cells -quiet -filter "ref_name =~ DFF*"]
puts [format "CELLS %d  FLOPS %d" [llength [get_cells *]] [llength $flops]]
report_checks -path_delay max -group_path_count 1 -digits 1
puts [format "WORST %.1f" $worst]
