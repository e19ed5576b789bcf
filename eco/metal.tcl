# DESIGN
# The release 2.0 final database; the make rule has checked its DEF.
read_db $::env(METAL_BASE)/final.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set plan $::env(FLOW_OUT)/plan

# Every instance as it stands, fill and taps included
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "metal: [dict size $before] instances in the base"

# EDITS
# New nets, spare pins moved from their group's tie nets, and loads moved from a
# register's output to the net that takes it over. A spare loses its dont_touch only
# while it is rewired.
global_route -start_incremental

set edits [open $plan/edits.tsv]
gets $edits
set new_nets {}
set touched {}
set rewired {}
set moved 0
while {[gets $edits line] >= 0} {
  lassign [split $line \t] kind name pin net_name from
  switch $kind {
    net {
      if {[$block findNet $net_name] ne "NULL"} { error "net $net_name exists already" }
      odb::dbNet_create $block $net_name
      lappend new_nets $net_name
    }
    pin - load {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "no pin $name/$pin" }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "no net $net_name" }
      set old [$iterm getNet]
      set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
      dict set touched $net_name 1
      if {$old ne "NULL"} { dict set touched $old_name 1 }
      if {$old_name ne $from} { error "$name/$pin is on $old_name, the plan expects $from" }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {$old ne "NULL"} { $iterm disconnect }
      $iterm connect $net
      $inst setDoNotTouch $held
      if {$kind eq "pin"} { dict set rewired $name 1 } else { incr moved }
    }
    default { error "unknown edit $kind" }
  }
}
close $edits
puts "metal: [llength $new_nets] new nets, [dict size $rewired] spares rewired, $moved loads moved"

# Nets of the edits that lie on the low layers alone keep to the layers that the change
# may redraw. Those with wires above keep them, and gain or lose a branch. Every other
# net with wires above is held, so that the router cannot move them to make way.
set upper {}
set listing [open $plan/upper_nets.txt]
while {[gets $listing name] >= 0} { dict set upper $name 1 }
close $listing
set low_nets {}
set held_nets {}
dict for {name flag} $touched {
  if {![dict exists $upper $name]} { lappend low_nets $name }
}
dict for {name flag} $upper {
  if {![dict exists $touched $name]} { lappend held_nets $name }
}
# Nets around the edits that lie low stay low if the router moves them to make way.
set other_low {}
set listing [open $plan/nearby_nets.txt]
while {[gets $listing name] >= 0} { lappend other_low $name }
close $listing
proc nets_named {names} {
  set nets {}
  foreach name $names {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] != 1} { error "no single net named $name" }
    lappend nets $net
  }
  return $nets
}
set_net_routing -layers $::env(METAL_LAYERS) [nets_named $low_nets]
set_net_routing -layers $::env(METAL_LAYERS) [nets_named $other_low]
set_dont_touch [nets_named $held_nets]
puts "metal: [llength $low_nets] edited nets on the low layers, [expr {[dict size $touched] - [llength $low_nets]}] with wires above, [llength $held_nets] other nets held, [llength $other_low] kept low"
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $::env(FLOW_OUT)/metal_drc.rpt
check_wiring
unset_dont_touch [nets_named $held_nets]

# BASE LAYERS
# No instance added, removed, moved, turned, resized or freed.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {![dict exists $before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $before $name] ne $now} {
    lappend changed "$name changed: [dict get $before $name] to $now"
  }
}
dict for {name place} $before {
  if {[$block findInst $name] eq "NULL"} { lappend changed "$name removed" }
}
foreach problem $changed { puts "metal: $problem" }
if {[llength $changed]} { error "[llength $changed] instances differ from the base" }
puts "metal_instances_changed 0"

save_stage final

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT)/final.v

# EXTRACTED TIMING
set reports $::env(FLOW_OUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef
read_spef $reports/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout capacitance slew} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -format full -digits 1 > $reports/final_hold_paths.txt
report_design_area

# Paths through the new nets, at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -through [get_nets $new_nets] -scenes $corner -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/metal_paths_$corner.txt
  report_checks -path_delay min -through [get_nets $new_nets] -scenes $corner -group_path_count 5 -format full -digits 1 > $reports/metal_hold_paths_$corner.txt
}

# LAYOUT CHECKS
# The lines that the flow check reads, as the base's final stage writes them.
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
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supply
    }
  }
}
puts "flow_open_supply_pins $open_supply"
check_power_grid -net VDD
check_power_grid -net VSS

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid < 1} { set grid 1 }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  set reasons {}
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { lappend reasons "status [$macro getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend reasons "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} { lappend reasons "off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend reasons "overlaps [$other getName]"
    }
  }
  if {$reasons ne ""} {
    puts "illegal macro [$macro getName]: [join $reasons {, }]"
    incr illegal
  }
}
puts "flow_macros [llength $macros]"
puts "flow_illegal_macros $illegal"

# CONSTRAINT CHECKS
puts "constraint check func begin"
check_setup -verbose -unconstrained_endpoints
puts "constraint check func end"
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
puts "constraint check shift begin"
check_setup -verbose -unconstrained_endpoints
puts "constraint check shift end"
