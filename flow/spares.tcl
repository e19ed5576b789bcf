# SPARE CELL GROUPS
# Groups of spare gates for metal-only ECOs, on an even grid over the rows that the
# macros and their halos leave free. Every group has its own tie cells, and every input
# is tied. The names carry the group number, so an ECO finds the nearest group by name
# and place (spare_07_nand0, spare_07_lo).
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

# FREE ROWS
# Row stretches by row index. The power stage cut the rows around the macros and their
# halos, so a point on a stretch keeps clear of both. The stretches of the macros' pin
# channels are left to the hold buffers of the SRAM inputs.
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]
set stretches {}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] <= $channel} continue
  dict lappend stretches [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
  set free_area [expr {$free_area + double([$box xMax] - [$box xMin]) * $row_height}]
}

# GRID
# Lines of points at an even pitch from south to north, about as far apart as the points
# on them. Each line takes a share of the groups in proportion to the free row length
# that it crosses, largest remainders first, and spaces them evenly along that length.
set pitch [expr {sqrt($free_area / $groups)}]
set height [expr {[$core yMax] - [$core yMin]}]
set lines [expr {max(1, round($height / $pitch))}]
set line_rows {}
set line_lengths {}
set total 0
for {set line 0} {$line < $lines} {incr line} {
  set index [expr {int(($line + 0.5) * $height / $lines / $row_height)}]
  set length 0
  if {[dict exists $stretches $index]} {
    foreach stretch [dict get $stretches $index] { incr length [expr {[lindex $stretch 1] - [lindex $stretch 0]}] }
  }
  lappend line_rows $index
  lappend line_lengths $length
  incr total $length
}
if {$total == 0} { error "no free rows for spare groups" }

set shares {}
set remainders {}
set given 0
for {set line 0} {$line < $lines} {incr line} {
  set quota [expr {double($groups) * [lindex $line_lengths $line] / $total}]
  lappend shares [expr {int($quota)}]
  lappend remainders [list $line [expr {$quota - int($quota)}]]
  incr given [expr {int($quota)}]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$groups - $given - 1}]] {
  lset shares [lindex $entry 0] [expr {[lindex $shares [lindex $entry 0]] + 1}]
}

set points {}
for {set line 0} {$line < $lines} {incr line} {
  set share [lindex $shares $line]
  set index [lindex $line_rows $line]
  set y [expr {[$core yMin] + $index * $row_height}]
  if {$share == 0} continue
  set row [lsort -integer -index 0 [dict get $stretches $index]]
  for {set point 0} {$point < $share} {incr point} {
    set along [expr {int(($point + 0.5) * [lindex $line_lengths $line] / $share)}]
    foreach stretch $row {
      lassign $stretch west east
      if {$along < $east - $west} {
        lappend points [list [expr {$west + $along}] $y]
        break
      }
      set along [expr {$along - ($east - $west)}]
    }
  }
}
if {[llength $points] != $groups} { error "[llength $points] grid points for $groups spare groups" }
set microns [$block getDbUnitsPerMicron]
puts [format "spares: %d groups on %d lines %.2f um apart, %s to a line" $groups $lines \
  [expr {double($height) / $lines / $microns}] [join $shares " "]]

# GROUPS
# The cells of a group stand side by side at their grid point and the legalizer settles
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
