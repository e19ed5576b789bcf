include = "signoff/grayling_mcrs.limits.toml"
design = "build/eco/design.json"

# Release 1.2: the functional ECO of the release 1.1 layout. make eco-source writes the
# patched copy's design description; make functional-eco builds the layout.
[vars]
flow = "build/eco/flow"

[files]
synth = "build/eco/synth/grayling_mcrs.v"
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
# The release 1.1 final layout as make builds it from the unchanged tree. Removed are the
# old lookup registers and the gates of the changed registers' cones; fill and decap come
# out for the new cells' placement and go back; the new flops join the core tree's leaves.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_parser0.check_hit_index_q*", "u_parser1.check_hit_index_q*"]
reason = "the functional ECO replaces each parser's lookup index register by its match lines, so the old registers and their cones' gates go, fill and decap are taken out and put back around the new cells, and the new flops are added to core_clk leaves"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0
