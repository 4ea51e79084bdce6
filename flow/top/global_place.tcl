# -----------------------------------------------------------------------------
# global_place.tcl
# Spine scan flops, global placement and chain stitching
# -----------------------------------------------------------------------------

source flow/top/libraries.tcl
source flow/top/scan.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)

set reports $::env(BUILD_DIR)/reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

scan_replace scan_en $::env(SCAN_MUX) $::env(SCAN_INVERTER)

# -----------------------------------------------------------------------------
# Core clock root
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The RTL's clock gates are the kit's x1 cell, whose delay behind a tree
# root reached 180 ps. Gates of more than 64 registers take the x4, the
# others the x2, the same function.
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  set size [expr {$loads > 64 ? 4 : 2}]
  $inst swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_R]
}

# Left to the placer, the clock mux and the two root gates followed their
# data pins 100 um away from the PLL, which cost 130 ps of wire. They are
# fixed just south of the PLL halo below clk_out, on the nearest free sites.
proc free_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set reach [expr {round(40.0 * $::dbu)}]
  set nearby {}
  foreach other [$::block getInsts] {
    if {[$other getPlacementStatus] in {NONE UNPLACED} || $other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > $x - $reach && [$obox xMin] < $x + $reach
        && [$obox yMax] > $y - $reach && [$obox yMin] < $y + $reach} {
      lappend nearby [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set trial [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$trial < [$box xMin] || $trial + $width > [$box xMax]} {
        continue
      }
      set taken 0
      foreach other $nearby {
        lassign $other x0 y0 x1 y1
        if {$x0 < $trial + $width && $x1 > $trial && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        $inst setOrient [$row getOrient]
        $inst setLocation $trial [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

set pll [$block findInst u_pll]
lassign [[$pll findITerm clk_out] getAvgXY] found pll_x pll_y
set root_y [expr {[[$pll getBBox] yMin] - round(11.0 * $dbu)}]
foreach name {u_clocks.u_core_mux.u_mux u_clocks.u_core_gate.u_icg u_clocks.u_table_gate.u_icg} \
        offset {0.0 -3.0 3.0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no $name"
  }
  free_site $inst [expr {$pll_x + round($offset * $dbu)}] $root_y
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# A tie cell from synthesis can still feed several pins across the spine.
# Each load gets its own tie cell beside it.
repair_tie_fanout -separation 1 [lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]

# The port buffers keep the long NoC wires over the slices off the register pins.
buffer_ports

# buffer_ports passes over inputs held by case analysis, so the mode pins
# get their port buffers by hand.
foreach port {test_mode scan_en pll_bypass} {
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_port_buffer
}

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Register file array
# -----------------------------------------------------------------------------

# The root-weight unit's register file is 63 words of 32 flops, each word
# behind its own clock gate, read by three 63-way selects. Left to the
# placer, the flops gather by bit beside the selects, so every gate's 32
# flops spread over the whole file, and one stage of a word's clock subtree
# took 120 ps at FF on the global route (top-14). The flops are placed as
# an array instead: one word a row, one bit a column, each gate at the
# middle of its row, centred where the placer put the file. The selects
# and the rest of the spine are then placed around them.
set words [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_dispatch\.u_engine\.register\\?\[(\d+)\\?\]\.value\\?\[(\d+)\\?\]} $name all word bit]} {
    dict set words $word $bit $inst
  } elseif {[regexp {^u_dispatch\.u_engine\.register\\?\[(\d+)\\?\]\.[a-z]+\.u_gate\.} $name all word]
            && [string match ICG* [[$inst getMaster] getName]]} {
    dict set gates $word $inst
  }
}
if {[dict size $words] != 63 || [dict size $gates] != 63} {
  error "register file query found [dict size $words] words and [dict size $gates] gates, not 63"
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for {word bits} $words {
  dict for {bit inst} $bits {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# Columns 2.16 um apart and words three rows apart leave about four fifths
# of the array's rows to the selects.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set column_pitch [expr {round(2.16 * $dbu)}]
set word_pitch [expr {3 * $row_height}]
set array_width [expr {33 * $column_pitch}]
set array_height [expr {63 * $word_pitch}]
set array_x0 [expr {round($centre_x - $array_width / 2.0)}]
set array_y0 [expr {round($centre_y - $array_height / 2.0)}]

# The array must lie on rows, clear of macros and hard blockages.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keep_out [$blockage getBBox]
  }
}
foreach box $keep_out {
  if {[$box xMin] < $array_x0 + $array_width && [$box xMax] > $array_x0
      && [$box yMin] < $array_y0 + $array_height && [$box yMax] > $array_y0} {
    error "register file array overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc row_at {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at $y"
}

proc place_on_row {inst x y} {
  set row [row_at $y]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

set row_base [[[row_at $array_y0] getBBox] yMin]
for {set word 1} {$word < 64} {incr word} {
  set y [expr {$row_base + ($word - 1) * $word_pitch}]
  for {set bit 0} {$bit < 32} {incr bit} {
    set column [expr {$bit < 16 ? $bit : $bit + 1}]
    place_on_row [dict get $words $word $bit] [expr {$array_x0 + $column * $column_pitch}] $y
  }
  place_on_row [dict get $gates $word] [expr {$array_x0 + 16 * $column_pitch}] $y
}
puts [format "register file array: 63 x 32 flops at %.1f %.1f, %.1f x %.1f um" \
  [expr {$array_x0 / double($dbu)}] [expr {$row_base / double($dbu)}] \
  [expr {$array_width / double($dbu)}] [expr {$array_height / double($dbu)}]]

global_placement -incremental -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Some array sites hold taps, so the array is left to the legaliser, which
# moves its cells by a site or two.
dict for {word bits} $words {
  dict for {bit inst} $bits {
    $inst setPlacementStatus PLACED
  }
  [dict get $gates $word] setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains follow the placement, so they are stitched only now, in bands of
# 10 um.
spine_scan_stitch 10.0 {*stage1*} $reports/scan_chains.txt

# The spine's scan inputs had no load before stitching, so buffer_ports
# left them bare.
foreach chain {16 17 18 19} {
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name scan_in_${chain}_port_buffer
}

# The global placer leaves cells in the macro halos, which have no rows.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(BUILD_DIR)/4_1_global.odb
