# LIBRARIES
# Slow corner. RVT comes first, so it sets the units and gives the registers; the
# macros come last, since their views are in ns and pF.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $files] != 1} { error "expected one $group $vt slow library, found: $files" }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# DQx4 has no scan twin, and the fractional drive strengths crowd the routing.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# RULES
# Registers keep their names and their stored polarity, and none are merged or
# dropped as constant, so that the layout's registers pair with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(THREADS)

# DESIGN
# The RTL's own CONTEXTS holds unless a trial names another.
set parameters {}
if {$::env(CONTEXTS) ne ""} { lappend parameters -parameter CONTEXTS=$::env(CONTEXTS) }
read_rtl -top grayling_mcrs {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The clock gates and root clock muxes are instantiated cells and stay as written,
# also where a gate's enable is constant.
set_dont_touch [get_cells {*u_icg u_core_clk_mux.* u_rx0_clk_mux.* u_rx1_clk_mux.*}]

synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
set out $::env(SYNTH_OUT)
report_results > $out/grayling_mcrs.results.txt
report_cell_usage > $out/grayling_mcrs.cells.txt
report_estimate > $out/grayling_mcrs.estimate.txt
write_netlist $out/grayling_mcrs.v
