Release 1.2 ECO
===============

A review of release 1.1 found that an envelope whose LLID matches two enabled
contexts goes to the context whose index is the OR of theirs, which can be a third,
enabled context or an index past the last one. Release 1.2 sends it to the lowest
matching index and flags the duplicate in DUPLICATE_LLID (0x008). We made the change
as a production block is mended after release: a patch set in ``eco/`` applied to a
copy of the frozen sources, and a script on the release 1.1 routed database. The
base is ``build/flow/final.def`` as make builds it from the unchanged tree; its
SHA-256 (f7345578...f2db, in ``eco/config.mk``) is checked before the stage runs.

Bench before the RTL
--------------------

The twelfth run, ``duplicate_llid``, was written from the specification and run on
the release 1.1 RTL first. It failed there, as it must: contexts 1 and 2 hold LLID A
and context 3 holds C, and A's frames leave under C's LLID (049f)::

    BENCH FAIL LLID 049f delivered 232 bytes (error 1, crc 85044aed, starts 049f000a) matching no expected frame (at 4338.066 ns)
    BENCH FAIL LLID 049f delivered 150 bytes (error 0, crc 71d0819e, starts 02350001) matching no expected frame (at 4382.865 ns)
    BENCH FAIL LLID 049f frame 10 (400 bytes) was lost or overtaken (at 4988.722 ns)

The config run also failed there, since it now expects 0x008 to answer. On the
patched copy all twelve runs pass in 28.4 s of simulation.

The mutant check on the patched copy first left one new control survivor: the check
stage clearing its good-header bit to 1, which loads a duplicate match from whatever
the parser held when its channel restarts. The run now enables a pair on LLID 0x0707
(the lanes of an idle quantum), resets each channel and reads the flag clear after
it locks again; with the mutation made by hand it fails on both channels. The
mutants check then caught 28 of 30 and 19 of 20, with the three survivors of release
1.1 (``signoff/pending``); coverage was 99.56% of lines and 99.22% of branches. No
mutant of that draw lands in the new logic, so the release 1.2 configuration plants
six faults there (``eco/faults``): the highest index taking the envelope, a single
match setting the flag, a flag set without a good header, a clear by any write, the
register missing from the map, and a pair split between contexts 0 to 31 and 32 to
63 not seen. The bench caught all six (faults, 6 of 6).

Lookup paths
------------

We measured the parsers' lookup paths with ``make lookup-slack`` (func, SS) before
writing the RTL change, and again on each ECO layout.

.. list-table::
   :header-rows: 1

   * - Path (worst slack, ps)
     - Release 1.1, commit 54d45e7
     - Release 1.2, commit 4c464f2
   * - Match registers to check stage, parser 0 / parser 1
     - +140.0 / +133.4 (into the OR index)
     - +180.4 / +209.2 (into check_hit_any_q)
   * - Check stage to entry stage, parser 0 / parser 1
     - +378.1 / +448.1 (a mux)
     - +38.3 / +44.9 (the lowest-index encode)

The first patch wrote the encode and the second-match test as loops over the
contexts. Synthesis mapped them to chains of about 20 gates (618 ps before wires),
and the first ECO placement missed by up to 547 ps; with the repair improved the
stage still ended at -80.5 ps. Rewritten as trees of pairs six levels deep, the same
logic maps to about 11 gates (493 ps before wires), and the stage closed.

ECO stage
---------

``make functional-eco`` builds release 1.1's final database, applies the patch set,
synthesizes the copy with the release script, and runs ``scripts/eco_plan.py`` and
``eco/layout.tcl``. Synthesis renames and restructures gates across the whole block,
so a structural comparison of the two netlists marked 20,386 registers as changed.
The plan instead simulates every register's cone in both netlists on the same random
words: 130 registers are new, 12 are gone (check_hit_index_q) and 27 have a new cone
(12 bits of envelope_context_q, 14 of lookup_basic_q, and lookup_found_q). The stage took 5
minutes at 3 threads. Before the scan enable buffers were added, two trial runs and
make's run, all at 8 threads, gave the same DEF.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Value
   * - Cells added
     - 988: 130 scan flops, 789 gates, 41 boundary buffers, 24 scan enable buffers, 4 hold buffers
   * - Cells removed
     - 169: 12 registers and 157 gates of their cones
   * - Start cells resized or moved
     - 0 and 0
   * - Nets routed again
     - 1,603
   * - Router violations, antenna faults
     - 0, 0
   * - New flops per chain
     - chain 0: 33 (3,408 to 3,429 with the 12 removed), chain 1: 97 (3,409 to 3,506)
   * - Clock leaves of the new flops
     - 35 ungated core_clk leaves, at most 4 new sinks each, 24.8 um at most from the leaf driver
   * - Spare groups
     - 68 of 68 untouched, the spare table identical to release 1.1's
   * - Slack on the router's extraction
     - func setup +29.4 ps (new logic +37.8 ps), hold +15.8 ps in func and shift

The first whole sign-off run of the ECO configuration (the layout of commit
4b4ad10, without the scan enable buffers) failed one check::

    FAIL  electrical   11 of 13 items passed, 736 s
            fail slew/func/SS: 48 pins over; worst u_parser1.check_enabled_hit_q[6]$_SDFF_PP0_/SE 0.4442 ns (at most 0.32)

Each new flop had taken the scan enable net of its chain neighbour, and repair leaves
a net alone whose value the mode holds constant. The stage now gives the new flops
on each start enable net BUFx4 buffers of their own, 16 loads at most (24 buffers on
21 nets); ``signoff run --only electrical`` on that layout passed 13 of 13. The
other seventeen checks of that first run that had finished passed, among them
frozen (7 of 7), slack (39 of 39), equiv, lvs, crossings and mutants; we stopped it
there to start the clean-clone run.

Clean-clone sign-off
--------------------

We ran ``make signoff`` as one piece in a clean clone of commit 4c464f2. It took 144
minutes at 8 layout threads: release 1.1 from a clean build to GDS and views, its own
checks and its whole run, then ``make functional-eco``, the release 1.2 views, its
own checks and one whole ``signoff run signoff/grayling_mcrs_eco.toml --record``. The
release 1.1 half rebuilt a final DEF equal to the recorded checksum (the ECO stage
checks it), and its run gave the same figures as at release. The clone's release 1.2
DEF is byte for byte the one that the working checkout built at the same commit.

::

    own_checks exit 0
    signoff exit 0            SIGNOFF PASS grayling_mcrs: 27 passed
    functional_eco exit 0
    eco_views exit 0
    eco_own_checks exit 0
    eco_signoff exit 0

    PASS  frozen       7 of 7 items passed, 743 s
    PASS  electrical   13 of 13 items passed, 730 s
    PASS  slack        39 of 39 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 1521 s
    PASS  drc          3 of 3 items passed, 2828 s
    PASS  gatesim      24 of 24 items passed, 2876 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 215 s
    SIGNOFF PASS grayling_mcrs_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The frozen check found 0 changes to ports, pins, pin order, outline, placement and
clock tree beyond the named exceptions, and no exception that matches nothing. The
goals read 0 start cells moved and 988 cells added (at most 1,700). The release 1.2
own checks were check-eco, equiv (1,991 points against the patched RTL), scan-shift,
reset-x, check-gray, check-clocks, check-slvt, check-outline, check-views with the
chip-level trial, and hold-buffers; all passed. The lock check had nothing to compare
in the clone; ``signoff lock`` in the working checkout passed.

Release run
-----------

In the same clone and on the same build, ``signoff run signoff/grayling_mcrs_eco.toml
--release --out build/signoff/release_eco`` took 50 minutes and compared the
recorded figures::

    PASS  faults       6 of 6 items passed, 217 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grayling_mcrs_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

No listed item kept the release open. Commit 4c464f2 is release 1.2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, commit 54d45e7
     - Release 1.2, commit 4c464f2
   * - Setup slack, worst of both modes and corners (ps, sign-off)
     - +37.3 (func, SS)
     - +37.3 (func, SS)
   * - Hold slack, worst of both modes and corners (ps, sign-off)
     - +12.6 (shift, FF)
     - +12.3 (shift, FF)
   * - Setup and hold on the router's extraction (ps)
     - +29.3, +15.8
     - +29.4, +15.8
   * - Lookup paths, func SS (ps): match to check, check to entry
     - +140.0 / +133.4, +378.1 / +448.1
     - +180.4 / +209.2, +38.3 / +44.9
   * - Routed logic cells, spares aside (make check-outline)
     - 75,069
     - 75,888
   * - placed_cells (sign-off, spares included)
     - 75,817
     - 76,636
   * - Synthesized cells (sign-off)
     - 65,219
     - 65,579
   * - Registers (sign-off)
     - 21,855
     - 21,973
   * - ECO: cells added, removed, resized, moved; nets routed again
     - not an ECO
     - 988, 169, 0, 0; 1,603
   * - Cell area (um2, sign-off)
     - 13,713
     - 13,819
   * - Routed utilization
     - 61.57%
     - 61.81%
   * - Scan chains (flops)
     - six of 3,408 or 3,409, two of 671
     - 3,429, 3,506, 3,408, 3,409, 3,408, 3,409, 671, 671
   * - core_clk insertion and skew at SS (ps)
     - 358.7, 26.8
     - 358.7, 26.7
   * - scan_clk in shift, insertion and skew (ps)
     - 368.8, 35.7 (SS); 220.1, 28.1 (FF)
     - 368.8, 35.8 (SS); 221.4, 29.3 (FF)
   * - Gray buses, worst delay and spread (ps)
     - 162.3, 27.2
     - 162.3, 27.2
   * - Hold buffers (make hold-buffers): all, scan hops
     - 2,179, 895
     - 2,183, 899
   * - Unconstrained endpoints in the hand-off check, func and shift
     - 75 and 110
     - 75 and 112, all named or blocked by the mode's constants
   * - SLVT share of logic cells
     - 6.03%
     - 6.03%
   * - Static IR drop, VDD and VSS (estimate)
     - 1.96%, 1.52%
     - 1.96%, 1.52%
   * - Power (estimate)
     - 116.5 mW
     - 116.8 mW
   * - Coverage, lines and branches
     - 99.3%, 99.0%
     - 99.6%, 99.2%
   * - Mutants caught, all and control; planted faults
     - 28 of 30, 19 of 20 (tests of a8cfb44); none
     - 28 of 30, 19 of 20; 6 of 6
   * - Goodput and frame latency of the sustained workload
     - 100%, 17.5 ns
     - 100%, 17.5 ns

Not run or not checked
----------------------

- A set of DUPLICATE_LLID meeting a write-one clear in the same cycle is not tested;
  it cannot be aimed at from the ports. A hand-made fault in which the clear wins was
  not caught in a trial on a copy, so it is not among the planted faults.
- The ECO plan finds the changed registers by simulating both netlists' cones on
  random words. A difference that no word reaches would be missed by the plan; the
  equivalence proofs (``make ECO=1 equiv`` and the sign-off equiv and rtl checks) are
  what show that the layout matches the patched RTL.
- The ECO's flow has no scan order by clock leaf for the new flops: 22 leaves of
  chains 0 and 1 are no longer one run each, and the stage added 4 hold buffers on
  scan hops.
- The sign-off hold slack (shift, FF) fell by 0.3 ps; we did not read which path
  moved.
