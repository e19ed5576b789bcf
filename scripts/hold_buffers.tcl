# Hold buffers of a layout database by the path class that they pad.
set database $::env(HOLD_DB)
if {![file readable $database]} { error "cannot read $database" }
read_db $database
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# LOADS AND ROOT
# A string of hold buffers ends at the pins that it feeds; its root is the pin or port
# that drives the first buffer.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list pin [[$inst getMaster] getName] [[$iterm getMTerm] getName] $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName] "" ""] }
  }
  return $loads
}

proc root_of {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[is_hold $driver]} { return [root_of $driver] }
      return [list pin [[$driver getMaster] getName] [[$iterm getMTerm] getName] $driver]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] "" ""] }
  }
  error "hold buffer [$inst getName] has no driver"
}

proc clock_net {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return "" }
  set net [$pin getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# CLASSES
# An SRAM pin or a port anywhere on the string decides its class; a string that feeds
# scan inputs alone pads scan hops; everything else is a functional path.
set classes {scan_hop 0 sram_input 0 port 0 functional 0}
set areas {scan_hop 0.0 sram_input 0.0 port 0.0 functional 0.0}
set hops_same_leaf 0
set hops_other_leaf 0
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffers
  set loads [loads_of [[$inst findITerm Y] getNet]]
  set root [root_of $inst]
  set kinds {}
  foreach load $loads {
    lassign $load type master mterm sink
    if {$type eq "port"} {
      lappend kinds port
    } elseif {[string match fakeram* $master]} {
      lappend kinds sram_input
    } elseif {[string match SDFH* $master] && $mterm eq "SI"} {
      lappend kinds scan_hop
    } else {
      lappend kinds functional
    }
  }
  if {[lindex $root 0] eq "port"} { lappend kinds port }
  if {[string match fakeram* [lindex $root 1]]} { lappend kinds sram_input }
  if {"sram_input" in $kinds} {
    set class sram_input
  } elseif {"port" in $kinds} {
    set class port
  } elseif {[llength $kinds] && [lsort -unique $kinds] eq "scan_hop"} {
    set class scan_hop
    set launch [clock_net [lindex $root 3]]
    set capture [clock_net [lindex [lindex $loads 0] 3]]
    if {$launch ne "" && $launch eq $capture} { incr hops_same_leaf } else { incr hops_other_leaf }
  } else {
    set class functional
  }
  dict incr classes $class
  dict set areas $class [expr {[dict get $areas $class] + [area_of $inst]}]
}

# SCAN HOPS
# Every hop of every chain, and the share whose two flops hang on one clock net.
set hops 0
set same_leaf 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  while {[is_hold $driver]} {
    set upstream [root_of $driver]
    set driver [lindex $upstream 3]
    if {$driver eq ""} break
  }
  if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
  incr hops
  if {[clock_net $driver] eq [clock_net $inst]} { incr same_leaf }
}

dict for {class count} $classes {
  puts [format "HOLD_CLASS %s %d %.1f" $class $count [dict get $areas $class]]
}
puts "HOLD_SCAN_LEAVES $hops_same_leaf $hops_other_leaf"
puts "SCAN_HOPS $hops $same_leaf"
puts "HOLD_DONE $buffers"
