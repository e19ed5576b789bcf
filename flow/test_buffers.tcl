# TEST CONTROL BUFFERS
# Loads are grouped in square bins, at most 24 to a buffer at their centre, and the
# bins widen level by level until the net drives 24 loads or fewer. scan_mode gets a
# single level.
set block [ord::get_db_block]
set test_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc buffer_level {net loads fanout bin prefix} {
  set block [ord::get_db_block]
  set bins {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
      set name "${prefix}_$count"
      set buffer [odb::dbInst_create $block $::test_buffer $name]
      set output [odb::dbNet_create $block $name]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      foreach member $group {
        set load [lindex $member 2]
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      lappend inputs [$buffer findITerm A]
      incr count
    }
  }
  return $inputs
}

proc buffer_tree {net loads fanout bin prefix} {
  set level 0
  while {1} {
    set loads [buffer_level $net $loads $fanout [ord::microns_to_dbu $bin] "${prefix}_${level}"]
    puts "$prefix level $level: [llength $loads] buffers"
    if {[llength $loads] <= $fanout} break
    set bin [expr {$bin * 3}]
    incr level
  }
  return $loads
}

# SCAN ENABLE
# The clock gates' SE pins get a tree of their own, and the scan flops' tree hangs
# below one root buffer. Shift mode holds that buffer's input at 1 and leaves the
# port free, because a clock gate whose SE is held constant passes no rising edge in
# the timer. The gates' SE pins then stay timed from scan_en.
set net [[$block findBTerm scan_en] getNet]
set gate_loads {}
set flop_loads {}
foreach load [loads_of $net] {
  if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
    lappend gate_loads $load
  } else {
    lappend flop_loads $load
  }
}
buffer_tree $net $gate_loads 24 15 scan_en_gates_tree
set root [odb::dbInst_create $block $test_buffer scan_en_flop_root]
set root_net [odb::dbNet_create $block scan_en_flop_root]
[$root findITerm Y] connect $root_net
set top [buffer_tree $root_net $flop_loads 24 15 scan_en_tree]
set x 0
set y 0
foreach iterm $top {
  set box [[$iterm getInst] getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
$root setLocation [expr {$x / [llength $top]}] [expr {$y / [llength $top]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $net
puts "scan_en: [llength $gate_loads] clock gates, [llength $flop_loads] flops below scan_en_flop_root"

# SCAN MODE
set net [[$block findBTerm scan_mode] getNet]
buffer_tree $net [loads_of $net] 24 1000 scan_mode_tree
