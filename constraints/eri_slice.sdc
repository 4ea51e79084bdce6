# -----------------------------------------------------------------------------
# eri_slice.sdc
# Slice constraints for the func, bypass and shift modes
# -----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 Liberty. SDC_MODE selects
# func, bypass or shift. The implementation flow uses impl, which times the
# functional clock with test_mode and scan_en left free, so that repair
# also sees the shift paths.
set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
set period [dict get {func 1250 impl 1250 bypass 10000 shift 10000} $mode]

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# -----------------------------------------------------------------------------
# on-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -late  -cell_delay 1.10 [get_cells -hierarchical -filter "ref_name =~ fake*"]

# -----------------------------------------------------------------------------
# test pins by mode
# -----------------------------------------------------------------------------

# test_mode and scan_en are static within a mode and change only while
# every reset is asserted.
switch $mode {
  func -
  bypass {
    # functional capture with scan off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift through every chain
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# -----------------------------------------------------------------------------
# port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# port budgets
# -----------------------------------------------------------------------------

# The qin and res links run register to register between spine and slice,
# with valid and busy registered on both sides. Each side keeps 40% of the
# period for clock-to-output, logic and wire inside its own outline, and the
# remaining 20% covers the wire across the channel and the skew between the
# levels' trees. An input thus arrives 60% of the period after the mean
# clock edge, and an output has 40% of the period to leave:
#   func    1250 ps   input 750 ps   output 750 ps
#   bypass 10000 ps   input 6000 ps  output 6000 ps
# core_rst_n leaves a spine reset synchroniser on core_clk and takes the
# same budget for recovery and removal. Minimum delays of zero take the
# spine register as launching at the mean clock edge with no delay.
set input_max  [expr {0.6 * $period}]
set output_max [expr {0.6 * $period}]

set data_inputs  [get_ports {qin_valid qin_data[*] res_busy core_rst_n scan_in[*]}]
set data_outputs [get_ports {qin_busy res_valid res_data[*] res_flag res_last scan_out[*]}]
set test_inputs  [get_ports {test_mode scan_en}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max $input_max  $data_inputs
set_input_delay  {*}$outside -min 0           $data_inputs
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min 0           $data_outputs

# test_mode and scan_en are static and held by case analysis in every
# signed-off mode. The impl mode leaves them free, so that the scan arcs
# stay live for repair, and cuts their own paths, which would otherwise be
# timed as 1.25 ns data into some 9,000 loads.
if {$mode eq "impl"} {
  set_false_path -from $test_inputs
}
