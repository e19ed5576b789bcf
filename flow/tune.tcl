# DESIGN
read_db $::env(FLOW_OUT)/eco.odb
source flow/common.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# THRESHOLD SWAPS
# The shift-mode hold pass comes last in the repair stage and does not see functional
# setup, so its buffers can land on paths from out_ready. Cells on paths that now miss
# move to a faster threshold voltage. That keeps their footprint and their wires, so
# the final stage applies the swaps to the routed database without routing again. This
# session extracts the wires for its own timer and saves nothing else.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/tune.spef
read_spef $::env(FLOW_OUT)/tune.spef
report_worst_slack -max -digits 1

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence vt_swap -skip_buffer_removal -match_cell_footprint
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swaps [open $::env(FLOW_OUT)/threshold_swaps.tsv w]
puts $swaps "instance\tmaster"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} { error "the threshold repair added $name" }
  if {[dict get $before $name] eq $master} continue
  puts $swaps "$name\t$master"
  incr count
}
close $swaps
puts "threshold swaps: $count"
