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
