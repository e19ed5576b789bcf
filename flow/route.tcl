# DESIGN
read_db $::env(FLOW_OUT)/cts.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -congestion_report_file $::env(FLOW_OUT)/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# FILL
# Fill goes in before detailed routing, so the router sees its shapes. Each threshold
# has its own implant, so each gets fill of its own flavour next to its cells.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

save_stage route
