# LIBRARIES
# One corner a session: with both loaded, clock latencies of the two corners mix.
# The files are those that the flow reads for the corner.
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} { error "no corner named $corner" }
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    if {[llength $files] != 1} { error "expected one $group $vt $process library, found: $files" }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
foreach input {NETLIST SPEF SDC} {
  if {![file readable $::env($input)]} { error "cannot read $::env($input)" }
}
read_verilog $::env(NETLIST)
link_design grayling_mcrs
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# Drivers without parasitics, and the loads that a partial net leaves out, by name.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    puts "PARASITICS unannotated_drivers $count"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    puts "PARASITICS partial_drivers $count"
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict set partial $name 1
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "unannotated"} { dict set unannotated $name 1 }
  } elseif {[string trim $line] ne ""} {
    error "unexpected line in the annotation report: $line"
  }
}

# REPORT HELPERS
# The timer gives an arrival of INF where no edge reaches a pin.
proc finite {value} {
  expr {[string is double -strict $value] && $value > -1e30 && $value < 1e30}
}

# A clock net without parasitics, or with a load left out, would time as ideal wire and
# move every arrival behind it, so a report that reads clock arrivals stops on one.
proc require_clock_parasitics {unannotated partial} {
  foreach name [concat [dict keys $unannotated] [dict keys $partial]] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set clocked [llength [get_property $pin clocks]]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set clocked 0
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          if {[get_full_name $source] eq $name} { set clocked 1 }
        }
      }
    } else {
      error "cannot find $name of the annotation report"
    }
    if {$clocked} { error "clock net at $name has no parasitics" }
  }
}
