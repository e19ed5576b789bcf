# DESIGN
read_db $::env(FLOW_OUT)/power.odb
source flow/common.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# FIRST PLACEMENT
# By wire length alone, to give the scan chains and test buffers their places.
set density $::env(PLACE_DENSITY)
global_placement -density $density

source flow/scan_stitch.tcl
source flow/spares.tcl

# The root clock muxes are the sources of the trees and stay as synthesized.
set_dont_touch [get_cells {u_core_clk_mux.* u_rx0_clk_mux.* u_rx1_clk_mux.*}]

# PORT BUFFERS
# Every other port gets a buffer of its own. The test-control ports get theirs with
# their trees below, so their nets are kept from it.
set_dont_touch [get_nets -of_objects [get_ports {scan_en scan_mode}]]
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
# The spares hold their points while the placer moves the rest, and are legalized
# with everything else afterwards.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
foreach inst $spares { $inst setPlacementStatus FIRM }
global_placement -timing_driven -incremental -density $density
foreach inst $spares { $inst setPlacementStatus PLACED }

# TEST CONTROL TREES
# Built once the loads stand where timing put them, and legalized with them.
source flow/test_buffers.tcl
detailed_placement

# ELECTRICAL REPAIR
# The functional constraints hold scan_en and scan_mode constant, and the timer gives
# the nets that they hold constant no slew, so repair would leave those nets as
# synthesized and later size their drivers for area alone. The repair runs with the
# two ports free, and the cells that drive the nets held constant in func are then
# set dont_touch with their nets (the test trees already are).
foreach port {scan_en scan_mode} { unset_case_analysis [get_ports $port] }
estimate_parasitics -placement
repair_design
read_sdc constraints/func.sdc
hold_constant_cones
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_OUT)
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {core_clk rx0_clk rx1_clk} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout capacitance slew} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -format end -group_path_count 500 -digits 1 > $reports/place_ends.txt
report_design_area
report_test_trees

save_stage place
