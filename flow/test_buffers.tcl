# TEST CONTROL TREES
# scan_en and scan_mode reach every scan flop, clock gate and test mux. Both are held
# by case analysis in at least one mode, so the timer sees no slew on them and repair
# would size them for area alone. Their trees are therefore built here, complete and
# electrically sound by construction, and set dont_touch, so that no later repair
# changes them; the flow check fails on any cell that a repair puts on them.
#
# The two lowest levels group loads in square bins of 15 and 45 um, at most 24 to a
# buffer at their centre: BUFx4f at the loads, BUFx12f above them. Wider bins would
# give nets of several hundred micrometres, whose wire resistance alone breaks the
# slew limit, so the levels above halve the buffers' set along its longer side until
# each part holds at most four of them within 60 um, with a BUFx12f at each part's
# centre. A BUFx12f beside each port takes the port's wire into the core, with a
# repeater every 80 um on the way to the tree's top.
set block [ord::get_db_block]
# The port nets were kept from the port buffers; they are rewired here.
unset_dont_touch [get_nets -of_objects [get_ports {scan_en scan_mode}]]
set leaf_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set trunk_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set test_cells {}
set test_nets {}
set group_span [ord::microns_to_dbu 60]
set repeater_step [ord::microns_to_dbu 80]

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Moves a load to another net, or off its net, also where its cell is dont_touch (the
# root clock muxes' select inverters, which stay as synthesized).
proc rewire {load net} {
  set inst [$load getInst]
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  $load disconnect
  if {$net ne ""} { $load connect $net }
  if {$held} { $inst setDoNotTouch 1 }
}

proc make_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  lappend ::test_cells $name
  lappend ::test_nets $name
  return $buffer
}

# One level of buffers over square bins; returns the buffers' inputs, not yet driven.
proc buffer_level {loads master fanout bin prefix} {
  set bins {}
  foreach load $loads {
    lassign [pin_place $load] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $load]
  }
  set inputs {}
  set count 0
  foreach key [lsort [dict keys $bins]] {
    set members [lsort -integer -index 0 [dict get $bins $key]]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set x 0
      set y 0
      foreach member $group {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set buffer [make_buffer $master "${prefix}_$count" [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      set output [[$buffer findITerm Y] getNet]
      foreach member $group {
        rewire [lindex $member 2] $output
      }
      lappend inputs [$buffer findITerm A]
      incr count
    }
  }
  return $inputs
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves a set of loads along its longer side until each part holds at most four
# within the group span; returns the input of the buffer that drives the set.
proc split_level {loads prefix depth} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_place $load] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 4 && $span_x + $span_y <= $::group_span} {
    set drive $loads
  } else {
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap load $loads { list $load [lindex [pin_place $load] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    set drive {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      lappend drive [split_level [lmap entry $part { lindex $entry 0 }] $prefix [expr {$depth + 1}]]
    }
  }
  set x 0
  set y 0
  foreach load $drive {
    lassign [pin_place $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set name "${prefix}_[incr ::split_count($prefix)]"
  set buffer [make_buffer $::trunk_buffer $name [expr {$x / [llength $drive]}] [expr {$y / [llength $drive]}]]
  set output [[$buffer findITerm Y] getNet]
  foreach load $drive { rewire $load $output }
  return [$buffer findITerm A]
}

# The two binned levels, then the halving; returns the input of the tree's top buffer,
# not yet driven.
proc buffer_tree {loads prefix} {
  set loads [buffer_level $loads $::leaf_buffer 24 [ord::microns_to_dbu 15] "${prefix}_0"]
  puts "$prefix level 0: [llength $loads] buffers"
  if {[llength $loads] > 1} {
    set loads [buffer_level $loads $::trunk_buffer 24 [ord::microns_to_dbu 45] "${prefix}_1"]
    puts "$prefix level 1: [llength $loads] buffers"
  }
  if {[llength $loads] == 1} { return [lindex $loads 0] }
  set ::split_count(${prefix}_2) 0
  set top [split_level $loads "${prefix}_2" 0]
  puts "$prefix upper levels: $::split_count(${prefix}_2) buffers"
  return $top
}

# Repeaters every repeater step on the straight way from a driver's place to a load.
proc repeat_to {net from load prefix} {
  lassign $from x y
  lassign [pin_place $load] to_x to_y
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set steps [expr {int(ceil(double($length) / $::repeater_step)) - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set buffer [make_buffer $::trunk_buffer "${prefix}_$step" [expr {$x + ($to_x - $x) * $fraction}] [expr {$y + ($to_y - $y) * $fraction}]]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  rewire $load $net
}

# A buffer inside the core beside the port; returns its output net and its place.
proc port_buffer {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$core yMin]
  set buffer [make_buffer $::trunk_buffer "${port}_port_buffer" $x $y]
  [$buffer findITerm A] connect $net
  lappend ::test_nets [$net getName]
  return [list [[$buffer findITerm Y] getNet] [list $x $y]]
}

# SCAN ENABLE
# The clock gates' SE pins get a tree of their own, and the scan flops' tree hangs
# below one root buffer, scan_en_flop_root. Shift mode holds that buffer's input at 1 and leaves
# the port free, because a clock gate whose SE is held constant passes no rising edge
# in the timer. The gates' SE pins then stay timed from scan_en.
set port_net [[$block findBTerm scan_en] getNet]
set gate_loads {}
set flop_loads {}
foreach load [loads_of $port_net] {
  rewire $load ""
  if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
    lappend gate_loads $load
  } else {
    lappend flop_loads $load
  }
}
lassign [port_buffer scan_en] net place
set gates_top [buffer_tree $gate_loads scan_en_gates_tree]
repeat_to $net $place $gates_top scan_en_gates_repeater
set flops_top [buffer_tree $flop_loads scan_en_tree]
# The flops' branch starts at its root buffer beside the port buffer, on the port
# buffer's net, so that shift mode holds the whole branch at the root's input and no
# cell ahead of it ends in the held pin alone. Repeaters take it on to the tree's top.
lassign $place x y
set root [make_buffer $trunk_buffer scan_en_flop_root [expr {$x - [ord::microns_to_dbu 2.0]}] $y]
[$root findITerm A] connect $net
repeat_to [[$root findITerm Y] getNet] [list [expr {$x - [ord::microns_to_dbu 2.0]}] $y] $flops_top scan_en_flop_repeater
puts "scan_en: [llength $gate_loads] clock gates, [llength $flop_loads] flops below scan_en_flop_root"

# SCAN MODE
set port_net [[$block findBTerm scan_mode] getNet]
set mode_loads [loads_of $port_net]
foreach load $mode_loads { rewire $load "" }
lassign [port_buffer scan_mode] net place
set mode_top [buffer_tree $mode_loads scan_mode_tree]
repeat_to $net $place $mode_top scan_mode_repeater

set_dont_touch [get_cells $test_cells]
set_dont_touch [get_nets $test_nets]
puts "test control trees: [llength $test_cells] buffers, [llength $test_nets] nets, dont_touch"

# Slew on the trees at the slow corner, with the case analysis that hides them lifted
# for this report only. The flow stops where it is over the flow's own bound.
proc report_test_trees {} {
  foreach port {scan_en scan_mode} { unset_case_analysis [get_ports $port] }
  estimate_parasitics -placement
  set worst_slew 0
  set worst_pin ""
  foreach name $::test_nets {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "test control trees: worst slew %.1f ps at %s" $worst_slew $worst_pin]
  # The worst load of each level, by the name of the buffer that drives it.
  set levels {}
  foreach name $::test_nets {
    set level [regsub {_\d+$} $name ""]
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {![dict exists $levels $level] || $slew > [lindex [dict get $levels $level] 0]} {
        dict set levels $level [list $slew [get_full_name $pin]]
      }
    }
  }
  dict for {level worst} $levels {
    puts [format "test control trees: below %s, worst slew %.1f ps at %s" $level {*}$worst]
  }
  read_sdc constraints/func.sdc
  if {$worst_slew > $::env(TEST_TREE_MAX_SLEW)} {
    error "test control trees: slew $worst_slew ps at $worst_pin is over $::env(TEST_TREE_MAX_SLEW) ps"
  }
}

# Cells of the RTL behind the trees whose outputs the functional constraints hold
# constant, found from the trees' loads through the timer's constant values, and set
# dont_touch with their output nets, so that repair keeps the size that the electrical
# repair gave them. Tie cells and spares are not among them.
proc hold_constant_cones {} {
  set pending {}
  foreach name $::test_nets { lappend pending [get_nets $name] }
  set held_cells {}
  set held_nets {}
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name] || [lsearch -exact $::test_cells $name] >= 0} continue
      dict set seen $name 1
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::pin_sim_logic_value $output] ni {0 1}} continue
        set out_net [get_nets -quiet -of_objects $output]
        if {$out_net eq ""} continue
        lappend held_cells $cell
        lappend held_nets $out_net
        lappend pending $out_net
      }
    }
  }
  if {[llength $held_cells]} {
    set_dont_touch $held_cells
    set_dont_touch $held_nets
  }
  puts "constant cones: [llength $held_cells] cells held behind the test trees"
  foreach cell [lrange $held_cells 0 19] {
    puts "  [get_full_name $cell] [get_property $cell ref_name]"
  }
}
