First layout
============

The first full run took the RTL at CONTEXTS = 48 from synthesis to a routed and
filled database (``make final``), on 8 pinned threads in about two and a half minutes.
It was repeated several times on the same day as the RTL grew; the figures below are
from the last run, on a snapshot with 60,636 synthesized cells.

Floorplan
---------

* Measured area: 11,431 um2 of cells (flops counted as their scan twins) and
  13,566 um2 of macros. At 62% that gives 526 rows of 5,260 sites, a core of
  284.04 um by 142.02 um.
* The north row (deskew columns, then the four bank pairs) ends 229.5 um from the
  west edge. The descriptor macros stand on the east edge, a third of the way up.
* All 393 signal pins are on the south edge in the order of the specification. Supply
  pins are the M9 straps.
* Scan: 19,404 flops were swapped for their scan twins, and 56 synchronizer flops were
  kept plain. The chains hold 3,008 flops each in core_clk's domain (chains 0 to 5) and
  671 each in rx0_clk's and rx1_clk's (chains 6 and 7). scan_en drives a three-level
  tree of 938 buffers.
* ``scripts/check_floorplan.py`` passes on the placed and on the routed DEF.

What failed, and the fixes
--------------------------

The first route left 8 M4 spacing markers, all at macros::

  Metal Spacing  inst:u_deskew0.u_tag_ram.u_macro inst:u_store.gen_bank[0].u_bank.u_macro  (41.816, 60.168) - (41.850, 102.168) on M4
  Metal Spacing  net:_020422_ inst:u_descriptors.u_ram0.u_macro  (271.566, 55.536) - (271.602, 55.584) on M4

Macros that stood back to back had been snapped to the site grid, which left 20 to
34 nm between their obstructions, and a pin at the top edge of a stacked macro had no
room for its wire beside the macro above. Back-to-back macros now abut exactly, and
stacked macros stand ten M4 tracks apart. The next route was clean.

The first report after routing showed a hold miss of 23 ps at the SRAM inputs, but it
had read no parasitics at all: the extraction only reaches the timer through
``write_spef`` and ``read_spef``. With that in place, the repair before the last
route works on extracted wires.

Sign-off's slack check then failed in shift mode only: 158 hold ends at the fast
corner (worst -60 ps) and the reset synchronizers' removal. In shift mode scan_clk
drives the rx trees (about 180 ps) and the core tree (about 310 ps), so every
rx-to-core crossing became a same-clock path with 130 ps of skew. These paths carry
no shift data, and the shift constraints now say so, with a reason each, and hold
the resets released as the tester does. One scan-in port path still missed by 1 ps,
which a hold repair under the shift constraints mended.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Placement (estimated wires, ideal clocks)
     - 66,707
     - +26.7
     - not timed
   * - Clock trees (estimated wires)
     - 71,370
     - +9.2
     - +6.0
   * - Global route (estimated wires)
     - 73,232
     - +9.9
     - +5.9
   * - Routed, extracted
     - 75,098
     - +15.2
     - +9.6

Clock trees: core_clk 297.6 to 318.1 ps at the slow corner (20.5 ps of skew between
sinks), rx0_clk 182 ps, rx1_clk 161 ps. The 14 SRAM clock pins hang on the core tree's
nearest leaves, 3 to 18 um from their drivers. SLVT is 4.4% of the cells.

Sign-off (``--only slack,electrical,clocks`` on ``build/flow/final.def``) passed
slack (39 of 39 items, both modes, SS, TT and FF) and electrical. Figures that touch
the SRAMs rest on their typical-only views and are estimates.

Worst path at the slow corner, routed and extracted::

  Startpoint: u_registers.counter_q[10][0]$_SDFFE_PP0P_
  Endpoint: u_registers.counter_q[10][31]$_SDFFE_PP0P_
       312.2  312.2   clock network delay (propagated)
    77.4  389.6 v .../QN (SDFHx1_ASAP7_75t_L)
    ... 20 levels of OR, AND and AO gates ...
    31.4  935.3 ^ u_registers.counter_q[10][31]$_SDFFE_PP0P_/D
       260.5  971.6   clock network delay (propagated)
                              982.7   after uncertainty and CRPR
       slack 15.2 (at the repaired setup figure, this counter and the out_ready
       paths below are the closest)

Long RTL paths
--------------

These paths set the clock in every stage and are worth a look in the RTL:

* ``u_output.u_skid``: out_ready arrives 320 ps into the cycle and enables all 158
  bits of the skid FIFO's read and store registers, through 11 to 13 levels. It was
  the only failing group after the first clock tree (-6.7 ps). Registering the
  ready, or letting it steer only the FIFO's pointers, would free it.
* ``u_registers.counter_q``: each 32-bit status counter increments in one cycle,
  about 20 levels from the low bit to bit 31.
* ``u_merger``: ``m1_kind`` and ``m1_pass`` to ``m2_state`` (the context update loop),
  14 levels.
* ``u_parser0`` and ``u_parser1``: the header CRC-8 (``class_header_crc_q``) from the
  elastic buffer's ``quantum_q``, a chain of 17 XOR levels; the closest path at
  synthesis and after the first placement.
* ``u_block_manager.walker_block`` and the descriptor head: some 30 ps of slack after
  placement.

Not run or not checked: the ``clocks`` check of sign-off had not finished when this was
written, DRC and LVS decks were not run, IR drop was not analysed, and the GDS was
merged without SRAM layouts, which the kit does not ship.
