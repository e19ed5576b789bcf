# Grayling-MCRS

Grayling-MCRS is the downstream multi-channel reconciliation block of a 50G-EPON ONU.
It takes the envelope quanta of two PCS channels, each on its own recovered clock,
checks every envelope header, aligns the channels on their EPAMs and rebuilds the
frames of each LLID in order, out on a 128-bit valid/ready stream. It is one flat
level, `grayling_mcrs`, in ASAP7 with 14 SRAM macros. The tree is release 2.0, a
speed grade at a core clock of 1562.5 MHz (640 ps). Release 2.1 adds a read-only
REVISION register to it in metal only, as a scripted ECO on the release 2.0 layout
built from the patches in `eco/`. Releases 1.0 to 1.2 run at 1406.25 MHz and are
rebuilt from their own commits. The specification, interface, review table and
integration notes are in `doc/`; the tool notes are in `tools/`.

![Release 2.1 layout, routed: standard cells in green, SRAM macros outlined and named in blue, spare-cell groups in orange with a ring of 20 um showing each group's reach, the 40 spare cells that release 2.1 uses in magenta, signal pins in red on the south edge](doc/layout_release_2_1.png)

## Status

**Release 2.1 is signed off at commit `3e8f1ff` and released (`signoff run signoff/grayling_mcrs_metal.toml --release`: SIGNOFF PASS, 31 passed).** It is release 2.0 with a read-only REVISION
register at 0x00E that reads 0x00000201 (base-layer revision 2, metal revision 1;
interface document, section Registers), made in metal only on the release 2.0
layout: 40 spare cells in 10 groups rewired, no cell added, removed, moved or resized,
fill and taps included, the LEF byte for byte release 2.0's. The masks that change
are M1 to M4 and V1 to V3, and M5 and V4 at two places: one VIA45 added where a
branch lands on an M5 wire, and a 0.67 um M5 jog with its two VIA45s gone with a
reader that REVISION's value takes over (specification, section Metal changes). It is judged by
`signoff/grayling_mcrs_metal.toml`, which includes the same locked limits, takes the
patched copy's RTL, bench and netlist, and holds ports, pins, pin order, outline,
base layers, clock tree and M5 to M9 with V4 to V8 to the release 2.0 layout, with the
two nets named.

`make signoff` in a clean clone of commit `3e8f1ff` (170 minutes, 7 of them held
while another whole run finished on the machine) rebuilt release 2.0 from an empty
build (final DEF `98414d58...`, the recorded SHA-256), passed every own check on it
and gave SIGNOFF PASS, 29 passed, as before. It then built the metal ECO on that
database (final DEF `313f7165...`, the same as the working build's), passed every own
check on release 2.1 (the release 2.0 list with metal-report and revision-slack) and
ran one whole `signoff run signoff/grayling_mcrs_metal.toml --record`, in func and
shift at SS, TT and FF: **SIGNOFF PASS, 30 passed** (not applicable: antenna, rebuilt,
levels, record), with frozen 17 of 17 (the two named nets excepted on M5 and V4),
goals 5 of 5 (no cell added, removed or moved), faults 4 of 4 and gate-level 24 of 24.
`signoff run signoff/grayling_mcrs_metal.toml --release` on the same build then gave
**SIGNOFF PASS: 31 passed** (the record check 18 of 18 against `runs/signoff.csv`;
32 minutes). Run record Release 2.1 metal ECO; figures in `runs/signoff.csv`.

Release 2.1 figures beside release 2.0's are in the targets table below. Setup
+45.0 ps (func SS, from the REVISION hit flop through the found flag into a counter;
release 2.0 +50.1 ps), hold +14.9 ps (shift FF, rx0_data[1] into its input register,
as in release 2.0, which had +15.1 ps); electrical 13 of 13, equivalence with the
patched RTL proved (1,991 points), planted faults in the new logic 4 of 4, power
126.2 mW and IR drop 2.24% (estimates, as for release 2.0). Run record Release 2.1
metal ECO; the trial that placed the hit is in run record Release 2.1 trial on the
release 2.0 layout.

CI (`make ci`, run by `.ci/run`) now also applies the patch set, runs the patched
copy's lock, design and bench checks, builds the metal ECO on the routed release 2.0
database, proves it equal to the patched RTL with the project's equivalence job and
runs the flow check and the metal report. Timed one by one in the working build,
those steps add about 11 minutes to the 18 to 27 minutes of the release 2.0 part, so the whole
may come close to its 30-minute aim; `.ci/run` was not run on this commit before it
landed, and nothing of CI has been moved to `make signoff`.

Hand-off views of release 2.1 from the ECO layout: GDS, LEF, Liberty for SS and for
FF, the routed netlist, SPEF and the hand-off SDC for func and shift at SS and FF,
built by `make METAL=1 views` into `build/metal/views`, which fails unless the LEF
equals release 2.0's. The run record lists their sizes and SHA-256.

**Release 2.0 is signed off at commit `8a507b2` and released (`signoff run --release`: SIGNOFF PASS, 30 passed).** It is the release 1.2 function, with its 63 contexts and register
map, laid out anew for core_clk at 640 ps and judged by
`signoff/grayling_mcrs_fast.toml` against the locked limits of the 1562.5 MHz grade,
which now hold the die goal of 47,100 um2. **RTL freeze: commit `577f504`**, which
closure kept: both misses of the first pass were physical. The layout is that of
commit `19787a9` (556 rows, routed, filled, GDS and hand-off views); the commits
after it change documents and records, or add release 2.1's patch set and ECO stage,
which leave release 2.0's build as it was (the clean clone of `3e8f1ff` rebuilt it bit
for bit), and the figures below come from that
layout and the runs named, unless a row says otherwise. Figures that rest on the
SRAMs' typical-only views (timing through them, power and IR drop) are estimates.

`make signoff` in a clean clone of commit `8a507b2` (84 minutes) rebuilt the layout
from an empty build, ran every own check (all pass) and one whole `signoff run
signoff/grayling_mcrs_fast.toml --record`, in func and shift at SS, TT and FF, which
gave **SIGNOFF PASS: 29 passed** (not applicable: frozen, antenna, rebuilt, levels,
record; the lock was compared, 3 of 3). Setup +50.1 ps (func, SS, cfg_in_data[31]
into the register block), hold +15.1 ps (shift, FF, rx0_data[1] into its input
register); bench 18 of 18, gate-level 24 of 24, planted faults 11 of 11, electrical
13 of 13 (worst slew 217.4 ps against 320 ps), DRC, LVS, IR drop, power and the
goals (die 47,036 um2 against 47,100). `signoff run signoff/grayling_mcrs_fast.toml --release` on the same build then gave **SIGNOFF PASS: 30 passed** (the record check 18 of 18 against `runs/signoff.csv`; 37 minutes). Run record Release 2.0
closure; figures in `runs/signoff.csv`.

Hand-off views of release 2.0 from that layout: GDS, LEF, Liberty for SS and for FF
(each written with its corner alone), the routed netlist, SPEF, and the hand-off SDC
for func and shift at SS and at FF, built by `make views` into `build/views`. The
run record Release 2.0 closure lists each file's size and SHA-256 from the clean
clone; the working build wrote the same files, the GDS but for its date fields. The
integration notes describe release 2.0 for the chip.

Own checks on that layout, run by the same `make signoff` in the clean clone: every
one passes (check-floorplan, check-flow with the designed-tree trace, equiv,
scan-shift, reset-x, the Gray-bus table at both corners, check-clocks for every
domain with scan_clk in shift, check-slvt, check-outline, spare-reach, check-views
with the chip-level pin trial, hold-buffers and port-timing). The working build of
commit `19787a9` gave the same layout, bit for bit (SHA-256 of the final DEF
`98414d58...`), and the same own-check figures.

Closure (run record Release 2.0 closure) mended both misses of the first pass at
their causes, in the flow rather than by an ECO on the first pass's database:

- **Scan-enable slew** (357.3 ps against 320 ps): the tree stage's repair, which at
  high effort sizes all cells for slack and area, had rebuilt a branch of the
  scan-enable tree for area, because the functional constraints hold it constant and
  the flow's timer gives a constant net no slew. The placement stage now builds the
  scan_en and scan_mode trees complete after timing-driven placement and keeps them,
  and the clock trees, out of every later repair; the electrical repair runs with the
  test ports free; and `make check-flow` fails on any cell on those trees that their
  builders did not make (seen failing on the first pass's layout: 1,238 cells).
- **Clock insertion** (scan_clk 392.3 ps in shift against 380 ps): split into 101.0 ps
  from the scan_clk pin to the core mux, 245.5 ps of core tree and 45.8 ps of SRAM
  hook-up. SLVT for the cells that carry the clocks, BUFx12f at the 25 fF SRAM clock
  pins and one trunk stage for scan_clk took the worst domain to 306.4 ps at SS,
  inside the 360 ps aim that leaves room for an ECO and the chip's tree.

`.ci/run` passed in a clean clone of commit `8a507b2` with an empty HOME in 26
minutes 45 seconds, inside its 30-minute aim on the new outline (lock 3 of 3, design
14 of 14, bench 18 of 18, coverage, mutants, the flow to a routed GDS, equivalence,
the floorplan and flow checks, `--early` 5 passed). Its routed DEF is bit for bit the
one that the whole run judged.

Earlier releases stay signed off at 1406.25 MHz in their own commits: release 1.2 at
`4c464f2` (SIGNOFF PASS, 29 passed; `--release` 30 passed), release 1.1 at `54d45e7`
(SIGNOFF PASS, 27 passed; `--release` 28 passed) and release 1.0 at `99903a5`. Their
records are in `runs/` (Release 1.2 ECO, Release 1.1 sign-off, Release sign-off).

## Releases and how to rebuild them

The release 1.2 patch set is folded into the tree (commit `7d43a25`, which equals,
file for file, the copy that `make eco-source` builds at `4c464f2`), so head no longer
builds release 1.2's ECO, and the 1406.25 MHz configuration left head with it. Each earlier
release is rebuilt in a clean clone of its own commit and judged there against the
1406.25 MHz limits of that commit (`signoff/grayling_mcrs.limits.toml`, still copied
in from the lock but used by no configuration at head). Release 2.0 is judged against
`signoff/grayling_mcrs_fast.limits.toml`, and so is release 2.1, whose RTL, bench,
model and cases are the tree's with `eco/series` applied to a copy under
`build/metal/src` (`make metal-source`); `make METAL=1 TARGET` runs any target of the
Makefile on release 2.1.

| Release | Commit | Core clock | Rebuild in a clean clone of that commit | Judged against |
|---|---|---|---|---|
| 1.0 | `99903a5` | 1406.25 MHz | `make signoff` | 1406.25 MHz limits |
| 1.1 | `54d45e7` | 1406.25 MHz | `make signoff` | 1406.25 MHz limits |
| 1.2 | `4c464f2` | 1406.25 MHz | `make signoff`, which first rebuilds release 1.1 from the unchanged tree and checks its DEF's checksum, then builds the ECO on it (`make functional-eco`) | 1406.25 MHz limits |
| 2.0 | `8a507b2` (layout of `19787a9`; RTL frozen at `577f504`) | 1562.5 MHz | `make signoff`, then `signoff run signoff/grayling_mcrs_fast.toml --release` | 1562.5 MHz limits (`signoff/grayling_mcrs_fast.toml`) |
| 2.1 | `3e8f1ff` (release 2.0's tree and layout with the patches in `eco/`) | 1562.5 MHz | `make signoff`, which rebuilds release 2.0 from the tree, judges it, checks its DEF's checksum and builds the metal ECO on it (`make metal-eco` alone), then judges release 2.1; then `signoff run signoff/grayling_mcrs_metal.toml --release` | 1562.5 MHz limits (`signoff/grayling_mcrs_metal.toml`, with its frozen table and own goals) |

### What changed from release 1.2, and why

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

Release 2.1 figures come from the ECO layout, the whole sign-off run of release 2.1
in the clean-clone `make signoff` of commit `3e8f1ff` and its own checks. Release 2.0 figures come from the closure layout of
commit `19787a9`, the whole sign-off run of the clean-clone `make signoff` of commit
`8a507b2` and its own checks, unless a row names another run. Release 1.2 figures (at 1406.25 MHz,
against its own limits) come from the clean-clone `make signoff` of commit `4c464f2`
and are given for comparison.

| Target | Limit (1562.5 MHz grade) | Release 2.1 (`3e8f1ff`) | Release 2.0 (layout `19787a9`) | Release 1.2 (`4c464f2`) | Run |
|---|---|---|---|---|---|
| Testbench runs, RTL and netlists | all pass | 12 of 12, the config run with the REVISION checks; gate-level 24 of 24 items | 12 of 12 at 640 ps, gate-level 24 of 24 items | 12 of 12 at 711.1 ps, 24 of 24 | whole sign-off run (bench, gatesim) |
| Coverage, lines and branches | 90% | 99.43%, 99.03% | 99.42%, 99.03% | 99.6%, 99.2% | whole sign-off run |
| Mutants caught, all and control | 85%, 70% | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | whole sign-off run |
| Planted faults | all caught | 4 of 4 in the REVISION logic | 11 of 11 (duplicate LLIDs 6, cycle counts 4, decoding 1) | 6 of 6 | whole sign-off run (faults) |
| Goodput of the sustained workload | 100% | 100% | 100% | 100% | bench run `workload` |
| Frame latency, pins to first word | 3 rx + 24 core cycles (23.1 ns at 640 ps) | 15.8 ns | 15.8 ns | 17.5 ns (limit 24.8 ns) | bench run `workload` |
| Cells | about 75,000 placed (plan); synthesis at most 150,000 | the same 76,339 and 748 spares, 40 of these in use; 66,653 synthesized from the patched copy | 76,339 routed logic cells and 748 spares, 66,624 synthesized | 75,888 and 748, 65,579 | `make check-outline`, whole sign-off run |
| Setup slack, all modes and corners | 0 ps | +45.0 ps (func, SS) | +50.1 ps (func, SS) | +37.3 ps | whole sign-off run |
| Hold slack, all modes and corners | 0 ps | +14.9 ps (shift, FF) | +15.1 ps (shift, FF) | +12.3 ps | whole sign-off run |
| Electrical (slew, capacitance, fanout) | within limits | pass; worst slew 217.4 ps, capacitance 11.97 fF | pass; worst slew 217.4 ps, capacitance 11.97 fF of 23.04 (no fanout limit is set) | pass | whole sign-off run |
| Port timing, setup SS / hold FF | 0 ps | out_ready +54.9 / +30.0, stream outputs +99.6 / +57.8, configuration inputs +50.2 / +18.9 ps | out_ready +55.5 / +30.7, stream outputs +98.9 / +57.1, configuration inputs +50.8 / +19.7 ps | +45.6 / +28.7, +80.1 / +74.7, +67.4 / +19.8 | `make port-timing` |
| Gray buses, delay and bit spread, SS and FF | 500 ps, 150 ps | 157.7 ps, 28.3 ps | 157.7 ps, 28.3 ps | 162.3 ps, 27.2 ps | `make check-gray` |
| Clock skew, core_clk, rx0_clk, rx1_clk | 60 ps | 28.4, 3.5, 3.2 ps | 28.4, 3.5, 3.2 ps | 26.7, 2.4, 2.7 ps | `make check-clocks` |
| Insertion delay, core_clk, rx0_clk, rx1_clk (aim 360 ps) | 380 ps | 301.1, 141.3, 127.0 ps (SS) | 301.1, 141.3, 127.0 ps (SS) | 358.7, 183.0, 162.8 ps | `make check-clocks` |
| scan_clk in shift, insertion and skew (aim 360 ps) | 380 ps, 60 ps | 306.4 ps, 28.4 ps (SS); 197.7 ps, 29.0 ps (FF) | 306.4 ps, 28.4 ps (SS); 197.7 ps, 29.0 ps (FF) | 368.8, 35.8 ps (SS) | `make check-clocks` |
| SLVT share of logic cells | 28% | 11.87% | 11.87% | 6.03% | `make check-slvt` |
| Routed utilization, 2:1, die | 61.0% to 62.0%, one site, die goal 47,100 um2 | 61.42%, 2.0000, 47,036 um2 | 61.42%, 2.0000, 47,036 um2 | 61.81%, 46,541 um2 (goal 47,200) | `make check-outline` |
| Spare groups' reach, logic cells within 20 um | at least 500 each | 2,174 to 5,687; 40 spares in use in 10 groups | 2,174 to 5,687 | 0 to 5,723 (grid, release 1.1 placement) | `make spare-reach` |
| Static IR drop per rail | 3% | 2.24% VDD, 1.62% VSS (estimate) | 2.24% VDD, 1.62% VSS (estimate) | 1.96%, 1.52% | whole sign-off run |
| Power | none | 126.2 mW (estimate) | 126.2 mW (estimate) | 116.8 mW | whole sign-off run |
| DRC | 0 | 0 router markers, 0 sign-off violations | 0 router markers, 0 sign-off violations | 0, 0 | flow, whole sign-off run |
| Equivalence of the routed netlist with the RTL | proved | proved against the patched RTL, 1,991 points | proved, 1,991 points | proved, 1,991 | `make equiv` |
| Scan chains | 8, shift through every chain, SRAMs idle | 8 pass, the REVISION hit flop off the chains | 8 pass; six core chains of 3,430 or 3,431 flops, two of 671 | 8 pass | `make scan-shift` |
| Control outputs after reset | never unknown | pass | pass | pass | `make reset-x` |
| Hand-off constraints, endpoints, LEF pins and pin access | stand alone, every endpoint timed or named, interface order, every pin reachable | 75 and 107 unconstrained, all named, blocked or unloaded; 0.701; LEF equal to release 2.0's, 393 of 393 pins routed | 76 and 108 unconstrained, all named, blocked or unloaded; FF view at most 0.720 of SS; 393 of 393 pins routed in the chip-level trial | 75 and 112; 0.668; 393 of 393 | `make check-views` |
| Hold buffers | none | 2,268, of which 1,108 on scan hops (no cell added) | 2,268, of which 1,108 on scan hops | 2,183, 899 | `make hold-buffers` |
| Foreign cells on the designed test-control and clock trees | none | 0 | 0 (1,138 and 1,372 designed buffers) | not checked | `make check-flow` |
| Cells added, removed, moved, resized | 0 (own goals of release 2.1) | 0, 0, 0, 0; 88 nets redrawn | not an ECO | not an ECO | whole sign-off run (frozen, goals), `make METAL=1 metal-report` |
| Masks changed from release 2.0 | M1 to M4, V1 to V3 (aim) | M1 to M4 and V1 to V3; M5 and V4 at two named nets | - | - | whole sign-off run (frozen), `make METAL=1 metal-report` |

Closed for release 2.0: the fold of release 1.2 and the new configuration, the cycle
counts derived from one period constant with their derivations, the regenerated cases
and their comparison, the timing triage at 640 ps, the out_ready change and the two
decoding corrections, the layout at the frozen RTL, spare groups by logic density,
the outline from the locked goal, the scan-enable slew and the clock insertion at
their causes, review rows 37 to 48 each with its test or run, and the own checks
listed above. Sign-off: the clean-clone `make signoff` of commit `8a507b2`, SIGNOFF PASS with every own check passing.

Closed for release 2.1: the register and its documents (interface, specification
with its section Metal changes), the trial of the connection points before the
script, the patch set and the ECO stage on the checked release 2.0 database, the
config run's REVISION checks (failing on release 2.0, seen) and four planted faults,
the own checks that know the spares in use by name, review rows 49 to 52, and
the clean-clone `make signoff` of commit `3e8f1ff`, SIGNOFF PASS for release 2.0 and release 2.1 with every own check passing.

Open, listed in `signoff/pending` with their figures:

- `mutant_survivors`: three mutants survive, each without effect at any port or
  register under legal inputs (the reset value of the core-state synchronizer's
  second stage, the rx running flag stuck on in the elastic buffer's write window,
  and one outstanding counter's increment ignoring the first edge of a reset, argued
  from the RTL, not proved). Best figure 28 of 30, 19 of 20.

Misses and weaknesses, not failures of a check:

- Release 2.1: M5 and V4 change at two places, against the aim of M1 to M4 alone:
  request_address_q[9]'s branch lands on its M5 wire with one new VIA45, because the
  only spare group within reach of the net's low wiring lies under that wire, and
  lookup_basic_q[2] loses a reader whose branch ran through a 0.67 um M5 jog.
- Release 2.1: the bench of the patched copy is not the locked one. It gains two case
  lines (a read held through each reset and a request sent before the last response),
  because the locked bench reads ID during every reset and waits for each response.
  The sign-off command allows twelve runs, so the REVISION checks close the config run
  rather than forming a run of their own, and every reset of that run now reads
  REVISION where the others read ID. In-flight free counts are checked against the
  model within 4 blocks, not exactly, and no reset arrives in the middle of a request.
- Release 2.1: the spare assignment is a greedy start with moves and swaps on a wire
  estimate weighted by hand (the found flag's cone 20, a branch on a net with upper
  wires 100); it found a placement that meets timing, not the best one, and each
  change of the plan moved gates between groups.
- Release 2.1: the gate-level ppm_skew run of the routed netlist takes most of its
  20 minutes on a loaded machine (seed 1 took 18 in the working build's first whole
  run, and seed 3 gave no verdict there); alone on the machine all 24 items took 31
  minutes and passed.
- Release 2.1: the REVISION logic is RVT x1 spare cells up to 76 um apart. The
  found flag's path lost 5.1 ps of the design's worst setup slack (+45.0 ps against
  +50.1 ps), and a later metal change that adds logic on that path has that much less.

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
- The reference model's timer for a channel that joins alone restarts differently
  from the RTL's. No run has shown a difference.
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
`signoff/grayling_mcrs_fast.toml` (twelve bench runs at 640 ps), builds the flow at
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
It runs outside CI and takes about 85 minutes and 36 GB. Other targets: `make final`
(GDS), `make views` (LEF, Liberty per corner, netlist, SPEF, hand-off SDC per mode
and corner in `build/views`), `make picture`, `make lookup-slack`, `make spare-reach`,
`make model` (the Murphi models; needs the `rumur` package). The timing triage of a
netlist or a stage's database is `scripts/endpoint_slack.tcl` with
`scripts/triage_paths.py` (run record Release 2.0 trial at 640 ps).

The cases are generated by `python3 model/gen_cases.py`, which reads the core period
and the context count from the RTL package through the reference model.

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
| `tb/` | testbench and the SRAM models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | generated test inputs |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | layout stages and their settings |
| `tools/` | tool commands, synthesis script, optimizer settings, versions |
| `scripts/` | project checks: flow, floorplan, physical targets, scan, timing triage |
| `signoff/` | the 1562.5 MHz configuration, locked limits, planted faults, pending items |
| `runs/` | run table and records |
| `doc/` | specification and notes |
