TOP := grayling_mcrs

include tools/tools.mk
include flow/config.mk
include tools/equiv.mk
include tools/simulate.mk

THREADS ?= 8
# Generated tables name the layout that they were made from.
LAYOUT_NOTE ?= layout of commit $(shell git rev-parse --short HEAD)
CPUS ?= 0-7
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# OUTPUT FOLDERS
DESIGN_JSON := design_fast.json
SYNTH_OUT := build/synth
FLOW_OUT := build/flow
STAMPS := build/stamps
VIEWS_OUT := build/views
CHECKS_OUT := build/checks
SIGNOFF_CONFIG := signoff/$(TOP)_fast.toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

export THREADS PLATFORM_DIR FLOW_OUT SYNTH_OUT CONTEXTS SYNTH_EFFORT RTL_FILES
export AREA_PER_PERIOD LAYOUT_EFFORT CORE_UTILIZATION CORE_GROWTH TAP_SHARE CORE_MARGIN MACRO_CHANNEL MACRO_HALO PLACE_DENSITY SPARE_GROUPS TEST_TREE_MAX_SLEW SETUP_MARGIN CLOCK_VT CTS_MAX_SKEW HOLD_MARGIN SHIFT_HOLD_MARGIN ROUTE_ADJUSTMENT
export NETLIST := $(SYNTH_OUT)/$(TOP).v

.PHONY: ci model all synth floorplan power place cts route eco tune final views picture check-floorplan check-flow early equiv scan-shift reset-x check-gray check-clocks check-slvt check-outline spare-reach check-physical hold-buffers check-views port-timing lookup-slack signoff clean FORCE
all: final

# CONTENT STAMPS
# A step runs again only when the content of its inputs or its settings change, not
# their dates: the stamp holds a hash of both and is rewritten only when that moves.
define stamp
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

# SYNTHESIS
$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/func.sdc,$(SYNTHESIS_VERSION) CONTEXTS=$(CONTEXTS) $(SYNTH_EFFORT)))
$(SYNTH_OUT)/$(TOP).v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(SYNTHESIZE) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(SYNTH_OUT)/$(TOP).results.txt
synth: $(SYNTH_OUT)/$(TOP).v

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own, with a DEF beside it.
define layout_stage
	@mkdir -p $(FLOW_OUT)
	$(LAYOUT_STAGE) flow/$(1).tcl > $(FLOW_OUT)/$(1).log 2>&1 || { grep -E "ERROR|Error" $(FLOW_OUT)/$(1).log | tail -20; exit 1; }
endef

# The DEF is written with the database.
$(FLOW_OUT)/%.def: $(FLOW_OUT)/%.odb ;

FLOORPLAN_SCRIPTS := flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl constraints/func.sdc
$(eval $(call stamp,floorplan,$(NETLIST) $(FLOORPLAN_SCRIPTS),$(LAYOUT_VERSION) $(CORE_UTILIZATION) $(CORE_GROWTH) $(TAP_SHARE) $(CORE_MARGIN) $(MACRO_CHANNEL)))
$(FLOW_OUT)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout_stage,floorplan)
floorplan: $(FLOW_OUT)/floorplan.odb

$(eval $(call stamp,power,$(FLOW_OUT)/floorplan.odb flow/common.tcl flow/power.tcl constraints/func.sdc,$(LAYOUT_VERSION) $(MACRO_HALO)))
$(FLOW_OUT)/power.odb: $(STAMPS)/power.sha
	$(call layout_stage,power)
power: $(FLOW_OUT)/power.odb

PLACE_SCRIPTS := flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/test_buffers.tcl flow/spares.tcl constraints/func.sdc
$(eval $(call stamp,place,$(FLOW_OUT)/power.odb $(PLACE_SCRIPTS),$(LAYOUT_VERSION) $(PLACE_DENSITY) $(MACRO_HALO) $(SPARE_GROUPS) $(TEST_TREE_MAX_SLEW) $(SETUP_MARGIN)))
$(FLOW_OUT)/place.odb: $(STAMPS)/place.sha
	$(call layout_stage,place)
place: $(FLOW_OUT)/place.odb

$(eval $(call stamp,cts,$(FLOW_OUT)/place.odb flow/common.tcl flow/cts.tcl flow/scan_order.tcl flow/scan_clock.tcl constraints/func.sdc,$(LAYOUT_VERSION) $(CLOCK_VT) $(CTS_MAX_SKEW) $(SETUP_MARGIN) $(HOLD_MARGIN)))
$(FLOW_OUT)/cts.odb: $(STAMPS)/cts.sha
	$(call layout_stage,cts)
cts: $(FLOW_OUT)/cts.odb

$(eval $(call stamp,route,$(FLOW_OUT)/cts.odb flow/common.tcl flow/route.tcl constraints/func.sdc,$(LAYOUT_VERSION) $(ROUTE_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN)))
$(FLOW_OUT)/route.odb: $(STAMPS)/route.sha
	$(call layout_stage,route)
route: $(FLOW_OUT)/route.odb

$(eval $(call stamp,eco,$(FLOW_OUT)/route.odb flow/common.tcl flow/eco.tcl constraints/func.sdc constraints/shift.sdc,$(LAYOUT_VERSION) $(ROUTE_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SHIFT_HOLD_MARGIN)))
$(FLOW_OUT)/eco.odb: $(STAMPS)/eco.sha
	$(call layout_stage,eco)
eco: $(FLOW_OUT)/eco.odb

$(eval $(call stamp,tune,$(FLOW_OUT)/eco.odb flow/common.tcl flow/tune.tcl constraints/func.sdc,$(LAYOUT_VERSION)))
$(FLOW_OUT)/threshold_swaps.tsv: $(STAMPS)/tune.sha
	$(call layout_stage,tune)
tune: $(FLOW_OUT)/threshold_swaps.tsv

$(eval $(call stamp,final,$(FLOW_OUT)/eco.odb $(FLOW_OUT)/threshold_swaps.tsv flow/common.tcl flow/final.tcl constraints/func.sdc,$(LAYOUT_VERSION) $(SPARE_GROUPS)))
$(FLOW_OUT)/final.odb: $(STAMPS)/final.sha
	$(call layout_stage,final)

$(eval $(call stamp,gds,$(FLOW_OUT)/final.def flow/gds.py,$(PLATFORM_DIR)))
$(FLOW_OUT)/final.gds: $(STAMPS)/gds.sha
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd design=$(FLOW_OUT)/final.def -rd output=$@ > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
final: $(FLOW_OUT)/final.gds

# HAND-OFF VIEWS
# Timing views are written one corner a session; the abstract comes with the slow one.
# The hand-off constraints are the project's with the mean clock arrivals of each mode and
# corner written as numbers, and the pin table of the integration notes is rewritten.
export VIEWS_OUT
HANDOFF_TIMING := --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc \
  --netlist $(FLOW_OUT)/final.v --spef $(FLOW_OUT)/final.spef --platform $(PLATFORM_DIR) \
  --views $(VIEWS_OUT) --work $(VIEWS_OUT)/handoff_sdc --threads 2 --jobs 4
VIEW_SCRIPTS := flow/common.tcl flow/views.tcl constraints/func.sdc constraints/shift.sdc \
  scripts/handoff_sdc.py scripts/handoff_timing.tcl scripts/read_corner.tcl scripts/pin_table.py
$(eval $(call stamp,views,$(FLOW_OUT)/final.gds $(VIEW_SCRIPTS),$(LAYOUT_VERSION)))
$(VIEWS_OUT)/$(TOP).lef: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS_OUT)
	VIEW_CORNER=slow $(LAYOUT_STAGE) flow/views.tcl > $(VIEWS_OUT)/slow.log 2>&1 || { grep -E "ERROR|Error" $(VIEWS_OUT)/slow.log | tail -20; exit 1; }
	VIEW_CORNER=fast $(LAYOUT_STAGE) flow/views.tcl > $(VIEWS_OUT)/fast.log 2>&1 || { grep -E "ERROR|Error" $(VIEWS_OUT)/fast.log | tail -20; exit 1; }
	$(PINNED) python3 scripts/handoff_sdc.py write $(HANDOFF_TIMING)
	cp $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.v $(FLOW_OUT)/final.spef $(VIEWS_OUT)/
	python3 scripts/pin_table.py --lef $@ --doc doc/integration.rst --layout "the routed $(LAYOUT_NOTE)"
views: $(VIEWS_OUT)/$(TOP).lef

# The hand-off constraints timed against the project's in fresh sessions, each timing
# view against the other corner's (a view that took the other corner's delays fails), the
# LEF's pins against the interface document, the integration notes' pin table against the
# LEF, and a small top that places the abstract and routes each signal pin to the top's
# south edge.
check-views: $(VIEWS_OUT)/$(TOP).lef
	$(PINNED) python3 scripts/handoff_sdc.py check $(HANDOFF_TIMING)
	python3 scripts/view_corners.py --slow $(VIEWS_OUT)/$(TOP)_slow.lib --fast $(VIEWS_OUT)/$(TOP)_fast.lib
	python3 scripts/check_floorplan.py --lef-abstract $(VIEWS_OUT)/$(TOP).lef --interface doc/interface.rst
	python3 scripts/pin_table.py --lef $(VIEWS_OUT)/$(TOP).lef --doc doc/integration.rst --check
	@mkdir -p $(CHECKS_OUT)/chip_trial
	TRIAL_LEF=$(VIEWS_OUT)/$(TOP).lef TRIAL_OUT=$(CHECKS_OUT)/chip_trial $(LAYOUT_STAGE) scripts/chip_trial.tcl > $(CHECKS_OUT)/chip_trial/trial.log 2>&1 || { grep -E "^(blocked|unrouted|open|net) |ERROR|Error" $(CHECKS_OUT)/chip_trial/trial.log | tail -20; exit 1; }
	@grep -E "^chip_trial_|^chip trial passed" $(CHECKS_OUT)/chip_trial/trial.log
	@grep -q "^chip trial passed" $(CHECKS_OUT)/chip_trial/trial.log || { echo "chip trial ended without a verdict"; exit 1; }

# EQUIVALENCE
# The routed netlist against the RTL, in functional mode, with the scan outputs left out.
$(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb ;
equiv: $(FLOW_OUT)/final.v
	$(EQUIVALENCE)

# SCAN SHIFT AND FOUR-STATE SIMULATIONS
# The routed netlist: a shift through every chain, and the control outputs after reset.
SIM_CELLS := $(CHECKS_OUT)/cells.v
SRAM_MODELS := tb/models/sram_activity_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv tb/models/fakeram7_64x28.sv

$(SIM_CELLS): scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py cells --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

scan-shift: $(SIM_CELLS) $(FLOW_OUT)/final.v
	python3 scripts/scan_shift.py prepare --netlist $(FLOW_OUT)/final.v --chains $(FLOW_OUT)/scan_chains.tsv \
	  --sdc constraints/shift.sdc --cells $(SIM_CELLS) --models $(SRAM_MODELS) --spare-groups $(SPARE_GROUPS) \
	  --out $(CHECKS_OUT)/scan_chains.svh
	$(SIMULATE) +incdir+$(CHECKS_OUT) $(SIM_CELLS) $(SRAM_MODELS) $(FLOW_OUT)/final.v tb/scan_shift_tb.sv \
	  --top scan_shift_tb > $(CHECKS_OUT)/scan_shift.log 2>&1 || { status=$$?; grep -v warning $(CHECKS_OUT)/scan_shift.log | tail -20; echo "simulation exit $$status (124 is the time-out)"; exit 1; }
	python3 scripts/scan_shift.py judge --log $(CHECKS_OUT)/scan_shift.log --pass-line "SCAN SHIFT PASS"

reset-x: $(SIM_CELLS) $(FLOW_OUT)/final.v
	$(SIMULATE) $(SIM_CELLS) $(SRAM_MODELS) $(FLOW_OUT)/final.v tb/reset_x_tb.sv \
	  --top reset_x_tb > $(CHECKS_OUT)/reset_x.log 2>&1 || { status=$$?; grep -v warning $(CHECKS_OUT)/reset_x.log | tail -20; echo "simulation exit $$status (124 is the time-out)"; exit 1; }
	python3 scripts/scan_shift.py judge --log $(CHECKS_OUT)/reset_x.log --pass-line "RESET X PASS"

# PORT TIMING
# Worst setup and hold slack of each port group against its budget, with the hand-off
# constraints of each corner, for the integration notes.
port-timing: $(VIEWS_OUT)/$(TOP).lef
	@mkdir -p $(CHECKS_OUT)
	for corner in slow fast; do \
	  CORNER=$$corner NETLIST=$(FLOW_OUT)/final.v SPEF=$(FLOW_OUT)/final.spef SDC=$(VIEWS_OUT)/$(TOP)_func_$$corner.sdc \
	    $(PINNED) sta -no_init -exit -threads 2 scripts/port_timing.tcl > $(CHECKS_OUT)/port_timing_$$corner.log 2>&1 || exit 1; \
	  grep -q "^PORT_DONE $$corner" $(CHECKS_OUT)/port_timing_$$corner.log || { echo "port timing at $$corner ended early"; exit 1; }; \
	  grep "^PORT_SLACK" $(CHECKS_OUT)/port_timing_$$corner.log; \
	done

# LOOKUP PATHS
# Worst func setup slack at the slow corner of each parser's lookup paths.
lookup-slack: $(FLOW_OUT)/final.gds
	@mkdir -p $(CHECKS_OUT)
	CORNER=slow NETLIST=$(FLOW_OUT)/final.v SPEF=$(FLOW_OUT)/final.spef SDC=constraints/func.sdc \
	  $(PINNED) sta -no_init -exit -threads 2 scripts/lookup_slack.tcl > $(CHECKS_OUT)/lookup_slack.log 2>&1 || { tail -5 $(CHECKS_OUT)/lookup_slack.log; exit 1; }
	@grep -q "^LOOKUP_DONE" $(CHECKS_OUT)/lookup_slack.log || { echo "lookup slack ended early"; exit 1; }
	@grep "^LOOKUP_" $(CHECKS_OUT)/lookup_slack.log

# HOLD BUFFERS
# The routed layout's hold buffers by the class of path that they pad.
hold-buffers: $(FLOW_OUT)/final.odb
	@mkdir -p $(CHECKS_OUT)
	HOLD_DB=$(FLOW_OUT)/final.odb $(LAYOUT_STAGE) scripts/hold_buffers.tcl > $(CHECKS_OUT)/hold_buffers.log 2>&1 || { tail -5 $(CHECKS_OUT)/hold_buffers.log; exit 1; }
	@grep -q "^HOLD_DONE" $(CHECKS_OUT)/hold_buffers.log || { echo "hold buffer count ended early"; exit 1; }
	@grep -E "^(HOLD_|SCAN_HOPS)" $(CHECKS_OUT)/hold_buffers.log

# CHECKS AND PICTURE
LEF_DIR := $(PLATFORM_DIR)/lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28,$(LEF_DIR)/$(macro).lef)

PLACED_DEF := $(FLOW_OUT)/place.def
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --chains $(FLOW_OUT)/scan_chains_placed.tsv --lef $(CELL_LEFS)

# The layout picture is drawn by KLayout from the routed DEF.
picture: doc/layout.png
$(eval $(call stamp,picture,$(FLOW_OUT)/final.def flow/picture.py,$(PLATFORM_DIR) $(SPARE_GROUPS)))
doc/layout.png: $(STAMPS)/picture.sha
	klayout -zz -r flow/picture.py -rd platform=$(PLATFORM_DIR) -rd design=$(FLOW_OUT)/final.def -rd output=$@ \
	  -rd expected_macros=14 -rd expected_spare_groups=$(SPARE_GROUPS) > $(FLOW_OUT)/picture.log 2>&1 || { grep -v "^Warning" $(FLOW_OUT)/picture.log | tail -20; exit 1; }

# Slack, router DRC, wires, supplies, macros and constraints of the routed layout.
STAGES := floorplan power place cts route eco tune final
ROUTER_DRC := $(FLOW_OUT)/route_drc.rpt $(FLOW_OUT)/eco_drc.rpt
check-flow: $(FLOW_OUT)/final.gds
	python3 scripts/check_flow.py --log $(FLOW_OUT)/final.log --drc $(ROUTER_DRC) \
	  --stage-logs $(foreach stage,$(STAGES),$(FLOW_OUT)/$(stage).log) --macros 14 \
	  --def $(FLOW_OUT)/final.def --netlist $(NETLIST)

# Constraints and taps of the placed layout, as CI judges them.
early: $(FLOW_OUT)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/place.def

# CONTINUOUS INTEGRATION
# The README's test command: the functional sign-off checks, the full flow to the routed
# database, its equivalence with the RTL, the floorplan and flow checks, and the early
# constraint run.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) final
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) check-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/place.def --out build/signoff/ci_early

# PHYSICAL TARGETS
# Gray buses, clock trees, SLVT share, utilization and outline of the routed layout,
# each corner timed in a session of its own. The Gray-bus table in doc/ is rewritten.
GRAY_TABLE := doc/gray_bus_table.rst
PHYSICAL_TIMING := --netlist $(FLOW_OUT)/final.v --spef $(FLOW_OUT)/final.spef --sdc constraints/func.sdc --platform $(PLATFORM_DIR)
check-gray: $(FLOW_OUT)/final.gds
	$(PINNED) python3 scripts/check_physical.py gray $(PHYSICAL_TIMING) --out $(CHECKS_OUT)/gray --table $(GRAY_TABLE) --layout-note "$(LAYOUT_NOTE)"
check-clocks: $(FLOW_OUT)/final.gds
	$(PINNED) python3 scripts/check_physical.py clocks $(PHYSICAL_TIMING) --shift-sdc constraints/shift.sdc --out $(CHECKS_OUT)/clocks
check-slvt: $(FLOW_OUT)/final.gds
	python3 scripts/check_physical.py slvt --def $(FLOW_OUT)/final.def --lef $(CELL_LEFS)
check-outline: $(FLOW_OUT)/final.gds
	python3 scripts/check_physical.py outline --def $(FLOW_OUT)/final.def --lef $(CELL_LEFS) --spare-groups $(SPARE_GROUPS) --limits $(SIGNOFF_CONFIG)
# Logic cells within reach of each spare group
spare-reach: $(FLOW_OUT)/final.def
	python3 scripts/spare_reach.py --def $(FLOW_OUT)/final.def --lef $(CELL_LEFS) --groups $(SPARE_GROUPS)
check-physical: check-gray check-clocks check-slvt check-outline spare-reach

# SIGN-OFF
# The layout from a clean build to GDS and its views, the project's own checks on it and
# one whole run of the sign-off command, which records its figures. It runs outside CI.
# Every step runs even when one before it fails, and the target fails if any did.
OWN_CHECKS := check-floorplan check-flow equiv scan-shift reset-x check-physical check-views hold-buffers port-timing
SIGNOFF_STEPS := own_checks signoff
signoff:
	$(MAKE) clean
	$(MAKE) final views
	@mkdir -p build/logs
	$(MAKE) -k $(OWN_CHECKS) > build/logs/own_checks.log 2>&1; echo $$? > build/logs/own_checks.status
	signoff run $(SIGNOFF_CONFIG) --record; echo $$? > build/logs/signoff.status
	@for step in $(SIGNOFF_STEPS); do echo "$$step exit $$(cat build/logs/$$step.status)"; done
	@for step in $(SIGNOFF_STEPS); do test "$$(cat build/logs/$$step.status)" = 0 || exit 1; done

model:
	$(MAKE) -C model model

clean:
	rm -rf build/synth build/flow build/stamps
