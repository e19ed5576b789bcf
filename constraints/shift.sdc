# Times in ps, capacitances in fF.

# CLOCKS
# The root clock muxes hand every tree to scan_clk, so it is the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx0_clk rx1_clk scan_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODE
# Shift mode: the root clock muxes pass scan_clk, synchronized resets are held off and SRAMs are idle.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes SI. The flops' scan enables hang below one root
# buffer, whose input is held at 1. The port stays free, because a clock gate whose SE
# is held constant passes no rising edge in the timer, which would leave every gated
# flop unclocked. The gates' SE pins are timed from scan_en instead.
set_case_analysis 1 [get_pins scan_en_flop_root/A]
# The tester holds every reset released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n rx0_rst_n rx1_rst_n}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx0_clk rx1_clk}]
set_load 3 [all_outputs]

# TESTER
# The tester drives and strobes every port 2 ns from scan_clk at the mean register clock.
source /opt/signoff/sdc.tcl
set tester_edge [at_mean_arrival scan_clk]
set_input_delay {*}$tester_edge -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$tester_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester_edge -max 2000 [all_outputs]
set_output_delay {*}$tester_edge -min 0 [all_outputs]

# UNTIMED ENDPOINTS
# As in functional mode: the descriptor RAMs' top two read bits drive nothing, and the
# spare flops' outputs are free. Inputs whose arcs the mode's constants disable (the
# root muxes' functional inputs, gates behind scan_mode) are not listed.
set untimed_endpoints {
  u_descriptors.u_ram0.u_macro/rd_out[26] u_descriptors.u_ram0.u_macro/rd_out[27]
  u_descriptors.u_ram1.u_macro/rd_out[26] u_descriptors.u_ram1.u_macro/rd_out[27]
  spare_*_flop0/QN
}

# The hold-only false paths below end on flops that nothing in shift reads. The scan
# shift simulation of the routed netlist asserts it: every chain flop loads its scan
# input in every shift cycle, with these ends forced to X, and no synchronizer flop
# named here drives a scan input, scan_en or scan_out (make scan-shift).

# ELASTIC BUFFER 0 IN SHIFT
# The first stages of the synchronizers are off the chains, and nothing that shifts
# reads what they capture. Their inputs are direct hops from the write side, which the
# scan clock reaches within the core tree's window but not at the same time, so a hold
# repair would put buffers on the functional crossing.
set_false_path -hold -from [get_cells u_eb0.wr_gray_q*] -to [get_cells u_eb0.u_wr_gray_sync.stage*]
set_false_path -hold -from [get_cells u_eb0.rx_running_q*] -to [get_cells u_eb0.u_rx_state_sync.stage*]
set_false_path -hold -from [get_cells u_eb0.slipped_q*] -to [get_cells u_eb0.u_slipped_sync.stage*]

# ELASTIC BUFFER 1 IN SHIFT
# The first stages of the synchronizers are off the chains, and nothing that shifts
# reads what they capture. Their inputs are direct hops from the write side, which the
# scan clock reaches within the core tree's window but not at the same time, so a hold
# repair would put buffers on the functional crossing.
set_false_path -hold -from [get_cells u_eb1.wr_gray_q*] -to [get_cells u_eb1.u_wr_gray_sync.stage*]
set_false_path -hold -from [get_cells u_eb1.rx_running_q*] -to [get_cells u_eb1.u_rx_state_sync.stage*]
set_false_path -hold -from [get_cells u_eb1.slipped_q*] -to [get_cells u_eb1.u_slipped_sync.stage*]
