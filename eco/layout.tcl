# DESIGN
# The release 1.1 final database, with both modes live: func on the slow and fast
# corners, and shift on a scene of its own at the fast corner, so that the new scan
# hops are repaired and reported in shift mode without losing the functional mode.
set out $::env(ECO_FLOW_OUT)
set base_flow build/flow
if {[info exists ::env(ECO_BASE_FLOW)]} { set base_flow $::env(ECO_BASE_FLOW) }
file mkdir $out
read_db $base_flow/final.odb
source flow/common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
set_propagated_clock [all_clocks]

set fast_libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    lappend fast_libraries [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${release}.lib*] 0]
  }
}
foreach macro $macro_cells { lappend fast_libraries $lib_dir/$macro.lib }
set_mode shift
define_scene shift_fast -mode shift -liberty $fast_libraries

# The shift constraints place the tester's edge at the mean clock arrival, so the
# parasitics must be in before they are read.
read_spef $base_flow/final.spef
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)

proc slack_line {label} {
  puts [format "eco slack %s: func setup %.1f, func hold %.1f, shift hold %.1f" $label \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
}
slack_line "release 1.1"

# START STATE
# Every cell and the pins of every net, to find at the end what was added, removed,
# resized or moved, and which nets need new wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins "port [$bterm getName]" }
  lsort $pins
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}
puts "eco: start has [dict size $start_cells] cells and [dict size $start_nets] signal nets"

# PLAN
set removals {}
set rebuilds {}
set flops {}
set gates {}
set boundaries {}
set connections {}
set plan [open $out/eco_plan.tsv]
while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    remove { lappend removals [lindex $fields 1] }
    rebuild { lappend rebuilds [lindex $fields 1] }
    flop { dict set flops [lindex $fields 1] [lrange $fields 2 end] }
    gate { dict set gates [lindex $fields 1] [lindex $fields 2] }
    boundary { dict set boundaries [lindex $fields 1] [lrange $fields 2 end] }
    pin { lappend connections [lrange $fields 1 3] }
    default { error "unknown plan record: $line" }
  }
}
close $plan
puts "eco: plan removes [llength $removals] registers, rebuilds [llength $rebuilds], adds [dict size $flops] flops and [dict size $gates] gates"

# Names of the plan are those of the netlist; the database escapes brackets.
proc db_name {name} {
  string map {\[ \\\[ \] \\\]} [string map {\\\[ \[ \\\] \]} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}

# SCAN CHAINS OF THE BASE
# Each chain's order, checked against the wiring: a flop's scan input must come from
# the previous flop's output, through buffers and pairs of inverters only.
proc hop_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [expr {$inversions % 2 ? "" : $inst}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set chains {}
set chain_clocks {}
set listing [open $base_flow/scan_chains.tsv]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line \t] chain clock position name
  dict lappend chains $chain [find_cell $name]
  dict set chain_clocks $chain $clock
}
close $listing
proc check_chains {chains} {
  dict for {chain members} $chains {
    for {set index 1} {$index < [llength $members]} {incr index} {
      set flop [lindex $members $index]
      if {[hop_source [$flop findITerm SI]] ne [lindex $members [expr {$index - 1}]]} {
        error "chain $chain: [$flop getName] is not fed by the flop before it"
      }
    }
  }
}
check_chains $chains

# FILL OUT
remove_fillers
global_route -start_incremental

# SWEEP
# A net without loads loses its driver, if that is a gate and all of its outputs are
# unloaded, and the sweep goes on from the gate's inputs. Spares, dont_touch cells and
# everything that holds state stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

set swept_cells {}
proc sweep {names} {
  global swept_cells
  set block [ord::get_db_block]
  set pending $names
  while {[llength $pending]} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { set loaded 1 }
    }
    if {$loaded} continue
    if {$driver ne ""} {
      if {![removable $driver]} continue
      set inputs {}
      set outputs {}
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isOutputSignal]} { lappend outputs $other } else { lappend inputs [$other getName] }
      }
      set busy 0
      foreach output $outputs {
        foreach iterm [$output getITerms] {
          if {![$iterm isOutputSignal]} { set busy 1 }
        }
      }
      if {$busy} continue
      lappend swept_cells [$driver getName] [[$driver getMaster] getName]
      odb::dbInst_destroy $driver
      foreach output $outputs {
        if {$output ne $net} { odb::dbNet_destroy $output }
      }
      lappend pending {*}$inputs
    }
    odb::dbNet_destroy $net
  }
}

# OLD CONES
set loose {}
foreach name $rebuilds {
  set data [[find_cell $name] findITerm D]
  lappend loose [[$data getNet] getName]
  $data disconnect
}

# REMOVED REGISTERS
# The next flop of the chain takes the removed flop's scan input, which closes the gap.
set removed_outputs {}
foreach name $removals {
  set inst [find_cell $name]
  set found 0
  dict for {chain members} $chains {
    set index [lsearch -exact $members $inst]
    if {$index < 0} continue
    if {$index == 0 || $index == [llength $members] - 1} { error "$name ends chain $chain, which the ECO cannot close" }
    set next [lindex $members [expr {$index + 1}]]
    set scan_input [[$inst findITerm SI] getNet]
    set next_input [$next findITerm SI]
    lappend loose [[$next_input getNet] getName]
    $next_input disconnect
    $next_input connect $scan_input
    dict set chains $chain [lreplace $members $index $index]
    set found 1
  }
  if {!$found} { error "$name is on no scan chain" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend loose [$net getName]
    if {[$iterm isOutputSignal]} { lappend removed_outputs [$net getName] }
  }
  odb::dbInst_destroy $inst
}
sweep $loose
foreach name $removed_outputs {
  if {[$block findNet $name] ne "NULL"} { error "the output net $name of a removed register still has loads" }
}
puts "eco: [expr {[llength $swept_cells] / 2}] gates swept, [llength $removals] registers removed"

# NEW CELLS
# Gates keep the netlist's names behind a prefix. New flops keep their register names
# and become scan flops, as at the floorplan.
set new_cells {}
dict for {name master} $gates {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $cell "eco[regsub -all {[^A-Za-z0-9]+} $name _]"]
  if {$inst eq "NULL"} { error "cannot create gate $name" }
  dict set new_cells $name $inst
}
dict for {name entry} $flops {
  lassign $entry master
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} { error "no scan twin for $master ($name)" }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  if {$inst eq "NULL"} { error "cannot create flop $name" }
  dict set new_cells $name $inst
}

# Nets of the new cones: the boundary nets are the database's own, the rest are new.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  # An input port's buffer passes it on to the logic.
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

set plan_nets {}
set ties 0
dict for {name point} $boundaries {
  lassign $point kind cell pin
  switch $kind {
    register - macro - clock_gate {
      set net [[[find_cell $cell] findITerm [db_name $pin]] getNet]
      if {$net eq "NULL"} { error "the boundary pin $cell/$pin has no net" }
    }
    port { set net [port_net $cell] }
    constant {
      set level [expr {$cell ? "HI" : "LO"}]
      set tie [odb::dbInst_create $block [$db findMaster TIE${level}x1_ASAP7_75t_R] eco_tie$ties]
      set net [odb::dbNet_create $block eco_tie${ties}_out]
      [$tie findITerm [expr {$cell ? "H" : "L"}]] connect $net
      dict set new_cells "tie $ties" $tie
      incr ties
    }
    default { error "unknown boundary kind $kind" }
  }
  dict set plan_nets $name $net
}

foreach connection $connections {
  lassign $connection cell pin name
  if {[dict exists $new_cells $cell]} {
    set iterm [[dict get $new_cells $cell] findITerm $pin]
  } else {
    set iterm [[find_cell $cell] findITerm $pin]
  }
  if {$iterm eq "NULL"} { error "no pin $pin on $cell" }
  if {![dict exists $plan_nets $name]} {
    set net_name "eco_net[regsub -all {[^A-Za-z0-9]+} $name _]"
    if {[$block findNet $net_name] ne "NULL"} { error "net $net_name exists already" }
    dict set plan_nets $name [odb::dbNet_create $block $net_name]
  }
  $iterm connect [dict get $plan_nets $name]
}

# BOUNDARY BUFFERS
# Where a new cone reads a start net at two or more pins, one buffer takes those pins,
# so that the start cell's own paths see a single new load.
set isolated 0
dict for {name point} $boundaries {
  set net [dict get $plan_nets $name]
  set new_pins {}
  set start_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $start_cells [[$iterm getInst] getName]]} { incr start_loads } else { lappend new_pins $iterm }
  }
  if {[llength $new_pins] < 2 || $start_loads == 0} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_boundary$isolated]
  set branch [odb::dbNet_create $block eco_boundary${isolated}_out]
  foreach iterm $new_pins {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  dict set new_cells "boundary $isolated" $buffer
  incr isolated
}
puts "eco: [dict size $new_cells] cells and [expr {[dict size $plan_nets] - [dict size $boundaries] + $isolated}] nets made, $isolated of them boundary buffers"

# Every net that a cell reads must now have a driver.
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set driven 0
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driven 1 } else { set loaded 1 }
  }
  if {$loaded && !$driven} { error "net [$net getName] has loads and no driver" }
}

# PLACEMENT
# Each new cell starts at the mean of its nets' fixed pins and is then drawn, a few
# rounds, to the mean of each net's other pins, so that chains of new gates spread
# between their ends. Start cells are locked while the legalizer settles the new ones.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_insts {}
dict for {name inst} $new_cells { dict set new_insts $inst $name }
set cell_nets {}
set fixed {}
set movable {}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict lappend cell_nets $inst $net
    if {[dict exists $fixed $net]} continue
    set x 0.0
    set y 0.0
    set count 0
    set others {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $new_insts $other_inst]} {
        lappend others $other_inst
        continue
      }
      lassign [inst_center $other_inst] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    dict set fixed $net [list $x $y $count]
    dict set movable $net $others
  }
}

set positions {}
dict for {inst nets} $cell_nets {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    lassign [dict get $fixed $net] sum_x sum_y pins
    if {$pins == 0} continue
    set x [expr {$x + $sum_x / $pins}]
    set y [expr {$y + $sum_y / $pins}]
    incr count
  }
  if {$count == 0} {
    set core [$block getCoreArea]
    set x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set count 1
  }
  dict set positions $inst [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set round 0} {$round < 30} {incr round} {
  dict for {inst nets} $cell_nets {
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
      lassign [dict get $fixed $net] sum_x sum_y pins
      foreach other [dict get $movable $net] {
        if {$other eq $inst} continue
        lassign [dict get $positions $other] px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr pins
      }
      if {$pins == 0} continue
      set x [expr {$x + $sum_x / $pins}]
      set y [expr {$y + $sum_y / $pins}]
      incr count
    }
    if {$count} { dict set positions $inst [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}
set core [$block getCoreArea]
dict for {inst position} $positions {
  lassign $position x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lock_start {lock} {
  global start_cells
  set block [ord::get_db_block]
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : [lindex $entry 3]}]
  }
}
lock_start 1
detailed_placement
lock_start 0
check_placement

# LEAVES OF THE CORE TREE
# Nets below the root mux, through buffers alone, that clock scan flops, with the
# place of their driver and the arrival at one of their sinks.
set core_root [[[$block findInst u_core_clk_mux.u_mux] findITerm Y] getNet]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The driver chain from a leaf up to the root: buffers only, no clock gate or other cell.
proc ungated_leaf {net root} {
  while {$net ne $root} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      puts "eco: [$driver getName] ([[$driver getMaster] getName]) drives [$net getName] between the leaf and the core root"
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
set pending [list $core_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sink ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* $master]} {
      set sink $inst
    }
  }
  if {$sink ne ""} { dict set leaves $net [list {*}[inst_center [net_driver $net]] [$sink getName]] }
}
puts "eco: [dict size $leaves] ungated leaves of the core tree"

proc nearest_leaf {inst} {
  global leaves
  lassign [inst_center $inst] x y
  set best ""
  dict for {net entry} $leaves {
    lassign $entry leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc pin_slack {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} { return 1e9 }
  set slack [get_property $sta_pin slack_max]
  expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

# CLOCKS OF THE NEW FLOPS
# Each new flop is clocked from an ungated leaf near it, at most a few new sinks to a
# leaf so that its own flops keep their arrival. Among the leaves up to 20 um further
# than the nearest, a flop whose outputs are shorter of slack than its input takes an
# earlier one, and the other way round, by half the difference; the rest of the choice
# goes by distance. The leaf's driver chain is walked right before the flop is connected.
set most_per_leaf 4
set reach [ord::microns_to_dbu 20]
dict for {name entry} $flops {
  lassign $entry master kind source
  if {$kind ne "root" || $source ne "u_core_clk_mux.u_mux"} { error "$name is clocked from $source ($kind); only the core root is handled" }
  set inst [dict get $new_cells $name]
  [$inst findITerm CLK] connect [lindex [nearest_leaf $inst] 0]
}
estimate_parasitics -placement
dict for {net entry} $leaves {
  dict set leaf_arrival $net [get_property [get_pins "[lindex $entry 2]/CLK"] arrival_max_rise]
}
set shifts {}
dict for {name entry} $flops {
  set inst [dict get $new_cells $name]
  set capture [pin_slack $inst D]
  set launch [pin_slack $inst QN]
  dict set shifts $name [expr {$capture < 1e8 && $launch < 1e8 ? ($capture - $launch) / 2.0 : 0.0}]
  [$inst findITerm CLK] disconnect
}

set flop_leaf {}
set leaf_added {}
foreach name [lsort [dict keys $flops]] {
  set inst [dict get $new_cells $name]
  lassign [nearest_leaf $inst] near near_distance
  set shift [dict get $shifts $name]
  set target [expr {[dict get $leaf_arrival $near] - $shift}]
  lassign [inst_center $inst] x y
  set best ""
  dict for {net leaf} $leaves {
    if {[dict exists $leaf_added $net] && [dict get $leaf_added $net] >= $most_per_leaf} continue
    lassign $leaf leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > $near_distance + $reach} continue
    set cost [expr {abs([dict get $leaf_arrival $net] - $target) + 0.5 * [ord::dbu_to_microns [expr {int($distance)}]]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free ungated leaf near $name" }
  if {![ungated_leaf $best $core_root]} { error "leaf [$best getName] of $name is behind a gate" }
  [$inst findITerm CLK] connect $best
  dict incr leaf_added $best
  dict set flop_leaf $name [list [$best getName] [ord::dbu_to_microns [expr {int($best_distance)}]] [expr {[dict get $leaf_arrival $best] - [dict get $leaf_arrival $near]}]]
}
set farthest [tcl::mathfunc::max {*}[lmap entry [dict values $flop_leaf] { lindex $entry 1 }]]
puts [format "eco: new flops on %d leaves, the farthest %.1f um from its leaf driver" [dict size $leaf_added] $farthest]

# SCAN STITCH OF THE NEW FLOPS
# Each new flop goes between the two neighbours of a core chain where it lengthens the
# chain least, with a step of 10 um added for each hop that changes clock leaf. Its
# scan enable is that of the flop before it.
set leaf_step [ord::microns_to_dbu 10]
set stops {}
dict for {chain members} $chains {
  if {[dict get $chain_clocks $chain] ne "core_clk"} continue
  dict set stops $chain [lmap flop $members { list {*}[inst_center $flop] [[$flop findITerm CLK] getNet] }]
}

proc hop_cost {from to} {
  global leaf_step
  lassign $from x0 y0 leaf0
  lassign $to x1 y1 leaf1
  expr {abs($x1 - $x0) + abs($y1 - $y0) + ($leaf0 eq $leaf1 ? 0 : $leaf_step)}
}

foreach name [lsort [dict keys $flops]] {
  set inst [dict get $new_cells $name]
  set stop [list {*}[inst_center $inst] [[$inst findITerm CLK] getNet]]
  set best ""
  dict for {chain points} $stops {
    set previous [lindex $points 0]
    set index 0
    foreach point [lrange $points 1 end] {
      set cost [expr {[hop_cost $previous $stop] + [hop_cost $stop $point] - [hop_cost $previous $point]}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set place [list $chain $index]
      }
      set previous $point
      incr index
    }
  }
  lassign $place chain index
  set members [dict get $chains $chain]
  set before [lindex $members $index]
  set after [lindex $members [expr {$index + 1}]]
  set after_input [$after findITerm SI]
  [$inst findITerm SI] connect [$after_input getNet]
  $after_input disconnect
  $after_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$before findITerm SE] getNet]
  dict set chains $chain [linsert $members [expr {$index + 1}] $inst]
  dict set stops $chain [linsert [dict get $stops $chain] [expr {$index + 1}] $stop]
  dict lappend chain_added $chain $name
}

# SCAN ENABLES OF THE NEW FLOPS
# A scan enable is constant in both modes, so repair leaves its slew alone. The new
# flops on each start enable net take it through buffers of their own, at most 16 to a
# buffer and grouped from west to east, so that the start net gains one load a buffer.
set enable_loads 16
set enable_groups {}
foreach name [lsort [dict keys $flops]] {
  set inst [dict get $new_cells $name]
  dict lappend enable_groups [[[$inst findITerm SE] getNet] getName] [list [lindex [inst_center $inst] 0] $inst]
}
set enable_buffers 0
dict for {net_name members} $enable_groups {
  set net [$block findNet $net_name]
  set members [lsort -real -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $enable_loads} {
    set group [lmap member [lrange $members $first [expr {$first + $enable_loads - 1}]] { lindex $member 1 }]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_scan_enable$enable_buffers]
    set branch [odb::dbNet_create $block eco_scan_enable${enable_buffers}_out]
    set x 0.0
    set y 0.0
    foreach inst $group {
      set iterm [$inst findITerm SE]
      $iterm disconnect
      $iterm connect $branch
      lassign [inst_center $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    dict set new_cells "scan enable $enable_buffers" $buffer
    incr enable_buffers
  }
}
puts "eco: $enable_buffers scan enable buffers for the new flops on [dict size $enable_groups] start enable nets"

check_chains $chains
set report [open $out/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
dict for {chain members} $chains {
  set position 0
  foreach flop $members {
    puts $report "$chain\t[dict get $chain_clocks $chain]\t$position\t[$flop getName]"
    incr position
  }
}
close $report
dict for {chain names} $chain_added { puts "eco: chain $chain takes [llength $names] new flops" }

set listing [open $out/eco_flops.tsv w]
puts $listing "instance\tchain\tleaf\tleaf_distance_um\tarrival_offset_ps"
dict for {chain names} $chain_added {
  foreach name $names {
    lassign [dict get $flop_leaf $name] leaf distance offset
    puts $listing [format "%s\t%s\t%s\t%.1f\t%.1f" [db_name $name] $chain $leaf $distance $offset]
  }
}
close $listing

# FIRST ROUTE
# Nets whose pins changed lose their wires and are routed again; the timer reads the
# global routes for them and extracted wires for the rest.
proc changed_nets {} {
  global start_nets start_cells
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set entry [dict get $start_cells [$inst getName]]
      if {[lindex $entry 0] ne [[$inst getMaster] getName] || [lrange $entry 1 2] ne [$inst getLocation]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

proc clear_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Nets without wires would come out of the extraction bare, so only routed nets are
# written and the others keep their estimates from the global routes.
proc time_layout {label} {
  global out
  estimate_parasitics -global_routing
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend routed [$net getName] }
  }
  write_spef -nets $routed $out/eco_$label.spef
  read_spef $out/eco_$label.spef
  slack_line $label
}

set rerouted [changed_nets]
clear_wires $rerouted
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion_placed.rpt
write_db $out/eco_placed.odb
time_layout placed

# REPAIR
# Only new cells and the nets that reach them may change; every other cell and net is
# held. The setup margin is aimed at on the global routes, for the detailed wires to
# come. Shift mode gets its hold margin through the uncertainty, as in the release's
# repair, so that ends which meet hold narrowly get no padding.
set setup_margin 20
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set setup_margin $::env(ECO_SETUP_MARGIN) }

proc is_start {inst} {
  dict exists $::start_cells [$inst getName]
}

set held_cells {}
foreach inst [$block getInsts] {
  if {[is_start $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set free [expr {[$net getSigType] ne "CLOCK"}]
  if {$free} {
    set free 0
    foreach iterm [$net getITerms] {
      if {![is_start [$iterm getInst]]} {
        set free 1
        break
      }
    }
  }
  if {!$free} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held for the repair"

global_route -start_incremental
lock_start 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_mode shift
set_clock_uncertainty -hold [expr {8 + $::env(SHIFT_HOLD_MARGIN)}] [get_clocks scan_clk]
set_mode func
repair_timing -hold -hold_margin -0.001
set_mode shift
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_mode func
detailed_placement
lock_start 0
check_placement

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

set rerouted [changed_nets]
clear_wires $rerouted
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
write_db $out/eco_repaired.odb
time_layout repaired
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -format end -digits 1

# START CELLS
# No start cell may move; one that repair resized is named with its paths' reason.
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y
  if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
  if {$master ne [[$inst getMaster] getName]} { lappend resized [list $name $master [[$inst getMaster] getName]] }
}
foreach entry $resized {
  lassign $entry name from to
  puts "eco: start cell $name resized from $from to $to, on the worst path through it:"
  report_checks -through [get_pins [db_name $name]/*] -path_delay min_max -format end -digits 1
}
if {[llength $moved]} { error "start cells moved: [lrange $moved 0 19]" }

# FILL AND DETAILED ROUTE
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# A pin left without an access point (DRT-1231) can stop the router on nets that were
# not touched. The nets of the pins that it names lose their wires too, and the router
# runs once more.
proc route {} {
  global out
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}
if {[catch route message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set stuck {}
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trimright $word ".,;:"]
    set slash [string last / $word]
    if {$slash < 0} continue
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend stuck [$iterm getNet] }
  }
  if {![llength $stuck]} { error "DRT-1231 names no pin on a net: $message" }
  puts "eco: [llength $stuck] more nets lose their wires after DRT-1231"
  global_route -start_incremental
  clear_wires $stuck
  global_route -end_incremental
  route
}

# ANTENNAS
# The router cures most antenna faults itself. Any left get metal bridges and a second
# route of the nets concerned.
set antenna_faults [check_antennas -report_file $out/antenna.rpt]
puts "eco: antenna faults after routing: $antenna_faults"
if {$antenna_faults} {
  repair_antennas -jumper_only
  route
  set antenna_faults [check_antennas -report_file $out/antenna.rpt]
  puts "eco: antenna faults after repair: $antenna_faults"
  if {$antenna_faults} { error "$antenna_faults antenna faults are left; see $out/antenna.rpt" }
}

# The hold buffers of the repair sit on scan hops too; the chains must still hold.
check_chains $chains

# SPARE CELLS
# The spares stand as placed, each with its master, its dont_touch (gates and ties only)
# and its inputs on its group's tie nets, and none is used.
set listing [open $base_flow/spares_placed.tsv]
gets $listing
set problems {}
set groups {}
while {[gets $listing line] >= 0} {
  lassign [split $line \t] - name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is gone"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} { lappend problems "$name is now [[$inst getMaster] getName]" }
  if {[$inst isDoNotTouch] == [string match SDFH* $master]} { lappend problems "$name has dont_touch [$inst isDoNotTouch]" }
  regexp {^(spare_\d+)_} $name -> prefix
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match *_tie* $name] && [llength [$net getITerms]] > 1} {
      lappend problems "$name drives [$net getName]"
    }
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL"} {
      lappend problems "$name/$pin is open"
    } elseif {$pin ne "CLK" && [$net getName] ni [list ${prefix}_hi ${prefix}_lo]} {
      lappend problems "$name/$pin is on [$net getName]"
    }
  }
  set box [$inst getBBox]
  dict lappend groups [string range $prefix 6 end] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [string range $name [string length $prefix]+1 end]]
}
close $listing
if {[dict size $groups] != $::env(SPARE_GROUPS)} { lappend problems "[dict size $groups] spare groups, not $::env(SPARE_GROUPS)" }
foreach problem $problems { puts "spare check: $problem" }
if {[llength $problems]} { error "[llength $problems] problems with the spare cells" }

set table [open $out/spares.tsv w]
puts $table "group\tx_um\ty_um\tcells"
dict for {group members} $groups {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  puts $table [format "%s\t%.2f\t%.2f\t%s" $group [ord::dbu_to_microns [expr {$x / [llength $members]}]] \
    [ord::dbu_to_microns [expr {$y / [llength $members]}]] [join [lmap member $members { lindex $member 2 }] " "]]
}
close $table
puts "spares: [dict size $groups] groups intact"

# NET NAMES
# A netlist holds cells and nets in one name space, so a net named after a cell (as the
# repair names some) gets a prefix, as in the release's final stage.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet net_$name] ne "NULL"} { error "net net_$name exists already" }
  $net rename net_$name
  incr renamed
}
puts "eco: $renamed nets renamed after their drivers"

# DATABASE AND NETLIST
# Written before the extraction, which drops the router's patches.
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set final_slacks [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
slack_line final
report_tns -max -digits 1
report_tns -min -digits 1
foreach scene {slow fast shift_fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -format full -fields {fanout capacitance slew} -digits 1 > $out/final_paths.txt
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 20 -format full -digits 1 > $out/final_hold_paths.txt

# NEW LOGIC
# The worst path into and out of the new and rebuilt registers.
set new_ends {}
foreach name [concat $rebuilds [dict keys $flops]] { lappend new_ends [get_cells [db_name $name]] }
report_checks -to $new_ends -path_delay max -scenes slow -format full_clock -digits 1 > $out/new_logic_paths.txt
report_checks -from $new_ends -path_delay max -scenes slow -format full_clock -digits 1 >> $out/new_logic_paths.txt
report_checks -to $new_ends -path_delay min -scenes {fast shift_fast} -format full_clock -digits 1 >> $out/new_logic_paths.txt
set new_setup [get_property [lindex [find_timing_paths -to $new_ends -path_delay max -scenes slow] 0] slack]
set from_new_setup [get_property [lindex [find_timing_paths -from $new_ends -path_delay max -scenes slow] 0] slack]
set new_hold [get_property [lindex [find_timing_paths -to $new_ends -path_delay min -scenes {fast shift_fast}] 0] slack]
puts [format "eco slack new logic: setup into %.1f, setup out of %.1f, hold into %.1f" $new_setup $from_new_setup $new_hold]

# CHANGE LISTS
# Fill and decap are taken out and put back, so they are counted apart.
proc physical_only {master} {
  regexp {^(FILLER|DECAP|TAPCELL)} $master
}
set cells_listing [open $out/eco_cells.tsv w]
puts $cells_listing "change\tinstance\tmaster\tbefore"
set counts {added 0 removed 0 resized 0 moved 0}
set fill_before 0
set fill_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[physical_only $master]} {
    if {![string match TAPCELL* $master]} { incr fill_after }
    continue
  }
  if {![dict exists $start_cells $name]} {
    puts $cells_listing "added\t$name\t$master\t"
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] old_master x y
  if {$old_master ne $master} {
    puts $cells_listing "resized\t$name\t$master\t$old_master"
    dict incr counts resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    puts $cells_listing "moved\t$name\t$master\t[ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    dict incr counts moved
  }
}
dict for {name entry} $start_cells {
  set master [lindex $entry 0]
  if {[physical_only $master]} {
    if {![string match TAPCELL* $master]} { incr fill_before }
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    puts $cells_listing "removed\t$name\t$master\t"
    dict incr counts removed
  }
}
close $cells_listing

set summary [open $out/eco_summary.txt w]
puts $summary "plan\t[llength $removals] registers removed, [llength $rebuilds] rebuilt, [dict size $flops] flops and [dict size $gates] gates added"
dict for {change count} $counts { puts $summary "cells_$change\t$count" }
puts $summary "fill_and_decap\t$fill_before before, $fill_after after"
puts $summary "nets_rerouted\t[llength $rerouted]"
set drc_count 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts $summary "router_drc_violations\t$drc_count"
puts $summary "antenna_faults\t$antenna_faults"
puts $summary [format "func_setup_slow\t%.1f" [lindex $final_slacks 0]]
puts $summary [format "func_hold_fast\t%.1f" [lindex $final_slacks 1]]
puts $summary [format "shift_hold_fast\t%.1f" [lindex $final_slacks 2]]
puts $summary [format "new_logic_setup_slow\t%.1f in, %.1f out" $new_setup $from_new_setup]
puts $summary [format "new_logic_hold_fast\t%.1f" $new_hold]
dict for {chain names} $chain_added { puts $summary "chain_$chain\t[llength $names] new flops" }
dict for {net count} $leaf_added { puts $summary "leaf [$net getName]\t$count new flops" }
close $summary
puts "eco: [join [lmap {change count} $counts { format "%s %d" $change $count }] {, }], [llength $rerouted] nets routed again, $drc_count router violations"

# LAYOUT CHECKS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}
puts "flow_unrouted_nets $unrouted"

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supply
    }
  }
}
puts "flow_open_supply_pins $open_supply"

puts "constraint check func begin"
check_setup -verbose -unconstrained_endpoints
puts "constraint check func end"
set_mode shift
puts "constraint check shift begin"
check_setup -verbose -unconstrained_endpoints
puts "constraint check shift end"
set_mode func

if {$unrouted || $open_supply} { error "$unrouted nets without wires, $open_supply open supply pins" }
