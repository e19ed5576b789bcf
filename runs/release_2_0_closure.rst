Release 2.0 closure
===================

Closure takes the frozen RTL (commit 577f504) from the first full pass (layout of
commit dcf124e) to sign-off at 640 ps on the locked outline. The first pass failed
one sign-off item, the slew on one scan-enable branch, and one own check, the
insertion of scan_clk in shift. Each miss was traced to its cause from the stage
logs, the saved databases and timing reports, mended in the flow, and judged first
at the clock-tree stage and then on the routed layout. Every layout here was built
with ``make final views`` at 8 threads.

Outline
-------

The grade's locked limits now hold the die goal (47,100 um2), stated once; the fast
configuration includes it and make check-outline reads it from there. The floorplan
computes the outline from the growth of 1.091 and the taps' 0.39% measured on the
first pass: 556 rows, a core of 300.24 x 150.12 um, a die of 304.56 x 154.44 um
(47,036 um2). Pins, the macro row, the grid and the spare groups follow by query.

Scan-enable slew
----------------

The first pass's sign-off run failed slew at SS in both modes on 19 pins, 357.3 ps
against 320 ps, at the inputs of rebuffer17843 and rebuffer17844, driven by the INVx1
rebuffer17830.

- Which stage: rebuffer17830 is absent from the placement stage's DEF and first
  appears in the tree stage's, so it was made by the tree stage's repair_timing
  -setup. At high effort that call sizes all cells together for slack and area (its
  log: 1,385 buffers removed, 1,093 inserted, 32,183 cells resized).
- What it saw: in the routed netlist, ``report_checks -through rebuffer17830/Y`` in
  func finds no path, since scan_en is held at 0 and the timer propagates the
  constant (value 1 at that pin). In shift it finds one path, with 6.8 ns of setup
  slack: the driver chain of rebuffer17830 runs rebuffer17829, scan_en_tree_2_1
  (resized to BUFx3), rebuffer17793, and four rebuffered inverters to the port, so
  the branch no longer hung below the held scan_en_flop_root. Nothing asked for
  drive in either mode, and the timer gives a constant net no slew, so the net was
  sized for area. The same pass resized 589 of the tree's own buffers and put 649
  cells of its own on the test-control trees.
- Fix in the flow (commit c39f596): the placement stage builds the scan_en trees of
  the clock gates and of the flops and the scan_mode tree once timing-driven
  placement has set the loads, and sets them dont_touch (specification, section
  Test-control trees). The first rebuild kept the old bins, widened threefold a
  level, and the stage's own slew report stopped it at 578.8 ps (scan_en_tree_1_0/A,
  nets of several hundred micrometres); with the halving above the second level the
  worst was 125.6 ps, and 119.8 ps on the closure layout.
- One cell further (commit f9860e1): the next layout (commit 40a894f) failed slew on
  8 pins, 362.8 ps at load_slew30172/A and _083482_/B, behind the RTL inverter of
  scan_mode (_068632_), which repair had sized down to INVx1 for the same reason.
  The electrical repair at placement now runs with scan_en and scan_mode free, and
  the 7 cells that func holds constant behind the trees are dont_touch with their
  nets (_068632_ became INVx5).
- The flow check: make check-flow traces the test-control and clock trees from their
  ports in the routed DEF. On the first pass's layout it failed with 1,238 cells
  (649 that no tree builder made, 589 resized test-tree buffers); on the closure
  layout it finds 1,138 test-control and 1,372 clock tree buffers and nothing else.

Clock insertion
---------------

The first pass's 392.3 ps (bank 0 clock pin, scan_clk in shift, SS), from the clock
arrivals along the path in the routed netlist:

==============================================  ========  ==========================
Part                                            ps        Cause
==============================================  ========  ==========================
scan_clk pin to the core mux output             101.0     two BUFx12f trunk stages;
                                                          core_clk takes 79.1 ps with
                                                          one
Core tree, mux output to the leaf's parent net  245.5     LVT buffers, 9 to 11 levels
SRAM hook-up (BUFx6f driving the 25 fF pin)      45.8     33 ps after its leaf's flops
==============================================  ========  ==========================

The tree builder's own report gave 343.4 ps for the core tree at its registers; the
routed layout had 359.0 ps at the latest register and 370.4 ps at bank 0 in func, so
the tree grew 15.6 ps at the registers from the tree stage to the routed layout, and
the SRAM hook-up put the macro pins 11.4 ps past the latest register.

Each idea was judged on the closure placement (commit 40a894f's placement stage) at
the clock-tree stage, from the saved database with placement parasitics, one corner
and one mode a session, in three runs side by side. Insertion is the latest arrival
at a register or macro clock pin, skew the latest minus the earliest, in ps:

======================================  =============  =============  ===========  ===========  =============
Tree stage, closure placement           core_clk SS    core_clk FF    rx0 / rx1    rx0 / rx1    scan_clk
                                                                      SS           FF           shift SS / FF
======================================  =============  =============  ===========  ===========  =============
Release 1.2's tree scripts              355.3 / 36.6   213.4 / 30.1   198.6 /      113.6 /      383.7 / 36.5,
                                                                      168.9        94.3         228.7 / 30.1
BUFx12f at the SRAM pins, one trunk     335.0 / 31.6   207.1 / 29.9   181.8 /      103.9 /      346.4 / 31.6,
stage a 120 um                                                        156.3        90.3         211.3 / 29.9
Both, and SLVT for the clock cells      302.7 / 24.1   200.7 / 24.8   150.2 /      92.4 /       311.9 / 24.1,
                                                                      130.7        81.0         204.7 / 24.8
======================================  =============  =============  ===========  ===========  =============

The rx trees' skew stayed within 1.1 to 2.5 ps in every line. Routed, by make
check-clocks (insertion / skew in ps):

=========================  ================  ================
Domain, corner             First pass        Closure
                           (dcf124e)         (19787a9)
=========================  ================  ================
core_clk, SS               370.4 / 47.3      301.1 / 28.4
core_clk, FF               219.3 / 34.4      195.8 / 23.8
rx0_clk, SS                183.3 / 3.4       141.3 / 3.3
rx0_clk, FF                106.6 / 4.1       87.9 / 3.5
rx1_clk, SS                166.6 / 2.3       127.0 / 3.1
rx1_clk, FF                93.6 / 2.3        79.7 / 3.2
scan_clk in shift, SS      392.3 / 47.3      306.4 / 28.4
scan_clk in shift, FF      233.9 / 34.4      197.7 / 29.0
=========================  ================  ================

The first two ideas were routed only together with the third: the tree-stage
figures alone judge them apart.

The SRAM buffer took the macro pins from 10 ps after the latest register to 0.4 ps
before it, and the single trunk stage took scan_clk's extra over core_clk from 28.4
to 11.4 ps. SLVT took the tree down 32 ps at the registers. The third line was
taken (commit 40a894f). On that layout the router's extraction after routing gave
294.8 ps in func and 301.1 ps in shift at SS, against 302.7 and 311.9 ps at its tree
stage, so routing no longer added to the tree. On the closure layout make
check-clocks gives core_clk 301.1 ps in func and scan_clk 306.4 ps in shift at SS,
skew 28.4 ps, with the SRAM pins at 281.1 to 292.3 ps, inside the registers' window.

Layouts of closure
------------------

==========  =========================================  ===========================
Commit      What changed                               Result
==========  =========================================  ===========================
40a894f     556 rows, designed test trees, clock       slack passed (+51.7 /
            cells                                      +14.0 ps); electrical
                                                       failed, 8 pins at 362.8 ps
f9860e1     electrical repair with the test ports      slack +57.8 / +14.8 ps and
            free, constant cones held                  electrical 13 of 13 passed;
                                                       make check-views failed
19787a9     flop root beside the port buffer,          every own check passes;
            unloaded outputs as a class of the         sign-off below
            hand-off check
==========  =========================================  ===========================

Before and after
----------------

Before is the first pass (layout of commit dcf124e, its whole sign-off run and own
checks); after is the closure layout of commit 19787a9 (own checks in the working
build, and the whole run of the clean-clone ``make signoff`` below).

==================================  =================================  =================================
Figure                              First pass (dcf124e)               Closure (19787a9)
==================================  =================================  =================================
Logic cells, spares                 77,076 and 748                     76,339 and 748
Clock tree buffers                  1,582                              1,372
Test-control tree buffers           599 designed, 649 foreign          1,138 designed, 0 foreign
Hold buffers                        2,609 (1,256 functional, 1,074     2,268 (916 functional, 1,108
                                    scan hops, 274 SRAM, 5 ports)      scan hops, 231 SRAM, 13 ports)
SLVT share of logic cells           8.68%                              11.87%
Routed utilization, die             61.59%, 46,871 um2                 61.42%, 47,036 um2
Setup WNS, TNS (sign-off)           +14.8 ps, 0                        +50.1 ps, 0
Hold WNS (sign-off)                 +13.5 ps (shift, FF)               +15.1 ps (shift, FF)
core_clk insertion, skew (SS)       370.4 ps, 47.3 ps                  301.1 ps, 28.4 ps
core_clk insertion, skew (FF)       219.3 ps, 34.4 ps                  195.8 ps, 23.8 ps
rx0_clk, rx1_clk insertion (SS)     183.3, 166.6 ps                    141.3, 127.0 ps
scan_clk in shift (SS)              392.3 ps, 47.3 ps                  306.4 ps, 28.4 ps
scan_clk in shift (FF)              233.9 ps, 34.4 ps                  197.7 ps, 29.0 ps
Worst slew at SS                    357.3 ps (rebuffer17844/A)         217.4 ps (a scan hop, _016576_)
Power (workload, TT; estimate)      126.6 mW                           126.2 mW
==================================  =================================  =================================

The first pass's FF figures for core_clk are from its make check-clocks report: 219.3
ps at bank 0 and 185.0 ps at the earliest register.

Electrical margins
------------------

Worst margins of the electrical check in the release run's report, the same in func
and shift (the ``signoff run --only`` on the working build of commit 19787a9 gave
the same items, its layout being bit for bit the clone's):

.. list-table::
   :header-rows: 1

   * - Corner
     - Slew (limit 320 ps)
     - Capacitance (limit 23.04 fF)
   * - SS
     - 217.4 ps at u_context_file.gen_context[33].tag_register[1]/SI (net _016576_,
       a scan hop)
     - 11.32 fF at _103771_/Y (net _059287_)
   * - TT
     - 144.7 ps at remap14467/B2 (net net5575)
     - 11.54 fF at _103771_/Y
   * - FF
     - 138.7 ps at remap14467/B2 (net net5575)
     - 11.97 fF at remap9901/Y (net _038393_)

Neither Liberty nor the constraints limit fanout, so the check has no fanout margin
to give. The largest fanout in the routed DEF is 81 loads on net _050029_ (counted
from the DEF, not judged).

Timing and ports
----------------

Worst path of each mode and corner, from the setup and hold reports of the
``signoff run --only`` on the working build of commit 19787a9 (bit for bit the
signed-off layout), whose worst slacks equal the whole run's figures:

=====  ======  ==========================================================  =======
Mode   Corner  Worst setup path / worst hold path                          Slack
=====  ======  ==========================================================  =======
func   SS      cfg_in_data[31] to u_registers.expect_data_q                +50.1
               u_output.u_skid.read_data[156] to u_merger.m2_state[80]     +32.6
func   TT      out_ready to u_output.u_skid.read_data[142]                 +114.2
               u_output.u_skid.read_data[156] to u_merger.m2_state[80]     +21.5
func   FF      out_ready to u_output.u_skid.read_data[142]                 +145.3
               u_merger.m1_context[0][21] to u_merger.m1_context[1][18]    +15.3
shift  SS      scan_en to the state clock gate of context 11               +7,151.7
               u_output.u_skid.read_data[156] to u_merger.m2_state[80]     +32.6
shift  TT      scan_en to the state clock gate of context 11               +7,304.4
               rx0_data[1] to u_eb0.in_q[1]                                +18.5
shift  FF      scan_en to the state clock gate of context 11               +7,377.9
               rx0_data[1] to u_eb0.in_q[1]                                +15.1
=====  ======  ==========================================================  =======

TNS is 0 in every mode and corner.

Port timing (make port-timing, setup at SS / hold at FF): out_ready +55.5 / +30.7 ps,
stream outputs +98.9 / +57.1 ps, configuration inputs +50.8 / +19.7 ps,
configuration outputs +103.0 / +71.1 ps, channel inputs +1,275.4 / +193.9 ps.

Sign-off
--------

``make signoff`` in a clean clone of commit 8a507b2 (the flow and checks of commit
19787a9 with documents only after it) took 84 minutes. It rebuilt the layout from an
empty build, bit for bit the working build's (final DEF SHA-256 98414d58...), ran
every own check (exit 0) and then the whole run of
``signoff/grayling_mcrs_fast.toml --record``, which wrote ``runs/signoff.csv``. The
lock was compared there (3 of 3). The run's last lines::

    PASS  electrical   13 of 13 items passed, 765 s
    PASS  slack        39 of 39 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 2743 s
    PASS  gatesim      24 of 24 items passed, 2892 s
    PASS  ir           2 of 2 items passed, 2956 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 240 s
    figures: bench_goodput_pct=100 bench_cycles=16006 bench_latency_ns=15.784 synth_cells=66624
      die_area_um2=47036 core_area_um2=45072 cell_area_um2=13943 wire_length_um=7.645e+05
      power_mw=126.19 period_ns=0.64 setup_slack_ns=0.05008 hold_slack_ns=0.015116
    SIGNOFF PASS grayling_mcrs_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the run passed: lock, size, placement, design, structure, bench (18
of 18), grid, coverage, macros, crossings, equiv, parasitics, electrical, slack,
corners, lvs, rtl, mutants (survivors 2, 18 and 91, as before), exceptions, clocks,
constrained, sdc, routing, power, drc, gatesim (24 of 24), ir, goals (the die goal and
goodput) and faults (11 of 11). Power, IR drop and paths through the SRAMs are
estimates.

``signoff run signoff/grayling_mcrs_fast.toml --release`` in the same clone and build
took 37 minutes and ended::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 167 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grayling_mcrs_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives coverage 99.42% of lines and 99.03% of branches, mutants 28 of 30
and 19 of 20, the static IR drop 2.24% on VDD (15.7 mV at the descriptor macro
u_descriptors.u_ram0) and 1.62% on VSS, power 126.2 mW at TT on the workload (91.8
mW of it the macros' fixed figures, 10.7 mW the clock network, 2.0 mW leakage), DRC
0 violations, the lock 3 of 3 (no locked file missing or changed) and the goals (die
47,036 um2 against 47,100, goodput 100%). Power and IR drop are estimates.

Hand-off views
--------------

``make views`` in the clean clone wrote the release 2.0 views into ``build/views``.
The working build of commit 19787a9 wrote the same files byte for byte, but for the
GDS, whose 305 differing records are all the date fields of its library and
structure headers (compared record by record).

================================  ===========  ==================
View                              Bytes        SHA-256, first 16
================================  ===========  ==================
grayling_mcrs.lef                 76,648       d2fe63e1b5c028d1
grayling_mcrs_slow.lib            986,963      ae9914c9f3fb25db
grayling_mcrs_fast.lib            987,203      81ff139b6be7c190
final.v                           11,540,350   44b09fa95b4108c0
final.spef                        118,711,906  d1e11652952089ca
grayling_mcrs_func_slow.sdc       11,381       764403f41ad7806b
grayling_mcrs_func_fast.sdc       11,376       f44748e54c91c6ec
grayling_mcrs_shift_slow.sdc      4,478        684bab3c2b266aee
grayling_mcrs_shift_fast.sdc      4,478        6c269deb5ef4e6ca
final.gds                         129,446,880  9faef8251c332277 (clone)
================================  ===========  ==================

CI
--

``.ci/run`` passed in a clean clone of commit 8a507b2 with an empty HOME in 26
minutes 45 seconds (lock 3 of 3, design 14 of 14, bench 18 of 18, coverage 3 of 3,
mutants 2 of 2, the flow to GDS, equivalence, the floorplan and flow checks with the
tree trace, and ``--early`` 5 of 5). Its routed DEF is bit for bit the judged one
(98414d58...). The early run's constraint checks ended 521 seconds into it, against
439 in the first pass's CI; the clean-clone ``make signoff`` ran beside it.

What was not run
----------------

No ECO stage on the routed database was needed: the closure layout passes every
check as the flow leaves it. The ideas were judged on one placement and one thread
count; no other seed was drawn.
