# Grayling-MCRS

Grayling-MCRS is the downstream multi-channel reconciliation block of a 50G-EPON ONU.
It takes the envelope quanta of two PCS channels, each on its own recovered clock,
checks every envelope header, aligns the channels on their EPAMs and rebuilds the
frames of each LLID in order, out on a 128-bit valid/ready stream. It is one flat
level, `grayling_mcrs`, in ASAP7 at a core clock of 1406.25 MHz, with 14 SRAM macros.
The specification, interface, review table and integration notes are in `doc/`.

![Release 1.2 routed layout: standard cells in green, SRAM macros outlined and named in blue, spare-cell groups in orange, signal pins in red on the south edge, and in magenta the cells that the release 1.2 ECO added](doc/layout_release_1_2.png)

## Releases and how to rebuild them

Head is on its way to release 2.0, the release 1.2 function laid out anew for a core
clock of 1562.5 MHz. The release 1.2 patch set is folded into the tree (rtl/, tb/,
model/, tests/, design.json), so head no longer builds the ECO, and each earlier
release is rebuilt from its own commit in a clean clone, where it is judged against
the 1406.25 MHz limits of that commit:

| Release | Commit | Rebuild in a clean clone of that commit | Judged against |
|---|---|---|---|
| 1.0 | `99903a5` | `make signoff` | `signoff/grayling_mcrs.limits.toml` at 1406.25 MHz |
| 1.1 | `54d45e7` | `make signoff` | `signoff/grayling_mcrs.limits.toml` at 1406.25 MHz |
| 1.2 | `4c464f2` | `make signoff`, which first rebuilds release 1.1 from the unchanged tree and checks its DEF's checksum, then builds the ECO on it (`make functional-eco`) | `signoff/grayling_mcrs.limits.toml` at 1406.25 MHz |

## Status

**Release 1.2 is commit `4c464f2`.** It is the release 1.1 routed database with one
functional change made as an ECO: an envelope whose LLID matches two enabled contexts
goes to the lower index, and software sees the duplicate in a new register.
`make signoff`, run as one piece in a clean clone of that commit (144 minutes),
rebuilt release 1.1 (its final DEF matched the recorded checksum, and its whole run
gave SIGNOFF PASS again, 27 passed), built release 1.2 on it with every own check of
both layouts passing, and ran one whole `signoff run signoff/grayling_mcrs_eco.toml`,
which gave **SIGNOFF PASS** (29 passed, run record Release 1.2 ECO). `signoff run signoff/grayling_mcrs_eco.toml --release` on the same build
also gave **SIGNOFF PASS** (30 passed, nothing open, 50 minutes). Release 1.2 is
signed off.
The lock check had nothing to compare in the clone; `signoff lock` in the working
checkout passed. Figures that rest on the SRAMs' typical-only views (timing through
them, power and IR drop) are estimates.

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

### What changed from release 1.1, and why

A review of release 1.1 found that the parsers send an envelope whose LLID matches two
enabled contexts to the context whose index is the bitwise OR of theirs. That can be a
third, enabled context, so a frame of one link leaves with a good FCS as a frame of
another, or an index past the last context, whose envelopes vanish without a count
(rows 30 and 31 of the design review table; the review of the release 1.2 plan added
rows 32 to 36).

- **Rule**: the lowest matching index takes the envelope on both channels, and the
  higher context gets no entry; a frame that it has open is dropped when software
  disables it. Each parser sets its own sticky bit of DUPLICATE_LLID (0x008, write one
  to clear). The specification, section Duplicate LLIDs, and the interface document,
  sections Registers and Where requests meet, give the rule and what releases 1.0 and
  1.1 do.
- **Patch, not a new layout**: `rtl/`, `tb/`, `model/`, `tests/`, `flow/` and the
  release configuration keep their release 1.1 content, so make still rebuilds and
  judges release 1.1. The RTL and test changes are `eco/rtl.patch` and
  `eco/bench.patch`, which `make eco-source` applies to a copy in `build/eco/src`.
- **RTL**: the check stage registers the 63 enabled match lines in place of the 6-bit
  OR index, and the lowest-index encode and the duplicate test, trees of pairs six
  levels deep, take the cycle before envelope_context_q, so the parser keeps its
  latency.
- **Bench**: a twelfth run, `duplicate_llid`, written from the specification, fails on
  the release 1.1 RTL (a frame of LLID A leaves as LLID 049f) and passes on the patch.
- **ECO stage**: `make functional-eco` checks the release 1.1 final DEF against its
  recorded SHA-256, synthesizes the patched copy with the release script, copies the
  changed registers' cones into the database, places the new cells with every start
  cell locked, clocks each new scan flop from an ungated core leaf whose driver chain
  it checks, stitches it into the nearest core chain, repairs only new cells and nets,
  routes the changed nets and puts fill back (`eco/layout.tcl`, `scripts/eco_plan.py`).
  The 68 spare groups are untouched for a later metal-only change.
- **Sign-off**: `signoff/grayling_mcrs_eco.toml` includes the same locked limits, takes
  the patched copy's RTL, bench and netlist, holds ports, pins, pin order, outline,
  placement and clock tree to the release 1.1 DEF with each exception named, and adds
  goals (no start cell moved, at most 1,700 cells added) and six planted faults in the
  new logic that the bench must catch.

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

Release 1.2 figures come from that clean-clone `make signoff` of commit `4c464f2` (its release 1.2 half) unless a row names another run; release 1.1
figures from the clean-clone `make signoff` of commit `54d45e7` and the runs named in
its record.

| Target | Limit | Release 1.2 (commit `4c464f2`) | Release 1.1 (commit `54d45e7`) | Run |
|---|---|---|---|---|
| Testbench runs, RTL and netlists | all pass | 12 of 12, gate-level 24 of 24 items | 11 of 11, gate-level 22 of 22 items | whole sign-off run (bench, gatesim) |
| Coverage, lines and branches | 90% | 99.6%, 99.2% | 99.3%, 99.0% | whole sign-off run |
| Mutants caught, all and control | 85%, 70% | 28 of 30, 19 of 20 | 28 of 30, 17 of 20 (19 of 20 with the tests of `a8cfb44`) | whole sign-off run |
| Planted faults in the new logic | all caught | 6 of 6 | none planted | whole sign-off run (faults) |
| Goodput of the sustained workload | 100% | 100% | 100% | bench run `workload` |
| Frame latency, pins to first word | 24.8 ns | 17.5 ns | 17.5 ns | bench run `workload` |
| ppm and skew: slips, order, deskew high-water | none, all, 248 of 256 | 0, 256 of 256, 238 | 0, 256 of 256, 238 | bench run `ppm_skew`, its RUN SUMMARY line |
| Cells | about 75,000 placed (plan); synthesis at most 150,000 | 75,888 routed logic cells and 748 spares (placed_cells 76,636), 65,579 synthesized | 75,069 and 748 spares (75,817), 65,219 synthesized | `make check-outline`, whole sign-off run |
| ECO: start cells moved, cells added | 0, at most 1,700 (twice the estimate of 850) | 0, 988 (169 removed, 0 resized, 1,603 nets routed again) | not an ECO | `make check-eco`, whole sign-off run (frozen, goals) |
| Setup slack, all modes and corners | 0 ps | +37.3 ps (func, SS; estimate) | +37.3 ps (func, SS; estimate) | whole sign-off run |
| Hold slack, all modes and corners | 0 ps | +12.3 ps (shift, FF; estimate) | +12.6 ps (shift, FF; estimate) | whole sign-off run |
| Lookup paths, func SS, match to check and check to entry | 0 ps | +180.4 / +209.2 and +38.3 / +44.9 ps | +140.0 / +133.4 and +378.1 / +448.1 ps | `make lookup-slack` |
| Gray buses, delay and bit spread, SS and FF | 500 ps, 150 ps | 162.3 ps, 27.2 ps | 162.3 ps, 27.2 ps | `make check-gray` |
| Clock skew, core_clk, rx0_clk, rx1_clk | 60 ps | 26.7, 2.4, 2.7 ps | 26.8, 2.4, 2.7 ps | `make check-clocks` |
| Insertion delay, core_clk, rx0_clk, rx1_clk | 380 ps | 358.7, 183.0, 162.8 ps (SS) | 358.7, 183.0, 162.8 ps (SS) | `make check-clocks` |
| scan_clk in shift, insertion and skew | 380 ps, 60 ps | 368.8 ps, 35.8 ps (SS); 221.4 ps, 29.3 ps (FF) | 368.8 ps, 35.7 ps (SS); 220.1 ps, 28.1 ps (FF) | `make check-clocks` |
| SLVT share of logic cells | 28% | 6.03% | 6.03% | `make check-slvt` |
| Routed utilization, 2:1, die | 61.0% to 62.0%, one site, 47,200 um2 | 61.81%, 2.0000, 46,541 um2 | 61.57%, 2.0000, 46,541 um2 | `make check-outline` |
| Static IR drop per rail | 3% | 1.96% VDD, 1.52% VSS (estimate) | 1.96% VDD, 1.52% VSS (estimate) | whole sign-off run |
| Power | none | 116.8 mW (estimate) | 116.5 mW (estimate) | whole sign-off run |
| Routing layers | M1 to M7, M8 and M9 for power | as limited | as limited | whole sign-off run (routing) |
| DRC | 0 | 0 router markers, 0 sign-off violations | 0 router markers, 0 sign-off violations | ECO stage, whole sign-off run |
| Equivalence of the routed netlist with the RTL | proved | proved against the patched RTL, 1,991 points | proved, 1,991 points, spare flops left out by name | `make equiv` (`ECO=1` for release 1.2) |
| Scan chains | 8, shift through every chain, SRAMs idle | 8 pass; core chains of 3,429, 3,506, 3,408 and 3,409 flops, two of 671; 68 spare flops apart | 8 pass (six of 3,408 or 3,409, two of 671) | `make scan-shift` |
| Control outputs after reset | never unknown | pass | pass | `make reset-x` |
| Hand-off constraints, endpoints, LEF pins and pin access | stand alone, every endpoint timed or named, interface order, every pin reachable | 75 and 112 unconstrained endpoints, all named or blocked by constants; LEF identical to release 1.1's; FF view at most 0.668 of SS; 393 of 393 pins routed in the chip-level trial | 75 and 110; worst ratio 0.671; 393 of 393 | `make check-views` |
| Spare cells | about 1% of logic cells | 68 groups, 748 cells, all unused | 68 groups, 748 cells (1.0%) | `make check-outline`, final stage |
| Hold buffers | none | 2,183, of which 899 on scan hops | 2,179, of which 895 on scan hops | `make hold-buffers` |

Closed: the specification and interface document, the review table, the protocol
models (`make model`, outside CI), the full-size RTL at 63 contexts and its freeze,
the self-checking testbench with eleven runs, constraints for both modes with a
reason for each exception and every endpoint timed or named, the flow from synthesis
to a routed, filled GDS at the specification's outline with spare groups, the hand-off
views with constraints that stand alone and an abstract whose pins a chip-level router
reaches, the project's own checks and the whole sign-off run. For release 1.2: the
specification and interface document of the lowest-index rule and DUPLICATE_LLID, the
review rows 30 to 36, the patch set with its twelfth bench run, the ECO stage on the
release 1.1 database with every start cell in place, and its own sign-off
configuration with a frozen table, goals and planted faults.

Open, listed in `signoff/pending`:

- Three mutants survive, each without effect at any port or register under legal
  inputs: the reset value of the core-state synchronizer's second stage, the rx
  running flag stuck on in the elastic buffer's write window, and one outstanding
  counter's increment ignoring the first edge of a reset (argued from the RTL, not
  proved) (`mutant_survivors`). The two control mutants that survived at 63 contexts
  are caught by better tests since commit `a8cfb44`, which came after the release run.
  On the release 1.2 copy the same three survive; a fourth, new there, is caught by the
  `duplicate_llid` run since commit `d0ad151`.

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
- Release 1.2: a DUPLICATE_LLID set meeting a write-one clear in the same cycle
  (the set wins) cannot be aimed at from the ports and is not tested; a planted fault
  that lets the clear win was not caught by the bench. The flag's latency after a
  header is not checked, and the staged-enable case brackets the switching EPAM by
  about 500 and 100 quanta only.
- Release 1.2: the ECO plan finds the changed registers by simulating both netlists'
  cones on random words, not by proof; `make ECO=1 equiv` and the sign-off equivalence
  are what prove the result. The ECO's chains 0 and 1 are 21 and 97 flops longer
  (3,429 and 3,506 against 3,408 or 3,409), and 22 clock leaves are no longer one run
  each in their chain. The mutant draw lands in no line of the new logic; the six
  planted faults stand in for it.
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
and the lock, design and bench checks of the release 1.2 configuration on the patched
copy. It builds the flow at full size to the routed database and its GDS, proves the
routed netlist equal to the RTL, checks the floorplan and scan targets, and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro, an open
supply pin, an unrouted net, a router DRC marker or negative slack that
`signoff/pending` does not list, and runs the early constraint check on the placed
design. Last, it builds release 1.2 on that database (`make functional-eco`, about 5
minutes), holds its figures to the ECO's targets (`make check-eco`: no start cell
moved, cells added within 1,700, no router violation or antenna fault, no negative
slack) and proves its netlist equal to the patched RTL (`make ECO=1 equiv`). Coverage
and mutants of the patched copy, its planted faults, its own physical checks and its
whole sign-off run are left to `make signoff`.

`make signoff` rebuilds release 1.1 from a clean build to GDS and views, runs the
project's own checks (`check-floorplan`, `check-flow`, `equiv`, `scan-shift`,
`reset-x`, `check-physical`, `check-views`) and one whole sign-off run of
`signoff/grayling_mcrs.toml`; then it builds release 1.2 on that database, its views,
its own checks (`check-eco`, `equiv`, `scan-shift`, `reset-x`, `check-physical`,
`check-views`, `hold-buffers`) and one whole run of `signoff/grayling_mcrs_eco.toml`.
It runs outside CI and takes about 145 minutes and 36 GB. With `ECO=1` every target
works on release 1.2's folders under `build/eco` (for example `make ECO=1 views`,
`make ECO=1 picture`, `make ECO=1 port-timing`); `make lookup-slack` reports the
parsers' lookup paths. Other targets: `make final` (GDS),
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
| `eco/` | release 1.2: RTL and test patches, ECO stage, settings, picture, planted faults |
| `tools/` | tool commands, synthesis script, versions |
| `scripts/` | project checks: flow, floorplan, physical targets, scan |
| `signoff/` | sign-off configurations of both releases, locked limits, pending items |
| `runs/` | run table and records |
| `doc/` | specification and notes |
