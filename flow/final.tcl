# DESIGN
read_db $::env(FLOW_OUT)/eco.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

check_placement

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
