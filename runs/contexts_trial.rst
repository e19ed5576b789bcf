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
