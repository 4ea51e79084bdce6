# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock hook-up and post-tree repair
# -----------------------------------------------------------------------------

source flow/common/procs.tcl
source flow/common/scan.tcl
source flow/slice/backend.tcl
load_corners 4_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5, and M5 has 19, so the tree is sized for M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that they exchange data with. Their clock pins
# come off before the tree and are hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_pins $master]} {
    continue
  }
  set pins {}
  foreach name [dict get $sram_clock_pins $master] {
    set iterm [$inst findITerm $name]
    if {[[$iterm getNet] getName] ne $clock_port} {
      error "cts: [$inst getName]/$name is not on $clock_port"
    }
    $iterm disconnect
    lappend pins $iterm
  }
  lappend srams [list $inst $pins]
}
puts "cts: [llength $srams] SRAMs taken off $clock_port"

# -----------------------------------------------------------------------------
# clock tree
# -----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# -----------------------------------------------------------------------------
# clock nets
# -----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock gate that a net lies behind, or free where buffers alone lead
# back to the clock port.
proc clock_branch {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A buffer on a new net between a clock pin and the net that drove it.
proc insert_clock_buffer {iterm feed master name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  return $net
}

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Leaf buffers of the free tree drive flop clock pins.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$output getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {$flops && [clock_branch [[$inst findITerm A] getNet]] eq "free"} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "cts: no leaf buffer on the free tree of $clock_port"
}

# Each SRAM gets a buffer of its own just west of its clock pins, in the
# channel that the pins face, fed from the net that feeds the nearest leaf
# buffer. The SRAM then sees about the latency of that leaf's flops, and
# its 25 fF a pin stay off the leaf nets.
set index 0
foreach sram $srams {
  lassign $sram inst pins
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getOrigin] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set location [list [expr {$pin_x - 2 * $dbu}] $pin_y]
  set net [insert_clock_buffer [lindex $pins 0] $feed $sram_clock_buffer sram_clock_buffer_$index $location]
  foreach iterm [lrange $pins 1 end] {
    $iterm connect $net
  }
  puts [format "cts: %s beside %s, %.1f um away" [$inst getName] [$nearest getName] [expr {double($best) / $dbu}]]
  incr index
}

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# gated branches
# -----------------------------------------------------------------------------

# The tree builder balances the branches behind clock gates against the
# free tree only coarsely, and left some gates' registers 30 ps early,
# which breaks hold on the scan paths that leave them. Each early gate gets
# a buffer ahead of its clock pin per round, until its registers are within
# gate_balance of the free registers' mean at either corner.
set branch_of [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  dict set branch_of [get_full_name $pin] [clock_branch [$iterm getNet]]
}

set added 0
for {set round 0} {$round < $gate_rounds} {incr round} {
  set means [dict create]
  dict for {pin latency} [dict get [::clock_arrival::latencies {}] $clock_port] {
    set name [get_full_name $pin]
    if {![dict exists $branch_of $name]} {
      continue
    }
    dict for {corner time} $latency {
      dict lappend means [list [dict get $branch_of $name] $corner] $time
    }
  }
  dict for {key times} $means {
    dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  }

  set early 0
  foreach gate [lsort -unique [dict values $branch_of]] {
    if {$gate eq "free"} {
      continue
    }
    set gap 1e9
    foreach corner $::corners {
      set gap [expr {min($gap, [dict get $means [list free $corner]] - [dict get $means [list $gate $corner]])}]
    }
    if {$gap <= $gate_balance} {
      continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    insert_clock_buffer $clock_pin [$clock_pin getNet] $gate_delay_buffer \
      gate_delay_buffer_$added [[$block findInst $gate] getOrigin]
    incr added
    incr early
  }
  puts "cts: round $round, $early gates early, $added delay buffers in all"
  if {!$early} {
    break
  }
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# scan order by clock leaf
# -----------------------------------------------------------------------------

# A scan hop between registers on different leaf nets misses hold at FF,
# because clock-to-output there is shorter than the uncertainty, the margin
# and the derate on the unshared part of the tree. Each chain keeps its
# registers and ports, and is put in the order in which it first reaches
# each leaf net, so that the registers of one leaf follow one another.

# The register whose scan input a pin is: an SDFH's SI, or input A2 of the
# scan mux in front of a flop with asynchronous reset.
proc scan_register {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
    return $inst
  }
  if {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
    return [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
  }
  return ""
}

# The next scan input on a net, or the scan output port, looked for
# through buffers: {iterm-or-bterm pin-on-net}.
proc scan_next {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[scan_register $iterm] ne ""} {
      return [list $iterm $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_next [[$inst findITerm Y] getNet] $port]
      if {$found ne ""} {
        return [list [lindex $found 0] $iterm]
      }
    }
  }
  return ""
}

proc scan_input_of {flop} {
  if {[string match SDFH* [[$flop getMaster] getName]]} {
    return [$flop findITerm SI]
  }
  return [[[ord::get_db_block] findInst [$flop getName]_scan_mux] findITerm A2]
}

# The registers of a chain in order, the net of its first scan input
# (behind the port's buffer), and the pin on its last register's output
# that leads to the scan output port.
proc scan_walk {in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  set head ""
  set net [[$block findBTerm $in_port] getNet]
  while {1} {
    set found [expr {$net eq "NULL" ? "" : [scan_next $net $out_port]}]
    if {$found eq ""} {
      error "cts: the chain from $in_port breaks after [llength $flops] registers"
    }
    lassign $found target on_net
    if {[string match *dbBTerm* $target]} {
      return [list $flops $head $on_net]
    }
    set flop [scan_register $target]
    if {$head eq ""} {
      set head [$target getNet]
    }
    if {[llength $flops] > 100000} {
      error "cts: the chain from $in_port does not reach $out_port"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

set dead_nets {}
set orders [dict create]
set heads [dict create]
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port  "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  lassign [scan_walk $in_port $out_port] flops head tail

  # Registers grouped by leaf net, in the order the chain reached them.
  set groups [dict create]
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
    if {$leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  if {[llength $order] != [llength $flops]} {
    error "cts: chain $chain lost registers in reordering"
  }
  foreach pattern $sync_first_stages {
    if {[string match $pattern [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
  }

  dict set orders $chain $order
  dict set heads $chain $head

  # Stitch again: head net, each register's QN, then the port's path.
  set net $head
  foreach flop $order {
    set input [scan_input_of $flop]
    if {[$input getNet] ne $net} {
      lappend dead_nets [[$input getNet] getName]
      $input disconnect
      $input connect $net
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    lappend dead_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
  }

  set previous ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
  }
  puts "cts: chain $chain, [llength $order] registers, [dict size $groups] leaf nets"
}

foreach name [lsort -unique $dead_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_logic $net
  }
}
puts "cts: scan hops between leaf nets $hops_before before, $hops_after after"

# Each chain is walked once more, and must hold its registers in the new
# order behind the same port buffer.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [scan_walk "scan_in\[$chain\]" "scan_out\[$chain\]"] flops head tail
  if {$flops ne [dict get $orders $chain] || $head ne [dict get $heads $chain]} {
    error "cts: chain $chain is not as stitched"
  }
}

# -----------------------------------------------------------------------------
# post-tree timing
# -----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
report_corners 5_cts_tree
report_clock_tree 5_cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
report_corners 5_cts
report_clock_tree 5_cts
write_stage 5_cts.odb
