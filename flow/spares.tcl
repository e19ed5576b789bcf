# SPARE CELL GROUPS
# Groups of spare gates for metal-only ECOs, placed where the logic is. Every group has
# its own tie cells, and every input is tied. The names carry the group number, so an ECO
# finds the nearest group by name and place (spare_07_nand0, spare_07_lo).
set block [ord::get_db_block]
set groups $::env(SPARE_GROUPS)
set digits [expr {max(2, [string length [expr {$groups - 1}]])}]

# Kind, cell, and the tie net of its inputs. AO22 and the group's inverter make a 2:1
# mux, which the kit lacks. The flop is RVT like the other registers, with D, SI and SE
# tied low, so it stays off the chains and loads 0 in both modes.
set group_cells {
  nand0  NAND2x1_ASAP7_75t_R  hi
  nand1  NAND2x1_ASAP7_75t_R  hi
  nor0   NOR2x1_ASAP7_75t_R   lo
  nor1   NOR2x1_ASAP7_75t_R   lo
  inv0   INVx2_ASAP7_75t_R    lo
  inv1   INVx2_ASAP7_75t_R    lo
  buf0   BUFx2_ASAP7_75t_R    lo
  ao0    AO22x1_ASAP7_75t_R   hi
  flop0  SDFHx1_ASAP7_75t_R   lo
}
set group_width 0
foreach {kind cell level} [concat {tiehi TIEHIx1_ASAP7_75t_R hi tielo TIELOx1_ASAP7_75t_R lo} $group_cells] {
  incr group_width [[[ord::get_db] findMaster $cell] getWidth]
}

# FREE ROWS
# Row stretches by row index. The power stage cut the rows around the macros and their
# halos, so a point on a stretch keeps clear of both. The stretches of the macros' pin
# channels are left to the hold buffers of the SRAM inputs.
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] <= $channel} continue
  dict lappend stretches [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}

# LOGIC CELLS
# Centres of the globally placed logic on the free stretches. Macros, taps, tie cells and
# fill are other classes. The logic in the pin channels is left out, because no group
# can stand there, and the groups at the channels' ends serve it.
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  if {![dict exists $stretches $index]} continue
  foreach stretch [dict get $stretches $index] {
    lassign $stretch west east
    if {$x >= $west && $x <= $east} {
      lappend cells [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if {[llength $cells] < $groups} { error "[llength $cells] placed logic cells for $groups spare groups" }

# PARTS
# The logic is cut in two, across the longer side, with the cells shared in proportion to
# the groups that each side gets, until every part holds one group's share. A group then
# stands at the median point of its part, so empty corners of the core get none.
proc bisect {west south east north groups cells} {
  if {$groups == 1} { return [list $cells] }
  set first [expr {$groups / 2}]
  set axis [expr {$east - $west >= $north - $south ? 0 : 1}]
  set cells [lsort -integer -index $axis $cells]
  set split [expr {[llength $cells] * $first / $groups}]
  set cut [lindex $cells $split $axis]
  set low [lrange $cells 0 [expr {$split - 1}]]
  set high [lrange $cells $split end]
  set rest [expr {$groups - $first}]
  if {$axis == 0} {
    return [concat [bisect $west $south $cut $north $first $low] [bisect $cut $south $east $north $rest $high]]
  }
  return [concat [bisect $west $south $east $cut $first $low] [bisect $west $cut $east $north $rest $high]]
}
set parts [bisect [$core xMin] [$core yMin] [$core xMax] [$core yMax] $groups $cells]

# Each median point moves to the nearest place on a free stretch that holds the whole group.
set points {}
set largest_move 0.0
foreach part $parts {
  set middle [expr {[llength $part] / 2}]
  set x [lindex [lsort -integer -index 0 $part] $middle 0]
  set y [lindex [lsort -integer -index 1 $part] $middle 1]
  set best {}
  dict for {index row} $stretches {
    set row_y [expr {[$core yMin] + $index * $row_height}]
    foreach stretch $row {
      lassign $stretch west east
      set lowest [expr {$west + $group_width / 2}]
      set highest [expr {$east - $group_width / 2}]
      if {$lowest > $highest} continue
      set along [expr {min(max($x, $lowest), $highest)}]
      set distance [expr {hypot($along - $x, $row_y + $row_height / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $along $row_y] }
    }
  }
  if {$best eq ""} { error "no free row stretch holds a spare group" }
  lappend points [lrange $best 1 2]
  set largest_move [expr {max($largest_move, [lindex $best 0])}]
}
set microns [$block getDbUnitsPerMicron]
set counts [lmap part $parts {llength $part}]
puts [format "spares: %d groups over %d logic cells on free rows, %d to %d cells a part, moved at most %.2f um to a free row" \
  $groups [llength $cells] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
  [expr {$largest_move / $microns}]]

# GROUPS
# The cells of a group stand side by side at their point and the legalizer settles
# them. The gates and tie cells are dont_touch, so that repair keeps them. The flop is
# not: the tree builder must connect its clock pin, which a dont_touch cell refuses. Its
# clock is the core tree's root, so it is clocked and timed like the other registers.
set core_root [[[$block findInst u_core_clk_mux.u_mux] findITerm Y] getNet]
if {$core_root eq "NULL"} { error "the core root clock mux drives no net" }
set listing [open $::env(FLOW_OUT)/spares_placed.tsv w]
puts $listing "group\tinstance\tmaster"
set created 0
set group 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%0${digits}d" $group]
  set members {}

  set ties {}
  foreach {level cell} {hi TIEHIx1_ASAP7_75t_R lo TIELOx1_ASAP7_75t_R} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_tie$level]
    set net [odb::dbNet_create $block ${prefix}_$level]
    [$tie findITerm [expr {$level eq "hi" ? "H" : "L"}]] connect $net
    $tie setDoNotTouch 1
    dict set ties $level $net
    lappend members $tie
  }

  foreach {kind cell level} $group_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $core_root
      } else {
        $iterm connect [dict get $ties $level]
      }
    }
    if {![string match flop* $kind]} { $inst setDoNotTouch 1 }
    lappend members $inst
  }

  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set left [expr {$x - $width / 2}]
  foreach inst $members {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    puts $listing "$group\t[$inst getName]\t[[$inst getMaster] getName]"
    incr created
  }
  incr group
}
close $listing
puts "spares: $created cells in $group groups"
