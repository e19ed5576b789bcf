Context count trial
===================

The context count (top parameter ``CONTEXTS``, 16 to 64) sets the block's size, and
the specification plans about 75,000 cells as placed. We synthesized one snapshot of
the RTL at five counts and carried each through the floorplan and placement stages,
with ``make place CONTEXTS=N``. Cells are counted in the placed DEF without taps, fill
and macros, as sign-off counts ``placed_cells``.

Each context costs about 540 synthesized cells and 600 placed ones. The count is not
quite linear, since counts that are no power of two take some extra decode logic.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Synthesized cells
     - Placed cells, after placement
     - Placement WNS (estimated wires)
   * - 48
     - 60,417
     - 66,744
     - +25.8
   * - 60
     - 66,398
     - 72,933
     - +25.6
   * - 62
     - 67,334
     - 74,291
     - +28.6
   * - 63
     - 67,889
     - 74,685
     - +23.8
   * - 64
     - 69,220
     - 76,302
     - +25.6

The placement stage is not the layout's last word on size. The clock trees add about
1,500 buffers, and hold repair adds about 6,000 more, most of them on the scan chains'
short flop-to-flop hops at the fast corner. The full flow at CONTEXTS = 48, on a later
RTL snapshot, gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
   * - Synthesis
     - 60,636 (19,452 registers)
   * - Placement
     - 66,707
   * - Routed layout
     - 75,098

So 48 contexts come nearest 75,000 placed cells in the routed layout, which is what
sign-off measures, and 63 would come nearest if only the placement stage counted.
We keep the RTL's default of 48. Hold repair depends on its margins, so the routed
count moves by a thousand or so with them; the decision should be looked at again at
RTL freeze.

Not checked: the trials ran placement only, with ideal clocks, and no trial but 48 was
routed.


Routed on the release 1.1 flow
------------------------------

Release 1.0 came to 67,080 routed logic cells at 48 contexts, because the chains
stitched by clock leaf had removed about 6,000 scan-hop hold buffers that the choice
of 48 had counted. We routed 61, 62 and 63 through the whole layout on the release
1.1 flow (balanced shift clocks, the shift constraints that time the gated flops,
spare groups and the new abstract), each synthesized with ``make CONTEXTS=N`` and
laid out in a folder of its own with the outline that the floorplan computes from
the netlist. Logic cells are the routed standard cells without taps, fill, decaps,
macros and the 748 spare cells (``make check-outline``). The sign-off command's
placed_cells comes from ``signoff run --only placement -D flow=FOLDER`` on each
layout and counts the spares.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Synthesized cells
     - Routed logic cells
     - placed_cells (sign-off)
     - Utilization
     - Die (um2)
     - Flow setup slack (ps)
   * - 48
     - 58,036
     - 67,170
     - 67,918
     - 61.81%
     - 43,622
     - +9.8
   * - 61
     - 64,368
     - 74,545
     - 75,293
     - 61.55%
     - 46,212
     - +25.6
   * - 62
     - 64,566
     - 74,922
     - 75,670
     - 61.62%
     - 46,376
     - +18.5
   * - 63
     - 65,233
     - 75,005
     - 75,753
     - 61.56%
     - 46,541
     - +29.3

63 comes nearest 75,000 routed logic cells, and the RTL's default is now 63. The
step from 62 to 63 was only 83 routed cells against 667 synthesized, so the routed
count moves by about a hundred cells with the placement and the repair, and 62
would have served as well. This is a parameter change after RTL freeze, and its
reason is the review of the release 1.0 layout. No logic was added or removed. The
case generator and the reference model were corrected so that every count works
(the traffic starts once all contexts are configured, the errors run poisons every
context, and the workload serves every context), and the eleven bench runs passed
at 61, 62 and 63 before the default was changed.

Not checked: the 61, 62 and 63 layouts ran at 4, 4 and 3 threads while the release
runs at 8, and before the shift constraints dropped the hold-only false paths of the
elastic buffers' data path; the release layout at 63 is measured in the run record
Release 1.1 sign-off. The 48 row comes from the same flow at 4 threads.
