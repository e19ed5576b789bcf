# Grayling-MCRS

Grayling-MCRS is the downstream multi-channel reconciliation block of a 50G-EPON ONU.
It takes the envelope quanta of two PCS channels, each on its own recovered clock,
checks every envelope header, aligns the channels on their EPAMs and rebuilds the
frames of each LLID in order, out on a 128-bit valid/ready stream. It is one flat
level, `grayling_mcrs`, in ASAP7 at a core clock of 1406.25 MHz, with 14 SRAM macros.
The specification, interface, review table and integration notes are in `doc/`.

![Routed layout: standard cells in green, SRAM macros outlined and named in blue, spare-cell groups in orange, signal pins in red on the south edge](doc/layout.png)

## Status

**Release 1.1 is commit `54d45e7`, signed off** in the modes func and shift at the
SS, TT and FF corners. `make signoff`, run as one piece in a clean clone of that
commit, rebuilt the level from a clean build to GDS and its hand-off views, passed
every own check and ran one whole `signoff run signoff/grayling_mcrs.toml`, which
gave SIGNOFF PASS (27 passed, run record Release 1.1 sign-off, 75 minutes).
`signoff run signoff/grayling_mcrs.toml --release` on the same build gave
SIGNOFF PASS as well (28 passed, nothing open, 42 minutes). The lock check had nothing to compare in the clone; `signoff lock`
in the working checkout passed. The figures below come from that run and that layout
unless a row says otherwise. Figures that rest on the SRAMs' typical-only views
(timing through them, power and IR drop) are estimates. The RTL is frozen at commit
`bc01078`, at 63 contexts.

`.ci/run` passed in a clean clone of commit `df736f8` with an empty HOME in 16
minutes; its mutants check there caught 28 of 30 and 19 of 20. `signoff run --only
gatesim` on that clone's build then passed 22 of 22 items with the cases of
`a8cfb44`.

Commit `40c94b2`, after the release, added two checks with the design, constraints
and layout unchanged: `make check-views` compares the SS and FF timing views, and the
layout picture fails on a wrong count of macros or spare groups. `.ci/run` passed in
a clean clone of `40c94b2` with an empty HOME in 17 minutes (mutants 28 of 30 and 19
of 20), and its routed DEF is identical to the release build's. `make signoff` in
another clean clone of `40c94b2` gave SIGNOFF PASS (27 passed) with every own check
passing, the new one included, in 66 minutes, with the same recorded figures as the
release run (run record Release 1.1 sign-off, section Checks added after the release).

Release 1.0 (commit `99903a5`, 48 contexts) stays buildable: `git checkout 99903a5`
and `make signoff` rebuild it as its run record Release sign-off describes.

### What changed from release 1.0, and why

A review of release 1.0 as a block for chip integration found six faults, now rows
20 to 25 of the design review table; the review of the release 1.1 plan added rows 26
to 29.

- **scan_clk in shift** had 538.4 ps of insertion and 162.4 ps between the trees,
  against the specification's 380 ps and 60 ps, because repair drove it through
  three small cells and the rx trees are shorter than the core tree. The core root
  mux now stands half way between core_clk and scan_clk, a BUFx12f drives scan_clk to
  it, and a line driver and a measured chain of BUFx2 before each rx mux balance the
  trees (run record Release 1.1 layout changes, three designs compared).
- **Every endpoint is timed in shift.** The case on scan_en held the clock gates'
  SE at 1, which stops the timer's rising edge through them, so 8,460 gated flops
  were unclocked in the project's timer. The scan flops' enables now hang below one
  root buffer held at 1, and the port stays free for the gates. The hand-off check
  fails on any unconstrained endpoint that the constraints do not name with a reason.
- **Spare cells**: 68 groups of 11 cells (748) for metal-only ECOs, spread over the
  core, tied, named by group and counted apart from the logic cells.
- **Pin access**: the abstract's obstructions are cut back around each pin, and a
  chip-level trial routes all 393 signal pins to a top's south edge.
- **Size**: CONTEXTS went from 48 to 63, the count whose routed layout comes nearest
  75,000 logic cells (run record Contexts trial, section Routed on the release 1.1
  flow). The case generator and reference model were corrected for counts other than
  48. No logic was added.
- **Outline**: derived again at 63 contexts, 302.94 x 153.63 um, within the new die
  goal of 47,200 um2.

### Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs, RTL and netlists | all pass | 11 of 11, gate-level 22 of 22 items | whole sign-off run (bench, gatesim) |
| Coverage, lines and branches | 90% | 99.3%, 99.0% | whole sign-off run |
| Mutants caught, all and control | 85%, 70% | 28 of 30, 17 of 20; 28 of 30, 19 of 20 with the tests of `a8cfb44` | whole sign-off run; CI on `df736f8` |
| Goodput of the sustained workload | 100% | 100% | whole sign-off run (bench run `workload`) |
| Frame latency, pins to first word | 24.8 ns | 17.5 ns | whole sign-off run (bench run `workload`) |
| ppm and skew: slips, order, deskew high-water | none, all, 248 of 256 | 0, 256 of 256, 238 | whole sign-off run (bench run `ppm_skew`, its RUN SUMMARY line) |
| Cells | about 75,000 placed (plan); synthesis at most 150,000 | 75,069 routed logic cells and 748 spares (sign-off placed_cells 75,817), 65,219 synthesized | `make check-outline`, whole sign-off run |
| Setup slack, all modes and corners | 0 ps | +37.3 ps (func, SS; estimate) | whole sign-off run |
| Hold slack, all modes and corners | 0 ps | +12.6 ps (shift, FF; estimate) | whole sign-off run |
| Gray buses, delay and bit spread, SS and FF | 500 ps, 150 ps | 162.3 ps, 27.2 ps | `make check-gray`, in the Gray-bus table |
| Clock skew, core_clk, rx0_clk, rx1_clk | 60 ps | 26.8, 2.4, 2.7 ps | `make check-clocks` |
| Insertion delay, core_clk, rx0_clk, rx1_clk | 380 ps | 358.7, 183.0, 162.8 ps (SS) | `make check-clocks` |
| scan_clk in shift, insertion and skew | 380 ps, 60 ps | 368.8 ps, 35.7 ps (SS); 220.1 ps, 28.1 ps (FF) | `make check-clocks` |
| SLVT share of logic cells | 28% | 6.03% | `make check-slvt` |
| Routed utilization, 2:1, die | 61.0% to 62.0%, one site, 47,200 um2 | 61.57%, 2.0000, 46,541 um2 | `make check-outline` |
| Static IR drop per rail | 3% | 1.96% VDD, 1.52% VSS (estimate) | whole sign-off run |
| Power | none | 116.5 mW (estimate) | whole sign-off run |
| Routing layers | M1 to M7, M8 and M9 for power | as limited | whole sign-off run (routing) |
| DRC | 0 | 0 router markers, 0 sign-off violations | `make check-flow`, whole sign-off run |
| Equivalence of the routed netlist with the RTL | proved | proved, 1,991 points, spare flops left out by name | `make equiv` |
| Scan chains | 8, shift through every chain, SRAMs idle | 8 pass (six of 3,408 or 3,409 core flops, one of 671 per rx domain), 68 spare flops counted apart | `make scan-shift` |
| Control outputs after reset | never unknown | pass | `make reset-x` |
| Hand-off constraints, endpoints, LEF pins and pin access | stand alone, every endpoint timed or named, interface order, every pin reachable | same endpoints and slacks; 75 and 110 unconstrained endpoints, all named or blocked by constants; pins in order; FF view at most 0.75 of SS on every delay arc and clock check (worst 0.671, after the release, run record Release 1.1 sign-off); chip-level trial routes 393 of 393 signal pins, 0 markers | `make check-views` |
| Spare cells | about 1% of logic cells | 68 groups, 748 cells (1.0%) | `make check-outline`, final stage |
| Hold buffers | none | 2,179, of which 895 on scan hops | `make hold-buffers` (same layout, clean clone) |

Closed: the specification and interface document, the review table, the protocol
models (`make model`, outside CI), the full-size RTL at 63 contexts and its freeze,
the self-checking testbench with eleven runs, constraints for both modes with a
reason for each exception and every endpoint timed or named, the flow from synthesis
to a routed, filled GDS at the specification's outline with spare groups, the hand-off
views with constraints that stand alone and an abstract whose pins a chip-level router
reaches, the project's own checks and the whole sign-off run.

Open, listed in `signoff/pending`:

- Three mutants survive, each without effect at any port or register under legal
  inputs: the reset value of the core-state synchronizer's second stage, the rx
  running flag stuck on in the elastic buffer's write window, and one outstanding
  counter's increment ignoring the first edge of a reset (argued from the RTL, not
  proved) (`mutant_survivors`). The two control mutants that survived at 63 contexts
  are caught by better tests since commit `a8cfb44`, which came after the release run.

Misses and weaknesses, not failures of a check:

- The kit's SDFH has an unconditional hold arc from CLK to D, so the functional D paths
  keep a hold check in shift mode, as in release 1.0, and the shift hold pass pads the
  gated flops' D paths too. Functional hold buffers rose to 1,161 (release 1.0 about
  760 at 48 contexts), not split between that and the 31% more context logic.
  Functional setup at SS stays positive.
- The scan clock chains are tuned at the slow corner only. At FF the rx sinks sit
  near the early end of the core tree's window (28.1 ps of skew, against 60).
- At 63 contexts scan_clk insertion at SS is 368.8 ps and core_clk's 358.7 ps, 11 and
  21 ps inside the 380 ps limit.
- Two enabled contexts with one LLID get the OR of their indexes, which can name
  another or a missing context. The specification and interface document said the
  lower index wins; they now describe what the RTL does. The bench does not test it.
- At a count of 64 the testbench's register-map probe at 0x140 would hit a context
  register, and nothing in the RTL stops a count above 64 (MAX_CONTEXTS is unused).
- The reference model's timer for a channel that joins alone restarts differently
  from the RTL's. No run has shown a difference.
- The abstract's cut at cfg_out_data[2] stops at a block wire 0.024 um away and relies
  on DESIGNRULEWIDTH, which the top's router must honour. The chip-level trial routes
  signal pins only; supply pins are checked by geometry, and no top-level grid was
  built.
- The equivalence proof holds scan_en and scan_mode at 0 and runs without the control
  rule (several clocks), so shift mode rests on the scan shift simulation and the
  crossings on the sign-off command. The four-state simulation runs one reset case,
  with idle inputs.
- The views' corner check compares the FF and SS views with each other, by ratio at
  one table entry, and not with a flat timing of the block: a view wrong at both
  corners alike, or off by less than the margin to 0.75, would pass it.
- The shift-mode false paths rest on the scan shift simulation's assertion, which has
  no delays; their hold margins rest on timing.
- The bench's SRAM check in shift sees only the macros that the design reads while
  shifting.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design, bench, coverage and mutants checks of the sign-off command,
builds the flow at full size to the routed database and its GDS, proves the routed
netlist equal to the RTL, checks the floorplan and scan targets, and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro, an open
supply pin, an unrouted net, a router DRC marker or negative slack that
`signoff/pending` does not list. Last, it runs the early constraint check on the
placed design.

`make signoff` rebuilds the level from a clean build to GDS and views, runs the
project's own checks (`check-floorplan`, `check-flow`, `equiv`, `scan-shift`,
`reset-x`, `check-physical`, `check-views`) and one whole sign-off run. It runs
outside CI and takes about 75 minutes and 36 GB. Other targets: `make final` (GDS),
`make views` (LEF, Liberty per corner, netlist, SPEF, hand-off SDC per mode and
corner in `build/views`), `make hold-buffers`, `make port-timing`, `make picture`,
`make model` (the Murphi models; needs the `rumur` package).

A trial at another context count builds in folders of its own, for example
`make final CONTEXTS=62 SYNTH_OUT=DIR/synth FLOW_OUT=DIR/flow STAMPS=DIR/stamps`, and
the sign-off command judges its layout with `-D flow=DIR/flow`. The bench follows the
RTL's default count only, so bench and gate-level runs need the default and the
generated cases changed (`python3 model/gen_cases.py` reads the count from the RTL).

`build/` holds everything that is generated. Make it a link to a folder under
`/var/cache` to keep results between sessions.

## Tools

The sign-off command `signoff` must be installed; only its verdict SIGNOFF PASS
signs the design off. The project's own checks cover only what it does not measure. Synthesis, the router, the simulator and the equivalence
checker are described in `tools/README.rst`, with their versions and the step each
one runs. The open tools are OpenROAD's `sta` (hand-off and physical checks) and
KLayout (GDS and the layout picture), with the ASAP7 platform of
OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | generated test inputs |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | layout stages and their settings |
| `tools/` | tool commands, synthesis script, versions |
| `scripts/` | project checks: flow, floorplan, physical targets, scan |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `doc/` | specification and notes |
