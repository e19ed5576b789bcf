Release 1.1 sign-off
====================

We ran ``make signoff`` as one piece in a clean clone of commit 54d45e7, the first
commit with every layout and constraint change of release 1.1 at 63 contexts. It
cleaned the build, synthesized, ran the layout to GDS and the hand-off views, ran
every own check and then one whole ``signoff run signoff/grayling_mcrs.toml
--record``. It took 75 minutes at 8 layout threads, against 51 for release 1.0; the
sign-off run's gate-level simulations (3,175 s) and power (2,142 s) grew most with the
31% more logic. The clone's final DEF is byte for byte the one that the working
checkout built at the same commit and thread count.

Verdict
-------

::

    PASS  slack        39 of 39 items passed, 760 s
    PASS  clocks       16 of 16 items passed, 2430 s
    PASS  mutants      2 of 2 items passed, 2439 s
    PASS  ir           2 of 2 items passed, 2640 s
    PASS  drc          3 of 3 items passed, 2722 s
    PASS  gatesim      22 of 22 items passed, 3175 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS grayling_mcrs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks exit 0, see build/logs/own_checks.log

The lock check had nothing to compare in the clone; ``signoff lock`` in the working
checkout passed. Every own check passed: check-floorplan, check-flow, equiv,
scan-shift, reset-x, check-gray, check-clocks, check-slvt, check-outline and
check-views with its chip-level trial.

The mutants check caught 28 of 30 and 17 of 20. Of its five survivors, three have no
effect at any port or register (listed in signoff/pending with the reasons), and two
control mutants got better tests in commit a8cfb44, after this run: the errors and
backpressure runs now fail on each of them, seen on copies of the RTL with each
mutation, and a bench and mutants run on that tree caught 28 of 30 and 19 of 20.

Release run
-----------

In the same clone and on the same build, ``signoff run signoff/grayling_mcrs.toml
--release --out build/signoff/release`` took 42 minutes and gave the same figures::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grayling_mcrs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No listed item kept the release open. Commit 54d45e7 is release 1.1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, commit 99903a5, 48 contexts
     - Release 1.1, commit 54d45e7, 63 contexts
   * - Setup slack, worst of both modes and corners (ps)
     - +31.2 (func, SS)
     - +37.3 (func, SS)
   * - Hold slack, worst of both modes and corners (ps)
     - +11.8 (shift, FF)
     - +12.6 (shift, FF)
   * - Routed logic cells, spares aside (make check-outline)
     - 67,080
     - 75,069, and 748 spare cells
   * - placed_cells (sign-off, spares included)
     - 67,080
     - 75,817
   * - Synthesized cells (sign-off)
     - 58,022
     - 65,219
   * - Routed utilization
     - 61.53%
     - 61.57%
   * - Core and die (um)
     - 288.90 x 144.45, 293.22 x 148.77 (43,622 um2)
     - 298.62 x 149.31, 302.94 x 153.63 (46,541 um2)
   * - Cell area (um2, spares included)
     - 11,944
     - 13,713
   * - core_clk insertion and skew at SS (ps, make check-clocks)
     - 325.8, 26.9
     - 358.7, 26.8
   * - rx0_clk and rx1_clk insertion at SS (ps)
     - 199.9, 161.7
     - 183.0, 162.8
   * - scan_clk in shift, insertion and skew (ps)
     - 538.4, 162.4 between the trees (SS)
     - 368.8, 35.7 (SS); 220.1, 28.1 (FF)
   * - Gray buses, worst delay and spread (ps)
     - 159.0, 32.5
     - 162.3, 27.2
   * - Unconstrained endpoints in the hand-off check, func and shift
     - 7 and 16,966
     - 75 and 110, all named or blocked by the mode's constants
   * - Hold buffers (make hold-buffers): all, scan hops
     - 1,886, 834
     - 2,179, 895
   * - SLVT share of logic cells
     - 5.78%
     - 6.03%
   * - Equivalence compare points
     - 1,901
     - 1,991 (68 spare flops left out)
   * - Static IR drop, VDD and VSS (estimate)
     - 1.32%, 1.34%
     - 1.96%, 1.52%
   * - Power (estimate)
     - 114.8 mW
     - 116.5 mW
   * - Coverage, lines and branches
     - 99.3%, 99.0%
     - 99.3%, 99.0%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 17 of 20 (19 of 20 with the tests of a8cfb44)
   * - Goodput and frame latency of the sustained workload
     - 100%, 17.3 ns
     - 100%, 17.5 ns

The worst setup path is a 32-bit counter increment in the register block
(counter_q[7], +37.3 ps), and the worst hold is in shift at FF (+12.6 ps). The IR
drop rose with the larger die, worst at the descriptor macros on the east edge, and
stays inside 3%.

``.ci/run`` then passed in a clean clone of commit df736f8 with an empty HOME in 16
minutes, and its mutants check caught 28 of 30 and 19 of 20 with the tests of
a8cfb44. ``signoff run --only gatesim`` on the same clone's build passed 22 of 22
items with those cases in 24 minutes.

Checks added after the release
------------------------------

Two of the project's checks were tightened on the release layout, with the design,
constraints and layout unchanged.

``make check-views`` now also compares the two Liberty views arc by arc
(scripts/view_corners.py). On the release layout, rebuilt in the working build, it
compared 804 tables and passed: the FF view reads 0.50 to 0.67 of the SS view, the
highest being core_clk's minimum period (457.4 ps against 681.8 ps). A FF view written
once, as a bad input, from a copy of the flow's library script that loads both corners
in one session, differed from the release FF view only in the minimum period of the
three clocks, which took the SS values (core_clk 681.8 ps, rx0_clk 1,028.5 ps, rx1_clk
1,004.0 ps). The check failed on it with six problems, one for each clock and edge.
Clock-to-output and insertion arcs came out right in that session, so the views did
not hide hold at the top, but the minimum period did mix the corners.

The layout picture's script now fails unless it draws 14 macros and as many spare
groups as the flow places (68). It drew the release picture unchanged, and failed
once with 13 macros expected and once with 67 groups expected.

Both checks are in commit 40c94b2. ``.ci/run`` passed in a clean clone of it with an
empty HOME in 17 minutes; its mutants check caught 28 of 30 and 19 of 20, and its
routed DEF is byte for byte the release build's. ``make signoff`` in a fresh clean
clone of 40c94b2 then gave SIGNOFF PASS (27 passed) in 66 minutes with every own
check passing, the view check reading 804 tables and a worst ratio of 0.671, and
``signoff run --record`` wrote the same 16 figures as the release run (setup +37.3
ps, hold +12.6 ps, 65,219 synthesized cells, die 46,541 um2, 116.48 mW).
