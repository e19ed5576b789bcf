# Slack at the connection points of the REVISION register, in ps: the request address
# register's outputs, the found flag, the low basic value bits, and the commit stage's
# status and response data endpoints, these from registers only.
source scripts/read_corner.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

proc worst {kind args} {
  set paths [find_timing_paths {*}$args -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} { return [list none - -] }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![finite $slack]} { return [list none - -] }
  return [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_point {label pin_name} {
  global corner mode
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { error "no pin $pin_name" }
  foreach kind {max min} {
    if {[get_property $pin direction] eq "output"} {
      lassign [worst $kind -through $pin] slack start end
    } else {
      lassign [worst $kind -from [all_registers] -to $pin] slack start end
    }
    puts [format "REVISION_SLACK %s %s %s %s %s %s %s %s" $mode $corner $label $kind $pin_name $slack $start $end]
  }
}

# REGISTER OUTPUTS
for {set bit 0} {$bit < 16} {incr bit} {
  set cell [get_cells "u_registers.request_address_q\\\[$bit\\\]*"]
  report_point address [get_full_name $cell]/QN
}
report_point found [get_full_name [get_cells u_registers.lookup_found_q*]]/QN
for {set bit 0} {$bit < 10} {incr bit} {
  set cell [get_cells "u_registers.lookup_basic_q\\\[$bit\\\]*"]
  report_point basic [get_full_name $cell]/QN
}

# COMMIT ENDPOINTS
foreach bit {24 25} {
  set cell [get_cells "u_registers.out_data_q\\\[$bit\\\]*"]
  report_point status [get_full_name $cell]/D
}
for {set bit 0} {$bit < 10} {incr bit} {
  set cell [get_cells "u_registers.response_data_q\\\[$bit\\\]*"]
  report_point response [get_full_name $cell]/D
}
puts "REVISION_DONE $mode $corner"
