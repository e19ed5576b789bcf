# Worst func setup slack of each parser's lookup paths, from the context file's
# match registers to the check stage, and from the check stage to the entry stage, in ps.
source scripts/read_corner.tcl
set corner $::env(CORNER)

proc worst_slack {from_cells to_cells} {
  set from [get_cells $from_cells]
  set to [get_cells $to_cells]
  if {[llength $from] == 0 || [llength $to] == 0} { error "no cells for $from_cells to $to_cells" }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { error "no timed path from $from_cells to $to_cells" }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

foreach parser {0 1} {
  set ends [get_cells -quiet u_parser${parser}.check_*hit*]
  foreach {label from to} [list \
      match_to_check u_context_file.match${parser}_hit* u_parser${parser}.check_*hit* \
      check_to_entry u_parser${parser}.check_*hit* u_parser${parser}.envelope_* ] {
    lassign [worst_slack $from $to] slack endpoint startpoint
    puts [format "LOOKUP_SLACK %s parser%s %s %.1f %s %s" $corner $parser $label $slack $startpoint $endpoint]
  }
  puts "LOOKUP_CHECK_REGISTERS parser$parser [llength $ends]"
}
puts "LOOKUP_DONE $corner"
