# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
source flow/common.tcl
read_verilog $::env(NETLIST)
link_design grayling_mcrs
apply_optimizer_settings

# MEASURED AREA
# Flops are counted at the size of their scan twins, which replace them below.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The utilization is the routed layout's, so the netlist's cells are grown by what the
# trees, repair and hold buffers add, and the taps' share of the core is set aside.
# The core is a 2:1 rectangle of whole rows and sites: with 10 sites of 0.054 um for
# each row of 0.27 um, the width is exactly twice the height.
set utilization $::env(CORE_UTILIZATION)
set growth $::env(CORE_GROWTH)
set tap_share $::env(TAP_SHARE)
set core_area [expr {($cell_area * $growth + $macro_area) / ($utilization / 100.0 - $tap_share)}]
set rows [expr {int(ceil(sqrt($core_area / (10 * 0.054 * 0.27))))}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t -rows $rows -sites [expr {10 * $rows}] -core_space $margin
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, grown %.1f um2, macros %.1f um2, %d rows, core %.2f x %.2f um at %.1f%%" \
  $cell_area [expr {$cell_area * $growth}] $macro_area $rows [expr {10 * $rows * 0.054}] [expr {$rows * 0.27}] $utilization]

# Signal routing stops at M7; M8 and M9 carry the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# The swap replaced instances, so the constraints are read only now.
read_sdc constraints/func.sdc

save_stage floorplan
