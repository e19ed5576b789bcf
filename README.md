# Grayling-MCRS

Grayling-MCRS is the downstream multi-channel reconciliation block of a 50G-EPON ONU.
It takes the envelope quanta of two PCS channels, each on its own recovered clock,
checks every envelope header, aligns the channels on their EPAMs and rebuilds the
frames of each LLID in order, out on a 128-bit valid/ready stream. It is one flat
level, `grayling_mcrs`, in ASAP7 at a core clock of 1406.25 MHz, with 14 SRAM macros.
The specification, interface, review table and integration notes are in `doc/`.

![Routed layout: standard cells in green, SRAM macros in blue, signal pins in red on the south edge](doc/layout.png)

## Status

**Release 1.0 is commit `99903a5`, signed off** in the modes func and shift at the
SS, TT and FF corners: SIGNOFF PASS with every own check passing, and
`signoff run signoff/grayling_mcrs.toml --release` on the same build gave SIGNOFF
PASS as well (28 passed, nothing open).

`make signoff`, run as one piece in a clean clone of commit `99903a5`, rebuilt the
level from a clean build to GDS and its hand-off views, passed every own check and
ran one whole `signoff run signoff/grayling_mcrs.toml`, which gave SIGNOFF PASS in
the modes func and shift at the SS, TT and FF corners with extracted parasitics
(run record Release sign-off, 51 minutes). The lock check had nothing to compare in
the clone; `signoff lock` in the working checkout passed. The figures below come
from that run and that layout unless a row says otherwise. Figures that rest on the
SRAMs' typical-only views (timing through them, power and IR drop) are estimates.
RTL freeze stands at commit `b49fd8d`, at 48 contexts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs, RTL and netlists | all pass | 11 of 11, gate-level 22 of 22 items | whole sign-off run (bench, gatesim) |
| Coverage, lines and branches | 90% | 99.3%, 99.0% | whole sign-off run |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 | whole sign-off run |
| Goodput of the sustained workload | 100% | 100% | whole sign-off run (bench run `workload`) |
| Frame latency, pins to first word | 24.8 ns | 17.3 ns | whole sign-off run (bench run `workload`) |
| ppm and skew: slips, order, deskew high-water | none, all, 248 of 256 | 0, 246 of 246, 238 | bench run `ppm_skew`, tree of `2df5a4b` (run record ppm and skew run) |
| Cells | about 75,000 placed (plan); synthesis at most 150,000 | 67,080 routed logic cells, 58,022 synthesized | whole sign-off run |
| Setup slack, all modes and corners | 0 ps | +31.2 ps (func, SS; estimate) | whole sign-off run |
| Hold slack, all modes and corners | 0 ps | +11.8 ps (shift, FF; estimate) | whole sign-off run |
| Gray buses, delay and bit spread, SS and FF | 500 ps, 150 ps | 159.0 ps, 32.5 ps | `make check-gray`, in the Gray-bus table |
| Clock skew, core_clk, rx0_clk, rx1_clk | 60 ps | 26.9, 3.1, 2.4 ps | `make check-clocks` |
| Insertion delay, core_clk, rx0_clk, rx1_clk | 380 ps | 325.8, 199.9, 161.7 ps (SS) | `make check-clocks` |
| scan_clk in shift, insertion and skew | none | 538.4 ps, 162.4 ps between the trees (SS) | `make check-clocks` |
| SLVT share of logic cells | 28% | 5.78% | `make check-slvt` |
| Routed utilization, 2:1, die | 61.0% to 62.0%, one site, 44,400 um2 | 61.53%, 2.0000, 43,622 um2 | `make check-outline` |
| Static IR drop per rail | 3% | 1.32% VDD, 1.34% VSS (estimate) | whole sign-off run |
| Power | none | 114.8 mW (estimate) | whole sign-off run |
| Routing layers | M1 to M7, M8 and M9 for power | as limited | whole sign-off run (routing) |
| DRC | 0 | 0 router markers, 0 sign-off violations | `make check-flow`, whole sign-off run |
| Equivalence of the routed netlist with the RTL | proved | proved, 1,901 points | `make equiv` |
| Scan chains | 8, shift through every chain, SRAMs idle | 8 pass (six of 2,902 or 2,903 core flops, one of 671 per rx domain) | `make scan-shift` |
| Control outputs after reset | never unknown | pass | `make reset-x` |
| Hand-off constraints and LEF pins | stand alone, interface order | same endpoints and slacks, pins in order | `make check-views` |
| Hold buffers | none | 1,886, of which 834 on scan hops | `make hold-buffers` (same layout, working checkout) |

Closed: the specification and interface document, the review table, the protocol
models (`make model`, outside CI), the full-size RTL at 48 contexts and its freeze,
the self-checking testbench with eleven runs, constraints for both modes with a
reason for each exception, the flow from synthesis to a routed, filled GDS at the
specification's outline, the hand-off views with constraints that stand alone, the
project's own checks and the whole sign-off run.

Open, listed in `signoff/pending`:

- Two mutants survive, both without effect at any port or register under legal
  inputs: the reset value of the core-state synchronizer's second stage, and the rx
  running flag stuck on in the elastic buffer's write window (`mutant_survivors`).

Misses and weaknesses, not failures of a check:

- The routed layout has 67,080 logic cells, 11% under the specification's plan of
  about 75,000. The plan counted about 6,000 hold buffers on the scan hops, which
  the chains no longer need now that they are stitched by clock leaf (run record
  Hold repair on the scan hops). No logic was added to make up the count.
- The routed utilization of 61.53% leaves 0.47 points below the 62% ceiling for
  later ECOs.
- The equivalence proof holds scan_en and scan_mode at 0 and runs without the control
  rule (several clocks), so shift mode rests on the scan shift simulation and the
  crossings on the sign-off command. The four-state simulation runs one reset case,
  with idle inputs.
- The shift-mode false paths rest on the scan shift simulation's assertion, which has
  no delays; their hold margins rest on timing.
- In shift mode the open timer of the project's scripts passes no clock edge through
  clock gates whose SE is held at 1, so the flow's shift-mode hold repair does not
  see the gated flops. The sign-off command times them and passed.
- The bench's SRAM check in shift sees only the macros that the design reads while
  shifting. A mutant on a macro that nothing touches then would still pass.
- The abstract LEF's obstructions cover every layer over the whole block, the pin
  shapes included. A chip-level route to the pins has not been tried.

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
outside CI and takes about 50 minutes and 36 GB. Other targets: `make final` (GDS),
`make views` (LEF, Liberty per corner, netlist, SPEF, hand-off SDC per mode and
corner in `build/views`), `make hold-buffers`, `make port-timing`, `make picture`,
`make model` (the Murphi models; needs the `rumur` package).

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
