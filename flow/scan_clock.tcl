# SCAN CLOCK TRUNK
# scan_clk enters at the east end and feeds the three root clock muxes, which stand
# near the functional clock pins further west. In shift mode it is one clock domain over
# the three trees, so it gets a trunk of strong buffers to the core mux and a delay
# chain to each rx mux, sized here from the built trees. The rx trees are much
# shorter than the core tree, and the chains bring their sinks into the core tree's
# window. Nothing on the functional side of the muxes changes.
set block [ord::get_db_block]
set scan_port_net [[$block findBTerm scan_clk] getNet]
set muxes {core u_core_clk_mux.u_mux rx0 u_rx0_clk_mux.u_mux rx1 u_rx1_clk_mux.u_mux}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Whatever repair put between the port and the muxes goes, so that only the trunk is left.
set pending [list $scan_port_net]
set removed_insts {}
set removed_nets {}
set mux_pins 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact [dict values $muxes] [$inst getName]] >= 0 && [[$iterm getMTerm] getName] eq "B1"} {
      incr mux_pins
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend removed_insts $inst
      set output [[$inst findITerm Y] getNet]
      lappend removed_nets $output
      lappend pending $output
    } else {
      error "scan_clk reaches [$inst getName] ([[$inst getMaster] getName]), not a root clock mux"
    }
  }
}
if {$mux_pins != 3} { error "scan_clk reaches $mux_pins root clock muxes, expected 3" }

# The muxes are dont_touch, and are released only while their scan inputs move.
proc reconnect_scan_input {name net} {
  set mux [[ord::get_db_block] findInst $name]
  $mux setDoNotTouch 0
  set pin [$mux findITerm B1]
  $pin disconnect
  if {$net ne ""} { $pin connect $net }
  $mux setDoNotTouch 1
}
dict for {tree name} $muxes { reconnect_scan_input $name "" }
foreach inst $removed_insts { odb::dbInst_destroy $inst }
foreach net $removed_nets { odb::dbNet_destroy $net }
puts "scan clock: [llength $removed_insts] repair cells removed from scan_clk"

# TRUNK
# BUFx12f stages along the south rows from the pin to the core mux, one for each 120 um
# or part of it. The tree builder's root buffer takes core_clk about 90 um from its pin
# to the same mux with one stage, so scan_clk, which comes as far from the east, gets
# one stage too and does not reach the mux a buffer later.
set trunk_master [[ord::get_db] findMaster [clock_cell BUFx12f]]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pin_box [[$block findBTerm scan_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign [inst_centre [$block findInst u_core_clk_mux.u_mux]] core_x core_y
set row_y [expr {$core_y + [ord::microns_to_dbu 1.08]}]

proc place_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set net $scan_port_net
set stages [expr {max(1, int(ceil(abs($pin_x - $core_x) / double([ord::microns_to_dbu 120]))))}]
for {set index 0} {$index < $stages} {incr index} {
  set x [expr {$pin_x + ($core_x - $pin_x) * double($index) / $stages}]
  set net [place_cell scan_clk_trunk_$index $trunk_master $x $row_y $net]
}
set trunk_net $net
reconnect_scan_input u_core_clk_mux.u_mux $trunk_net

# DELAY CHAINS
# A line driver beside the core mux takes scan_clk to the rx muxes, so that the core
# mux's scan input sees the same load whatever the chains hold. Each rx mux then gets
# a short chain of BUFx2 beside it, whose length is set from the measured gap between
# the core tree's window and the rx tree's sinks.
set line_net [place_cell scan_clk_rx_line $trunk_master $core_x $row_y $trunk_net]

proc build_chain {tree count} {
  global block delay_master line_net row_y muxes
  reconnect_scan_input [dict get $muxes $tree] ""
  foreach inst [$block getInsts] {
    if {[string match "scan_clk_${tree}_delay_*" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  lassign [inst_centre [$block findInst [dict get $muxes $tree]]] mux_x mux_y
  set net $line_net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$mux_x + [ord::microns_to_dbu 1.5] * ($count - $index)}]
    set net [place_cell scan_clk_${tree}_delay_$index $delay_master $x $row_y $net]
  }
  reconnect_scan_input [dict get $muxes $tree] $net
}

# The sinks of each tree, from the functional clocks.
set tree_of {}
foreach {tree clock} {core core_clk rx0 rx0_clk rx1 rx1_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] { dict set tree_of [get_full_name $pin] $tree }
}

# Latest scan_clk arrival at the sinks of each tree, at the slow corner. A probe clock
# on the port and scan_mode held at 1 stand in for shift mode in this session.
proc scan_windows {} {
  global tree_of
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  estimate_parasitics -placement
  set windows {}
  foreach pin [all_registers -clock scan_probe -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $tree_of $name]} continue
    set tree [dict get $tree_of $name]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $windows $tree]} {
      dict set windows $tree [list $arrival $arrival]
    } else {
      lassign [dict get $windows $tree] low high
      dict set windows $tree [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
  }
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports scan_mode]
  foreach tree {core rx0 rx1} {
    if {![dict exists $windows $tree]} { error "scan_clk reaches no sink of the $tree tree" }
  }
  return $windows
}

# Each round adds or takes off cells by the gap over the delay of one cell, which is
# measured once the chain has changed, and stops within half a cell of the middle.
set counts {rx0 0 rx1 0}
set cell_delay {rx0 15.0 rx1 15.0}
set settled 0
for {set round 0} {$round < 10 && !$settled} {incr round} {
  dict for {tree count} $counts { build_chain $tree $count }
  set windows [scan_windows]
  lassign [dict get $windows core] core_low core_high
  set core_middle [expr {($core_low + $core_high) / 2}]
  set settled 1
  foreach tree {rx0 rx1} {
    lassign [dict get $windows $tree] low high
    set gap [expr {$core_middle - ($low + $high) / 2}]
    if {[info exists added($tree)] && $added($tree) != 0} {
      set measured [expr {($last_gap($tree) - $gap) / $added($tree)}]
      if {$measured > 5} { dict set cell_delay $tree $measured }
    }
    puts [format "scan clock round %d: %s chain of %d, sinks %.1f to %.1f ps, core %.1f to %.1f ps, gap %.1f ps, %.1f ps a cell" \
      $round $tree [dict get $counts $tree] $low $high $core_low $core_high $gap [dict get $cell_delay $tree]]
    set added($tree) 0
    if {abs($gap) > [dict get $cell_delay $tree] / 2} {
      set added($tree) [expr {max(-[dict get $counts $tree], int(round($gap / [dict get $cell_delay $tree])))}]
      if {$added($tree) != 0} {
        dict incr counts $tree $added($tree)
        set settled 0
      }
    }
    set last_gap($tree) $gap
  }
}
if {!$settled} { error "the scan clock delay chains did not settle in ten rounds" }

set trunk_cells [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] scan_clk_*]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_cells]
puts "scan clock: trunk of $stages, delay chains rx0 [dict get $counts rx0] and rx1 [dict get $counts rx1]"
