EQUIV_OUT ?= build/equiv
EQUIV_NETLIST ?= $(FLOW_OUT)/final.v
EQUIV_WALL ?= 900
EQUIV_MEMORY ?= 8

# LIBRARIES
# The slow-corner views that synthesis reads, one per group and threshold, then the macros.
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28,$(EQUIV_LIB_DIR)/$(macro).lib)

# REFERENCE
# The RTL ties scan_out low and the netlist drives it from the chains, so it is left out of both.
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_PARAMETERS = $(if $(CONTEXTS),-G CONTEXTS=$(CONTEXTS))
EQUIV_REFERENCE = $(PINNED) gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_PARAMETERS) \
  --remove-port $(EQUIV_SCAN_OUTPUTS) --findings $(EQUIV_OUT)/in/findings.txt --threads $(THREADS) \
  -o $(EQUIV_OUT)/in/reference.v $(RTL_FILES)

# SYNTHESIS STAGES
# Without the inner stages of synthesis the checker pairs no registers. They come from a second
# run of the flow's own script with -stages added, which leaves the flow's netlist and stamps alone.
EQUIV_STAGES = SYNTH_OUT=$(EQUIV_OUT)/synth $(PINNED) gatesyn \
  -e 'rename synthesize synthesize_flow' \
  'proc synthesize {args} { synthesize_flow {*}$$args -stages $(EQUIV_OUT)/in/stages }' \
  'source tools/synth.tcl'

# JOB AND CHECK
EQUIV_JOB = python3 tools/equiv_job.py write --design $(DESIGN_JSON) --netlist $(EQUIV_NETLIST) \
  --folder $(EQUIV_OUT) --libs $(EQUIV_LIBS) --remove-port $(EQUIV_SCAN_OUTPUTS) \
  --constant scan_en=0 scan_mode=0 --spare-groups $(SPARE_GROUPS) --threads $(THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY) \
  $(if $(EQUIV_USED_FLOPS),--used-flops $(EQUIV_USED_FLOPS) --synth $(SYNTH_OUT)/$(TOP).v)

# The checker refuses a path through a symbolic link, and build/ may be one.
EQUIV_CHECK = cd "$$(realpath $(EQUIV_OUT))" && \
  { timeout -k 30 $$(($(EQUIV_WALL) + 120)) $(PINNED) eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.status; }

EQUIV_VERDICT = python3 tools/equiv_job.py verdict --folder $(EQUIV_OUT) --wall $(EQUIV_WALL)

# RECIPE
define EQUIVALENCE
@for tool in gatesyn eqcheck timeout; do command -v $$tool > /dev/null || { echo "equivalence: $$tool is not installed"; exit 1; }; done
@test $(words $(EQUIV_CELL_LIBS)) -eq 15 || { echo "equivalence: expected 15 cell libraries in $(EQUIV_LIB_DIR), found $(words $(EQUIV_CELL_LIBS))"; exit 1; }
@test -s $(EQUIV_NETLIST) || { echo "equivalence: no netlist at $(EQUIV_NETLIST)"; exit 1; }
rm -rf $(EQUIV_OUT)
@mkdir -p $(EQUIV_OUT)/in $(EQUIV_OUT)/synth
$(EQUIV_REFERENCE) > $(EQUIV_OUT)/reference.log 2>&1 || { grep -v SV-265 $(EQUIV_OUT)/reference.log | tail -20; exit 1; }
$(EQUIV_STAGES) > $(EQUIV_OUT)/stages.log 2>&1 || { grep -v SV-265 $(EQUIV_OUT)/stages.log | tail -20; exit 1; }
@cmp -s $(EQUIV_OUT)/synth/$(TOP).v $(SYNTH_OUT)/$(TOP).v || echo "equivalence: note, the stages come from a netlist that differs from $(SYNTH_OUT)/$(TOP).v"
$(EQUIV_JOB)
$(EQUIV_CHECK)
@$(EQUIV_VERDICT)
endef
