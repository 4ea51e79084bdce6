# -----------------------------------------------------------------------------
# backend.tcl
# Two-corner loading and clock tree reports
# -----------------------------------------------------------------------------

set ::corners {ss ff}

# Repair after the tree needs setup at SS and hold at FF in one session, so
# both corners' libraries are read before the database. The SRAM views are
# typical only and serve both corners. load_stage is then given no library
# of its own to read.
proc load_corners {odb} {
  define_corners {*}$::corners
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }

  set slow_libs  $::env(SLOW_LIBS)
  set macro_libs $::env(MACRO_LIBS)
  set ::env(SLOW_LIBS)  {}
  set ::env(MACRO_LIBS) {}
  load_stage $odb
  set ::env(SLOW_LIBS)  $slow_libs
  set ::env(MACRO_LIBS) $macro_libs
}

# The kit has one set of extraction rules, so both corners read the same
# parasitics. Each corner reads them on its own, since one read left the
# fast corner's hold off.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Setup, hold and their totals at each corner, in ps, printed and appended
# to the stage's report.
proc report_corners {stage} {
  set file [open $::report_dir/$stage.rpt a]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set line [format "%-10s %-3s wns %7.1f  tns %9.1f  hold %7.1f  (ps)" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    puts $line
    puts $file $line
  }
  close $file
}

# Latency from the clock port to every register and SRAM clock pin at each
# corner, and its spread as the skew. The SDC's sign-off helper takes each
# pin midway between its early and late arrival, as the port budgets do.
proc report_clock_tree {stage} {
  set pins [dict get [::clock_arrival::latencies {}] $::clock_port]
  set file [open $::report_dir/${stage}_clock.rpt w]
  puts $file [format "%-6s %6s %8s %8s %8s %8s  (ps)" corner sinks min max mean skew]
  foreach corner $::corners {
    set times {}
    dict for {pin latency} $pins {
      lappend times [expr {[dict get $latency $corner] * 1e12}]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] \
      [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    puts $file $line
    puts "$stage clock $line"
  }
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set line [format "worst clock pin slew %.1f ps" $worst]
  puts $file $line
  puts "$stage clock $line"
  close $file
  foreach corner $::corners {
    report_clock_skew -scenes $corner >> $::report_dir/${stage}_clock.rpt
    report_clock_latency -scenes $corner >> $::report_dir/${stage}_clock.rpt
  }
}
