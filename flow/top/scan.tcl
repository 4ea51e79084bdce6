# -----------------------------------------------------------------------------
# scan.tcl
# Spine scan chains by clock domain
# -----------------------------------------------------------------------------

source flow/common/scan.tcl

# Chain index of each spine clock domain, after the slices' sixteen chains
set ::spine_chains {core_clk 16 noc_clk 17 apb_pclk 18 ref_clk 19}

# The domain of a clock net, traced back through buffers, inverters and
# clock gates to the PLL, the core clock mux or a clock port.
proc clock_domain {net} {
  if {[info exists ::net_domain($net)]} {
    return $::net_domain($net)
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set domain [$bterm getName]
    }
  }
  if {$domain eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock_domain: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq "u_pll" || [$inst getName] eq "u_clocks.u_core_mux.u_mux"} {
      set domain core_clk
    } elseif {[string match ICGx* $master]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set domain [clock_domain [[$inst findITerm A] getNet]]
    } else {
      error "clock_domain: [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  set ::net_domain($net) $domain
  return $domain
}

# Visit elements in horizontal bands of the given height, north to south or
# back, alternating direction in each band.
proc serpentine_rows {elements band southward} {
  set rows [dict create]
  foreach element $elements {
    dict lappend rows [expr {int([lindex $element 3] / $band)}] $element
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$southward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set sorted [lsort -integer -index 2 [dict get $rows $key]]
    lappend order {*}[expr {$eastward ? $sorted : [lreverse $sorted]}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# One chain per spine clock domain. Within a domain the flops are taken one
# clock net at a time, so that the chain crosses between gated branches of
# the tree only where their nets change, and not at every step: a shift
# from an early branch into a late one needs hold buffers. The nets are
# visited north to south by the centre of their flops, and each net's flops
# run in bands. A chain never ends on a flop named in avoid_last: the
# nearest other flop takes its place.
proc spine_scan_stitch {band avoid_last report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set groups [dict create]
  foreach element [scan_elements] {
    set flop [lindex $element 0]
    set clock_net [[$flop findITerm CLK] getNet]
    set domain [clock_domain $clock_net]
    if {![dict exists $::spine_chains $domain]} {
      error "spine_scan_stitch: [$flop getName] is clocked from $domain, which has no chain"
    }
    dict lappend groups $domain [$clock_net getName] $element
  }

  set file [open $report w]
  foreach {domain chain} $::spine_chains {
    if {![dict exists $groups $domain]} {
      error "spine_scan_stitch: no flop on $domain"
    }
    set branches [dict create]
    foreach {net_name element} [dict get $groups $domain] {
      dict lappend branches $net_name $element
    }
    set ranked {}
    dict for {net_name elements} $branches {
      set sum 0
      foreach element $elements {
        set sum [expr {$sum + [lindex $element 3]}]
      }
      lappend ranked [list [expr {$sum / [llength $elements]}] $net_name]
    }
    set order {}
    set southward 1
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
      set elements [dict get $branches [lindex $entry 1]]
      lappend order {*}[serpentine_rows $elements [expr {$band * $dbu}] $southward]
      set southward [expr {!$southward}]
    }

    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index >= 0 && [name_matches [[lindex $order $index 0] getName] $avoid_last]} {
      incr index -1
    }
    if {$index < 0} {
      error "spine_scan_stitch: every flop of $domain is a synchroniser's first stage"
    }
    if {$index != $last} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index [lindex $order $last]]
      set order [lreplace $order $last $last $moved]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach element $order {
      lassign $element flop input
      if {[$input getNet] ne "NULL"} {
        error "spine_scan_stitch: [$flop getName] is stitched already"
      }
      $input connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [new_net $block [$flop getName]_scan_q]
        [$flop findITerm QN] connect $net
      }
    }
    hang_scan_out "scan_out\[$chain\]" $net

    set wire 0
    set previous ""
    foreach element $order {
      if {$previous ne ""} {
        set wire [expr {$wire + abs([lindex $element 2] - [lindex $previous 2]) \
                              + abs([lindex $element 3] - [lindex $previous 3])}]
      }
      set previous $element
    }
    set line [format "chain %2d  %-9s %6d flops  %3d clock nets  %8.0f um  ends on %s" $chain $domain \
      [llength $order] [dict size $branches] [expr {double($wire) / $dbu}] [[lindex $order end 0] getName]]
    puts $file $line
    puts "scan: $line"
  }
  close $file
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The RTL ties the spine's scan_out bits low, through a buffer that stays on
# as the port buffer. Its input moves from the tie to the chain's end.
proc hang_scan_out {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tied $port_net
    [$block findBTerm $port] disconnect
    [$block findBTerm $port] connect $net
  }
  remove_dead_logic $tied
}
