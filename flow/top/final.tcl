# -----------------------------------------------------------------------------
# final.tcl
# Fill, supplies, final database, netlist and parasitics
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

read_db $::env(BUILD_DIR)/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)

set build $::env(BUILD_DIR)
set reports $build/reports

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# The rows hold cells of all three flavours, and the filler must match the
# implant of the cells beside it, so each fill cell is taken in every one.
set fill_cells {}
foreach cell $::env(FILL_CELLS) {
  foreach flavour {L R SL} {
    lappend fill_cells [regsub {_L$} $cell _$flavour]
  }
}
filler_placement $fill_cells
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect

# Verilog allows no cell and net of one name, and the clock tree stage
# named the spine branch's buffer after its net (core_clk_spine). Such
# nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "7_final      net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

# The router's patches are dropped by extraction, so the database, DEF and
# netlist are written first.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fill_cells $build/7_final.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, used for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_final.spef
read_spef -corner slow $build/7_final.spef
read_spef -corner fast $build/7_final.spef

set line [format "7_final      wns %7.1f  tns %10.1f  hold %7.1f  (ps)  cells %d" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [[ord::get_db_block] getInsts]]]
puts $line
set file [open $reports/final_figures.txt w]
puts $file $line
close $file

report_worst_slack -max > $reports/final_timing.txt
report_worst_slack -min >> $reports/final_timing.txt
report_tns >> $reports/final_timing.txt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/final_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/final_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 -scenes fast >> $reports/final_timing.txt
report_clock_latency -include_internal_latency -scenes slow > $reports/final_latency_slow.txt
report_clock_latency -include_internal_latency -scenes fast > $reports/final_latency_fast.txt
report_design_area >> $reports/final_timing.txt
