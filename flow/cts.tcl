# DESIGN
read_db $::env(FLOW_OUT)/place.odb
source flow/common.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# The platform's clock wire value is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5

# CLOCK CELLS
# The cells that carry a clock from its port to the registers use one threshold
# voltage (CLOCK_VT): the tree's buffers, the SRAM clock buffers, the scan clock trunk
# and the root clock muxes, which the RTL instantiates in the base threshold and this
# stage swaps to the clock threshold, same function and footprint (specification,
# section Clock trees). The scan clock's delay chains to the rx muxes are there for
# their delay and stay in the base threshold.
set clock_vt $::env(CLOCK_VT)
proc clock_cell {name} { return ${name}_ASAP7_75t_$::clock_vt }
foreach mux {u_core_clk_mux.u_mux u_rx0_clk_mux.u_mux u_rx1_clk_mux.u_mux} {
  set inst [$block findInst $mux]
  set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_$clock_vt]]
  if {$master eq "NULL"} { error "no $clock_vt twin of [[$inst getMaster] getName]" }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the
# registers. Their clock pins leave the net while the trees are built. Each then gets
# a leaf buffer of its own beside its pin, driven by the same net as the nearest leaf
# of the core tree, so that it is clocked with the flops without loading that leaf.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

# CORE ROOT
# The core mux stands half way between core_clk and scan_clk on the south edge, so
# that neither clock's way to the core tree is long. The tree is built from there.
set core_mux [$block findInst u_core_clk_mux.u_mux]
set pin_x {}
foreach port {core_clk scan_clk} {
  set box [[$block findBTerm $port] getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set mux_location [$core_mux getLocation]
$core_mux setLocation [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] [lindex $mux_location 1]
detailed_placement
puts "core clock mux moved to [ord::dbu_to_microns [lindex [$core_mux getLocation] 0]] um"

# TREES
# One tree from each root clock mux. Skew and insertion are held under 60 ps and
# 380 ps per domain, the skew limit with 10 ps to spare for routing.
clock_tree_synthesis -root_buf [clock_cell BUFx12f] -buf_list [lmap cell {BUFx4 BUFx6f BUFx8 BUFx12f} { clock_cell $cell }] \
  -sink_clustering_size 24 -max_skew $::env(CTS_MAX_SKEW)

proc register_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFH|DFFASRH)} [[[$iterm getInst] getMaster] getName]]}
}

# Nets below a root that drive register clock pins, found through the tree's buffers.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[register_clock_pin $iterm]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "net [$net getName] has no driver"
}

# An SRAM clock pin loads its buffer with 25 fF, as much as a leaf's 24 flops and
# their wire, so its buffer is the tree's strongest, and the pin is clocked with them.
set sram_leaf [[ord::get_db] findMaster [clock_cell BUFx12f]]
dict for {name root} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [leaf_nets $root] {
    lassign [driver_place $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] }
  }
  set buffer_name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set buffer [odb::dbInst_create $block $sram_leaf $buffer_name]
  set net [odb::dbNet_create $block "clk_sram_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $net setSigType CLOCK
  # Outside the macro, on the side of its pin edge, for the legalizer to settle.
  set macro_box [[$block findInst $name] getBBox]
  set step [ord::microns_to_dbu 1.5]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} { set step [expr {-$step}] }
  $buffer setLocation [expr {$x + $step}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "sram clock: %s beside the leaf on %s, %.1f um away" $name [$parent getName] [ord::dbu_to_microns $best_distance]]
}

source flow/scan_order.tcl
source flow/scan_clock.tcl

# The built trees, from the clock ports to the register pins, are set dont_touch, so
# that no later repair changes them; the flow check fails on any cell that a repair
# puts on them.
set clock_cells {}
set clock_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf_|clkload|scan_clk_)} $name]} continue
  lappend clock_cells $name
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} { lappend clock_nets [$net getName] }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[regexp {^u_(core|rx0|rx1)_clk_mux\.u_mux$} [$inst getName]]} {
    lappend clock_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach port {core_clk rx0_clk rx1_clk scan_clk} {
  lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
puts "clock trees: [llength $clock_cells] buffers and [llength $clock_nets] nets dont_touch"

# TIMING AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_OUT)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout capacitance slew} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full -digits 1 > $reports/cts_hold_paths.txt
report_design_area

# SPARE FLOP CLOCKS
# Every spare flop made at placement must hang on the core tree: its clock pin is
# traced up through the tree's buffers to the root clock mux.
set core_root [[[$block findInst u_core_clk_mux.u_mux] findITerm Y] getNet]
set listing [open $::env(FLOW_OUT)/spares_placed.tsv]
gets $listing
set spare_flops 0
while {[gets $listing line] >= 0} {
  lassign [split $line \t] group name master
  if {![string match SDFH* $master]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare flop $name is missing" }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && $net ne $core_root} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { set net NULL; break }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} { error "spare flop $name is not clocked from the core tree" }
  incr spare_flops
}
close $listing
if {$spare_flops == 0} { error "no spare flops in $::env(FLOW_OUT)/spares_placed.tsv" }
puts "spare flops on the core tree: $spare_flops"

save_stage cts
