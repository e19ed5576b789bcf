Release 2.0 first full pass
===========================

The first full pass takes the frozen RTL (commit 577f504) through the whole flow at
640 ps: synthesis, scan swap and stitching, spare groups by logic density, the clock
trees of core_clk, rx0_clk, rx1_clk and of scan_clk in shift, routing on M2 to M7,
repair on extracted wires, fill, the GDS merge and the hand-off views. The layout is
that of commit dcf124e, built with ``make final views`` (8 threads). It was then
judged by the project's own checks and by one whole sign-off run of
``signoff/grayling_mcrs_fast.toml``. Timing closure was not the aim of this pass.

Flow
----

The flow's own reports, with the router's extraction after routing:

============================  ==============================================
Stage                         Result
============================  ==============================================
Synthesis                     66,638 cells, 21,985 registers
Placement                     +24.0 ps setup (estimated wires)
Clock trees                   +17.5 ps setup, 0 ps TNS
Global route                  +20.2 ps setup, 51 gcell edges over adjusted
                              capacity, all with free tracks
Routed and repaired           +16.0 ps setup (SS), +15.8 ps hold (FF),
                              0 router markers, 0 unrouted nets
Cells                         77,076 logic cells and 748 spares, 13,844 um2
Utilization                   61.59% routed in a 299.70 x 149.85 um core
============================  ==============================================

Whole sign-off run
------------------

``signoff run signoff/grayling_mcrs_fast.toml --record`` took 54 minutes. Its last
lines::

    FAIL  electrical   11 of 13 items passed, 840 s
            fail slew/func/SS: 19 pins over; worst rebuffer17844/A 0.3573 ns (at most 0.32), rebuffer17843/A 0.3573 ns (at most 0.32)
            fail slew/shift/SS: 19 pins over; worst rebuffer17844/A 0.3573 ns (at most 0.32), rebuffer17843/A 0.3573 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 870 s
    PASS  mutants      2 of 2 items passed, 2651 s
    PASS  drc          3 of 3 items passed, 2712 s
    PASS  ir           2 of 2 items passed, 2860 s
    PASS  gatesim      24 of 24 items passed, 2909 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       11 of 11 items passed, 315 s
    figures: bench_goodput_pct=100 bench_cycles=16006 bench_latency_ns=15.784 synth_cells=66624
      die_area_um2=46871 core_area_um2=44910 cell_area_um2=13920 wire_length_um=7.9496e+05
      power_mw=126.62 period_ns=0.64 setup_slack_ns=0.014816 hold_slack_ns=0.013538
      timed_endpoints=1.1104e+05 exceptions=41 excepted_endpoints=360 max_delays_ns=0.5
    SIGNOFF FAIL grayling_mcrs_fast (not signed off): 28 passed; failed: electrical;
      not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: lock, design, bench (18 of 18), coverage (99.42% of lines,
99.03% of branches), mutants (28 of 30, 19 of 20), gatesim (24 of 24), size,
structure, rtl, equiv, crossings, placement, macros, grid, routing, lvs, drc,
parasitics, corners, slack, clocks, sdc, constrained, exceptions, power, ir, goals
and faults (11 of 11). Setup is +14.8 ps (func, SS, cfg_in_data[31] into the
register block) and hold +13.5 ps (shift, FF, rx0_data[39] into its input register).
Power is 126.6 mW on the workload at TT, and the static IR drop 2.20% on VDD and
1.61% on VSS, both at the descriptor macros. Power, IR drop and paths through the
SRAMs are estimates.

The one failing check is a slew miss on one net. Setup repair rebuffered a branch of
the scan-enable tree (net_scan_en_tree_2_1), so that an INVx1 (rebuffer17830) drives
ten inverters, four of them INVx4, and its net reaches 357.3 ps against the limit of
320 ps. The trial layout of commit 629df0b had passed electrical, 13 of 13. The cure
is to size that driver up, or to keep repair off the tree, by a scripted ECO stage on
the routed database at closure.

Own checks
----------

``make -k`` of the own checks of ``make signoff`` on the same layout:

============================  ==============================================  ======
Check                         Result                                          Verdict
============================  ==============================================  ======
check-floorplan               14 macros, 393 pins south, chains of 3,430 to   pass
                              3,431 and two of 671, 68 spare flops apart
check-flow                    +16.0 / +15.8 ps, 0 markers, nothing            pass
                              unconstrained or unmatched
equiv                         proved, 1,991 compare points, 30 s              pass
scan-shift                    all eight chains, SRAMs idle                    pass
reset-x                       control outputs known after reset               pass
check-gray                    worst 187.1 ps, spread 34.5 ps (SS, eb1 write)  pass
check-clocks                  scan_clk in shift at SS 392.3 ps against 380    fail
check-slvt                    8.68% of logic cells                            pass
check-outline                 61.59%, 2:1, die 46,871 um2                     pass
spare-reach                   2,247 to 5,723 cells within 20 um               pass
check-views                   75 and 107 unconstrained, all named or          pass
                              blocked; FF/SS at most 0.692; 393 of 393 pins
hold-buffers                  2,609: 1,256 functional, 1,074 scan hops,       done
                              274 SRAM inputs, 5 ports
port-timing                   out_ready +23.3 / +32.8 ps, stream outputs      done
                              +69.2 / +53.3, configuration inputs +13.5 /
                              +22.1 (setup SS / hold FF)
============================  ==============================================  ======

The clock miss: the latest sink at SS is the clock pin of bank 0, at 370.4 ps in
func and 392.3 ps through scan_clk in shift. The core tree measured 343.4 ps at its
registers after the tree stage, and the SRAM clock pins hang one buffer below their
nearest leaf. Release 1.2 had 358.7 ps in func and 368.8 ps in shift. We have not
yet split the rise between the tree's changes in repair and the SRAM hook-up.

Outline
-------

The layout landed at 61.59% routed. The specification, section Die, derives the
outline for closure from it at 61.5%: 556 rows, a die of 304.56 x 154.44 um, and a
goal of 47,100 um2 in the fast configuration.

What was not run
----------------

``make signoff`` in a clean clone of commit f7e453d (83 minutes) rebuilt the layout
from a clean build and repeated the own checks and the whole run with the same
figures: SIGNOFF FAIL, 27 passed (the lock had nothing to compare in the clone),
failed electrical, and the own checks failing only on check-clocks.

``signoff run --release`` was not run, since the first pass is not signed off. The
gate-level runs ran inside the whole run only. Nothing on this layout was compared
with a flat timing of a chip top.
