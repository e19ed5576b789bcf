# TECHNOLOGY AND BLOCK
set platform $::env(PLATFORM_DIR)
set out $::env(TRIAL_OUT)
file mkdir $out
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TRIAL_LEF)
set_thread_count $::env(THREADS)

set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster grayling_mcrs]
if {$master eq "NULL"} { error "the abstract has no macro grayling_mcrs" }
set block_width [$master getWidth]
set block_height [$master getHeight]

# Shapes are lists of layer, box and the width that design rules take for them.
proc shape_of {box {x 0} {y 0}} {
  set width [expr {min([$box getDX], [$box getDY])}]
  if {[$box getDesignRuleWidth] > 0} { set width [$box getDesignRuleWidth] }
  list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $width
}

set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} { lappend shapes [shape_of $box] }
    }
  }
  if {$shapes eq ""} { error "pin [$mterm getName] has no shape on a routing layer" }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $shapes
  } else {
    dict set signals [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
  }
}
set obstructions [lmap box [$master getObstructions] { shape_of $box }]
puts "trial: [dict size $signals] signal pins, [dict size $supplies] supply pins, [llength $obstructions] obstruction rectangles"

# SPACING
proc spacing_check {a b} {
  lassign $a layer ax0 ay0 ax1 ay1 a_width
  lassign $b - bx0 by0 bx1 by1 b_width
  set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set gap_y [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  set run [expr {max(min($ax1, $bx1) - max($ax0, $bx0), min($ay1, $by1) - max($ay0, $by0), 0)}]
  set width [expr {max($a_width, $b_width)}]
  if {$gap_x > 0 && $gap_y > 0} {
    return [list [expr {hypot($gap_x, $gap_y)}] [$layer getSpacing $width 0]]
  }
  return [list [expr {max($gap_x, $gap_y)}] [$layer getSpacing $width $run]]
}

proc keeps_spacing {shape obstructions} {
  foreach obstruction $obstructions {
    if {[lindex $obstruction 0] ne [lindex $shape 0]} continue
    lassign [spacing_check $shape $obstruction] distance required
    if {$distance < $required} { return 0 }
  }
  return 1
}

# PIN ACCESS
# The router takes a wire onto a pin even where an obstruction covers the pin, so
# access is judged from the abstract's shapes as well. A pin shape must keep the
# spacing from every obstruction on its layer, and a wire of its width must run from
# it to the block's edge along the layer's direction, or nothing may cover it above.
set blocked_pins 0
foreach {kind pins} [list signal [dict map {name entry} $signals { lindex $entry 1 }] supply $supplies] {
  dict for {name shapes} $pins {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1 width
      set clear [keeps_spacing $shape $obstructions]
      if {[$layer getDirection] eq "VERTICAL"} {
        set runs [list [lreplace $shape 2 2 0] [lreplace $shape 4 4 $block_height]]
      } else {
        set runs [list [lreplace $shape 1 1 0] [lreplace $shape 3 3 $block_width]]
      }
      set to_edge [expr {[keeps_spacing [lindex $runs 0] $obstructions] || [keeps_spacing [lindex $runs 1] $obstructions]}]
      set to_top 1
      foreach obstruction $obstructions {
        set above [lindex $obstruction 0]
        set level [expr {[$above getType] eq "CUT" ? [[$above getLowerLayer] getRoutingLevel] + 1 : [$above getRoutingLevel]}]
        if {$level <= [$layer getRoutingLevel]} continue
        lassign $obstruction - ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} { set to_top 0 }
      }
      if {!$clear || !($to_edge || $to_top)} {
        incr blocked_pins
        set reason [expr {$clear ? "no way to the edge or the top" : "an obstruction within the spacing"}]
        if {$blocked_pins <= 10} { puts "blocked $kind pin $name on [$layer getName]: $reason" }
      }
    }
  }
}
puts "chip_trial_blocked_pin_shapes $blocked_pins"

# TOP NETLIST
# One port of the top for every signal pin of the block, joined by a net of its own.
set buses {}
dict for {name entry} $signals {
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit ""
  }
  dict lappend buses $base $bit
  dict set directions $base [lindex $entry 0]
}
set netlist $out/chip_trial.v
set file [open $netlist w]
puts $file "module chip_trial (\n  [join [dict keys $buses] ",\n  "]\n);"
set connections {}
dict for {base bits} $buses {
  set range ""
  if {$bits ne "{}"} {
    set bits [lsort -integer $bits]
    if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} { error "bus $base has gaps: $bits" }
    set range "\[[lindex $bits end]:0\] "
  }
  puts $file "  [dict get $directions $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
puts $file "  grayling_mcrs u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $file
read_verilog $netlist
link_design chip_trial

# FLOORPLAN
# The die leaves room around the block and a strip to the south for the top's pins.
# The block's origin sits on the pitch of its pin layer, so its pins keep to the top's
# tracks.
set pin_layers [lsort -unique [lmap {name entry} $signals { [lindex $entry 1 0 0] getName }]]
if {[llength $pin_layers] != 1} { error "signal pins on more than one layer: $pin_layers" }
set pin_layer_object [$tech findLayer $pin_layers]
set pitch [ord::dbu_to_microns [$pin_layer_object getPitch]]
set margin [expr {ceil(10.0 / $pitch) * $pitch}]
set south [expr {ceil(20.0 / $pitch) * $pitch}]
set width [expr {[ord::dbu_to_microns $block_width] + 2 * $margin}]
set height [expr {[ord::dbu_to_microns $block_height] + $south + $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_block -location [list $margin $south] -orientation R0 -exact
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setPlacementStatus FIRM
lassign [$instance getLocation] block_x block_y
puts [format "trial: die %.3f x %.3f um, block at %.3f %.3f um" $width $height $margin $south]

# TOP PINS
# The top's pins are spread over its whole south edge in the order of the block's pins,
# so that most wires jog on other layers before they enter the block's pin on its own.
set order [lsort -integer -index 1 [lmap {name entry} $signals { list $name [lindex $entry 1 0 1] }]]
set tracks [lindex [[$block findTrackGrid $pin_layer_object] getGridX] 0]
set track_pitch [$pin_layer_object getPitch]
set first [expr {$tracks + round(2.0 / $pitch) * $track_pitch}]
set span [expr {round($width / $pitch) * $track_pitch - 2 * ($first - $tracks)}]
set step [expr {$span / ([llength $order] - 1) / $track_pitch * $track_pitch}]
set index 0
foreach entry $order {
  set x [ord::dbu_to_microns [expr {$first + $index * $step}]]
  place_pin -pin_name [lindex $entry 0] -layer $pin_layers -location [list $x 0]
  incr index
}

# ROUTE
set_routing_layers -signal M2-M7
global_route -congestion_report_file $out/congestion.rpt
tee -variable route_log [list detailed_route -output_drc $out/drc.rpt]
write_def $out/chip_trial.def

# ROUTER DRC
# The router's own count, the last count that it printed and the markers of its report
# must all be readable and agree.
set counted [detailed_route_num_drvs]
set printed [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {$printed eq ""} { error "the router printed no violation count" }
set printed [lindex $printed end]
set markers 0
set report [open $out/drc.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^violation type: } $line]} {
    incr markers
  } elseif {![regexp {^(\s+srcs: .*|\s+bbox = .*|)$} $line]} {
    error "cannot read the router's report line '$line'"
  }
}
close $report
if {$counted != $printed || $counted != $markers} {
  error "router counts disagree: $counted counted, $printed printed, $markers markers in the report"
}
puts "chip_trial_router_drc $markers"

# WIRES
set placed_obstructions [lmap shape $obstructions {
  lassign $shape layer x0 y0 x1 y1 rule_width
  list $layer [expr {$x0 + $block_x}] [expr {$y0 + $block_y}] [expr {$x1 + $block_x}] [expr {$y1 + $block_y}] $rule_width
}]

proc touching {a b} {
  lassign $a layer ax0 ay0 ax1 ay1
  lassign $b other bx0 by0 bx1 by1
  expr {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

set unrouted 0
set open 0
set crowding 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
    continue
  }

  # Pieces of the net: each segment, each via with its layers, and each pin.
  set pieces {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        lappend pieces [lmap box [$via getBoxes] {
          expr {[[$box getTechLayer] getType] eq "ROUTING" ? [shape_of $box $x $y] : [continue]}
        }]
      } else {
        set segment_width [expr {min([$shape getDX], [$shape getDY])}]
        lappend pieces [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $segment_width]]
      }
    }
  }
  set near_layers [lsort -unique [lmap wire_shape [concat {*}$pieces] {
    expr {[keeps_spacing $wire_shape $placed_obstructions] ? [continue] : [[lindex $wire_shape 0] getName]}
  }]]
  if {$near_layers ne ""} {
    incr crowding
    if {$crowding <= 10} { puts "net [$net getName] comes within the spacing of the block's obstructions on $near_layers" }
  }
  set terminals {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend terminals [lmap box [$bpin getBoxes] { shape_of $box }] }
  }
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      lappend terminals [lmap box [$mpin getGeometry] { shape_of $box $block_x $block_y }]
    }
  }

  # Pieces are joined while any shape of one touches a shape of another on its layer.
  set group [concat {*}[lrange $terminals 0 0]]
  set rest [concat [lrange $terminals 1 end] $pieces]
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach piece $rest {
      set joined 0
      foreach a $piece {
        foreach b $group {
          if {[touching $a $b]} { set joined 1; break }
        }
        if {$joined} break
      }
      if {$joined} {
        lappend group {*}$piece
        set grown 1
      } else {
        lappend left $piece
      }
    }
    set rest $left
  }
  foreach terminal [lrange $terminals 1 end] {
    if {$terminal in $rest} {
      incr open
      puts "open net [$net getName]"
      break
    }
  }
}
puts "chip_trial_unrouted_nets $unrouted"
puts "chip_trial_open_nets $open"
puts "chip_trial_wires_near_obstructions $crowding"

# VERDICT
set failures {}
foreach {count what} [list $blocked_pins "pin shapes without access" $markers "router DRC markers" \
    $unrouted "unrouted nets" $open "open nets" $crowding "nets within the spacing of the block's obstructions"] {
  if {$count} { lappend failures "$count $what" }
}
if {$failures ne ""} { error "chip trial failed: [join $failures {, }]" }
set supply_shapes [llength [concat {*}[dict values $supplies]]]
puts "chip trial passed: [dict size $signals] signal pins routed, $supply_shapes shapes of [dict size $supplies] supply pins reachable"
