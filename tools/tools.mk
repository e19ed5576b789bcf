# Tool commands of the build. The rest of the project names steps, not tools.

# Every run is pinned to the same CPUs as its thread count.
PINNED = taskset -c $(CPUS)

# SYNTHESIS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIZE = $(PINNED) gatesyn tools/synth.tcl

# LAYOUT
# Every stage sources the optimizer settings, so their content is part of the version
# that the stages' stamps hold.
LAYOUT_SETTINGS := tools/layout_settings.tcl
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1) $(shell sha256sum $(LAYOUT_SETTINGS) | cut -c1-16)
LAYOUT_STAGE = LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) $(PINNED) laypnr -exit
