# Grayling-MCRS

Grayling-MCRS is the downstream multi-channel reconciliation block of a 50G-EPON ONU.
It takes the envelope quanta of two PCS channels, each on its own recovered clock,
checks every envelope header, aligns the channels on their EPAMs and rebuilds the
frames of each LLID in order, out on a 128-bit valid/ready stream. It is one flat
level, `grayling_mcrs`, in ASAP7 at a core clock of 1406.25 MHz, with 14 SRAM macros.
The specification, interface, review table and integration notes are in `doc/`.

![Placed layout](doc/layout.png)

## Status

Not signed off. The figures below come from commit `8cd06b0` (a clean-clone `make ci`); the flow of the later merger commit gave setup +30.4 ps, hold +15.8 ps, 58,036 synthesized cells and no router DRC marker unless a row says
otherwise; the run that gave each is named beside it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, ten runs on the RTL | all pass | 10 of 10 pass | `signoff run --only design,bench` |
| Coverage and mutants | 90%, 26 of 30, 14 of 20 | pass, eight survivors | `signoff run --only coverage,mutants` |
| Goodput of the sustained workload | 100% | 100% | bench run `workload` |
| Frame latency, pins to first word | 24.8 ns | 17.3 ns | bench run `workload` |
| Deskew high-water mark at 600 ns skew, +-100 ppm | 248 | 238 | bench run `ppm_skew` |
| Synthesized cells | about 75,000 placed | 58,057 synthesized, 73,588 routed | `make final` |
| Setup slack, slow corner, router extraction | 0 ps | +28.9 ps | `make final` (estimate: typical-only SRAM views) |
| Hold slack, fast corner, router extraction | 0 ps | +16.1 ps | `make final` (estimate) |
| Router DRC markers | 0 | 0 | `make final` |
| Sign-off slack, both modes, both corners | 0 ps | setup +35.1 ps, hold +11.1 ps | `signoff run --only slack,electrical,clocks` on the layout of the RTL before the merger rework (estimate, see runs/first_layout.rst) |
| Utilization and outline | 62%, 2:1 | 63.7% placed, core 281.34 x 140.67 um | `make check-floorplan` |
| Scan chains | 8 | 8 (six core of 2,868 flops, one of 671 per rx domain) | `make check-floorplan` |

Closed: the specification and interface document, the review table with both reviews,
the protocol models (`make model`, outside CI), the full-size RTL at 48 contexts,
the self-checking testbench with ten runs, constraints for both modes, and the flow
from synthesis to a routed, filled GDS.

Open, each listed in `signoff/pending` or below:

- No whole `signoff run` has been made yet. Only the function checks (design, bench)
  and the timing group (slack, electrical, clocks) have run.
- Coverage (90% lines and branches) and the mutant bars pass, with eight survivors that still need better tests (`signoff/pending`).
- eqcheck of the last netlist against the RTL is not yet in CI.
- The Gray-bus table, the skew and insertion script, the SLVT share, the scan shift
  simulation and the four-state simulation are not written yet.
- The locked limit `cells = 150000` is twice the specification's planned size; see
  `signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design and bench checks of the sign-off command, builds the flow
at full size to the routed database, checks the floorplan and scan targets, fails on
negative slack or a router DRC marker that `signoff/pending` does not list, and runs
the early constraint check on the placed design. Other targets: `make final` (GDS),
`make place`, `make picture`, `make model` (the Murphi models; needs the `rumur`
package).

`build/` holds everything that is generated. Make it a link to a folder under
`/var/cache` to keep results between sessions.

## Tools

The sign-off command `signoff` must be installed; only its verdict SIGNOFF PASS
signs the design off. Synthesis, the router, the simulator and the equivalence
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
| `scripts/` | project checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `doc/` | specification and notes |
