# SESSION
# The clock trees are taken as built before the constraints are read, so that port
# budgets that count from the mean clock arrival follow the routed trees.
set ::clock_tree_built 1
puts "HANDOFF_READ_BEGIN"
source [file join [file dirname [info script]] read_corner.tcl]
puts "HANDOFF_READ_END"

# The arrivals come from the clock paths, so every clock net must have parasitics.
require_clock_parasitics $unannotated $partial

# MEAN ARRIVALS
# Each variable that the constraints set from the mean clock arrival holds a clock and
# a reference pin, whose late and early rising arrivals stand in for it.
foreach name $::env(EDGE_VARIABLES) {
  if {![info exists ::$name]} { error "the constraints set no variable $name" }
  set edge [set ::$name]
  if {[llength $edge] != 4 || [lindex $edge 0] ne "-clock" || [lindex $edge 2] ne "-reference_pin"} {
    error "$name is '$edge', not a clock with a reference pin"
  }
  set pin [lindex $edge 3]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin] for $name"
  }
  puts [format "HANDOFF_EDGE %s %s %.3f %.3f %s" $name [lindex $edge 1] $late $early [get_full_name $pin]]
}

# ENDPOINTS
# The list is read only after a full search. Before it the case analysis constants are
# not yet propagated, and the timer lists constant pins (scan enables in shift) as
# endpoints and leaves out inputs of gates that the constants block.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Worst setup and hold slack of every endpoint, INF where nothing constrains it.
# An input whose every arc through its cell the mode's constants disable ends no path,
# and the timer lists it only because the constants block it; it is marked as such.
proc blocked_by_constants {pin} {
  set edges [get_timing_edges -from $pin]
  if {[llength $edges] == 0} { return 0 }
  foreach edge $edges {
    if {![$edge is_disabled_constant]} { return 0 }
  }
  return 1
}

# An output of a combinational cell whose net has no load (a full adder's sum when
# repair has rebuilt the logic that read it) ends no path either; it is marked as
# unloaded. Outputs of registers and macros are not, and must be named.
proc unloaded_output {pin} {
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} { return 0 }
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [get_property $cell ref_name]]} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 1 }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                && [llength [get_ports -quiet -of_objects $net]] == 0}]
}

set endpoints [open $::env(ENDPOINTS) w]
set count 0
set held {}
set unloaded {}
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $endpoints [join [list [get_full_name $pin] $setup $hold] \t]
  incr count
  if {$setup eq "INF" && $hold eq "INF" && [get_property $pin direction] eq "input" && ![get_property $pin is_port]
      && [blocked_by_constants $pin]} {
    lappend held [get_full_name $pin]
  }
  if {$setup eq "INF" && $hold eq "INF" && [unloaded_output $pin]} {
    lappend unloaded [get_full_name $pin]
  }
}
close $endpoints
puts "HANDOFF_ENDPOINTS $count"
foreach name $held { puts "HANDOFF_HELD $name" }
foreach name $unloaded { puts "HANDOFF_UNLOADED $name" }

# Endpoints that the constraints name as untimed, each with its reason there.
if {[info exists ::untimed_endpoints]} {
  foreach name $::untimed_endpoints { puts "HANDOFF_UNTIMED $name" }
}
puts "HANDOFF_DONE $corner"
