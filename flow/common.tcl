# LIBRARIES
# The technology is already loaded, from LEF or from the previous stage's database.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_cells {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28}

# Two corners: slow (SS) for setup and fast (FF) for hold, as sign-off times them.
# RVT comes first in each, so that it gives the registers and clock buffers. The SRAMs
# have a typical view only, which serves both corners.
# A timing view is written with its own corner alone (VIEW_CORNER), because with both
# loaded the fast view takes the slow corner's clock latency.
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [dict filter $corners key $::env(VIEW_CORNER)]
  if {$corners eq ""} { error "no corner named $::env(VIEW_CORNER)" }
}
define_corners {*}[dict keys $corners]
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner process} $corners {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $releases {
      set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
      if {[llength $files] != 1} { error "expected one $group $vt $process library, found: $files" }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro $macro_cells {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# DFFHQx4 has no scan twin, and the fractional drive strengths crowd the routing.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# WIRES
source $platform/setRC.tcl

set_thread_count $::env(THREADS)

# OPTIMIZER SETTINGS
# Settings that only this build's router takes are kept with the tool files. They are
# stored in the design, so the floorplan applies them again once the netlist is linked.
proc apply_optimizer_settings {} {
  if {[info exists ::env(LAYOUT_SETTINGS)]} { uplevel #0 [list source $::env(LAYOUT_SETTINGS)] }
}
if {[[ord::get_db] getChip] ne "NULL"} { apply_optimizer_settings }

# STAGE OUTPUT
# New cells join the supplies before each database is written.
proc save_stage {name} {
  global_connect
  set out $::env(FLOW_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
}
