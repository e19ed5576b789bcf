# Layout settings, by stage of the flow.

# SYNTHESIS
# The context count is the RTL's default; a trial may name another (make CONTEXTS=64).
CONTEXTS ?=
SYNTH_EFFORT ?= medium

# FLOORPLAN
# Core from the measured cell and macro area at this routed utilization, 2:1, in whole
# rows and sites. Cells grow by CORE_GROWTH from the scan netlist to the routed layout,
# and taps take TAP_SHARE of the core, both measured on the routed layout (see the
# specification, section Die). Release 2.0's figures come from its first routed layout
# at the frozen RTL. Release 2.2's repairs add 64 flops, which at 61.5% round up to 557
# rows and a die above the goal, so the target is 61.6%, which keeps 556 rows.
CORE_UTILIZATION ?= 61.6
CORE_GROWTH ?= 1.091
TAP_SHARE ?= 0.0039
CORE_MARGIN ?= 2.16
# Pin channel between facing macros, and the rows' halo around every macro.
MACRO_CHANNEL ?= 14
MACRO_HALO ?= 1.08

# OPTIMIZER
# Percent of cell area that one percent of period is worth, and the optimizer's effort.
AREA_PER_PERIOD ?= 10
LAYOUT_EFFORT ?= high

# PLACEMENT
PLACE_DENSITY ?= 0.65
SETUP_MARGIN ?= 0
# Spare groups for metal-only ECOs take about 1% of the routed logic cells. At the
# 75,000 routed cells planned that is 750 cells, or 68 groups of 11 (two NAND2, two
# NOR2, two inverters, a buffer, an AO22, a scan flop and two tie cells).
SPARE_GROUPS ?= 68
# Highest slew on the test-control trees at the slow corner after placement, well
# inside the 320 ps that sign-off allows, since routing adds to it.
TEST_TREE_MAX_SLEW ?= 200

# CLOCK TREES
# Threshold voltage of the cells that carry the clocks (specification, section Clock trees).
CLOCK_VT ?= SL
CTS_MAX_SKEW ?= 50
HOLD_MARGIN ?= 5
SHIFT_HOLD_MARGIN ?= 15

# ROUTING
ROUTE_ADJUSTMENT ?= 0.25
