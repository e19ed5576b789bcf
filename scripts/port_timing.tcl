# Worst setup and hold slack of each port group, one corner a session.
# Run with the hand-off constraints of the corner, whose port budgets count from the
# mean clock arrivals of the built trees, written as numbers.
source [file join [file dirname [info script]] read_corner.tcl]

set groups {
  channel_inputs {input {rx0_data* rx0_ctrl* rx0_uncorr rx1_data* rx1_ctrl* rx1_uncorr}}
  resets {input_setup {core_rst_n rx0_rst_n rx1_rst_n}}
  out_ready {input {out_ready}}
  stream_outputs {output {out_valid out_data* out_start out_end out_bytes* out_error out_llid*}}
  configuration_inputs {input {cfg_in_valid cfg_in_data* cfg_out_ready}}
  configuration_outputs {output {cfg_in_ready cfg_out_valid cfg_out_data*}}
}

foreach {group spec} $groups {
  lassign $spec direction patterns
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} { error "$group: no ports" }
  # The resets' hold ends are false paths in the constraints, so only setup is timed.
  set delays [expr {$direction eq "input_setup" ? "max" : "max min"}]
  foreach delay $delays {
    if {$direction ne "output"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} { error "$group: no $delay path" }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "PORT_SLACK %s %s %s %.1f" $corner $group $delay $worst]
  }
}
puts "PORT_DONE $corner"
