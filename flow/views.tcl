# DESIGN
read_db $::env(FLOW_OUT)/final.odb
source flow/common.tcl
set views $::env(VIEWS_OUT)
set corner $::env(VIEW_CORNER)

# CONSTRAINTS
# The top drives the ports with its own cells, so the views are timed without the
# block's driving cells, which would otherwise be counted into every input arc.
# The copy is deleted once read, because it still sources the sign-off SDC procedures
# and only the hand-off constraints belong with the views.
set constraints $views/timing_model_$corner.sdc
set source [open constraints/func.sdc]
set target [open $constraints w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $constraints
file delete $constraints
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_OUT)/final.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name grayling_mcrs_$corner $views/grayling_mcrs_$corner.lib

# ABSTRACT
# The abstract is written with every layer in use blocked over the whole die, and the
# obstructions are then cut back from the database so that the top can reach each pin
# on its own layer. A cut is the pin grown by the layer's spacing to a wide shape and
# run on along the layer's direction to the nearer die edge (to both where they are
# equally near). Where a shape of another net lies closer to a pin, the cut stops at
# that shape, and the obstruction within the full clearance of that pin is marked with
# the width of the block's shapes there, so that the top's router takes the spacing
# that the real shapes need and not that of a wide obstruction.
if {$corner eq "slow"} {
  set abstract $views/grayling_mcrs.lef
  write_abstract_lef -bloat_occupied_layers $abstract.full

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set reach [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0)}]

  # CUTS AT FULL CLEARANCE
  set cuts {}
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        set clearance [$layer getSpacing $reach $reach]
        set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $pin x0 y0 x1 y1
        set cut [list [expr {max($die_x0, $x0 - $clearance)}] [expr {max($die_y0, $y0 - $clearance)}] \
          [expr {min($die_x1, $x1 + $clearance)}] [expr {min($die_y1, $y1 + $clearance)}]]
        if {[$layer getDirection] eq "VERTICAL"} {
          set low [expr {$y0 - $die_y0}]
          set high [expr {$die_y1 - $y1}]
          if {$low <= $high} { lset cut 1 $die_y0 }
          if {$high <= $low} { lset cut 3 $die_y1 }
        } else {
          set low [expr {$x0 - $die_x0}]
          set high [expr {$die_x1 - $x1}]
          if {$low <= $high} { lset cut 0 $die_x0 }
          if {$high <= $low} { lset cut 2 $die_x1 }
        }
        dict lappend cuts $layer_name [list [$bterm getName] [$bterm getNet] $pin $cut]
        dict set pin_layers $layer_name [list $layer $clearance]
      }
    }
  }

  # SHAPES NEAR THE CUTS
  # Wires, special wires, vias, pins, cell shapes and obstructions of the block, with
  # their nets, on each pin layer and within the cuts' bounding box there.
  set reach_boxes {}
  dict for {layer_name entries} $cuts {
    set boxes [lmap entry $entries { lindex $entry 3 }]
    dict set reach_boxes $layer_name [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
      [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
      [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
      [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
  }
  set near {}
  proc keep_shape {layer net x0 y0 x1 y1 what} {
    global reach_boxes near
    if {$layer eq "NULL"} return
    set layer_name [$layer getName]
    if {![dict exists $reach_boxes $layer_name]} return
    lassign [dict get $reach_boxes $layer_name] reach_x0 reach_y0 reach_x1 reach_y1
    if {$x0 < $reach_x1 && $reach_x0 < $x1 && $y0 < $reach_y1 && $reach_y0 < $y1} {
      dict lappend near $layer_name [list $net $x0 $y0 $x1 $y1 $what]
    }
  }
  proc keep_via {via x y net what} {
    foreach box [$via getBoxes] {
      keep_shape [$box getTechLayer] $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $what
    }
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set what "net [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            keep_via $via {*}[$shape getViaXY] $net $what
          } else {
            keep_shape [$shape getTechLayer] $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $what
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          keep_via $via {*}[$box getViaXY] $net $what
        } else {
          keep_shape [$box getTechLayer] $net [$box xMin] [$box yMin] [$box xMax] [$box yMax] $what
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        keep_shape [$box getTechLayer] [$bterm getNet] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"
      }
    }
  }
  set master_layers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_layers [$master getName]]} {
      set layers {}
      foreach box [$master getObstructions] { lappend layers [$box getTechLayer] }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] { lappend layers [$box getTechLayer] }
        }
      }
      set used 0
      foreach layer $layers {
        if {$layer ne "NULL" && [dict exists $cuts [$layer getName]]} { set used 1 }
      }
      dict set master_layers [$master getName] $used
    }
    if {![dict get $master_layers [$master getName]]} continue
    set boxes {}
    foreach box [$master getObstructions] { lappend boxes NULL $box }
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] { lappend boxes [$iterm getNet] $box }
      }
    }
    foreach {net box} $boxes {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      [$inst getTransform] apply $rect
      keep_shape [$box getTechLayer] $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "cell [$inst getName]"
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keep_shape [$box getTechLayer] NULL [$box xMin] [$box yMin] [$box xMax] [$box yMax] "obstruction"
  }

  # CUTS STOPPED AT OTHER NETS
  # A shape of another net inside a cut moves the cut's edge on that side back to the
  # shape. It must then still keep the layer's spacing from the pin.
  set windows {}
  dict for {layer_name entries} $cuts {
    lassign [dict get $pin_layers $layer_name] layer clearance
    set kept {}
    foreach entry $entries {
      lassign $entry pin_name net pin cut
      set full_cut $cut
      lassign $pin x0 y0 x1 y1
      foreach other [dict get $near $layer_name] {
        lassign $other other_net other_x0 other_y0 other_x1 other_y1 what
        if {$other_net ne "NULL" && $other_net eq $net} continue
        lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
        if {!($other_x0 < $cut_x1 && $cut_x0 < $other_x1 && $other_y0 < $cut_y1 && $cut_y0 < $other_y1)} continue
        set gaps [list [expr {$x0 - $other_x1}] [expr {$other_x0 - $x1}] [expr {$y0 - $other_y1}] [expr {$other_y0 - $y1}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::max {*}$gaps]]
        set gap [lindex $gaps $side]
        set width [expr {min($other_x1 - $other_x0, $other_y1 - $other_y0)}]
        set run [expr {$side < 2 ? min($y1, $other_y1) - max($y0, $other_y0) : min($x1, $other_x1) - max($x0, $other_x0)}]
        set spacing [$layer getSpacing [expr {max($width, min($x1 - $x0, $y1 - $y0))}] [expr {max($run, 0)}]]
        if {$gap < $spacing} {
          error "$what lies [ord::dbu_to_microns $gap] um from pin $pin_name on $layer_name, closer than the spacing"
        }
        switch $side {
          0 { lset cut 0 $other_x1 }
          1 { lset cut 2 $other_x0 }
          2 { lset cut 1 $other_y1 }
          3 { lset cut 3 $other_y0 }
        }
        puts "abstract: cut of pin $pin_name stopped at $what, [ord::dbu_to_microns $gap] um away"
      }
      if {$cut ne $full_cut} {
        dict lappend windows $layer_name [list [expr {max($die_x0, $x0 - $clearance)}] [expr {max($die_y0, $y0 - $clearance)}] \
          [expr {min($die_x1, $x1 + $clearance)}] [expr {min($die_y1, $y1 + $clearance)}]]
      }
      lappend kept [list $pin_name $net $pin $cut]
    }
    dict set cuts $layer_name $kept
    puts "abstract: [llength $kept] cuts on $layer_name, [ord::dbu_to_microns $clearance] um around each pin"
  }

  # OBSTRUCTIONS LESS THE CUTS
  # The written obstructions are replaced on every pin layer. A rectangle is split into
  # bands at the holes' edges, the holes are taken out of each band, and pieces of equal
  # span in consecutive bands are joined again. Around a pin whose cut was stopped, the
  # obstruction within the full clearance goes under a design rule width, the widest
  # shape that the block has there.
  proc subtract {rect holes} {
    lassign $rect rect_x0 rect_y0 rect_x1 rect_y1
    set edges [concat $rect_y0 $rect_y1 [lmap hole $holes { lindex $hole 1 }] [lmap hole $holes { lindex $hole 3 }]]
    set bands [lmap y [lsort -integer -unique $edges] { expr {$y >= $rect_y0 && $y <= $rect_y1 ? $y : [continue]} }]
    set pieces {}
    set open {}
    foreach band_y0 [lrange $bands 0 end-1] band_y1 [lrange $bands 1 end] {
      set spans {}
      foreach hole $holes {
        lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
        if {$hole_y0 <= $band_y0 && $hole_y1 >= $band_y1 && $hole_x0 < $rect_x1 && $hole_x1 > $rect_x0} {
          lappend spans [list $hole_x0 $hole_x1]
        }
      }
      set x $rect_x0
      set band_pieces {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_x0 span_x1
        if {$span_x0 > $x} { lappend band_pieces [list $x $span_x0] }
        set x [expr {max($x, $span_x1)}]
      }
      if {$x < $rect_x1} { lappend band_pieces [list $x $rect_x1] }
      set next_open {}
      foreach piece $band_pieces {
        if {[dict exists $open $piece]} {
          set index [dict get $open $piece]
          lset pieces $index 3 $band_y1
        } else {
          set index [llength $pieces]
          lappend pieces [list [lindex $piece 0] $band_y0 [lindex $piece 1] $band_y1]
        }
        dict set next_open $piece $index
      }
      set open $next_open
    }
    return $pieces
  }

  set dbu [$block getDbUnitsPerMicron]
  set source [open $abstract.full]
  set lines [split [read $source] \n]
  close $source
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start [expr {max($start, 0)}] $lines "  END"]
  if {$start < 0 || $end < 0} { error "no obstructions in the written abstract" }
  set obstruction_lines {}
  set rects {}
  set layer_name ""
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer_name]} {
      if {![dict exists $cuts $layer_name]} {
        lappend obstruction_lines $line
      } elseif {"@$layer_name" ni $obstruction_lines} {
        lappend obstruction_lines "@$layer_name"
      }
      continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent left bottom right top]} {
      error "cannot read the obstruction line '$line'"
    }
    if {[dict exists $cuts $layer_name]} {
      dict lappend rects $layer_name [list [expr {round($left * $dbu) + $die_x0}] [expr {round($bottom * $dbu) + $die_y0}] \
        [expr {round($right * $dbu) + $die_x0}] [expr {round($top * $dbu) + $die_y0}]]
    } else {
      lappend obstruction_lines $line
    }
  }
  if {[dict size $rects] != [dict size $cuts]} {
    error "the written abstract has no obstructions on some of [dict keys $cuts]"
  }

  dict for {layer_name layer_rects} $rects {
    set holes [lmap entry [dict get $cuts $layer_name] { lindex $entry 3 }]
    set layer_windows [expr {[dict exists $windows $layer_name] ? [dict get $windows $layer_name] : {}}]
    set plain {}
    set narrow {}
    foreach rect $layer_rects {
      lappend plain {*}[subtract $rect [concat $holes $layer_windows]]
      foreach window $layer_windows {
        lassign $rect rect_x0 rect_y0 rect_x1 rect_y1
        lassign $window window_x0 window_y0 window_x1 window_y1
        set overlap [list [expr {max($rect_x0, $window_x0)}] [expr {max($rect_y0, $window_y0)}] \
          [expr {min($rect_x1, $window_x1)}] [expr {min($rect_y1, $window_y1)}]]
        if {[lindex $overlap 0] < [lindex $overlap 2] && [lindex $overlap 1] < [lindex $overlap 3]} {
          lappend narrow {*}[subtract $overlap $holes]
        }
      }
    }

    set width [[lindex [dict get $pin_layers $layer_name] 0] getWidth]
    foreach piece $narrow {
      lassign $piece piece_x0 piece_y0 piece_x1 piece_y1
      foreach other [dict get $near $layer_name] {
        lassign $other - other_x0 other_y0 other_x1 other_y1
        if {$other_x0 < $piece_x1 && $piece_x0 < $other_x1 && $other_y0 < $piece_y1 && $piece_y0 < $other_y1} {
          set width [expr {max($width, min($other_x1 - $other_x0, $other_y1 - $other_y0))}]
        }
      }
    }

    set layer_lines {}
    set headings [list "LAYER $layer_name ;" "LAYER $layer_name DESIGNRULEWIDTH [ord::dbu_to_microns $width] ;"]
    foreach group {plain narrow} heading $headings {
      if {[set $group] eq ""} continue
      lappend layer_lines "    $heading"
      foreach piece [set $group] {
        set coordinates [lmap value $piece origin [list $die_x0 $die_y0 $die_x0 $die_y0] {
          regsub {\.?0+$} [format %.3f [expr {($value - $origin) / double($dbu)}]] {}
        }]
        lappend layer_lines "${indent}RECT  [join $coordinates { }] ;"
      }
    }
    set index [lsearch -exact $obstruction_lines "@$layer_name"]
    set obstruction_lines [lreplace $obstruction_lines $index $index {*}$layer_lines]
    puts "abstract: $layer_name obstructed by [llength $plain] rectangles and [llength $narrow] under the design rule width"
  }

  set target [open $abstract w]
  puts -nonewline $target [join [concat [lrange $lines 0 $start] $obstruction_lines [lrange $lines $end end]] \n]
  close $target
  file delete $abstract.full
}
