First whole sign-off
====================

We ran the whole sign-off command seven times on the routed layout at 48 contexts,
twice in full and five times on the checks that had failed. The last whole run, on
the layout that ``make final`` builds from commit 61167e1 (the tree of commit
5fad84d, RTL frozen at b49fd8d), gave SIGNOFF PASS with 28 checks passed and the rest
not applicable. It wrote ``runs/signoff.csv`` (``signoff run --record``). Timing, power
and IR drop that touch the SRAMs rest on their typical-only views and are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
     - Cause and fix
   * - 1, whole
     - all
     - 20 passed; rtl, structure, crossings, equiv, gatesim, power, ir and
       parasitics failed
     - the routed netlist could not be read: 14 SRAM clock nets and 497 nets of
       the tree builder and the repair had their drivers' names. The final stage
       now renames such nets, and the SRAM clock nets get their own prefix.
   * - 2
     - the eight above
     - structure, parasitics, gatesim and power passed; crossings, equiv, rtl and ir
       failed
     - 1,196 crossings had no entry, and scan was compared with the RTL. The
       configuration now lists the Gray pointers, state flags, entries, resets and the
       inserted scan ports. IR drop was 6.56% on VDD and 5.31% on VSS at the
       descriptor macros.
   * - 3
     - crossings, equiv, rtl, power, ir
     - all but ir passed; IR drop 15.4%
     - M7 straps of the descriptor macros' own grid had cut the core M7 over them.
       They were replaced by M6 straps that join the core M7, and M7 went to half the
       M9 pitch.
   * - 4
     - power, ir
     - VSS passed, VDD 3.12%
     - the current ran 8 um up M7 to the next M8 strap. M8 went to half the M9 pitch.
   * - 5
     - power, ir
     - pass, 1.99% on VDD and 1.35% on VSS
     - the layout of this grid missed setup at the router by 11.1 ps (see below)
   * - 6
     - slack, electrical, clocks
     - pass, setup +4.3 ps, hold +8.6 ps
     - after the threshold swap stage
   * - 7, whole
     - all
     - SIGNOFF PASS
     - 

The report's last lines of run 7::

  PASS  drc          3 of 3 items passed, 1112 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
          note: 85092 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1296 s
  figures: bench_goodput_pct=100 bench_cycles=14408 bench_latency_ns=17.328 synth_cells=58022
    die_area_um2=41573 core_area_um2=39728 cell_area_um2=12382 wire_length_um=6.2198e+05
    power_mw=115.09 period_ns=0.7111 setup_slack_ns=0.004328 hold_slack_ns=0.008575
    timed_endpoints=78252 exceptions=43 excepted_endpoints=506 max_delays_ns=0.5
  SIGNOFF PASS grayling_mcrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup after the grid change
---------------------------

With the denser grid the placement moved, and the shift-mode hold pass, which comes
last in the repair stage and does not time functional setup, put a 27 ps buffer on a
path from out_ready into the skid FIFO's head::

  Startpoint: out_ready (input port clocked by core_clk)
  Endpoint: u_output.u_skid.read_data[108]$_SDFFE_PP0P_
       1   10.8   89.0   57.6  697.5 ^ input36/Y (BUFx2_ASAP7_75t_R)
       ...
       1    0.6   10.6   27.3  939.2 ^ hold14802/Y (BUFx2_ASAP7_75t_R)
                              -11.1   slack (VIOLATED)

A session with both modes loaded, so that the hold pass would see functional setup,
did not time the added mode's scenes correctly, and we dropped it. A tuning stage now
extracts the repaired layout, swaps cells of failing paths to a faster threshold
voltage and writes the swaps, which the final stage applies without new wires. It
swapped one cell and brought setup to +2.9 ps at the router and +4.3 ps at sign-off.
The margin is thin, and this path is the block's weakest (see the first layout
record).

Project checks on the same layout
---------------------------------

==========================  =========================================================
Check                       Result
==========================  =========================================================
make check-flow             pass: setup +2.9 ps, hold +16.0 ps, no DRC marker, no
                            unrouted net, open supply pin, illegal macro,
                            unconstrained endpoint or unmatched constraint
make equiv                  proved, 1,901 points, 18 s
make scan-shift             pass, 8 chains of 2,902 to 2,903 and 671 flops
make reset-x                pass
make check-gray             pass, worst 156.0 ps and spread 22.5 ps (SS)
make check-clocks           pass, core_clk 336.8 ps insertion and 33.7 ps skew (SS)
make check-slvt             pass, 6.40% of logic cells
make check-outline          fail, 65.73% of the core (listed as routed_utilization)
==========================  =========================================================

``make signoff`` in a clean clone of commit ffb94df then ran as one piece in 21.5
minutes on 14 pinned cores: the flow from an empty build folder, the views, the own
checks (all passing but check-outline) and a whole run, which gave SIGNOFF PASS with
the same figures to the last digit (``runs/signoff.csv`` unchanged). Its lock check was
not applicable there, because the clone has no locked limits beside it.

Not run: the deck's DRC on the 348 windows that the command did not draw, and any
check with SRAM layouts, which the kit does not ship.
