source [file join [file dirname [info script]] read_corner.tcl]
require_clock_parasitics $unannotated $partial

# GRAY POINTERS
# Bus name, synchronizer instance and the clock that it captures on.
set buses {
  eb0_write u_eb0.u_wr_gray_sync core_clk
  eb0_read  u_eb0.u_rd_gray_sync rx0_clk
  eb1_write u_eb1.u_wr_gray_sync core_clk
  eb1_read  u_eb1.u_rd_gray_sync rx1_clk
}

proc clock_names {pin} {
  lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc clock_arrival {bus bit pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![finite $arrival]} { error "$bus bit $bit: no clock arrival at [get_full_name $pin]" }
  return $arrival
}

# PER-BIT DELAY AND CLOCK ARRIVALS
# The delay of a bit runs from its launching register's clock pin to the D pin of the
# first synchronizer stage, so the launch clock's latency is taken off the arrival.
# Both clock arrivals are printed beside it for the skew that the synchronizer sees.
set bits 0
foreach {bus sync capture} $buses {
  set stage [get_cells -quiet "$sync.stage\\\[0\\\]*"]
  if {[llength $stage] == 0} { error "$bus: no first synchronizer stage under $sync" }

  foreach cell $stage {
    set name [get_full_name $cell]
    if {![regexp {stage\\?\[0\\?\]\\?\[(\d+)\\?\]} $name -> bit]} { error "$bus: no bit index in $name" }
    set data [get_pins -of_objects $cell -filter "direction == input && name == D"]
    if {[llength $data] != 1} { error "$bus: $name has no D pin" }
    set capture_pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {[llength $capture_pin] != 1} { error "$bus: $name has no CLK pin" }
    if {[clock_names $capture_pin] ne $capture} {
      error "$bus: $name is not clocked by $capture alone"
    }

    # The launching register is the one startpoint in another clock's domain.
    set launch {}
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      set clocks [clock_names $start]
      if {[llength $clocks] && $capture ni $clocks} { lappend launch $start }
    }
    if {[llength $launch] != 1} {
      error "$bus bit $bit: [llength $launch] launching registers in other domains"
    }
    set launch [lindex $launch 0]
    set source [clock_names $launch]

    # Path ends are freed by the next arrival query, so the clock arrivals come first.
    set launch_edge [clock_arrival $bus $bit $launch]
    set capture_edge [clock_arrival $bus $bit $capture_pin]
    set ends [find_timing_paths -from $launch -to $data -path_delay max]
    if {[llength $ends] != 1} { error "$bus bit $bit: no path from [get_full_name $launch]" }
    set end [lindex $ends 0]
    set bounded [expr {[$end is_path_delay] ? "max_delay" : "none"}]
    set points [get_property $end points]
    foreach point $points {
      set pin [get_full_name [get_property $point pin]]
      if {[dict exists $unannotated $pin] || [dict exists $partial $pin]} {
        error "$bus bit $bit: $pin has no parasitics"
      }
    }
    set arrival [get_property [lindex $points end] arrival]
    if {![finite $arrival]} {
      error "$bus bit $bit: no data arrival at [get_full_name $data]"
    }
    puts [format "GRAY_BIT %s %s %s %s %s %s %.2f %.2f %.2f %s" $bus $bit $source $capture \
      [get_full_name $launch] [get_full_name $data] [expr {$arrival - $launch_edge}] \
      $launch_edge $capture_edge $bounded]
    incr bits
  }
}
puts "GRAY_DONE $corner $bits"
