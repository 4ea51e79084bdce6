# -----------------------------------------------------------------------------
# procs.tcl
# Library loading, timing set-up and stage reports
# -----------------------------------------------------------------------------

set ::build_dir  $::env(BUILD_DIR)
set ::report_dir $::env(BUILD_DIR)/reports
source $::env(FLOW_SETTINGS)

proc read_libraries {{with_lef 1}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  if {$with_lef} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
  }

  # Standard cells first, so that the SDC takes their ps and fF units.
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read the previous stage's database with its libraries and constraints.
proc load_stage {odb} {
  read_libraries 0
  read_db $::build_dir/$odb
  read_constraints
  set_layers
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_SCRIPT)
  set_dont_use $::env(DONT_USE)
}

# The level's settings name its top signal layer where they have one.
proc set_layers {} {
  if {[info exists ::signal_top_layer]} {
    set top $::signal_top_layer
  } else {
    set top $::env(MAX_ROUTING_LAYER)
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$top
}

proc write_stage {odb} {
  write_db $::build_dir/$odb
}

# Timing and area summary of a stage, kept under reports/.
proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  set units [sta::unit_scale_abbreviation time][sta::unit_suffix time]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts [format "%-10s wns %s  tns %s  hold %s  (%s)" $stage \
    [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] $units]
  report_design_area
}
