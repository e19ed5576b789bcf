# SCAN CHAINS
# Eight chains: six share core_clk's scan flops, chain 6 takes rx0_clk's and chain 7
# rx1_clk's, so no chain crosses a clock domain. Flops are ordered by where the first
# placement put them. The core domain is cut into six strips from west to east; each
# chain climbs the west half of its strip and comes back down the east half, so both
# of its ends lie near the test pins on the south edge. SDFH has only QN, so each
# stage inverts the shifted data.
set block [ord::get_db_block]

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# Bands of rows, crossed west to east and east to west in turn, climbing or falling.
proc snake {points band rising} {
  set bands {}
  foreach point $points {
    dict lappend bands [expr {int([lindex $point 1] / $band)}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$rising} { set keys [lreverse $keys] }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} { set row [lreverse $row] }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc stitch {block chain flops} {
  set shift_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_in
    set shift_in [[$flop findITerm QN] getNet]
  }
  # scan_out is tied low in the netlist; the port now takes the last flop instead.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $shift_in
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

set band [ord::microns_to_dbu [expr {10 * 0.27}]]
set stitched 0
set report [open $::env(FLOW_OUT)/scan_chains_placed.tsv w]
puts $report "chain\tclock\tposition\tinstance"
foreach {clock chains first} {core_clk 6 0 rx0_clk 1 6 rx1_clk 1 7} {
  set points {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend points [place_of $inst] }
  }
  set points [lsort -integer -index 0 $points]
  set count [llength $points]
  for {set strip 0} {$strip < $chains} {incr strip} {
    set members [lrange $points [expr {$strip * $count / $chains}] [expr {($strip + 1) * $count / $chains - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] $band 1] [snake [lrange $members $half end] $band 0]]
    set chain [expr {$first + $strip}]
    set flops [lmap point $order { lindex $point 2 }]
    stitch $block $chain $flops
    set position 0
    foreach flop $flops {
      puts $report "$chain\t$clock\t$position\t[$flop getName]"
      incr position
    }
    puts "scan chain $chain: $clock, [llength $flops] flops"
    incr stitched [llength $flops]
  }
}
close $report

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$stitched != $scan_flops} { error "$stitched of $scan_flops scan flops are on a chain" }
