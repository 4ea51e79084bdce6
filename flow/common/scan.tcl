# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and chain stitching on OpenDB
# -----------------------------------------------------------------------------

# Move every connection of one instance to another, pin by pin.
proc move_connections {from to pins} {
  foreach pin $pins {
    set old [$from findITerm $pin]
    set net [$old getNet]
    if {$net ne "NULL"} {
      $old disconnect
      [$to findITerm $pin] connect $net
    }
  }
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Every DFFHQN becomes the SDFH of the same drive and flavour, keeping its
# name. ASAP7 has no scan flop with an asynchronous set or reset, so those
# flops keep their cell and get an AO22 scan mux in front of D. Any other
# sequential cell stops the stage, since it would be left out of the chains.
proc scan_replace {enable_port mux_master inverter_master} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set enable_n ""
  set swapped 0
  set muxed 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]

    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
      set scan [odb::dbInst_create $block $scan_master ${name}_scan]
      move_connections $inst $scan {D CLK QN}
      [$scan findITerm SE] connect $enable
      odb::dbInst_destroy $inst
      $scan rename $name
      incr swapped
    } elseif {[string match DFFASRHQN* $master]} {
      if {$enable_n eq ""} {
        set enable_n [new_net $block scan_enable_n]
        set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] scan_enable_inverter]
        [$inverter findITerm A] connect $enable
        [$inverter findITerm Y] connect $enable_n
      }
      set mux [odb::dbInst_create $block [$db findMaster $mux_master] ${name}_scan_mux]
      set data [[$inst findITerm D] getNet]
      set muxed_data [new_net $block ${name}_scan_d]
      [$inst findITerm D] disconnect
      [$inst findITerm D] connect $muxed_data
      [$mux findITerm Y]  connect $muxed_data
      [$mux findITerm A1] connect $enable
      [$mux findITerm B1] connect $enable_n
      [$mux findITerm B2] connect $data
      incr muxed
    } elseif {[string match ICGx* $master]} {
      # clock gates stay, their test enable already tied to test_mode
      continue
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      error "scan_replace: no scan rule for $name ($master)"
    }
  }

  puts "scan: $swapped flops replaced by SDFH, $muxed behind a scan mux"
  return [expr {$swapped + $muxed}]
}

# Chain elements: {flop scan_input_pin x y}, x and y at the flop's centre.
proc scan_elements {} {
  set block [ord::get_db_block]
  set elements {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set input [$inst findITerm SI]
    } elseif {[string match DFFASRHQN* $master]} {
      set input [[$block findInst [$inst getName]_scan_mux] findITerm A2]
    } else {
      continue
    }
    set box [$inst getBBox]
    lappend elements [list $inst $input \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $elements
}

# Visit elements column by column, alternating direction in each column.
proc serpentine {elements column eastward} {
  set columns [dict create]
  foreach element $elements {
    dict lappend columns [expr {int([lindex $element 2] / $column)}] $element
  }
  set order {}
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set keys [lreverse $keys]
  }
  set up 1
  foreach key $keys {
    set sorted [lsort -integer -index 3 [dict get $columns $key]]
    lappend order {*}[expr {$up ? $sorted : [lreverse $sorted]}]
    set up [expr {!$up}]
  }
  return $order
}

# Split the elements into horizontal bands of equal count, one chain per
# band, north to south. Each chain runs east along the upper half of its
# band and back west along the lower half, so that both of its ends lie at
# the west edge beside the scan ports. A chain never ends on a flop named
# in avoid_last (a synchroniser's first stage): that flop swaps places with
# the one before it.
proc scan_stitch {ports column {avoid_last {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set elements [lsort -integer -decreasing -index 3 [scan_elements]]
  set count [llength $elements]
  set chains [llength $ports]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set band  [lrange $elements $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
      [serpentine [lrange $band 0 [expr {$half - 1}]] [expr {$column * $dbu}] 1] \
      [serpentine [lrange $band $half end] [expr {$column * $dbu}] 0]]

    foreach pattern $avoid_last {
      if {[string match $pattern [[lindex $order end 0] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
      }
    }

    lassign [lindex $ports $chain] in_port out_port
    set net [[$block findBTerm $in_port] getNet]
    foreach element $order {
      lassign $element flop input
      if {[$input getNet] ne "NULL"} {
        error "scan_stitch: [$flop getName] is stitched already"
      }
      $input connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [new_net $block [$flop getName]_scan_q]
        [$flop findITerm QN] connect $net
      }
    }

    # The RTL ties scan_out low: drop that driver and hang the port on the
    # chain's last flop.
    set out [$block findBTerm $out_port]
    set tied [$out getNet]
    $out disconnect
    $out connect $net
    remove_dead_logic $tied
    puts "scan: chain $chain $in_port -> $out_port, [llength $order] flops"
  }
}

# Remove a net that drives nothing, and its driver if that then drives
# nothing either, back through buffers and ties.
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_logic $input
  }
}
