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
except = [
  # the old lookup index registers
  "u_parser0.check_hit_index_q*", "u_parser1.check_hit_index_q*",
  # the new registers on core_clk leaves
  "u_parser0.check_enabled_hit_q*", "u_parser1.check_enabled_hit_q*", "u_parser0.duplicate_q*", "u_parser1.duplicate_q*",
  "u_registers.duplicate_q*",
  # the gates of the changed registers' old cones, which the ECO stage lists as removed
  "_070803_", "_071468_", "_073814_", "_073836_", "_073840_", "_073841_", "_073842_", "_073844_",
  "_073845_", "_073866_", "_073872_", "_074803_", "_074804_", "_074805_", "_074806_", "_074807_",
  "_074808_", "_076542_", "_076543_", "_076544_", "_076545_", "_076546_", "_076547_", "_085450_",
  "_085462_", "_085463_", "_085464_", "_085465_", "_085466_", "_085467_", "_085468_", "_085469_",
  "_085471_", "_085472_", "_085473_", "_085474_", "_085480_", "_085481_", "_085482_", "_085485_",
  "_085486_", "_085487_", "_085488_", "_085489_", "_085490_", "_085491_", "_085496_", "_085497_",
  "_085501_", "_085502_", "_085503_", "_085504_", "_085505_", "_085507_", "_085508_", "_085509_",
  "_085511_", "_085513_", "_085514_", "_085515_", "_085516_", "_085517_", "_085520_", "_085522_",
  "_085523_", "_085525_", "_085526_", "_085527_", "_085529_", "_085530_", "_085531_", "_085532_",
  "_085535_", "_085536_", "_085537_", "_085539_", "_085540_", "_085544_", "_085545_", "_086247_",
  "_086248_", "_086520_", "_086521_", "_086522_", "_086523_", "_086524_", "_086525_", "_086526_",
  "_086527_", "_086528_", "_086529_", "_086530_", "_088283_", "_088284_", "_088285_", "_096230_",
  "_096231_", "_096255_", "_096257_", "_096258_", "_096405_", "_096406_", "_096407_", "_096408_",
  "_096409_", "_096410_", "_097014_", "_097015_", "_097400_", "_097567_", "_097927_", "_097972_",
  "_098819_", "_098820_", "_098821_", "_098822_", "_098823_", "_098824_", "_098828_", "_101933_",
  "_101934_", "_101935_", "_101936_", "_101937_", "_101938_", "_102550_", "_102551_", "_103056_",
  "_103149_", "_103150_", "_103692_", "_103693_", "_103697_", "_103702_", "_104436_", "_104437_",
  "_104438_", "_104465_", "_104667_", "_104668_", "_104669_", "_104670_", "_104675_", "_104676_",
  "_107076_", "_107077_", "_107378_", "_107386_", "_107695_", "rebuffer2079", "rebuffer2080", "rebuffer2084",
  "rebuffer2085", "rebuffer2088", "rebuffer2089", "rebuffer2268", "rebuffer4270",
]
reason = "the functional ECO replaces each parser's lookup index register by its match lines, so the old registers and their cones' gates go, fill and decap are taken out and put back around the new cells, and the new flops are added to core_clk leaves"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

# About 130 flops, 2 x 63 enable gates, two encode trees of about 190 gates each, the
# flag and read logic, and some 50 repair buffers: an estimate of 850 cells.
[[goal]]
figure = "cells_added"
max = 1700

# FAULTS IN THE NEW LOGIC
# The mutant draw over the whole design seldom lands in the release 1.2 logic, so each
# of its rules has a planted fault of its own, which the bench must catch.
[[fault]]
patch = "eco/faults/highest_index.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/single_match_flag.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flag_without_header.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_any_write.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/no_duplicate_address.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/halves_not_paired.patch"
fails = "bench"
