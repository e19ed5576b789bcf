Hold repair on the scan hops and the routed outline
====================================================

The layout of commit 61167e1 signed off every sign-off check but routed at 65.7% of
its core, against the specification's 62%, and its setup margin of +4.3 ps rested
on a threshold-swap stage after the shift-mode hold pass. Hold repair was the
largest share of the growth from the scan netlist to the routed layout, so we
counted the hold buffers by class before changing the outline. All runs are the
full flow at 8 threads from synthesis to GDS; timing is the router's extraction
unless a row says sign-off.

Hold buffers by class
---------------------

``make hold-buffers`` (scripts/hold_buffers.tcl) follows every string of hold
buffers in the routed database to the pins that it feeds and back to its driver.
A string that reaches an SRAM pin or a port takes that class, one that feeds only
scan inputs is a scan hop, and the rest are functional paths. It also counts every
chain hop and whether its two flops hang on one clock net.

On the layout of commit 1186c4d (the same flow as 61167e1, rebuilt here):

::

    HOLD_CLASS scan_hop 7407 560.1
    HOLD_CLASS sram_input 109 8.2
    HOLD_CLASS port 0 0.0
    HOLD_CLASS functional 542 45.2
    HOLD_SCAN_LEAVES 70 7337
    SCAN_HOPS 18496 7275

Of 8,058 hold buffers, 7,407 padded scan hops, and 7,337 of those hops ran between
two clock leaves. The hold check on the scan flop's SI pin stays active in
functional mode, and there the uncertainty, the repair margin and the 5% derates on
two separate clock branches add up to more than the short QN-to-SI wire gives.
Buffers on scan hops numbered 2,556 after the clock tree stage, 4,541 after global
route and 7,407 after the repair on extracted wires.

Cause and fix
-------------

The chains were stitched by location after the first placement, in snakes of bands
ten rows tall. The tree builder clusters sinks by its own rule, so 61% of the hops
crossed from one leaf to another. The clock tree stage now stitches each chain again
(flow/scan_order.tcl): the chain keeps its flops and its two ends, the flops of one
leaf net follow each other, nearest first, and the leaves follow their order in
the first stitch. Hops between leaves fell from 11,221 to 1,308.

The growth from the scan netlist to the routed layout fell from 1.124 to 1.080, and
the floorplan now sizes the core from that growth at a routed utilization of 61.5%
(see the specification, section Die). The outline went from 281.88 x 140.94 um to
288.90 x 144.45 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Location order, freeze outline (1186c4d)
     - Leaf order, freeze outline
     - Leaf order, sized outline (8f01e58)
   * - Hold buffers: scan hop, SRAM input, port, functional
     - 7,407, 109, 0, 542
     - 699, 137, 15, 815
     - 688, 154, 3, 759
   * - Hold buffers in all (area, um2)
     - 8,058 (813.5)
     - 1,666 (133.0)
     - 1,604 (128.3)
   * - Clock tree cells
     - 1,215
     - 1,215
     - 1,096
   * - Routed logic cells
     - 73,039
     - 66,517
     - 66,498
   * - Cell area (um2)
     - 12,382
     - 11,901
     - 11,869
   * - Routed utilization
     - 65.73%
     - 64.52%
     - 61.35%
   * - WNS, TNS (ps)
     - +2.9, 0
     - +25.6, 0
     - +17.8, 0
   * - Hold WNS (ps)
     - +16.0
     - +15.8
     - +15.8
   * - Threshold swaps
     - 1
     - 0
     - 0
   * - Global-route edges over adjusted capacity (all with free tracks)
     - 39
     - 54
     - 28
   * - Router DRC markers
     - 0
     - 0
     - 0
   * - Sign-off slack, setup and hold (ps)
     - +4.3, +8.6 (layout of 61167e1)
     - not run
     - +21.2, +9.9

The scan hops' hold buffers fell by 91%. The functional strings grew by about 200
buffers, which we have not traced. The worst setup path on the sized outline is a
32-bit counter increment in the register block at +17.8 ps. The paths from
out_ready into the skid FIFO, the worst before, now have +33.4 ps without any
threshold swap.

The scan shift simulation of the routed netlist (make scan-shift) passed on the
new chain order, and the routed netlist was proved equal to the RTL (make equiv,
1,901 compare points). The sign-off slack and electrical checks passed on the sized
outline (``signoff run --only slack,electrical``); the rest was left to the whole
run. The routed layout now has 66,498 logic cells, against the specification's
plan of about 75,000, which counted the 6,000 hold buffers that the old chain order
needed.
