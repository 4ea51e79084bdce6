# -----------------------------------------------------------------------------
# clock_balance.tcl
# Clock nets routed again and early leaves padded
# -----------------------------------------------------------------------------

# The slice's own tree delay in the slow view, in seconds, as {min max}:
# the rise values of its min_clock_tree_path and max_clock_tree_path arcs,
# each averaged over its table.
proc slice_tree_range {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    set start [string first {pin(core_clk)} $text]
  }
  if {$start < 0} {
    error "clock balance: no core_clk pin in $lib_file"
  }
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    error "clock balance: no time unit in $lib_file"
  }
  set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
  set end [string first "pin(" $text [expr {$start + 4}]]
  set block_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set delays {}
  foreach arc_type {min_clock_tree_path max_clock_tree_path} {
    set arc [string first $arc_type $block_text]
    if {$arc < 0} {
      error "clock balance: no $arc_type arc on core_clk in $lib_file"
    }
    if {![regexp {cell_rise[^\{]*\{([^\}]*)\}} [string range $block_text $arc end] -> table]
        || ![regexp {values\s*\(([^;]*)\)} $table -> values]} {
      error "clock balance: no cell_rise table on the $arc_type arc in $lib_file"
    }
    set numbers [regexp -all -inline {[-+0-9.eE]+} [string map {\\ " " \" " " , " "} $values]]
    lappend delays [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers] * $scale}]
  }
  return $delays
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock input of a tree buffer or clock gate, or "" for another cell.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# Every core clock leaf, as its driver's clock input -> {min max count
# earliest}: the tree buffers and clock gates that drive spine registers,
# with the registers' slow arrivals (midway between early and late), and
# the trunk repeaters that drive the slices' clock pins, with the slice's
# own tree added to the pin's arrival. The earliest register's pin names
# the leaf across rounds, since pads take over a leaf's registers.
proc clock_leaves {slice_range} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set name [sta::get_full_name $pin]
    set split [string last / $name]
    set inst [dict get $by_name [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set input [clock_input [$driver getInst]]
    if {$input eq ""} {
      continue
    }
    set time [dict get $corners slow]
    if {[dict exists $leaves $input]} {
      lassign [dict get $leaves $input] low high count earliest
      if {$time < $low} {
        set earliest $name
      }
      dict set leaves $input [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count] $earliest]
    } else {
      dict set leaves $input [list $time $time 1 $name]
    }
  }
  lassign $slice_range slice_min slice_max
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "eri_slice"} {
      continue
    }
    set driver [net_driver [[$inst findITerm core_clk] getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "clock balance: [$inst getName]/core_clk is not driven by a buffer"
    }
    set vertex [lindex [[sta::find_pin [$inst getName]/core_clk] vertices] 0]
    set time [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]
    dict set leaves [[$driver getInst] findITerm A] \
      [list [expr {$time + $slice_min}] [expr {$time + $slice_max}] 1 [$inst getName]/core_clk]
  }
  return $leaves
}

# -----------------------------------------------------------------------------
# Clock nets routed again
# -----------------------------------------------------------------------------

# The global router takes the clock nets together with the signals, and in
# the register file region it led the tree's nets round the congestion at
# several times their pins' span (top-18: a level-2 net with 55 um of pins
# and 299 um of route, leaves up to 602 ps at SS). Routed again on their
# own, against the signals' final routes, the latest leaf came to 565 ps.
# The incremental router takes only nets whose pins have moved, so each
# net that a tree buffer or clock gate drives is made anew under its own
# name. The nets from the PLL and the clock mux stay: with them remade the
# timer lost the core clock. Returns the number of nets.
proc reroute_clock_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [clock_input [$driver getInst]] ne ""} {
      lappend nets $net
    }
  }
  global_route -start_incremental
  set index 0
  foreach net $nets {
    set name [$net getName]
    set iterms [$net getITerms]
    set fresh [odb::dbNet_create $block clock_reroute_$index]
    incr index
    $fresh setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
  file delete -force $report
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report

  # The placement estimate empties the estimator's list of nets edited
  # outside the resizer, which would otherwise stop the next repair with
  # EST-0104.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  return [llength $nets]
}

# -----------------------------------------------------------------------------
# Delay pads
# -----------------------------------------------------------------------------

# Pads go behind each leaf whose earliest register arrives more than the
# window before the latest arrival, as many as keep the leaf's latest
# register at or before it. The latest arrival is taken at most at the cap.
# A pad's delay is taken from the previous round, at first 25 ps, so each
# round closes what is left. Returns the number of pads.
proc balance_clock {window cap rounds gate_pad_cell report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slice_lib [lsearch -inline -glob $::env(MACRO_LIBS) *eri_slice*]
  set slice_range [slice_tree_range $slice_lib]
  set pad_delay 25e-12
  set total 0
  set handle [open $report w]
  puts $handle [format "slice tree           %7.1f to %7.1f ps (%s)" \
    [expr {[lindex $slice_range 0] * 1e12}] [expr {[lindex $slice_range 1] * 1e12}] $slice_lib]
  puts $handle [format "window %.1f ps, cap %.1f ps, pad behind a gate %s" [expr {$window * 1e12}] [expr {$cap * 1e12}] $gate_pad_cell]
  puts $handle ""
  puts $handle [format "%-6s %7s %10s %10s %10s %8s %6s %8s" round leaves earliest_ps latest_ps floor_ps below pads pad_ps]

  for {set round 0} {$round <= $rounds} {incr round} {

    # The placement estimate empties the estimator's list of nets edited
    # outside the resizer, which would otherwise stop the next repair with
    # EST-0104. The route's own estimate follows.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set leaves [clock_leaves $slice_range]
    set arrivals [dict create]
    dict for {input range} $leaves {
      dict set arrivals [lindex $range 3] [lindex $range 0]
    }

    # Measured pad delay: the mean gain per pad of the leaves padded in the
    # last round, each read at its earliest register
    if {[info exists wanted]} {
      set gains {}
      dict for {pin count} $wanted {
        if {[dict exists $arrivals $pin]} {
          lappend gains [expr {([dict get $arrivals $pin] - [dict get $before $pin]) / $count}]
        }
      }
      if {[llength $gains]} {
        set pad_delay [expr {max(10e-12, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
      }
    }

    set earliest 1.0
    set latest 0.0
    dict for {input range} $leaves {
      lassign $range low high
      set earliest [expr {min($earliest, $low)}]
      set latest [expr {max($latest, $high)}]
    }
    set target [expr {min($latest, $cap)}]
    set floor [expr {$target - $window}]
    set need [dict create]
    set wanted [dict create]
    dict for {input range} $leaves {
      lassign $range low high count first_pin
      if {$low >= $floor} {
        continue
      }
      set pads [expr {min(int(ceil(($floor - $low) / $pad_delay)), int(floor(($target - $high) / $pad_delay)))}]
      if {$pads > 0} {
        dict set need $input $pads
        dict set wanted $first_pin $pads
      }
    }
    puts $handle [format "%-6d %7d %10.1f %10.1f %10.1f %8d %6d %8.1f" $round [dict size $leaves] \
      [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$floor * 1e12}] [dict size $wanted] $total \
      [expr {$pad_delay * 1e12}]]
    flush $handle
    if {$round == $rounds || [dict size $wanted] == 0} {
      break
    }

    # Where every load of a buffer or gate is a leaf that wants pads, the
    # pads that all of them want go once behind that driver instead.
    set parents [dict create]
    dict for {input count} $need {
      set driver [net_driver [$input getNet]]
      if {$driver ne "" && [set parent_input [clock_input [$driver getInst]]] ne ""} {
        dict lappend parents $parent_input $input
      }
    }
    dict for {parent_input children} $parents {
      set loads 0
      foreach iterm [[[lindex $children 0] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads != [llength $children]} {
        continue
      }
      set shared [tcl::mathfunc::min {*}[lmap child $children {dict get $need $child}]]
      foreach child $children {
        dict set need $child [expr {[dict get $need $child] - $shared}]
      }
      dict set need $parent_input $shared
    }

    # Pads go behind the driver, so that the net into it keeps its route
    # and its other loads keep their arrival. Each pad is the driver's own
    # buffer, or behind a clock gate the tree's root buffer, and the last
    # one drives the driver's former net. Only the new nets and the leaf nets are
    # routed again, and every other cell is locked while the pads are
    # legalized.
    global_route -start_incremental
    dict for {input count} $need {
      if {$count <= 0} {
        continue
      }
      set inst [$input getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        set pad_master $master
      } else {
        set output [$inst findITerm GCLK]
        set pad_master [[ord::get_db] findMaster $gate_pad_cell]
      }
      lassign [$inst getLocation] x y
      set leaf_net [$output getNet]
      set net [odb::dbNet_create $block clock_pad_${total}_input]
      $net setSigType CLOCK
      $output disconnect
      $output connect $net
      for {set index 0} {$index < $count} {incr index} {
        set name clock_pad_[expr {$total + $index}]
        set pad [odb::dbInst_create $block $pad_master $name]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        if {$index == $count - 1} {
          set net $leaf_net
        } else {
          set net [odb::dbNet_create $block ${name}_output]
          $net setSigType CLOCK
        }
        [$pad findITerm Y] connect $net
      }
      incr total $count
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_pad_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion
    set before $arrivals
  }

  # The latest leaves after the last round
  set ranked {}
  dict for {input range} $leaves {
    lassign [[$input getInst] getLocation] x y
    lappend ranked [list {*}$range [[$input getInst] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $handle ""
  puts $handle [format "%-52s %8s %8s %5s %8s %8s" "latest leaves" min_ps max_ps regs x_um y_um]
  foreach row [lrange [lsort -real -decreasing -index 1 $ranked] 0 19] {
    lassign $row low high count first_pin name x y
    puts $handle [format "%-52s %8.1f %8.1f %5d %8.1f %8.1f" $name [expr {$low * 1e12}] [expr {$high * 1e12}] $count $x $y]
  }
  puts $handle ""
  puts $handle "pads $total"
  close $handle
  return $total
}
