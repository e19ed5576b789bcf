# Grayling-MCRS

Grayling-MCRS is the downstream multi-channel reconciliation block of a 50G-EPON ONU.
It takes the envelope quanta of two PCS channels, each on its own recovered clock,
checks every envelope header, aligns the channels on their EPAMs and rebuilds the
frames of each LLID in order, out on a 128-bit valid/ready stream. It is one flat
level, `grayling_mcrs`, in ASAP7 with 14 SRAM macros. The tree is release 2.2, a
layout at a core clock of 1562.5 MHz (640 ps) of the release 2.0 function with the
REVISION register of release 2.1 and six repairs. Earlier releases are rebuilt from
their own commits. The specification, interface, review table and integration notes
are in `doc/`; the tool notes are in `tools/`.

![Release 2.2 layout, routed: standard cells in green, SRAM macros outlined and named in blue, spare-cell groups in orange with a ring of 20 um showing each group's reach, signal pins in red on the south edge](doc/layout.png)

## Status

**Release 2.2 is signed off at commit `f5112a7` (clean-clone `make signoff`: SIGNOFF PASS, 29 passed, every own check passing). It is released (`signoff run --release`: SIGNOFF PASS, 30 passed).** It is the release 2.0 function with release 2.1's
REVISION register (reading 0x00000300) and six repairs of release 2.1, laid out anew
at 640 ps on release 2.0's die, pins and flow, judged by
`signoff/grayling_mcrs_fast.toml` against the locked limits of the 1562.5 MHz grade.
The layout is that of commit `f5112a7` (556 rows, routed, filled, GDS and hand-off
views); the commits after it change documents, records and the cases run's inputs
(commit `ecc9d5b`), not the RTL or the layout. Figures that rest on
the SRAMs' typical-only views (timing through them, power and IR drop) are estimates.

`make signoff` in a clean clone of commit `f5112a7` (38 minutes) built the layout
from an empty build, ran every own check (all pass) and one whole `signoff run
signoff/grayling_mcrs_fast.toml --record`, in func and shift at SS, TT and FF, which
gave **SIGNOFF PASS: 29 passed** (not applicable: frozen, antenna, rebuilt, levels,
record; the lock was compared, 3 of 3). `signoff run signoff/grayling_mcrs_fast.toml --release` on the same build then
gave **SIGNOFF PASS: 30 passed** (the record check 18 of 18 against `runs/signoff.csv`;
20 minutes).

Setup +45.2 ps (func SS, cfg_out_ready into the register block's input ready flag),
hold +10.6 ps (shift FF, rx1_data[59] into its input register); bench 18 of 18,
gate-level 24 of 24, coverage 99.43% of lines and 99.04% of branches, mutants 28 of
30 and 19 of 20, planted faults 15 of 15 (duplicate LLIDs 6, cycle counts 4,
decoding 1, REVISION 4), electrical 13 of 13 (worst slew 199.8 ps against 320 ps),
DRC, LVS, IR drop 2.24% VDD and 1.62% VSS and power 126.5 mW (estimates), die 47,036
um2 against the goal of 47,100. Own checks on the same build: every one passes
(check-floorplan, check-flow, equiv with 1,991 points proved, scan-shift, reset-x,
the Gray-bus table, check-clocks, check-slvt, check-outline, spare-reach, check-views
with the chip-level pin trial, hold-buffers and port-timing). The working build
gave the same layout, bit for bit (SHA-256 of the final DEF `9035265a...`), and its
own whole run, begun before the last change to the resets case, gave SIGNOFF PASS,
29 passed, with the same physical figures. Run record
Release 2.2; figures in `runs/signoff.csv`.

At commit `ecc9d5b` the cases run also sends, after /S/ in lane 4, control characters
in the preamble lanes of the next quantum and frames of one, two and three data
bytes, which a one-line change in the lane decode's upper view had passed. That change
fails the new checks (12 failures in the cases run). `make signoff` in a clean clone
of `ecc9d5b` (46 minutes) rebuilt the same final DEF, passed every own check and gave
SIGNOFF PASS, 29 passed, with the figures above unchanged (coverage 99.43% and
99.04%, mutants 28 of 30 and 19 of 20, the same survivors). Run record Release 2.2,
section Tests added after the release.

Hand-off views of release 2.2 from that layout: GDS, LEF, Liberty for SS and for FF
(each written with its corner alone), the routed netlist, SPEF, and the hand-off SDC
for func and shift at SS and at FF, built by `make views` into `build/views`. The run
record lists each file's size and SHA-256. The integration notes describe release 2.2
for the chip; the pins, their order and coordinates, and the die are release 2.0's.

CI (`make ci`, run by `.ci/run`) runs the lock, design, bench, coverage and mutants
checks (the directed bench included), the flow to a routed GDS, equivalence, the
floorplan and flow checks and `--early`. It no longer builds release 2.1's metal ECO.
`.ci/run` passed in clean clones of commits `ecc9d5b` and `1ae35bd` with an empty
HOME in 14 and 16 minutes (design, bench, coverage and mutants 4 passed, equivalence
proved, floorplan and flow checks, `--early` 4 passed; the lock was not applicable, as
those clones had no lock beside them); their routed DEF is bit for bit the one that
the whole run judged.

Releases 2.1 (commit `3e8f1ff`, SIGNOFF PASS and released) and 2.0 (commit `8a507b2`,
SIGNOFF PASS and released) stay signed off at their commits, with the six faults
that release 2.2 repairs. Releases 1.0 to 1.2 stay signed off at 1406.25 MHz in
their own commits. Their records are in `runs/`.

### What release 2.2 changes, and why

Release 2.1 (commit `3e8f1ff`) had six faults, each reached with legal input at the
ports (design review rows 53 to 58). Release 2.2 repairs them in the RTL and is laid
out anew. Run record Release 2.2 gives the trial, the repairs and the tests.

- **Staged disable**: EPAM A is written under the parser's view before the switch, so
  CONTROL = 0 with both channels joined applies at EPAM A instead of pending forever.
- **EPAM hold**: the hold and the lone join count 978 core cycles from the EPAM's
  write into the deskew buffer, not from the head, so a bad EPAM on the lagging
  channel under full load no longer overflows the leading buffer (specification,
  sections Ordering, joining and leaving, and Sizes and margins).
- **Elastic-buffer resets**: a reset clears only a side's run flags and each pointer
  returns to zero an edge later, so the other side never reads an entry twice.
- **Unchanged writes** of CONTROL or a CTX_CONTROL make no change pending.
- **Drop cause**: a poison mark keeps its first cause, so a frame poisoned by a loss
  and dropped later by a disable counts in DROPPED_LOSS.
- **Slip flags** clear with core_rst_n alone.
- **REVISION** reads 0x00000300 (base-layer revision 3, metal revision 0). The
  register, its bench checks and its four planted faults are in the tree, no longer a
  patch set.
- **New layout, not an ECO**: the repairs add 64 flops, 63 of them beside the
  merger's context vectors and read in the next cycle, which no spare flop of the
  release 2.0 layout could serve at 640 ps; the trial and the reason are in the run
  record. The floorplan target is 61.6% so that the outline keeps the 556 rows of the
  die goal (at 61.5% it rounded up to 557 rows, 47,202 um2), and the scan reorder now
  takes the clock inverters that repair can put before a scan_out buffer.
- **Tests**: new checks in the config, resets, alignment_a, alignment_b and cases runs
  of the locked testbench, elastic-buffer assertions that hold in every run, and a
  directed bench (`tb/grayling_mcrs_directed_tb.sv`, an extra bench of the
  configuration) for what the locked testbench cannot make: a stopped core clock and
  back-to-back requests. Every new check failed on release 2.1's RTL. A new mutant in
  the hold's write signal survived the first draw; the resets run now checks the lone
  join of each channel and catches it.
- **Documents**: the specification and the interface document state the repaired
  rules, and close eight points that a reader had to guess (an rx reset while its
  clock is stopped, a loss flag cleared when its channel leaves, the end of a frame
  cut at MAX_FRAME, when a drop is counted, control characters in the preamble, the
  EPAM at which a parser locks, the lone join's count, and errors counted on a
  disabled channel).

The release 2.1 metal stage and its patches (`eco/`, `scripts/metal_plan.py`,
`scripts/metal_design.py`, `scripts/metal_report.py`, `scripts/spare_liberty.py`,
`scripts/revision_slack.tcl`, `signoff/grayling_mcrs_metal.toml`) stay in the tree but
outside the build and CI; they run at commit `3e8f1ff`.

## Releases and how to rebuild them

Each release is rebuilt in a clean clone of its own commit and judged there. Releases
1.0 to 1.2 are judged against the 1406.25 MHz limits of their commits
(`signoff/grayling_mcrs.limits.toml`, still copied in from the lock but used by no
configuration at head), releases 2.0 to 2.2 against
`signoff/grayling_mcrs_fast.limits.toml`.

| Release | Commit | Core clock | Rebuild in a clean clone of that commit | Judged against |
|---|---|---|---|---|
| 1.0 | `99903a5` | 1406.25 MHz | `make signoff` | 1406.25 MHz limits |
| 1.1 | `54d45e7` | 1406.25 MHz | `make signoff` | 1406.25 MHz limits |
| 1.2 | `4c464f2` | 1406.25 MHz | `make signoff`, which first rebuilds release 1.1 from the unchanged tree and checks its DEF's checksum, then builds the ECO on it (`make functional-eco`) | 1406.25 MHz limits |
| 2.0 | `8a507b2` (layout of `19787a9`; RTL frozen at `577f504`) | 1562.5 MHz | `make signoff`, then `signoff run signoff/grayling_mcrs_fast.toml --release` | 1562.5 MHz limits (`signoff/grayling_mcrs_fast.toml`) |
| 2.1 | `3e8f1ff` (release 2.0's tree and layout with the patches in `eco/`) | 1562.5 MHz | `make signoff`, which rebuilds release 2.0 from the tree, judges it, checks its DEF's checksum and builds the metal ECO on it (`make metal-eco` alone), then judges release 2.1; then `signoff run signoff/grayling_mcrs_metal.toml --release` | 1562.5 MHz limits (`signoff/grayling_mcrs_metal.toml`, with its frozen table and own goals) |
| 2.2 | `f5112a7` (records from later commits) | 1562.5 MHz | `make signoff`, then `signoff run signoff/grayling_mcrs_fast.toml --release` | 1562.5 MHz limits (`signoff/grayling_mcrs_fast.toml`) |

### Earlier: what release 2.0 changed from release 1.2, and why

The plan's review found five faults (rows 37 to 41 of the design review table), and
the regenerated cases and the reading around them two more (rows 42 and 43).

- **Cycle counts from times.** The EPAM hold and lone join waited 880 core cycles,
  563.2 ns at 640 ps, less than the 600 ns of skew, and five bench runs failed
  (ppm_skew delivered 0 of 256 frames). The RTL package now holds the core period
  (CORE_PERIOD_FS) and the times behind every count, which the reference model reads
  too: the hold is 978 cycles (window 938 to 982 at 640 ps) and the stop timeout 18.
  Elaboration stops on a counter too narrow for its count (run record Release 2.0
  trial at 640 ps).
- **out_ready.** At 640 ps it came to -23.3 ps on the release 1.2 layout. It now
  drives only the stream register's select between two values prepared from flops,
  and everything else follows a registered copy; the skid FIFO keeps its four
  entries, because it stops counting a taken entry in the cycle after the take
  (specification, Skid FIFO depth). Nothing changes at the pins.
- **Physical means.** Every other failing class (counters, reset fan-out, lookup
  encode, free-pool walker, context loop, configuration inputs) closed by sizing,
  threshold voltage and placement once the router's optimizer was priced for speed
  (`tools/layout_settings.tcl`). SLVT was 8.7% of logic cells at the first pass (limit 28%).
- **Cases.** At 640 ps a nominal rx period is four core periods, so the cases were
  regenerated at the new period with rx0_clk at 2,560,100 fs and rx1_clk at
  2,559,870 fs, and the resets run's crossing steps at seven phases of both clocks.
  No frame, write or check was dropped (run record Release 2.0 test cases at 640 ps).
- **Two decoding faults.** The new phases made a deskew flush leave a pending
  preamble skip that hid the next frame's lane-0 /S/ (alignment_b lost a frame
  uncounted); a lane-0 /S/ now always opens a frame. Reading that logic against the
  model found that /S/ in lanes 0 and 4 of one quantum counted one drop too few; it
  is counted now. The cases run tests both, and a planted fault covers the first.
- **Spare groups** are placed by the density of the logic around them: every group
  has 2,247 to 5,723 logic cells within 20 um (release 1.1: 0 to 5,723, 7 groups
  under 500), and the picture shows each group's reach.
- **Faults.** The six planted faults of the duplicate-LLID logic moved to the new
  configuration, with four on the cycle counts and one on the decoding: the bench
  catches 11 of 11.
- **Closure.** The outline is the locked goal's 556 rows. The test-control trees are
  built complete and kept out of repair, the cells that carry the clocks are SLVT,
  the SRAM clock pins have BUFx12f, and scan_clk has one trunk stage (review rows 44
  to 48; specification, sections Clock trees and Test-control trees). SLVT is now
  11.9% of logic cells, 1.8 points of it the clock trees' 1,372 buffers. Nothing changes at the pins
  but their coordinates on the new die.

### Targets

Release 2.2 figures come from the layout of commit `f5112a7`, the whole sign-off run
of the clean-clone `make signoff` of that commit and its own checks, unless a row
names another run. Release 2.1 figures come from the clean-clone `make signoff` of
commit `3e8f1ff`, release 2.0 figures from the closure layout of commit `19787a9` and
the clean-clone `make signoff` of commit `8a507b2`; they are given for comparison.

| Target | Limit (1562.5 MHz grade) | Release 2.2 (layout `f5112a7`) | Release 2.1 (`3e8f1ff`) | Release 2.0 (layout `19787a9`) | Run |
|---|---|---|---|---|---|
| Testbench runs, RTL and netlists | all pass | 12 of 12, with new checks in five runs; directed bench 3 of 3 runs; gate-level 24 of 24 items | 12 of 12, the config run with the REVISION checks; gate-level 24 of 24 items | 12 of 12 at 640 ps, gate-level 24 of 24 items | whole sign-off run (bench, gatesim) |
| Coverage, lines and branches | 90% | 99.43%, 99.04% | 99.43%, 99.03% | 99.42%, 99.03% | whole sign-off run |
| Mutants caught, all and control | 85%, 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | whole sign-off run |
| Planted faults | all caught | 15 of 15 (duplicate LLIDs 6, cycle counts 4, decoding 1, REVISION 4) | 4 of 4 in the REVISION logic | 11 of 11 (duplicate LLIDs 6, cycle counts 4, decoding 1) | whole sign-off run (faults) |
| Goodput of the sustained workload | 100% | 100% | 100% | 100% | bench run `workload` |
| Frame latency, pins to first word | 3 rx + 24 core cycles (23.1 ns at 640 ps) | 15.8 ns | 15.8 ns | 15.8 ns | bench run `workload` |
| Cells | about 75,000 placed (plan); synthesis at most 150,000 | 76,912 routed logic cells and 748 spares, 66,893 synthesized | the same 76,339 and 748 spares, 40 of these in use; 66,653 synthesized from the patched copy | 76,339 routed logic cells and 748 spares, 66,624 synthesized | `make check-outline`, whole sign-off run |
| Setup slack, all modes and corners | 0 ps | +45.2 ps (func, SS) | +45.0 ps (func, SS) | +50.1 ps (func, SS) | whole sign-off run |
| Hold slack, all modes and corners | 0 ps | +10.6 ps (shift, FF) | +14.9 ps (shift, FF) | +15.1 ps (shift, FF) | whole sign-off run |
| Electrical (slew, capacitance, fanout) | within limits | pass; worst slew 199.8 ps, capacitance 12.45 fF | pass; worst slew 217.4 ps, capacitance 11.97 fF | pass; worst slew 217.4 ps, capacitance 11.97 fF of 23.04 (no fanout limit is set) | whole sign-off run |
| Port timing, setup SS / hold FF | 0 ps | out_ready +45.9 / +29.5, stream outputs +90.7 / +57.1, configuration inputs +47.3 / +19.5 ps | out_ready +54.9 / +30.0, stream outputs +99.6 / +57.8, configuration inputs +50.2 / +18.9 ps | out_ready +55.5 / +30.7, stream outputs +98.9 / +57.1, configuration inputs +50.8 / +19.7 ps | `make port-timing` |
| Gray buses, delay and bit spread, SS and FF | 500 ps, 150 ps | 160.3 ps, 24.8 ps | 157.7 ps, 28.3 ps | 157.7 ps, 28.3 ps | `make check-gray` |
| Clock skew, core_clk, rx0_clk, rx1_clk | 60 ps | 34.9, 4.3, 2.8 ps | 28.4, 3.5, 3.2 ps | 28.4, 3.5, 3.2 ps | `make check-clocks` |
| Insertion delay, core_clk, rx0_clk, rx1_clk (aim 360 ps) | 380 ps | 306.8, 141.8, 127.3 ps (SS) | 301.1, 141.3, 127.0 ps (SS) | 301.1, 141.3, 127.0 ps (SS) | `make check-clocks` |
| scan_clk in shift, insertion and skew (aim 360 ps) | 380 ps, 60 ps | 321.1 ps, 39.5 ps (SS); 205.6 ps, 36.6 ps (FF) | 306.4 ps, 28.4 ps (SS); 197.7 ps, 29.0 ps (FF) | 306.4 ps, 28.4 ps (SS); 197.7 ps, 29.0 ps (FF) | `make check-clocks` |
| SLVT share of logic cells | 28% | 12.16% | 11.87% | 11.87% | `make check-slvt` |
| Routed utilization, 2:1, die | 61.0% to 62.0%, one site, die goal 47,100 um2 | 61.74%, 2.0000, 47,036 um2 | 61.42%, 2.0000, 47,036 um2 | 61.42%, 2.0000, 47,036 um2 | `make check-outline` |
| Spare groups' reach, logic cells within 20 um | at least 500 each | 1,974 to 5,813 | 2,174 to 5,687; 40 spares in use in 10 groups | 2,174 to 5,687 | `make spare-reach` |
| Static IR drop per rail | 3% | 2.24% VDD, 1.62% VSS (estimate) | 2.24% VDD, 1.62% VSS (estimate) | 2.24% VDD, 1.62% VSS (estimate) | whole sign-off run |
| Power | none | 126.5 mW (estimate) | 126.2 mW (estimate) | 126.2 mW (estimate) | whole sign-off run |
| DRC | 0 | 0 router markers, 0 sign-off violations | 0 router markers, 0 sign-off violations | 0 router markers, 0 sign-off violations | flow, whole sign-off run |
| Equivalence of the routed netlist with the RTL | proved | proved, 1,991 points | proved against the patched RTL, 1,991 points | proved, 1,991 points | `make equiv` |
| Scan chains | 8, shift through every chain, SRAMs idle | 8 pass; six core chains of 3,441 flops, two of 671 | 8 pass, the REVISION hit flop off the chains | 8 pass; six core chains of 3,430 or 3,431 flops, two of 671 | `make scan-shift` |
| Control outputs after reset | never unknown | pass | pass | pass | `make reset-x` |
| Hand-off constraints, endpoints, LEF pins and pin access | stand alone, every endpoint timed or named, interface order, every pin reachable | 76 and 109 unconstrained, all named, blocked or unloaded; FF view at most 0.737 of SS; 393 of 393 pins routed in the chip-level trial | 75 and 107 unconstrained, all named, blocked or unloaded; 0.701; LEF equal to release 2.0's, 393 of 393 pins routed | 76 and 108 unconstrained, all named, blocked or unloaded; FF view at most 0.720 of SS; 393 of 393 pins routed in the chip-level trial | `make check-views` |
| Hold buffers | none | 2,153, of which 1,054 on scan hops | 2,268, of which 1,108 on scan hops (no cell added) | 2,268, of which 1,108 on scan hops | `make hold-buffers` |
| Foreign cells on the designed test-control and clock trees | none | 0 (1,137 and 1,370 designed buffers) | 0 | 0 (1,138 and 1,372 designed buffers) | `make check-flow` |
| Cells added, removed, moved, resized | 0 (own goals of release 2.1) | not an ECO | 0, 0, 0, 0; 88 nets redrawn | not an ECO | whole sign-off run (frozen, goals) and `make METAL=1 metal-report`, both at `3e8f1ff` |
| Masks changed from release 2.0 | M1 to M4, V1 to V3 (aim) | every layer (a new layout) | M1 to M4 and V1 to V3; M5 and V4 at two named nets | - | whole sign-off run (frozen) and `make METAL=1 metal-report`, both at `3e8f1ff` |

Closed for release 2.2: the six repairs at their causes with a check for each that
failed on release 2.1's RTL (design review rows 53 to 58), the fold of release 2.1's
REVISION register and its planted faults into the tree, the REVISION value
0x00000300, the documents' eight open points, the trial that chose a new layout, the
outline kept at 556 rows, the scan reorder with clock inverters, a better test for
the new survivor, every own check on the layout, and the clean-clone `make signoff` of commit `f5112a7`, SIGNOFF PASS with every own check passing.

Closed for release 2.1 (at commit `3e8f1ff`): the REVISION register made in metal on
the release 2.0 layout, signed off and released there. Closed for release 2.0 (at
commit `8a507b2`): the 1562.5 MHz grade, signed off and released there.

Open, listed in `signoff/pending` with their figures:

- `mutant_survivors`: three mutants survive, each without effect at any port or
  register under legal inputs (the reset value of the core-state synchronizer's
  second stage, the rx running flag stuck on in the elastic buffer's write window,
  and one outstanding counter's increment ignoring the first edge of a reset, argued
  from the RTL, not proved). Best figure 28 of 30, 19 of 20.

Misses and weaknesses, not failures of a check:

- Release 2.2: in all twelve runs' inputs the lanes after a frame's /T/ in its
  quantum hold idles only (read from the rx files), so the rule that
  those lanes are ignored is checked with idles alone, never with data bytes. The
  3-byte lane-4 frame of the cases run does not fail under the lane-decode change
  that the 1- and 2-byte frames catch.
- Release 2.2: the lone join's count from the EPAM's write is checked only within
  about 12 ns each way (STATUS reads 25 ns apart), and with no channel joined it
  differs from a count from the head by a few cycles at the ports. The hold is
  tested at 600 ns of skew with the cases' clocks, not at 169 ns or at +/-100 ppm,
  and its high water (239 and 241 of the 248 budgeted) leaves little margin in that
  case. The Murphi order model passes with either hold count at its size.
- Release 2.2: the unchanged-write case runs at 600 ns of skew, not 500 ns, and the
  drop-cause case only with a frame that holds no block (the one with a block passed
  on release 2.1 as well).
- Release 2.2: the elastic-buffer assertions check one edge of a zero-delay
  simulation, so they show the order of flag and pointer, not the reset net's real
  arrival spread; with random initial values they fire once before the first reset
  edge, which the sign-off runs (zeros) do not see.
- Release 2.2: the directed bench runs in the sign-off command's coverage and mutants
  checks but not in its bench check, and not at a release. It holds the slip-flag case
  and the REVISION reads across resets and back to back, which the locked testbench
  cannot make. Its REVISION read after a reset is checked to be taken within 4 edges,
  not in the first cycle.
- Release 2.2: the sign-off command's RTL comparison of the synthesized netlist rests
  4 of 67,763 compare points (CRC bits of parser 0's header check) on 20,000 random
  cycles rather than a proof (a note of its rtl check); the project's equivalence of
  the routed netlist proves all 1,991 of its points.
- Release 2.1 (at its commit): M5 and V4 change at two places, against the aim of
  M1 to M4 alone; its patched bench was not the locked one; its spare assignment was
  weighted by hand; its gate-level ppm_skew run is slow on a loaded machine; and its
  REVISION logic cost the found path 5.1 ps.
- Release 2.0: the mutant draw lands in none of the new logic (the derived counts, the
  lane-0 /S/ rule, the empty-frame count); eleven planted faults stand in for it. The
  new other-drop queue's saturation branch is not reached by any run, like the loss
  queue's.
- Release 2.0: the skid FIFO kept its depth, against the plan's extra entry; the
  argument is in the specification and the backpressure run, and a random
  comparison of the old and new FIFO found no difference, but no proof was run.
- Release 2.0: a stale preamble skip after a flush can still hide lanes 0 to 3 of a
  frame that is being discarded anyway; a lane-0 /S/ always ends it.
- Release 2.0: logic in the SRAM pin channels lies more than 20 um from any spare
  group, and groups may stand 4 um apart.
- Release 2.0: the cases ran with one seed; the rx offsets sweep 0.9 to 4.7 core
  periods a run, so the shortest runs see less than one full sweep on channel 0.
- Release 2.0 closure: the designed test-control trees are held by dont_touch from
  placement on, so a later move of their loads is not repaired; the flow checks their
  slew only at placement (119.8 ps, bound 200 ps), and sign-off's electrical check is
  what judges them routed. The cells held constant behind them are found by the
  timer's constant values in func alone.
- Release 2.0 closure: the clock ideas were judged on one placement and thread count,
  and no other seed was drawn. The hand-off check accepts a combinational output that
  drives nothing (one full adder's SN here) as a class of its own, by name.
- The kit's SDFH has an unconditional hold arc from CLK to D, so the functional D paths
  keep a hold check in shift mode, and the shift hold pass pads the gated flops' D
  paths too. Release 2.0 has 2,268 hold buffers: 916 functional, 1,108 on scan
  hops, 231 at SRAM inputs and 13 at ports (`make hold-buffers`), not split further by
  cause.
- The scan clock chains are tuned at the slow corner only (release 2.0: 29.0 ps of
  skew at FF, against 60).
- From release 1.2: a DUPLICATE_LLID set meeting a write-one clear in the same cycle
  (the set wins) cannot be aimed at from the ports and is not tested; a planted fault
  that lets the clear win was not caught by the bench. The flag's latency after a
  header is not checked, and the staged-enable case brackets the switching EPAM by
  about 500 and 100 quanta only.
- At a count of 64 the testbench's register-map probe at 0x140 would hit a context
  register, and nothing in the RTL stops a count above 64 (MAX_CONTEXTS is unused).
- The reference model times the hold and the lone join from one cycle before an
  entry is readable in the deskew buffer, which is near the RTL's write strobe but
  not exactly on it. No run has shown a difference.
- The abstract's obstructions are cut back around each pin and can end a few nm from a
  block wire, relying on DESIGNRULEWIDTH, which the top's router must honour (seen at
  cfg_out_data[2] in release 1.1; not examined again on the release 2.0 abstract,
  whose chip-level trial routes all 393 pins). The trial routes signal pins only;
  supply pins are checked by geometry, and no top-level grid was built.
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


### Earlier: what release 1.2 changed from release 1.1, and why

The files and targets named in this section and the next are those of the
releases' own commits (`4c464f2` and `54d45e7`).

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

### Earlier: what release 1.1 changed from release 1.0, and why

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


## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design, bench, coverage and mutants checks of
`signoff/grayling_mcrs_fast.toml` (twelve runs of the locked testbench at 640 ps;
coverage and mutants also run the directed bench), builds the flow at
full size from synthesis through detailed routing, fill and GDS, proves the routed
netlist equal to the RTL (`make equiv`), checks the floorplan and scan targets
(`make check-floorplan`), fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro, an open supply pin, an unrouted net, a router DRC
marker, negative slack or a cell on the designed test-control and clock trees that
their builders did not make, unless `signoff/pending` lists it (`make check-flow`), and
runs `signoff run --early` on the placed design. It aims at 30 minutes. The planted
faults, gate-level runs and everything after routing are left to `make signoff`.

`make signoff` builds the level from a clean build to GDS and its hand-off views,
runs the project's own checks (`check-floorplan`, `check-flow`, `equiv`,
`scan-shift`, `reset-x`, `check-physical` with the Gray-bus table, clock trees,
SLVT, outline and spare reach, `check-views` with the chip-level pin trial,
`hold-buffers` and `port-timing`) and one whole run of
`signoff/grayling_mcrs_fast.toml`, which records its figures in `runs/signoff.csv`.
It runs outside CI and takes about 40 minutes and 36 GB (38 minutes in the clean clone of commit `f5112a7`). Other targets: `make final`
(GDS), `make views` (LEF, Liberty per corner, netlist, SPEF, hand-off SDC per mode
and corner in `build/views`), `make picture`, `make lookup-slack`, `make spare-reach`,
`make model` (the Murphi models; needs the `rumur` package). The timing triage of a
netlist or a stage's database is `scripts/endpoint_slack.tcl` with
`scripts/triage_paths.py` (run record Release 2.0 trial at 640 ps).

The cases are generated by `python3 model/gen_cases.py`, which reads the core period
and the context count from the RTL package through the reference model. The directed
bench (`tb/grayling_mcrs_directed_tb.sv`, runs `slip_reset` twice and `revision`) is
declared as an extra bench of the configuration: the sign-off command builds and runs
it in its coverage and mutants checks (`signoff run signoff/grayling_mcrs_fast.toml
--only coverage` runs both benches), and the mutants check fails unless its runs pass
on the unmutated RTL. The bench check and a release run only the locked testbench.

`build/` holds everything that is generated. Make it a link to a folder under
`/var/cache` to keep results between sessions.

## Tools

The sign-off command `signoff` must be installed; only its verdict SIGNOFF PASS
signs the design off. The project's own checks cover only what it does not measure.
Synthesis, the router, the simulator and the equivalence checker are described in
`tools/README.rst`, with their versions, the step each one runs and the router's
optimizer settings. The open tools are OpenROAD's `sta` (hand-off and physical checks)
and KLayout (GDS and the layout picture), with the ASAP7 platform of
OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench (locked), directed bench, scan and reset benches, SRAM models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | generated test inputs |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | layout stages and their settings |
| `tools/` | tool commands, synthesis script, optimizer settings, versions |
| `scripts/` | project checks: flow, floorplan, physical targets, scan, timing triage |
| `signoff/` | the 1562.5 MHz configuration, locked limits, planted faults, pending items |
| `runs/` | run table and records |
| `eco/` | release 2.1's patch set and metal ECO stage, which run at commit `3e8f1ff` |
| `doc/` | specification and notes |
