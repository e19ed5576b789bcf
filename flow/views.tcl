# DESIGN
read_db $::env(FLOW_OUT)/final.odb
source flow/common.tcl
set views $::env(VIEWS_OUT)
set corner $::env(VIEW_CORNER)

# CONSTRAINTS
# The top drives the ports with its own cells, so the views are timed without the
# block's driving cells, which would otherwise be counted into every input arc.
# The copy is deleted once read, because it still sources the sign-off SDC procedures
# and only the hand-off constraints belong with the views.
set constraints $views/timing_model_$corner.sdc
set source [open constraints/func.sdc]
set target [open $constraints w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $constraints
file delete $constraints
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_OUT)/final.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name grayling_mcrs_$corner $views/grayling_mcrs_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/grayling_mcrs.lef
}
