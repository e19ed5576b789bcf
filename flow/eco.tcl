# DESIGN
read_db $::env(FLOW_OUT)/route.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)

# Where each cell stands before the repair, to find the nets that it touches.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# TIMING ON EXTRACTED WIRES
# The last repair works on the extracted routes, which the timer reads as SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/route.spef
read_spef $::env(FLOW_OUT)/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Shift mode reaches the three trees through one clock, so its hold ends differ from
# the functional mode's: its constraints take over the session for a hold repair. The
# margin goes into the hold uncertainty rather than the repair, whose own margin would
# also pad every end that meets hold narrowly, functional paths such as out_ready's
# among them. It is wider than the functional one, because sign-off picks its own
# register at the mean arrival of all three trees for the port budgets, and port
# paths read up to 8 ps apart there.
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {8 + $::env(SHIFT_HOLD_MARGIN)}] [get_clocks scan_clk]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin -0.001

detailed_placement
check_placement

# Nets of new, moved or resized cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

detailed_route -output_drc $::env(FLOW_OUT)/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

save_stage eco
