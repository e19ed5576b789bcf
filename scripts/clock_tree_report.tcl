source [file join [file dirname [info script]] read_corner.tcl]

# CLOCK GATES IN SHIFT
# scan_en holds every clock gate's SE at 1 in shift mode, and the timer then passes no
# rising edge through the gate, so this session frees scan_en to time the gated sinks.
# The gate's clock arc is the same either way, and scan_mode still selects scan_clk.

require_clock_parasitics $unannotated $partial

# CLOCK SINKS
# Every register and macro clock pin of each clock that the mode's constraints create,
# with the rising edge's late and early arrival from the clock port. Clock gates are
# nodes of the tree, not sinks.
set sinks 0
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} { error "$clock reaches no register or macro" }

  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    # The timer reads no LEF here, so a macro is known by its library cell.
    set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "macro" : "register"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
      error "$clock has no arrival at $name"
    }
    puts [format "CLOCK_SINK %s %s %.2f %.2f %s" $clock $kind $late $early $name]
    incr sinks
  }
}

# MACRO CLOCK PINS
# The clock pin of every macro in the netlist, clocked or not, so that a macro left
# off the tree shows as missing.
set register_pins {}
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $register_pins [get_full_name $pin]]} { lappend found [get_full_name $pin] }
  }
  if {[llength $found] != 1} { error "[get_full_name $cell] has [llength $found] clock pins" }
  puts "CLOCK_MACRO [lindex $found 0]"
}
puts "CLOCK_DONE $corner $sinks"
