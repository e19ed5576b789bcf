# TEST CONTROL BUFFERS
# scan_en and scan_mode are held constant in both modes, so timing repair leaves
# their nets alone. scan_en reaches every scan flop and gets a tree of buffers built
# by place: loads are grouped in square bins, at most 24 to a buffer at their centre,
# and the bins widen level by level until the port drives 24 loads or fewer.
# scan_mode gets a single level.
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

foreach {port fanout bin} {scan_en 24 15 scan_mode 24 1000} {
  set net [[$block findBTerm $port] getNet]
  set loads [loads_of $net]
  set level 0
  while {1} {
    set loads [buffer_level $net $loads $fanout [ord::microns_to_dbu $bin] "${port}_tree_${level}"]
    puts "$port tree level $level: [llength $loads] buffers"
    if {[llength $loads] <= $fanout} break
    set bin [expr {$bin * 3}]
    incr level
  }
}
