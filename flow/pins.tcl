# PIN PLACEMENT
# Every port sits on the south edge, west to east in the order of the neighbouring
# PCS channels and bridge: channel 0 with its clock, channel 1 with its clock, the
# output stream, configuration, then test. Each group is spread over the stretch of
# the edge below its logic, and a bus runs from bit 0 in the west.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [ord::dbu_to_microns [$die xMin]]
set die_width [expr {[ord::dbu_to_microns [$die xMax]] - $die_west}]
set die_south [ord::dbu_to_microns [$die yMin]]

set groups {
  channel0 {0.010 0.150} {rx0_clk rx0_rst_n rx0_data rx0_ctrl rx0_uncorr}
  channel1 {0.170 0.310} {rx1_clk rx1_rst_n rx1_data rx1_ctrl rx1_uncorr}
  stream {0.340 0.780} {core_clk core_rst_n out_valid out_ready out_data out_start out_end out_bytes out_error out_llid}
  configuration {0.800 0.920} {cfg_in_valid cfg_in_ready cfg_in_data cfg_out_valid cfg_out_ready cfg_out_data}
  test {0.935 0.990} {scan_clk scan_mode scan_en scan_in scan_out}
}

# Each port of the design by its base name, with bus bits from index 0 up.
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $bit $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}

# M5 carries the pins; they sit on its vertical tracks.
set layer M5
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set track_origin [ord::dbu_to_microns [lindex [$grid getGridX] 0]]
set track_pitch [expr {[ord::dbu_to_microns [lindex [$grid getGridX] 1]] - $track_origin}]

set placed {}
foreach {group stretch names} $groups {
  set members {}
  foreach base $names {
    if {![dict exists $ports $base]} { error "port $base of group $group is not in the design" }
    foreach entry [lsort -integer -increasing -index 0 [dict get $ports $base]] {
      lappend members [lindex $entry 1]
    }
    dict unset ports $base
  }
  lassign $stretch from to
  set west [expr {$die_west + $from * $die_width}]
  set step [expr {($to - $from) * $die_width / max(1, [llength $members] - 1)}]
  if {$step < 2 * $track_pitch} { error "group $group has $step um between pins" }
  set index 0
  foreach name $members {
    set x [expr {$west + $index * $step}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_south] -force_to_die_boundary
    lappend placed $name
    incr index
  }
  puts [format "pins: %-14s %3d pins from %7.2f um, every %.3f um" $group [llength $members] $west $step]
}
if {[dict size $ports]} { error "ports without a group: [dict keys $ports]" }
