source [file join [file dirname [info script]] read_corner.tcl]

# CLOCK NETS
# A clock net without parasitics would time as ideal wire, so it stops the report.
dict for {name _} $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "cannot find $name of the annotation report" }
  if {[llength [get_property $pin clocks]]} { error "clock net of $name has no parasitics" }
}

# CLOCK SINKS
# Every register and macro clock pin of each functional clock, with the rising edge's
# late and early arrival from the clock port. Clock gates are nodes of the tree, not sinks.
set sinks 0
foreach clock {core_clk rx0_clk rx1_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} { error "$clock reaches no register or macro" }

  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    # The timer reads no LEF here, so a macro is known by its library cell.
    set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "macro" : "register"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "$clock has no arrival at $name"
    }
    set annotated [expr {[dict exists $partial $name] ? "partial" : "full"}]
    puts [format "CLOCK_SINK %s %s %.2f %.2f %s %s" $clock $kind $late $early $annotated $name]
    incr sinks
  }
}
puts "CLOCK_DONE $corner $sinks"
