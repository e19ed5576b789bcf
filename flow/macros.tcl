# MACRO PLACEMENT
# The north edge holds one row, 84 um deep: the deskew macros at the west end,
# then the reassembly banks in facing pairs that share a pin channel. Every macro in
# the row is flipped so that its pins and clock pin face the channel and the core
# below. The descriptor macros stand on the east edge, near the output engine.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# Sites are 0.054 um wide. place_macro then moves each macro by up to half a track
# so that its pins sit on the M4 tracks, so a macro meant to be flush with the north
# edge is asked for one track lower.
proc on_site {x} {
  set west [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  expr {$west + ceil(($x - $west) / 0.054 - 1e-6) * 0.054}
}
set track 0.048

# Macros that stand back to back abut exactly: a gap of a few nanometres between their
# obstructions breaks the M4 spacing rule. Stacked macros keep ten tracks apart, so
# that a wire can reach a pin at the edge next to the other macro.
set stack_gap [expr {10 * $track}]

proc channel_of {name} {
  if {![regexp {u_deskew([01])} $name -> channel]} { error "no deskew channel in $name" }
  return $channel
}

set channel_width $::env(MACRO_CHANNEL)

# DESKEW COLUMNS
# The 256x64 pair stands at the west edge with its pins turned east (R180), the
# 256x34 pair faces it across one channel (MX). Channel 0 is below channel 1.
lassign [macro_size fakeram_256x64] data_width data_height
lassign [macro_size fakeram7_256x34] tag_width tag_height
set row_south [expr {$core_north - 2 * $data_height - $stack_gap - $track}]
set tag_west [on_site [expr {$core_west + $data_width + $channel_width}]]

foreach name [macros_of fakeram_256x64] {
  set y [expr {$row_south + [channel_of $name] * ($data_height + $stack_gap)}]
  place_macro -macro_name $name -location [list $core_west $y] -orientation R180
}
foreach name [macros_of fakeram7_256x34] {
  set y [expr {$row_south + [channel_of $name] * ($tag_height + $stack_gap)}]
  place_macro -macro_name $name -location [list $tag_west $y] -orientation MX
}

# REASSEMBLY BANKS
# Banks 0 and 1, 2 and 3 and so on face each other; the backs of neighbouring pairs abut.
lassign [macro_size fakeram_256x128] bank_width bank_height
set x [expr {$tag_west + $tag_width}]
set bank_south [expr {$core_north - $bank_height - $track}]
set index 0
foreach name [macros_of fakeram_256x128] {
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $bank_south] -orientation R180
    set x [on_site [expr {$x + $bank_width + $channel_width}]]
  } else {
    place_macro -macro_name $name -location [list $x $bank_south] -orientation MX
    set x [expr {$x + $bank_width}]
  }
  incr index
}
set row_east $x

# DESCRIPTOR MACROS
# Stacked on the east edge with their pins to the west, a third of the way up.
lassign [macro_size fakeram7_64x28] descriptor_width descriptor_height
set descriptor_south [expr {$core_south + ($core_north - $core_south) / 3.0}]
foreach name [macros_of fakeram7_64x28] {
  set x [expr {[on_site [expr {$core_east - $descriptor_width}]] - 0.054}]
  place_macro -macro_name $name -location [list $x $descriptor_south] -orientation R0
  set descriptor_south [expr {$descriptor_south + $descriptor_height + $stack_gap}]
}

# PLACED MACROS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro %-40s %-16s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts [format "macro row ends at %.3f um of a core %.3f um wide" [expr {$row_east - $core_west}] [expr {$core_east - $core_west}]]
