# Func setup at one corner of a netlist, with or without parasitics: WNS, TNS and every
# endpoint under SLACK_LIMIT ps, one line each with its start point, for
# scripts/triage_paths.py to sort by unit and path class. Without SPEF the wires are
# estimated from placement (PLACED_DB) or left ideal (a synthesized netlist).
set corner $::env(CORNER)
set corner_label $corner
if {[info exists ::env(PLACED_DB)] && $::env(PLACED_DB) ne ""} {
  # A stage's database in the router, with its own libraries and wires estimated from
  # placement; clocks are propagated from the clock tree stage on (TREE_BUILT=1).
  read_db $::env(PLACED_DB)
  source flow/common.tcl
  set wires estimated
  set ::clock_tree_built $::env(TREE_BUILT)
  read_sdc $::env(SDC)
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  estimate_parasitics -placement
} else {
  set process [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $releases {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
      if {[llength $files] != 1} { error "expected one $group $vt $process library, found: $files" }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
  }
  if {![file readable $::env(NETLIST)]} { error "cannot read $::env(NETLIST)" }
  read_verilog $::env(NETLIST)
  link_design grayling_mcrs
  # On a routed netlist the trees are built: the port budgets then count from the mean
  # clock arrival at the port registers, which needs the flag before the constraints.
  set wires ideal
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires extracted
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  if {$wires eq "extracted"} { set_propagated_clock [all_clocks] }
}

set limit $::env(SLACK_LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set wns 1e9
set tns 0.0
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_clock [get_property $path endpoint_clock]
  puts [format "END %.1f %s %s %s" $slack [get_full_name $start] [get_full_name $end] [get_name $end_clock]]
  if {$slack < $wns} { set wns $slack }
  if {$slack < 0} { set tns [expr {$tns + $slack}] }
  incr count
}
puts [format "SUMMARY %s %s endpoints_under_limit %d wns %.1f tns %.1f" $corner_label $wires $count $wns $tns]
puts "ENDPOINT_DONE"
