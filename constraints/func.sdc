# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name core_clk -period 640 [get_ports core_clk]
create_clock -name rx0_clk -period 2559.7 [get_ports rx0_clk]
create_clock -name rx1_clk -period 2559.7 [get_ports rx1_clk]

foreach {clock period} {core_clk 640 rx0_clk 2559.7 rx1_clk 2559.7} {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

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
# Functional mode: the root clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx0_rst_n rx0_data* rx0_ctrl* rx0_uncorr}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx1_rst_n rx1_data* rx1_ctrl* rx1_uncorr}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n out_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_mode scan_en scan_in*}]
set_load 3 [all_outputs]

# Budgets other than the channel inputs count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set rx0_edge [at_mean_arrival rx0_clk]
set rx1_edge [at_mean_arrival rx1_clk]

# CHANNEL 0
# Quanta are valid from 250 ps to 1150 ps after rx0_clk at the pin, so they are timed against the pin.
set_input_delay -clock rx0_clk -max 1150 [get_ports {rx0_data* rx0_ctrl* rx0_uncorr}]
set_input_delay -clock rx0_clk -min 250 [get_ports {rx0_data* rx0_ctrl* rx0_uncorr}]
# rx0_rst_n is asserted at any time and released through its reset synchronizer, so it
# has no cycle relation to rx0_clk; the bound only keeps its flight time short.
set_max_delay 500 -ignore_clock_latency -from [get_ports rx0_rst_n]
# A reset released through a synchronizer has no hold relation to rx0_clk.
set_false_path -hold -from [get_ports rx0_rst_n]

# CHANNEL 1
set_input_delay -clock rx1_clk -max 1150 [get_ports {rx1_data* rx1_ctrl* rx1_uncorr}]
set_input_delay -clock rx1_clk -min 250 [get_ports {rx1_data* rx1_ctrl* rx1_uncorr}]
# rx1_rst_n is asserted at any time and released through its reset synchronizer, so it
# has no cycle relation to rx1_clk; the bound only keeps its flight time short.
set_max_delay 500 -ignore_clock_latency -from [get_ports rx1_rst_n]
# A reset released through a synchronizer has no hold relation to rx1_clk.
set_false_path -hold -from [get_ports rx1_rst_n]

# OUTPUT STREAM
# core_rst_n is asserted at any time and released through its reset synchronizer, so it
# has no cycle relation to core_clk; the bound only keeps its flight time short.
set_max_delay 500 -ignore_clock_latency -from [get_ports core_rst_n]
# A reset released through a synchronizer has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$core_edge -max 320 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
set_output_delay {*}$core_edge -max 320 [get_ports {out_valid out_data* out_start out_end out_bytes* out_error out_llid*}]
set_output_delay {*}$core_edge -min 0 [get_ports {out_valid out_data* out_start out_end out_bytes* out_error out_llid*}]

# CONFIGURATION
set_input_delay {*}$core_edge -max 300 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_output_delay {*}$core_edge -max 300 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]

# TEST PORTS
# Chains 0 to 5 are in the core domain, chain 6 in rx0_clk's and chain 7 in rx1_clk's.
set_input_delay {*}$core_edge -max 300 [get_ports {scan_clk scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_clk scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_edge -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$rx0_edge -max 300 [get_ports {scan_in[6]}]
set_input_delay {*}$rx0_edge -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$rx0_edge -max 300 [get_ports {scan_out[6]}]
set_output_delay {*}$rx0_edge -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$rx1_edge -max 300 [get_ports {scan_in[7]}]
set_input_delay {*}$rx1_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$rx1_edge -max 300 [get_ports {scan_out[7]}]
set_output_delay {*}$rx1_edge -min 0 [get_ports {scan_out[7]}]

# CROSSINGS OF ELASTIC BUFFER 0
# The write pointer is Gray coded and only one bit moves per write, so its
# synchronizer needs a bound on flight time and bit spread, not a cycle relation.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb0.wr_gray_q*] -to [get_cells u_eb0.u_wr_gray_sync.stage*]
# The first synchronizer stage may go metastable, so hold against rx0_clk means nothing.
set_false_path -hold -from [get_cells u_eb0.wr_gray_q*] -to [get_cells u_eb0.u_wr_gray_sync.stage*]

# The read pointer is Gray coded too and crosses back into rx0_clk under the same bound.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb0.rd_gray_q*] -to [get_cells u_eb0.u_rd_gray_sync.stage*]
# The first synchronizer stage may go metastable, so hold against core_clk means nothing.
set_false_path -hold -from [get_cells u_eb0.rd_gray_q*] -to [get_cells u_eb0.u_rd_gray_sync.stage*]

# An entry is read only once the synchronized write pointer has passed it, two or more
# core cycles after it was written, so a flight time under one core period is enough.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb0.entry_q*] -to [get_clocks core_clk]
# An entry holds still while the core side reads it, so there is no hold relation.
set_false_path -hold -from [get_cells u_eb0.entry_q*] -to [get_clocks core_clk]

# The write side's running flag is a level, taken into the core domain by a three-stage synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb0.rx_running_q*] -to [get_cells u_eb0.u_rx_state_sync.stage*]
# A synchronized level has no hold relation to its source clock.
set_false_path -hold -from [get_cells u_eb0.rx_running_q*] -to [get_cells u_eb0.u_rx_state_sync.stage*]

# The slip flag is a sticky level, taken into the core domain by a three-stage synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb0.slipped_q*] -to [get_cells u_eb0.u_slipped_sync.stage*]
# A synchronized level has no hold relation to its source clock.
set_false_path -hold -from [get_cells u_eb0.slipped_q*] -to [get_cells u_eb0.u_slipped_sync.stage*]

# The core side's ready flag is a level, taken into rx0_clk's domain by a two-stage synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb0.core_ready_q*] -to [get_cells u_eb0.u_core_state_sync.stage*]
# A synchronized level has no hold relation to its source clock.
set_false_path -hold -from [get_cells u_eb0.core_ready_q*] -to [get_cells u_eb0.u_core_state_sync.stage*]

# CROSSINGS OF ELASTIC BUFFER 1
# The write pointer is Gray coded and only one bit moves per write, so its
# synchronizer needs a bound on flight time and bit spread, not a cycle relation.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb1.wr_gray_q*] -to [get_cells u_eb1.u_wr_gray_sync.stage*]
# The first synchronizer stage may go metastable, so hold against rx1_clk means nothing.
set_false_path -hold -from [get_cells u_eb1.wr_gray_q*] -to [get_cells u_eb1.u_wr_gray_sync.stage*]

# The read pointer is Gray coded too and crosses back into rx1_clk under the same bound.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb1.rd_gray_q*] -to [get_cells u_eb1.u_rd_gray_sync.stage*]
# The first synchronizer stage may go metastable, so hold against core_clk means nothing.
set_false_path -hold -from [get_cells u_eb1.rd_gray_q*] -to [get_cells u_eb1.u_rd_gray_sync.stage*]

# An entry is read only once the synchronized write pointer has passed it, two or more
# core cycles after it was written, so a flight time under one core period is enough.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb1.entry_q*] -to [get_clocks core_clk]
# An entry holds still while the core side reads it, so there is no hold relation.
set_false_path -hold -from [get_cells u_eb1.entry_q*] -to [get_clocks core_clk]

# The write side's running flag is a level, taken into the core domain by a three-stage synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb1.rx_running_q*] -to [get_cells u_eb1.u_rx_state_sync.stage*]
# A synchronized level has no hold relation to its source clock.
set_false_path -hold -from [get_cells u_eb1.rx_running_q*] -to [get_cells u_eb1.u_rx_state_sync.stage*]

# The slip flag is a sticky level, taken into the core domain by a three-stage synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb1.slipped_q*] -to [get_cells u_eb1.u_slipped_sync.stage*]
# A synchronized level has no hold relation to its source clock.
set_false_path -hold -from [get_cells u_eb1.slipped_q*] -to [get_cells u_eb1.u_slipped_sync.stage*]

# The core side's ready flag is a level, taken into rx1_clk's domain by a two-stage synchronizer.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_eb1.core_ready_q*] -to [get_cells u_eb1.u_core_state_sync.stage*]
# A synchronized level has no hold relation to its source clock.
set_false_path -hold -from [get_cells u_eb1.core_ready_q*] -to [get_cells u_eb1.u_core_state_sync.stage*]

# UNTIMED ENDPOINTS
# The descriptor RAMs are 28 bits wide and a descriptor takes 26, so their top two read
# bits drive nothing. The spare flops' outputs are free until an ECO uses them. The
# hand-off check fails on any other unconstrained endpoint, but for inputs whose arcs
# the mode's constants disable (the root muxes' scan inputs here).
set untimed_endpoints {
  u_descriptors.u_ram0.u_macro/rd_out[26] u_descriptors.u_ram0.u_macro/rd_out[27]
  u_descriptors.u_ram1.u_macro/rd_out[26] u_descriptors.u_ram1.u_macro/rd_out[27]
  spare_*_flop0/QN
}
