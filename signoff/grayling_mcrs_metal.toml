include = "signoff/grayling_mcrs_fast.limits.toml"
design = "build/metal/design.json"

# Release 2.1: the REVISION register made in metal on the release 2.0 layout. make
# metal-source writes the patched copy's design description; make metal-eco builds
# the layout.
[vars]
flow = "build/metal/flow"

[files]
synth = "build/metal/synth/grayling_mcrs.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sram_activity_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_activity_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/sram_activity_pkg.sv", "tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/sram_activity_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement; the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_eb0.wr_gray_q", "u_eb0.rd_gray_q", "u_eb1.wr_gray_q", "u_eb1.rd_gray_q"]
reason = "elastic buffer pointers in the adjacent-bit Gray code, two flip-flop synchronizers each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb0.core_ready_q", "u_eb0.rx_running_q", "u_eb0.slipped_q", "u_eb1.core_ready_q", "u_eb1.rx_running_q", "u_eb1.slipped_q"]
reason = "single-bit state flags of the elastic buffers, each held for many cycles of both clocks"

[[crossing]]
scheme = "qualified"
from = ["u_eb0.entry_q", "u_eb1.entry_q"]
to = ["u_eb0.quantum_q", "u_eb1.quantum_q"]
reason = "an entry is read only after the synchronized write pointer has moved past it, and it is not written again until the synchronized read pointer has moved past it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n"]
to = ["u_core_rst_sync.chain", "u_rx0_rst_sync.chain", "u_rx1_rst_sync.chain"]
modes = ["func"]
reason = "each asynchronous reset is asserted at once and released through its own domain's synchronizer"

# FROZEN LAYOUT
# The release 2.0 final layout as make builds it from the unchanged tree. Every cell,
# fill and tap stays where it is; only the spares' pins, the nets that they join and
# the wires on M1 to M4 change.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = [
  # request_address_q[9]: its new branch lands on the net's M5 wire with one VIA45
  "_018704_",
  # lookup_basic_q[2]: the branch that REVISION's value takes over ran through an M5 jog
  "_018753_",
]
reason = "a metal-only change: the spare cells of release 2.0 are rewired on M1 to M4; two nets change M5 and V4 by one via each, which the specification, section Metal changes, explains"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# FAULTS IN THE NEW LOGIC
# The mutant draw over the whole design seldom lands in the REVISION logic, so each of
# its rules has a planted fault of its own, which the bench must catch.
[[fault]]
patch = "eco/faults/revision_ignores_bit_12.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_write_clears_high_water.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_shows_free_count.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_value_bit_0_low.patch"
fails = "bench"
