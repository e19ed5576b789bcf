Runs
====

One row for each layout run that decided something. Times are in ps, setup at the
slow corner and hold at the fast one, from the router's own extraction unless the
row says otherwise. Area is the placed standard-cell area without taps and fill. ``signoff.csv`` holds
the figures of the last whole sign-off run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - CONTEXTS trials, 48 to 64
     - placement
     - +23.8 to +28.6 (estimated wires)
     - 0
     - not timed
     - not routed
     - not routed
     - 11,967 to 13,744
     - ``contexts_trial.rst``
   * - First routed layout, macros a few nm apart
     - detailed route
     - +17.2 (global-route estimate)
     - 0
     - +10.6 (global-route estimate)
     - 0
     - 8
     - 12,822
     - ``first_layout.rst``
   * - Macros abutted and stacked apart, repair on extracted wires
     - detailed route
     - +15.2
     - 0
     - +9.6
     - 0
     - 0
     - 12,778
     - ``first_layout.rst``
   * - Shift-mode exceptions and hold repair, SRAM leaf buffers; sign-off slack passes
     - detailed route
     - +26.1 (sign-off +22.3)
     - 0
     - +15.8 (sign-off +15.2)
     - 0
     - 0
     - not recorded
     - ``first_layout.rst``
   * - Same flow on the RTL of design.json; sign-off slack and clocks pass
     - detailed route
     - +32.8 (sign-off +35.1)
     - 0
     - +16.0 (sign-off +11.1)
     - 0
     - 0
     - 12,354
     - ``first_layout.rst``
   * - Clean-clone CI flow of commit 8cd06b0 (reclaim list, merger fixes), 7 threads
     - GDS
     - +28.9
     - 0
     - +16.1
     - 0
     - 0
     - 11,465 (placed); 73,588 cells routed
     - this table
   * - Full flow after the merger's loop rework, 8 threads
     - GDS
     - +30.4
     - 0
     - +15.8
     - 0
     - 0
     - not read; 58,036 cells synthesized
     - this table
   * - Denser grid over the descriptor macros, before the threshold swaps
     - GDS
     - -11.1
     - -17.7
     - +16.0
     - 0
     - 0
     - not read
     - ``first_signoff.rst``
   * - Same with the threshold swap stage (commit 61167e1); whole sign-off passes
     - GDS, sign-off
     - +2.9 (sign-off +4.3)
     - 0
     - +16.0 (sign-off +8.6)
     - 0
     - 0
     - 12,382 routed; 73,039 logic cells
     - ``first_signoff.rst``
   * - Chains stitched again by clock leaf after the tree, freeze outline
     - GDS
     - +25.6
     - 0
     - +15.8
     - 0 (54 edges over adjusted capacity, all with free tracks)
     - 0
     - 11,901 routed; 66,517 logic cells
     - ``hold_repair.rst``
   * - Same, core sized from the routed growth (commit 8f01e58), 61.35% routed
     - GDS, sign-off slack
     - +17.8 (sign-off +21.2)
     - 0
     - +15.8 (sign-off +9.9)
     - 0 (28 edges over adjusted capacity, all with free tracks)
     - 0
     - 11,869 routed; 66,498 logic cells
     - ``hold_repair.rst``
   * - Bus bits from bit 0 in the west (commit 23b173d); make signoff from a clean clone of 99903a5
     - GDS, whole sign-off
     - +25.5 (sign-off +31.2)
     - 0
     - +15.7 (sign-off +11.8)
     - 0 (20 edges over adjusted capacity, all with free tracks)
     - 0
     - 11,944 routed; 67,080 logic cells
     - ``release_signoff.rst``
   * - Release 1.1 flow at 48 contexts: scan clock trunk, scan enable root, spares
     - detailed route
     - +9.8
     - 0
     - +15.9
     - 0 (not read for this run)
     - 0
     - 12,061 routed; 67,170 logic cells and 748 spares
     - ``release_1_1_layout.rst``
   * - CONTEXTS 61, 62, 63 on the release 1.1 flow
     - detailed route
     - +25.6, +18.5, +29.3
     - 0
     - +15.8
     - 0 (28 to 53 edges over adjusted capacity, all with free tracks)
     - 0
     - 13,508 to 13,708; 74,545, 74,922, 75,005 logic cells
     - ``contexts_trial.rst``
   * - Release 1.1 at 63 contexts, clean clone
     - detailed route and sign-off
     - +29.3 (sign-off +37.3)
     - 0
     - +15.8 (sign-off +12.6)
     - 0 (27 edges over adjusted capacity, all with free tracks)
     - 0
     - 13,713 routed; 75,069 logic cells and 748 spares
     - ``release_1_1_signoff.rst``
   * - Release 1.2 ECO on the release 1.1 database, encode written as loops (trial)
     - detailed route
     - -80.5 (into envelope_context_q and duplicate_q)
     - not read
     - +14.6
     - not read
     - 0
     - not read; 964 cells added, 169 removed
     - ``release_1_2_eco.rst``
   * - Release 1.2 ECO, encode as trees, before scan enable buffers (commit 4b4ad10)
     - detailed route and sign-off (stopped)
     - +26.5
     - 0
     - +15.9
     - not read
     - 0; sign-off slew on 48 SE pins of new flops
     - 964 cells added, 169 removed, 75,864 logic cells
     - ``release_1_2_eco.rst``
   * - Release 1.2 ECO, commit 4c464f2, clean clone
     - detailed route and sign-off
     - +29.4 (sign-off +37.3)
     - 0
     - +15.8 (sign-off +12.3)
     - 0 (one gcell edge one track over adjusted capacity, with free tracks)
     - 0
     - 13,743 routed; 75,888 logic cells and 748 spares; 988 added, 169 removed
     - ``release_1_2_eco.rst``
   * - Release 2.0 trial at 640 ps, release 1.2 layout and folded netlist
     - timing only
     - -39.0 (sign-off constraints in sta, extracted)
     - -10,639
     - not timed
     - not routed again
     - not routed again
     - release 1.2's
     - ``release_2_0_trial.rst``
   * - Release 2.0 trials, optimizer priced for speed, spares by density (commit 943d0b3)
     - detailed route
     - -24.4
     - -3,461
     - +15.9
     - not read
     - 0
     - 27,774 with macros and taps
     - ``release_2_0_trial.rst``
   * - Release 2.0, out_ready on the stream register's select (commit 629df0b)
     - detailed route and sign-off slack
     - +35.9 (sign-off +41.3)
     - 0
     - +15.9 (sign-off +14.8)
     - not read
     - 0
     - not read
     - ``release_2_0_trial.rst``
   * - Release 2.0 first full pass at the frozen RTL (commit dcf124e)
     - detailed route and whole sign-off run
     - +16.0 (sign-off +14.8)
     - 0
     - +15.8 (sign-off +13.5)
     - 0 (51 gcell edges over adjusted capacity, all with free tracks)
     - 0
     - 13,844 routed; 77,076 logic cells and 748 spares
     - ``release_2_0_first_pass.rst``
   * - Release 2.0 closure, clock cells and test trees (commit 40a894f)
     - detailed route and sign-off slack and electrical
     - +53.7 (sign-off +51.7)
     - 0
     - +15.8 (sign-off +14.0)
     - not read
     - 0
     - not read
     - ``release_2_0_closure.rst``
   * - Release 2.0 closure, constant cones held (commit f9860e1)
     - detailed route and sign-off slack and electrical
     - +55.9 (sign-off +57.8)
     - 0
     - +15.9 (sign-off +14.8)
     - not read
     - 0
     - not read
     - ``release_2_0_closure.rst``
   * - Release 2.0 closure layout (commit 19787a9)
     - detailed route and whole sign-off run
     - +51.6 (sign-off +50.1)
     - 0
     - +15.8 (sign-off +15.1)
     - 0 (35 gcell edges over adjusted capacity)
     - 0
     - 13,867 routed; 76,339 logic cells and 748 spares
     - ``release_2_0_closure.rst``
   * - Release 2.1 metal ECO, first plan (spare flop driving eleven gates)
     - ECO stage (detailed route of the changed nets)
     - -199.2
     - -70,599
     - +15.7
     - not read
     - 0
     - 13,867, no cell added
     - ``release_2_1_metal.rst``
   * - Release 2.1 metal ECO, own hold kept on the old net (commit d5990d6 and later)
     - ECO stage and whole sign-off run
     - +35.9 (sign-off +45.0)
     - 0
     - +15.8 (sign-off +14.9)
     - not read
     - 0
     - 13,867, no cell added; 40 spares in use
     - ``release_2_1_metal.rst``
   * - Release 2.2, first layout of the repaired RTL (commit 7303c81), 557 rows
     - final stage; make check-outline failed (47,202 um2)
     - +19.0
     - 0
     - +15.7
     - not read
     - 0
     - 14,076
     - ``release_2_2.rst``
   * - Release 2.2 layout, 556 rows at 61.6% (commit f5112a7)
     - detailed route and whole sign-off run
     - +47.0 (sign-off +45.2)
     - 0
     - +15.8 (sign-off +10.6)
     - 0 (84 gcell edges over adjusted capacity, each with free tracks)
     - 0
     - 14,009
     - ``release_2_2.rst``
