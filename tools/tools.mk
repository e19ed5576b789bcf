# Tool commands of the build. The rest of the project names steps, not tools.

# Every run is pinned to the same CPUs as its thread count.
PINNED = taskset -c $(CPUS)

# SYNTHESIS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIZE = $(PINNED) gatesyn tools/synth.tcl

# LAYOUT
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT_STAGE = $(PINNED) laypnr -exit
