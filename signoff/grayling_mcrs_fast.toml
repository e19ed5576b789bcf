include = "signoff/grayling_mcrs_fast.limits.toml"
design = "design_fast.json"

# Release 2.2 at a core clock of 1562.5 MHz (640 ps): the release 2.0 function with REVISION
# and the repairs of release 2.2.

# A trial layout in another folder can be judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "build/synth/grayling_mcrs.v"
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

# DIRECTED BENCH
# Cases that the locked testbench cannot make: a stopped core clock, a request behind another
# without waiting for its response, and a REVISION read held across each reset.
[[extra_bench]]
top = "grayling_mcrs_directed_tb"
files = [
  "tb/models/sram_activity_pkg.sv",
  "tb/models/fakeram_256x128.sv",
  "tb/models/fakeram_256x64.sv",
  "tb/models/fakeram7_256x34.sv",
  "tb/models/fakeram7_64x28.sv",
  "tb/grayling_mcrs_directed_tb.sv",
]
plusargs = ["+test=slip_reset +traffic=epam", "+test=slip_reset +traffic=idle +seed=2", "+test=revision"]

# OUTLINE
# The die area goal is the grade's locked limit (the included file), derived from the
# first routed layout at the frozen RTL: specification, section Die.

# FAULTS IN THE DUPLICATE-LLID LOGIC
# The mutant draw over the whole design seldom lands in the release 1.2 logic (the lowest
# index of several matches and the DUPLICATE_LLID register), so each of its rules has a
# planted fault of its own, which the bench must catch.
[[fault]]
patch = "signoff/faults/highest_index.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/single_match_flag.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/flag_without_header.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/clear_any_write.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/no_duplicate_address.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/halves_not_paired.patch"
fails = "bench"

# FAULTS IN THE CYCLE COUNTS
# The counts derived from the core period: the counts of the 711.1 ps grade, a hold
# under the skew, a hold over the deskew budget, and a stop timeout of one rx period.
[[fault]]
patch = "signoff/faults/period_of_slow_grade.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/hold_under_skew.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/hold_over_budget.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/stall_one_rx_period.patch"
fails = "bench"

# FAULT IN THE PAYLOAD DECODING
# The lanes-4-to-7 view of a context with a pending preamble skip must close at a
# lane-0 /S/.
[[fault]]
patch = "signoff/faults/upper_view_after_lane0_start.patch"
fails = "bench"

# FAULTS IN THE REVISION REGISTER
# The mutant draw seldom lands in the REVISION decode, so each of its rules has a
# planted fault: the full address, the value alone, the value's bits, and no effect
# of a write.
[[fault]]
patch = "signoff/faults/revision_ignores_bit_12.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/revision_shows_free_count.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/revision_value_bit_8_low.patch"
fails = "bench"

[[fault]]
patch = "signoff/faults/revision_write_clears_high_water.patch"
fails = "bench"
