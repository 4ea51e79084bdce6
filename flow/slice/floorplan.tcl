# -----------------------------------------------------------------------------
# floorplan.tcl
# Slice outline, scan flops, macros, pins and taps
# -----------------------------------------------------------------------------

source flow/common/procs.tcl
source flow/common/scan.tcl

read_libraries
read_verilog $::build_dir/1_synth.v
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# scan flops
# -----------------------------------------------------------------------------

# Flops are swapped before the outline is sized, so that the scan cells
# count in the utilization.
scan_replace $scan_enable $::env(SCAN_MUX) $::env(SCAN_INVERTER)

# -----------------------------------------------------------------------------
# outline
# -----------------------------------------------------------------------------

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set cell_area 0.0
set macro_area 0.0
set banks {}
set accumulators {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $inst]}]
  }
  if {$master eq $bank_master} {
    lappend banks $inst
  } elseif {$master eq $accumulator_master} {
    lappend accumulators $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set accumulators [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $accumulators]
if {[llength $banks] != 6 || [llength $accumulators] != 4} {
  error "floorplan: expected 6 banks and 4 accumulators, found [llength $banks] and [llength $accumulators]"
}

set bank_width  [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set acc_width   [expr {double([[[lindex $accumulators 0] getMaster] getWidth]) / $dbu}]
set acc_height  [expr {double([[[lindex $accumulators 0] getMaster] getHeight]) / $dbu}]

# -----------------------------------------------------------------------------
# outline, macros, pins and taps
# -----------------------------------------------------------------------------

set ports {qin_valid qin_busy}
for {set i 127} {$i >= 0} {incr i -1} { lappend ports "qin_data\[$i\]" }
lappend ports core_clk core_rst_n test_mode scan_en
for {set i 0} {$i < 4} {incr i} { lappend ports "scan_in\[$i\]" "scan_out\[$i\]" }
lappend ports res_valid res_busy res_flag res_last
for {set i 63} {$i >= 0} {incr i -1} { lappend ports "res_data\[$i\]" }

# The core holds cells, taps and macros at the target utilization, with the
# plan's aspect ratio, and is never shorter than the accumulator column.
proc lay_out {area} {
  global core_utilization core_aspect core_margin macro_halo bank_channel accumulator_channel
  global banks accumulators bank_width bank_height acc_width acc_height ports pin_layer
  global core_lx core_ly core_ux core_uy core_width core_height

  set grid 0.048
  set site_width 0.054
  set core_area   [expr {$area / $core_utilization}]
  set core_height [expr {max(sqrt($core_area * $core_aspect), 4 * $acc_height + 2 * $macro_halo)}]
  set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set core_lx $core_margin
  set core_ly $core_margin
  set core_ux [expr {$core_lx + $core_width}]
  set core_uy [expr {$core_ly + $core_height}]
  initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  set_layers

  # The core ends on whole rows and sites.
  set core [[ord::get_db_block] getCoreArea]
  set core_ux [expr {double([$core xMax]) / $::dbu}]
  set core_uy [expr {double([$core yMax]) / $::dbu}]
  set core_width  [expr {$core_ux - $core_lx}]
  set core_height [expr {$core_uy - $core_ly}]

  # Accumulators stand in a column flush with the east edge, pins facing
  # west across a channel to the bank rows.
  foreach macro [concat $banks $accumulators] {
    $macro setPlacementStatus UNPLACED
  }
  set acc_x [expr {$core_ux - $acc_width}]
  set y $core_ly
  foreach acc $accumulators {
    place_on_tracks $acc $acc_x $y R0 up
    set y [expr {double([[$acc getBBox] yMax]) / $::dbu}]
  }

  # Banks sort by name as x, y, z. Each axis has its ping bank flush with
  # the north edge (MX), mirrored about the logic band onto its pong bank
  # flush with the south edge (R0). Pins face west into a channel that opens
  # onto the band, and the westmost pair faces the port logic.
  set x [expr {$acc_x - $accumulator_channel - 3 * $bank_width - 2 * $bank_channel}]
  foreach north [lrange $banks 0 2] south [lrange $banks 3 5] {
    place_on_tracks $north $x [expr {$core_uy - $bank_height}] MX down
    place_on_tracks $south $x $core_ly R0 up
    set x [expr {$x + $bank_width + $bank_channel}]
  }
  foreach macro [concat $banks $accumulators] {
    $macro setPlacementStatus FIRM
  }

  # Every port sits on the west edge, facing the spine, spread evenly from
  # north to south. Signals route up to M5 only, which rules out M6, and M5
  # runs parallel to this edge, so the pins are on M4.
  set pin_top    [expr {$core_uy - 2.0}]
  set pin_bottom [expr {$core_ly + 2.0}]
  set pin_step   [expr {($pin_top - $pin_bottom) / ([llength $ports] - 1)}]
  set y $pin_top
  foreach port $ports {
    set snapped [expr {round(($y - 0.012) / $grid) * $grid + 0.012}]
    place_pin -pin_name $port -layer $pin_layer -location [list 0 $snapped] \
      -pin_size {0.288 0.024} -force_to_die_boundary
    set y [expr {$y - $pin_step}]
  }

  tapcell -distance $::env(TAP_PITCH) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# Place an SRAM with its pins centred on M4 tracks (48 nm pitch, 12 nm
# offset), as near to y as the tracks allow on the side given: down keeps
# the top edge at or below y plus the macro's height, up keeps the bottom
# at or above y.
proc place_on_tracks {macro x y orient side} {
  set master [$macro getMaster]
  set pin_y 1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_y [expr {min($pin_y, ([$box yMin] + [$box yMax]) / 2.0 / $::dbu)}]
      }
    }
  }
  if {$orient eq "MX"} {
    set pin_y [expr {double([$master getHeight]) / $::dbu - $pin_y}]
  }
  set tracks [expr {($y + $pin_y - 0.012) / 0.048}]
  set tracks [expr {$side eq "down" ? floor($tracks + 1e-6) : ceil($tracks - 1e-6)}]
  set y [expr {$tracks * 0.048 + 0.012 - $pin_y}]
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
}

proc tap_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
      set total [expr {$total + [area_um2 $inst]}]
    }
  }
  return $total
}

# A first layout counts the taps, which the final outline then includes.
lay_out [expr {$cell_area + $macro_area}]
set taps [tap_area]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    odb::dbInst_destroy $inst
  }
}
lay_out [expr {$cell_area + $macro_area + $taps}]
set taps [tap_area]

set file [open $::report_dir/floorplan.txt w]
puts $file [format "cell area        %9.1f um2" $cell_area]
puts $file [format "tap area         %9.1f um2" $taps]
puts $file [format "macro area       %9.1f um2" $macro_area]
puts $file [format "target           %9.1f %%" [expr {100 * $core_utilization}]]
puts $file [format "core             %9.3f x %.3f um" $core_width $core_height]
puts $file [format "core area        %9.1f um2" [expr {$core_width * $core_height}]]
puts $file [format "utilization      %9.1f %%" [expr {100 * ($cell_area + $taps + $macro_area) / $core_width / $core_height}]]
close $file
puts [exec cat $::report_dir/floorplan.txt]

write_stage 2_floorplan.odb
