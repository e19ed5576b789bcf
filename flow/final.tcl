# DESIGN
read_db $::env(FLOW_OUT)/eco.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# THRESHOLD SWAPS
# From the tuning session; each keeps its cell's footprint and wires.
set swaps [open $::env(FLOW_OUT)/threshold_swaps.tsv]
gets $swaps
while {[gets $swaps line] >= 0} {
  lassign [split $line \t] name master
  set inst [[ord::get_db_block] findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} { error "cannot swap $name to $master" }
  if {[[$inst getMaster] getWidth] != [$cell getWidth]} { error "$master does not fit the footprint of $name" }
  $inst swapMaster $cell
}
close $swaps

check_placement

# NET NAMES
# The tree builder and the repair name some nets after the cells that drive them. A
# netlist holds cells and nets in one name space, so such nets get a prefix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name "net_$name"
  if {[$block findNet $new_name] ne "NULL"} { error "net $new_name exists already" }
  $net rename $new_name
  incr renamed
}
puts "nets renamed after their drivers: $renamed"

# SPARE CELLS
# Every spare made at placement must still stand, with its cell, its dont_touch (gates
# and tie cells only) and its inputs on the group's tie nets. The group table gives each
# group's centre for the ECO scripts.
set listing [open $::env(FLOW_OUT)/spares_placed.tsv]
gets $listing
set missing {}
set kinds {}
set centres {}
while {[gets $listing line] >= 0} {
  lassign [split $line \t] group name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing "$name is gone"
    continue
  }
  set cell [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $cell {} base
  if {$base ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} { lappend missing "$name is now $cell" }
  set flop [string match SDFH* $cell]
  if {[$inst isDoNotTouch] == $flop} { lappend missing "$name has dont_touch [$inst isDoNotTouch]" }
  regexp {^(spare_\d+)_(\w+?)\d*$} $name -> prefix kind
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend missing "$name/$pin is open"
    } elseif {$pin ne "CLK" && [$net getName] ni [list ${prefix}_hi ${prefix}_lo]} {
      lappend missing "$name/$pin is on [$net getName], not a tie net of its group"
    }
  }
  dict lappend kinds $kind $name
  set box [$inst getBBox]
  dict lappend centres [string range $prefix 6 end] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [string range $name [string length $prefix]+1 end]]
}
close $listing
if {[dict size $centres] != $::env(SPARE_GROUPS)} {
  lappend missing "[dict size $centres] spare groups, the flow asks for $::env(SPARE_GROUPS)"
}
foreach problem $missing { puts "spare check: $problem" }
if {[llength $missing]} { error "[llength $missing] problems with the spare cells" }
puts "spares: [join [lmap kind [dict keys $kinds] { format "%d %s" [llength [dict get $kinds $kind]] $kind }] {, }]"

set table [open $::env(FLOW_OUT)/spares.tsv w]
puts $table "group\tx_um\ty_um\tcells"
dict for {group members} $centres {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  puts $table [format "%s\t%.2f\t%.2f\t%s" $group \
    [ord::dbu_to_microns [expr {$x / [llength $members]}]] [ord::dbu_to_microns [expr {$y / [llength $members]}]] \
    [join [lmap member $members { lindex $member 2 }] " "]]
}
close $table
puts "spares: [dict size $centres] groups written to $::env(FLOW_OUT)/spares.tsv"

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final

# NETLIST
# Physical-only cells (taps, fill, decap) carry no function and are left out.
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

# LAYOUT CHECKS
# One line each, which the flow check reads: nets left without wires, supply pins
# left open, and macros off the core, off the manufacturing grid or on top of each other.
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
# Endpoints without a constraint, in each mode; the flow check reads the lines between the marks.
puts "constraint check func begin"
check_setup -verbose -unconstrained_endpoints
puts "constraint check func end"
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
puts "constraint check shift begin"
check_setup -verbose -unconstrained_endpoints
puts "constraint check shift end"
