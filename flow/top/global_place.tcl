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
