# Optimizer settings of laypnr, sourced by every layout stage (flow/common.tcl).

# PRICE OF SPEED
# At 640 ps the repairs stopped with room to spare (RSZ-9933 at placement: 16,038 um2
# free, 118.8% of the cells), so a percent of period is priced at AREA_PER_PERIOD percent
# of area, where the default is 1.2.
set_opt_config -area_per_period $::env(AREA_PER_PERIOD)

# EFFORT
set_effort $::env(LAYOUT_EFFORT)
