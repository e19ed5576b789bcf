# SCAN ORDER BY CLOCK LEAF
# Each chain keeps its flops and its two ends, but is stitched again once the trees
# stand: the flops of one leaf net follow each other, and the leaves follow the order
# of the first stitch. A hop between two leaves carries their skew and the derate of
# their separate branches into its hold check, and such hops took most hold buffers.
set block [ord::get_db_block]

proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one leaf from the one nearest the previous flop, each time to the nearest left.
proc leaf_walk {flops from} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [inst_center $flop] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set from [inst_center $flop]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# A buffer or inverter left without loads by the new stitch is removed, and so on upstream.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# FIRST STITCH
set chains {}
set clocks {}
set source [open $::env(FLOW_OUT)/scan_chains_placed.tsv]
gets $source header
while {[gets $source line] >= 0} {
  lassign [split $line \t] chain clock position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "chain $chain: no instance $name" }
  dict lappend chains $chain $inst
  dict set clocks $chain $clock
}
close $source

# NEW ORDER
set report [open $::env(FLOW_OUT)/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
set leaf_hops 0
dict for {chain flops} $chains {
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [[[lindex $flops end] findITerm QN] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]

  set leaves {}
  set position 0
  foreach flop $flops {
    dict lappend leaves [clock_leaf $flop] [list $position $flop]
    incr position
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members { incr sum [lindex $member 0] }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf]
  }

  set order {}
  set from [inst_center [lindex $flops 0]]
  foreach entry [lsort -real -index 0 $ranked] {
    set members [lmap member [dict get $leaves [lindex $entry 1]] { lindex $member 1 }]
    set walk [leaf_walk $members $from]
    lappend order {*}$walk
    set from [inst_center [lindex $walk end]]
  }
  set leaf_hops [expr {$leaf_hops + [llength $ranked] - 1}]

  # Scan inputs leave their old nets first, so that buffers that fed only them go.
  set old_nets {}
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
  set shift_in $head
  foreach flop $order {
    [$flop findITerm SI] connect $shift_in
    set shift_in [[$flop findITerm QN] getNet]
  }

  # The scan output keeps its port buffer, which now takes the new last flop. Repair can
  # have put inverter pairs between the old last flop and that buffer, clock inverters
  # (CKINVDC) among them; they drop out.
  set net [$port getNet]
  set inversions 0
  set port_buffer ""
  while {$net ne $tail} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(?:CK)?(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      error "chain $chain: scan_out\[$chain\] is not driven from its last flop"
    }
    if {$kind eq "INV"} { incr inversions }
    if {$port_buffer eq ""} { set port_buffer $driver }
    set net [[$driver findITerm A] getNet]
  }
  if {$inversions % 2} { error "chain $chain: scan_out\[$chain\] takes its last flop inverted" }
  if {$port_buffer eq ""} {
    $port disconnect
    $port connect $shift_in
  } elseif {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set input [$port_buffer findITerm A]
    set old_input [$input getNet]
    $input disconnect
    $input connect $shift_in
    lappend old_nets $old_input
  } else {
    # An inverter at the port becomes a buffer of the same drive, since the
    # inverter that it paired with drops out with the old last flop.
    set buffer [[ord::get_db] findMaster [regsub {^INV} [[$port_buffer getMaster] getName] BUF]]
    if {$buffer eq "NULL"} { set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] }
    $port_buffer swapMaster $buffer
    set input [$port_buffer findITerm A]
    set old_input [$input getNet]
    $input disconnect
    $input connect $shift_in
    lappend old_nets $old_input
    puts "scan chain $chain: the inverter at scan_out\[$chain\] is now [$buffer getName]"
  }
  foreach net $old_nets { remove_unloaded $net }

  set position 0
  foreach flop $order {
    puts $report "$chain\t[dict get $clocks $chain]\t$position\t[$flop getName]"
    incr position
  }
  puts "scan chain $chain: [llength $order] flops on [llength $ranked] clock leaves"
}
close $report
puts "scan order: $leaf_hops hops between clock leaves"
