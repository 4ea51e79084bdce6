# -----------------------------------------------------------------------------
# pdn.tcl
# Top-level power grid to M9 with the PLL supply
# -----------------------------------------------------------------------------

source flow/top/libraries.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 to M7 in the spine, and a mesh on M8 and
# M9 under the bumps, which stand on a 40 um pitch. The south end of the
# spine lies 34 um below the first bump row and is fed along the mesh, so
# M8 and M9 take 80% of their area, each net 2 um in every 5 um, the
# widest strap the layers allow.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 1.0 -nets {VDD VSS}

# The kit's via rules need these cut pitches between M6 and M7 and
# between M8 and M9, or the default via arrays break cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# SRAM supply pins are on M4, reached from the M5 straps.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram7_256x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}

# The six crossing SRAMs at the south end lie below the first bump row. The
# core's M5 and M6 straps over them are too sparse for their current, so
# they get M5 at a fifth and M6 at half of the core pitch, tied to the core
# M7 straps.
define_pdn_grid -name crossing -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid crossing -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid crossing -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -nets {VDD VSS}
add_pdn_connect -grid crossing -layers {M4 M5}
add_pdn_connect -grid crossing -layers {M5 M6}
add_pdn_connect -grid crossing -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slice supply straps are on M6, reached from the M7 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {eri_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# The PLL has its own supply. Its grid replaces the core mesh over the block
# and carries VDDPLL and VSS from M9 down to its M7 pins. Its straps lie in
# line with the core's, VDDPLL in place of VDD, so that VSS can be bridged
# across the gap below.
set pll [[ord::get_db_block] findInst u_pll]
set pll_box [$pll getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pll_x [expr {[$pll_box xMin] / double($dbu)}]
set pll_y [expr {[$pll_box yMin] / double($dbu)}]
set pll_m8_offset [expr {fmod(1.0 - $pll_y + 100.0, 5.0)}]
set pll_m9_offset [expr {fmod(1.0 - $pll_x + 100.0, 5.0)}]

define_pdn_grid -name pll -voltage_domains CORE -macro -cells {eri_pll} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid pll -layer M8 -width 2.0 -spacing 0.5 -pitch 5.0 -offset $pll_m8_offset -nets {VDDPLL VSS}
add_pdn_stripe -grid pll -layer M9 -width 2.0 -spacing 0.5 -pitch 5.0 -offset $pll_m9_offset -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# -----------------------------------------------------------------------------
# VSS bridges to the PLL grid
# -----------------------------------------------------------------------------

# pdngen leaves a gap between the core mesh and the PLL grid. Each PLL VSS
# strap is joined to the core VSS strap in line with it on the same layer.
set block [ord::get_db_block]
set vss [$block findNet VSS]
set vss_wire [lindex [$vss getSWires] 0]
set margin [expr {round(12.0 * $dbu)}]
set near_x0 [expr {[$pll_box xMin] - $margin}]
set near_x1 [expr {[$pll_box xMax] + $margin}]
set near_y0 [expr {[$pll_box yMin] - $margin}]

proc vss_straps {layer_name} {
  set straps {}
  foreach swire [$::vss getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

proc is_pll_strap {strap} {
  lassign $strap x0 y0 x1 y1
  return [expr {$x0 >= $::near_x0 && $x1 <= $::near_x1 && $y0 >= $::near_y0}]
}

set bridges 0
foreach layer_name {M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set straps [vss_straps $layer_name]
  foreach strap $straps {
    if {![is_pll_strap $strap]} {
      continue
    }
    lassign $strap x0 y0 x1 y1
    foreach other $straps {
      if {[is_pll_strap $other]} {
        continue
      }
      lassign $other ox0 oy0 ox1 oy1
      if {$layer_name eq "M8" && $oy0 == $y0 && $oy1 == $y1} {
        if {$ox1 < $x0 && $ox1 >= $near_x0} {
          odb::dbSBox_create $vss_wire $layer $ox1 $y0 $x0 $y1 STRIPE
          incr bridges
        } elseif {$ox0 > $x1 && $ox0 <= $near_x1} {
          odb::dbSBox_create $vss_wire $layer $x1 $y0 $ox0 $y1 STRIPE
          incr bridges
        }
      }
      if {$layer_name eq "M9" && $ox0 == $x0 && $ox1 == $x1 && $oy1 < $y0 && $oy1 >= $near_y0} {
        odb::dbSBox_create $vss_wire $layer $x0 $oy1 $x1 $y0 STRIPE
        incr bridges
      }
    }
  }
}
puts "VSS bridges to the PLL grid: $bridges"
if {$bridges == 0} {
  error "no VSS bridge to the PLL grid"
}

write_db $::env(BUILD_DIR)/3_pdn.odb
