Release 2.1 metal ECO
=====================

Release 2.1 adds the read-only REVISION register at 0x00E (0x00000201) to release 2.0
in metal only, with the spare cells that the release 2.0 layout carries. Where the
hit joins the register block was decided on the release 2.0 database first (run
record Release 2.1 trial on the release 2.0 layout): a spare flop registers the
decode of the held address at the end of the lookup stage, and the commit stage
uses it.

RTL, bench and model
--------------------

The change is a patch set in ``eco/``, which ``make metal-source`` applies to a copy
of the tree under ``build/metal/src``; the tree keeps release 2.0. ``rtl.patch`` adds
``revision_register`` (the decode register, the found flag's OR and the value's low
bits) and has the register block read the found flag and the basic value through it.
A REVISION lookup finds nothing and loads FREE_BLOCKS (both have bits 2:0 = 6), so the
module sets the found flag and replaces bits 9:0 of the value; bits 31:10 of
FREE_BLOCKS are zero. A write that the REVISION decode finds writes nothing, because
no basic register is written at bits 2:0 = 6.

``bench.patch`` was written from the interface document. The sign-off command allows
twelve bench runs and the tree has twelve, so the REVISION checks close the config
run. They read REVISION in the first cycle after each reset, write it twice and read
every basic register and REVISION again, probe the sixteen single-bit neighbours of
0x00E (all answer status 2 but 0x006 and 0x10E, which read as before), send eight
back-to-back pairs (among them write 0x006 then read 0x00E, and read 0x00E then read
0x009), and read REVISION and FREE_BLOCKS while frames are in flight on both channels.
The bench gains two case lines for this: ``reset_read`` sets the read that waits
through a reset, and ``queue`` sends a request without waiting for the last response.
The reference model answers 0x00E. Every other case is as in the tree, byte for byte.

On the release 2.0 RTL (the tree's ``rtl/`` with the patched bench, model and case)
the config run fails, as it must; its first lines::

    BENCH FAIL read of 00e in the first cycle after the all reset gave status 2 data 00000000, expected 00000201 (at 105.280 ns)
    BENCH FAIL read of 00e in the first cycle after the rx0 reset gave status 2 data 00000000, expected 00000201 (at 38892.997 ns)
    BENCH FAIL read 00e answered status 2, expected 0 (at 54665.280 ns)
    BENCH FAIL write 00e = ffffffff answered status 2, expected 0 (at 54690.880 ns)

On the patched copy all twelve runs pass (``signoff run signoff/grayling_mcrs_metal.toml
--only lock,design,bench``: design 14 of 14, bench 18 of 18; the config run took 4.1 s
of 38.5 s for all twelve). Four planted faults in the new logic
(``eco/faults``) are each caught by the config run alone:

.. list-table::
   :header-rows: 1

   * - Fault
     - First line that catches it
   * - The decode ignores address bit 12
     - ``read 100e answered status 0, expected 2``
   * - A REVISION write clears DESKEW_HIGH_WATER
     - ``register 007 field deskew_0_high_water_after_REVISION_writes = 0, expected 196..204``
   * - The free count shows through the value
     - ``read of 00e in the first cycle after the all reset gave status 0 data 00000301``
   * - Value bit 0 low (0x00000200)
     - ``read of 00e ... gave status 0 data 00000200, expected 00000201``

Leaving out address bit 8 alone would not be visible, since 0x10E is CTX_TAG[14].

ECO stage
---------

``make METAL=1 final`` runs two steps on the release 2.0 final database, whose DEF it
first checks against the recorded SHA-256 (``eco/config.mk``).

The plan (``scripts/metal_plan.py``, settings in ``eco/revision.json``) cuts the
patch module out of the patched copy with its register opened, wraps it for the
polarity of the layout's nets (the kit's flops give only QN), and has synthesis map
it onto the spare types alone (NAND2x1, NOR2x1, INVx2, BUFx2, AO22x1): 37 gates, of
which 15 form the 16-bit decode. The module's outputs take over the readers of
lookup_found_q and lookup_basic_q[9:0]. Each register's own hold, the path back to its
D through the enable's mux, keeps the old value; the found flag's inverter serves both
its hold and the status bits, so the status bits are taken over behind it, in the
true polarity. Each gate then gets a free spare near its pins: greedily, the gate most
tied to placed or fixed pins first, then moves and swaps while the weighted wire
estimate falls. The found flag's cone weighs 20 (it had 128.1 ps in the trial), and
a branch on a net that already has wires on M5 or above weighs 100, so that its tap
stays next to the net's low wiring. The spare flop drives only the found gate, and a
spare buffer takes the ten value-bit gates.

The layout step (``eco/metal.tcl``) moves the spares' inputs from their tie nets to
the signal nets, moves the readers to the new nets, and routes incrementally: nets
that gain or lose a pin keep their wiring. New nets and edited nets that lie on the
low layers alone keep to M2 to M4, and so do the low nets within 10 um of an edit, which
the router may move to make way. It then checks that no instance was added, removed,
moved, turned, resized or freed, and writes the database, netlist, SPEF and reports.

Spares used
-----------

40 spare cells in 10 groups (``build/metal/flow/plan/spares_used.tsv``). Wire is the
routed length of the gate's output net (``make METAL=1 metal-report``).

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (group)
   * - Address decode, 15 gates
     - spare_08_nand0, nor0, nor1 (08); spare_09_nand0, nand1, nor1 (09); spare_12_nand0, nand1, nor0 (12); spare_13_nand0, nand1, nor0 (13); spare_26_nand0, nand1, nor0 (26)
   * - Hit flop and its fan-out buffer
     - spare_08_flop0, spare_08_buf0 (08)
   * - Found flag
     - spare_08_nand1, spare_08_inv1 (08); spare_09_inv1 (09) to the status bits
   * - Value bits 0 and 9 (the one-bits)
     - spare_11_nand1, spare_11_inv0 (11); spare_14_nand1, spare_14_inv0 (14)
   * - Value bits 1 to 8
     - an INVx2 and a NAND2x1 each: groups 05 (bits 5, 6), 07 (7, 8), 08 and 14 (2),
       10 (3, 4), 11 (1)

Nets and layers
---------------

``make METAL=1 metal-report`` compares the two DEFs: 190,025 instances in each, none
added, removed, moved or resized; 88 nets redrawn, 40 of them new and 48 changed. The
new nets hold 613 um of wire on M1 to M4, the longest 76 um (the hit fan-out). Of the
changed nets, 20 are the spare groups' tie nets, which lose the branches to the pins
that left them, and 28 are signal nets. The 16 address outputs gain a branch each,
the 10 basic-value outputs gain one and lose their readers, and the found flag's
output and its inverter's lose theirs. The longest net after the change is 31 um, the
longest before it 13 um, but for request_address_q[9]'s 65 um.

Layers changed: M1, V1, M2, V2, M3, V3 and M4 everywhere, and M5 and V4 on two nets,
named under ``except`` in the frozen table of ``signoff/grayling_mcrs_metal.toml``:

- ``_018704_`` (request_address_q[9]) runs on M5 from beside its register over spare
  group 12. Its branch lands on the M5 wire with one new VIA45; the M5 wire keeps its
  shape, split at the via.
- ``_018753_`` (lookup_basic_q[2]) reached the read mux through a 0.67 um M5 jog with
  two VIA45s. The value takes that reader over, so the branch goes with its jog.

How the stage got there
-----------------------

Each try below was one run of the stage on the same base; the stage takes about 35 s
at 8 threads.

- The first plan hung all eleven gates on the spare flop: an SDFHx1 driving 25.8 fF
  gave a 402 ps slew and -199.2 ps on the found flag's path. With the fan-out buffer
  and the found cone weighted, setup came to +47.6 ps.
- With no layer limits, the taps of nets that have wires on M5 and up took new M5 to
  M7 branches. Limiting those nets to the low layers rerouted them whole, upper wires
  and all. set_dont_touch on the other nets did not stop the router from moving an
  upper via of one of them to make way, and a free low net near the edits was moved
  onto M5. Limiting the low nets around the edits to M2 to M4, and weighting the
  upper nets' branches, left the two nets above.
- The first layout that passed timing failed equivalence: ``signoff run --only equiv``
  found 11 registers whose next state differed from the synthesized netlist
  (lookup_basic_q[9:0] and lookup_found_q), and the project's equivalence job gave no
  answer in 900 s. The plan had moved every functional load of the registers, their
  own hold among them, so a register held its taken-over value. The plan now keeps
  the hold on the old net. Both proofs then passed (the job in 31 s, 1,991 points).

Timing on the router's extraction: setup +35.9 ps at SS and hold +15.8 ps at FF (the
base's worst hold, on a scan hop of the input registers). The worst ECO path runs
from the spare flop through the found flag into counter_q[5][24].

Connection points after the change
----------------------------------

``make METAL=1 revision-slack`` repeats the trial's measurement on the ECO layout
(OpenROAD's ``sta`` on the stage's netlist and SPEF, one corner a session). Worst
figures of each group, in ps, with the trial's in brackets:

.. list-table::
   :header-rows: 1

   * - Connection point
     - Setup, func SS
     - Hold, func FF and shift FF
   * - request_address_q outputs (now also the decode's inputs)
     - +53.5 (+68.7)
     - +18.3 (+15.9), each a scan hop
   * - lookup_found_q output
     - +67.3, through the spare gates (+128.1)
     - +17.4 (+18.6), its scan hop
   * - lookup_basic_q[9:0] outputs
     - +247.9 (+328.9)
     - +29.7 (+24.8)
   * - out_data_q[25:24] D (status)
     - +181.0 (+181.3)
     - +39.5 (+39.3)
   * - response_data_q[9:0] D (read data)
     - +98.2 (+98.3)
     - +48.4 (+48.4)

A tapped output is also the next flop's scan input. Every such hop still meets hold
in shift at FF: the found flag's lost 1.2 ps because its net now carries less load,
and the address hops gained. The design's worst hold in shift at FF stays the
channel input rx0_data[1] (sign-off below).

Hand-off views
--------------

Built by ``make METAL=1 views`` into ``build/metal/views`` in the clean clone of
commit 3e8f1ff; the working build wrote the same files, the GDS but for its date
records. The LEF is release 2.0's byte for byte, which the target checks.

========================================  =============  ====================
View                                      Bytes          SHA-256, first 16
========================================  =============  ====================
final.gds                                 129,505,318    84c258be51ca4243
grayling_mcrs.lef (equal to release 2.0)  76,648         d2fe63e1b5c028d1
grayling_mcrs_slow.lib                    986,843        09eee24a2fb038a8
grayling_mcrs_fast.lib                    987,312        4ee7633c37adb3d3
final.v                                   11,542,721     8d1214270837eadb
final.spef                                118,840,630    f1544760154cbf8e
grayling_mcrs_func_slow.sdc               11,381         982bd7005039d50d
grayling_mcrs_func_fast.sdc               11,376         abe1bfd67aadc602
grayling_mcrs_shift_slow.sdc              4,478          111915abec74e0c1
grayling_mcrs_shift_fast.sdc              4,478          9a42778782751fb8
========================================  =============  ====================

Sign-off
--------

``make signoff`` ran as one piece in a clean clone of commit 3e8f1ff (170 minutes,
7 of them with the run held before its first whole sign-off run while another whole
run finished on the machine). It rebuilt release 2.0 from an empty build (final DEF
98414d58...44a2f2, the recorded SHA-256), passed every own check on it and gave
SIGNOFF PASS, 29 passed, as before::

    PASS  electrical   13 of 13 items passed, 646 s
    PASS  slack        39 of 39 items passed, 681 s
    PASS  gatesim      24 of 24 items passed, 2887 s
    PASS  faults       11 of 11 items passed, 238 s
    SIGNOFF PASS grayling_mcrs_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It then applied the patch set, built the ECO on
that database (final DEF 313f7165...fb5093, the same as the working build's), passed
every own check on release 2.1 (check-floorplan, check-flow, equiv, scan-shift,
reset-x, the physical checks, check-views with the chip-level trial, hold-buffers,
port-timing, metal-report and revision-slack), and ran the whole sign-off of
release 2.1::

    PASS  frozen       17 of 17 items passed, 522 s
            note: layer/M5: frozen.except allows 2 changes
            note: layer/V4: frozen.except allows 2 changes
    PASS  slack        39 of 39 items passed, 494 s
    PASS  gatesim      24 of 24 items passed, 1887 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 127 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS grayling_mcrs_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run signoff/grayling_mcrs_metal.toml --release`` on the same build then
gave SIGNOFF PASS, 31 passed, in 32 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grayling_mcrs_metal: 31 passed; not applicable: antenna, rebuilt, levels

The first whole run of release 2.1, in the working build while the clean clone built
its layout beside it, failed one check: the gate-level ppm_skew run with seed 3 gave
no verdict within its 20 minutes (seed 1 had taken 18 of them), and the runs after it
were not started. Alone on the machine, the clean clone's gatesim took 31 minutes for
all 24 items. Every other check of that run passed with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cells placed (logic, spares, taps, fill)
     - 77,087 placed, 76,339 logic cells, 748 spares
     - the same cells in the same places; 40 spares in use
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - Nets redrawn
     - -
     - 88 (40 new, 48 changed)
   * - Registers (synthesized netlist)
     - 21,985
     - 21,986 (the hit flop)
   * - Setup, func at SS / TT / FF
     - +50.1 / +114.2 / +145.3 ps
     - +45.0 / +115.7 / +144.8 ps
   * - Hold, func at SS / TT / FF
     - +32.6 / +21.5 / +15.3 ps
     - +32.6 / +21.5 / +15.3 ps
   * - Hold, shift at SS / TT / FF
     - +32.6 / +18.5 / +15.1 ps
     - +32.6 / +17.3 / +14.9 ps
   * - Worst slew, capacitance
     - 217.4 ps, 11.97 fF
     - 217.4 ps, 11.97 fF
   * - Power (estimate), IR drop VDD / VSS (estimate)
     - 126.19 mW, 2.24% / 1.62%
     - 126.19 mW, 2.24% / 1.62%
   * - Wire, vias
     - 764,502 um, 929,610
     - 765,451 um, 930,135
   * - Coverage, mutants
     - 99.42% / 99.03%, 28 of 30 / 19 of 20
     - 99.43% / 99.03%, 28 of 30 / 19 of 20
   * - Masks changed
     - -
     - M1 to M4, V1 to V3; M5 and V4 at two nets

The release 2.1 figures of the table come from the whole run in the working build,
whose layout and recorded figures equal the clean clone's (the release run empties
the whole run's folder, and ``runs/signoff.csv`` holds the clean clone's figures); the
release 2.0 figures come from the clean clone's run.
