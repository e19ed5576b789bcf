# DESIGN
read_db $::env(FLOW_OUT)/floorplan.odb
source flow/common.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# TAPS
# Rows keep a halo from every macro for its pin access. The pin channels are wide
# enough that their rows still get taps.
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, straps on M5, M6 and M7, and the mesh on M8
# and M9, whose straps are the block's supply pins. M7 and M8 have half the pitch of M9,
# so every point has an M7 and an M8 pair within about 4 um, the descriptor macros on
# the east edge included. The M6 pitch stays under the 6 um height of the descriptor
# macros, so a VDD and a VSS strap cross each of them.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.184 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 8.64 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 17.28 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the kit's spacing rules from M6 up, so their cuts get a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs bring their supplies as M4 bars across the whole macro; M5 straps over
# each macro pick them up and join the core grid's M6. The grid's halo is narrower
# than the rows' so that the core straps still reach the last rail beside a macro.
set grid_halo [expr {$halo / 2}]
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x34} -voltage_domains Core -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# DESCRIPTOR SRAM GRID
# A 64x28 macro draws 0.5 mW on 88 um2 in the IR analysis.
# With only one core M6 strap of each supply across it, its M4 bars would reach the
# nearest M7 at its east end alone. These macros get M6 straps of their own at a
# quarter of the core pitch, which join the core M7 straps that cross them.
define_pdn_grid -name descriptor_srams -macro -cells {fakeram7_64x28} -voltage_domains Core -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid descriptor_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid descriptor_srams -layer M6 -width 0.16 -spacing 0.096 -pitch 1.296 -offset 0.3
add_pdn_connect -grid descriptor_srams -layers {M4 M5}
add_pdn_connect -grid descriptor_srams -layers {M5 M6}
add_pdn_connect -grid descriptor_srams -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage power
