# Grayling-MCRS

Grayling-MCRS is the downstream multi-channel reconciliation block of a 50G-EPON ONU.
It takes the envelope quanta of two PCS channels, each on its own recovered clock,
checks every envelope header, aligns the channels on their EPAMs and rebuilds the
frames of each LLID in order, out on a 128-bit valid/ready stream. It is one flat
level, `grayling_mcrs`, in ASAP7 at a core clock of 1406.25 MHz, with 14 SRAM macros.
The specification, interface, review table and integration notes are in `doc/`.

![Placed layout](doc/layout.png)

## Status

**Not signed off yet.** `make signoff`, run as one piece in a clean clone of commit
`ffb94df`, rebuilt the level to GDS in under three minutes, ran the project's own
checks and one whole `signoff run signoff/grayling_mcrs.toml`, which gave SIGNOFF PASS
in modes func and shift at the SS, TT and FF corners, with extracted parasitics (the
lock check had nothing to compare in that clone; a whole run in this checkout, on the
same layout, passed it too). Every own check passed but the outline check, which
fails on the routed utilization (below), so the design is not signed off. The layout
is the one that `make final` builds from commit `61167e1` and later; see the run record
First whole sign-off. The level is flat, so its timing is flat
timing. The figures below come from that layout unless a row says otherwise. Figures
that rest on the SRAMs' typical-only views (timing through them, power and IR drop)
are estimates. RTL freeze was declared at commit `b49fd8d`, at 48 contexts (see the
specification, section RTL freeze).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, eleven runs on the RTL | all pass | 11 of 11 pass | `signoff run --only design,bench,coverage,mutants,gatesim` after the whole run (the whole run had ten) |
| Coverage, lines and branches | 90% | 99.2%, 98.8% | whole sign-off run |
| Mutants killed, all and control | 85%, 70% | 28 of 30, 18 of 20 | whole sign-off run |
| Goodput of the sustained workload | 100% | 100% | bench run `workload` |
| Frame latency, pins to first word | 24.8 ns | 17.3 ns | bench run `workload` |
| Deskew high-water mark at 600 ns skew, +-100 ppm | 248 | 238 | bench run `ppm_skew` |
| Cells | about 75,000 placed | 58,022 synthesized, 73,039 routed logic cells | whole sign-off run, `make check-slvt` |
| Setup slack, all modes and corners | 0 ps | +4.3 ps (estimate) | whole sign-off run |
| Hold slack, all modes and corners | 0 ps | +8.6 ps (estimate) | whole sign-off run |
| Gray buses, delay and spread, SS and FF | 500 ps, 150 ps | 156.0 ps, 22.5 ps | `make check-gray`, in the Gray-bus table |
| Clock skew within each domain | 60 ps | 33.7 ps (core_clk, SS) | `make check-clocks` |
| Insertion delay | 380 ps | 336.8 ps (core_clk, SS, at an SRAM clock pin) | `make check-clocks` |
| SLVT share of cells | 28% | 6.4% | `make check-slvt` |
| Utilization, 2:1 | 62% | 62.0% at the floorplan, **65.7% routed**, aspect 2.000 | `make check-outline` (fails, listed) |
| Static IR drop per rail | 3% | 1.99% VDD, 1.35% VSS (estimate) | whole sign-off run |
| Power | none | 115.1 mW (estimate) | whole sign-off run |
| Routing layers | M1 to M7, M8 and M9 for power | as limited | whole sign-off run (routing) |
| Router DRC markers | 0 | 0 | `make check-flow` |
| Equivalence of the routed netlist with the RTL | proved | proved, 1,901 points | `make equiv` |
| Scan chains | 8, shift through every chain, SRAMs idle | 8 pass (six of 2,902 or 2,903 core flops, one of 671 per rx domain), every SRAM chip enable low | `make scan-shift` |
| Control outputs after reset | never unknown | pass | `make reset-x` |

Closed: the specification and interface document, the review table with both reviews,
the protocol models (`make model`, outside CI), the full-size RTL at 48 contexts and
its freeze, the self-checking testbench with eleven runs (the last, shift, added after the whole run), constraints for both modes with
a reason for each exception, the flow from synthesis to a routed, filled GDS with its
hand-off views (`make views`), the project's own checks, and the whole sign-off run.

Open, each listed in `signoff/pending`:

- The routed layout fills 65.7% of the core. The outline was sized at 62% of the
  measured area at RTL freeze, and the clock trees, repair and hold buffers added 12%
  of cell area (`routed_utilization`).
- Four mutants survive. Three have no effect at any port or register under legal
  inputs, and one shows only inside the six rx edges that the interface lets a channel
  discard after reset (`mutant_survivors`).
- The locked limit `cells = 150000` is twice the specification's planned size
  (`limits_cells_ceiling`).

Known weaknesses, not failures:

- Setup slack is thin (+4.3 ps). The worst paths run from out_ready into the skid
  FIFO's head, and the shift-mode hold pass can put buffers on them, which the tuning
  stage mends by threshold swaps (run record First whole sign-off).
- The equivalence proof holds scan_en and scan_mode at 0 and runs without the control
  rule (several clocks), so shift mode rests on the scan shift simulation and the
  crossings on the sign-off command. The four-state simulation runs one reset case,
  with idle inputs.
- The shift-mode false paths rest on the scan shift simulation's assertion, which has
  no delays; their hold margins rest on timing.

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
`reset-x`, `check-physical`) and one whole sign-off run. It runs outside CI and takes
about 30 minutes and 36 GB. Other targets: `make final` (GDS), `make views` (LEF,
Liberty per corner, netlist, SPEF, SDC in `build/views`), `make picture`, `make model`
(the Murphi models; needs the `rumur` package).

`build/` holds everything that is generated. Make it a link to a folder under
`/var/cache` to keep results between sessions.

## Tools

The sign-off command `signoff` must be installed; only its verdict SIGNOFF PASS
signs the design off. The project's own checks cover only what it does not measure. Synthesis, the router, the simulator and the equivalence
checker are described in `tools/README.rst`, with their versions and the step each
one runs. The open tools are OpenROAD (pictures) and KLayout (GDS), with the ASAP7
platform of OpenROAD-flow-scripts.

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
