# -----------------------------------------------------------------------------
# handoff_read.tcl
# Read one hand-off view back in OpenROAD or OpenSTA
# -----------------------------------------------------------------------------

set kind $::env(READ_KIND)
set cell $::env(READ_CELL)

switch $kind {
  lef {
    read_lef $::env(TECH_LEF)
    read_lef $::env(READ_FILE)
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || $master eq ""} {
      error "$::env(READ_FILE) defines no macro $cell"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set pins [llength [$master getMTerms]]
    if {$pins == 0} {
      error "$cell in $::env(READ_FILE) has no pins"
    }
    puts [format "handoff_read: macro %s %.3f x %.3f um, %d pins" $cell \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $pins]
  }

  liberty {
    read_liberty $::env(READ_FILE)
    set lib_cell [get_lib_cells -quiet */$cell]
    if {[llength $lib_cell] != 1} {
      error "$::env(READ_FILE) defines no cell $cell"
    }
    set pins [llength [get_lib_pins -quiet -of_objects $lib_cell]]
    if {$pins == 0} {
      error "$cell in $::env(READ_FILE) has no pins"
    }
    puts "handoff_read: cell $cell, $pins pins"
  }

  netlist {
    foreach lib $::env(READ_LIBS) {
      read_liberty $lib
    }
    read_verilog $::env(READ_FILE)
    if {![link_design $cell]} {
      error "$cell does not link"
    }
    puts "handoff_read: $cell linked, [llength [get_cells *]] top instances, [llength [get_ports *]] ports"

    if {[info exists ::env(READ_SPEF)]} {
      read_spef $::env(READ_SPEF)

      # Unused inputs have no net in the SPEF, so only drivers with loads count.
      with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
      }
      set unannotated 0
      set loaded {}
      foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
          continue
        }
        incr unannotated
        set net ""
        if {[get_ports -quiet $name] ne ""} {
          set net [get_nets -quiet $name]
        } elseif {[set pin [get_pins -quiet $name]] ne ""} {
          set net [get_nets -quiet -of_objects $pin]
        }
        # A dangling output (the tree's dummy loads) has no net at all.
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          lappend loaded $name
        }
      }
      puts "handoff_read: parasitics, $unannotated drivers unannotated, [llength $loaded] of them with loads"
      foreach name [lrange $loaded 0 9] {
        puts "handoff_read: unannotated with loads $name"
      }
    }

    # Each mode has a file of its own, read without SDC_MODE.
    if {[info exists ::env(READ_SDC)]} {
      read_sdc $::env(READ_SDC)
      set clocks [all_clocks]
      if {[llength $clocks] == 0} {
        error "$::env(READ_SDC) defines no clock"
      }
      set names {}
      foreach clock $clocks {
        lappend names [get_full_name $clock]
      }
      puts "handoff_read: clocks [lsort $names]"

      # core clock period and test_mode, which tell the modes apart. A
      # generated clock has no period until its waveform is updated.
      sta::update_generated_clks
      set core [get_clocks -quiet core_clk]
      if {$core eq ""} {
        error "$::env(READ_SDC) defines no core_clk"
      }
      set test_mode [sta::pin_case_logic_value [sta::get_port_pin [get_ports test_mode]]]
      puts [format "handoff_read: core_clk period %g ps, test_mode %s" \
        [sta::time_sta_ui [$core period]] $test_mode]
    }
  }

  default {
    error "unknown read kind $kind"
  }
}

puts "handoff_read: done"
