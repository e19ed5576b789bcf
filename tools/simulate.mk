# SIMULATION
# Gate-level runs of the routed netlist in four states, without timing. The run is
# pinned like the build and stopped after SIMULATION_SECONDS.
SIMULATION_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SIMULATION_THREADS ?= 2
SIMULATION_SECONDS ?= 900
SIMULATE = timeout $(SIMULATION_SECONDS) $(PINNED) poppy sim -nospecify --threads $(SIMULATION_THREADS) --seed 1
