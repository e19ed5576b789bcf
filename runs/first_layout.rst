First layout
============

The first full runs took the RTL at CONTEXTS = 48 from synthesis to a routed, filled
database and its GDS (``make final``), on 8 pinned threads in under two minutes a run.
The flow was run many times on the same day as the RTL grew. The figures below are
from the last run, on the RTL of design.json with 59,026 synthesized cells and 18,614
registers.

Floorplan
---------

* Measured area: 10,995 um2 of cells (flops counted as their scan twins) and
  13,566 um2 of macros. At 62% that gives 522 rows of 5,220 sites, a core of
  281.88 um by 140.94 um.
* The north row (deskew columns, then the four bank pairs) ends 229.5 um from the
  west edge. The descriptor macros stand on the east edge, a third of the way up.
* All 393 signal pins are on the south edge in the order of the specification. Supply
  pins are the M9 straps.
* Scan: 18,552 flops were swapped for their scan twins, and 56 synchronizer flops were
  kept plain. Chains 0 to 5 hold 2,868 or 2,869 flops of core_clk's domain, chains 6
  and 7 hold 671 flops each of rx0_clk's and rx1_clk's. scan_en drives a three-level
  tree of 901 buffers.
* ``scripts/check_floorplan.py`` passes on the placed, clock-tree, routed and final DEF.

What failed, and the fixes
--------------------------

The first route left 8 M4 spacing markers, all at macros::

  Metal Spacing  inst:u_deskew0.u_tag_ram.u_macro inst:u_store.gen_bank[0].u_bank.u_macro  (41.816, 60.168) - (41.850, 102.168) on M4
  Metal Spacing  net:_020422_ inst:u_descriptors.u_ram0.u_macro  (271.566, 55.536) - (271.602, 55.584) on M4

Macros that stood back to back had been snapped to the site grid, which left 20 to
34 nm between their obstructions, and a pin at the top edge of a stacked macro had no
room for its wire beside the macro above. Back-to-back macros now abut exactly, and
stacked macros stand ten M4 tracks apart. Every route since has been clean.

The first report after routing showed a hold miss of 23 ps at the SRAM inputs, but it
had read no parasitics at all: extraction reaches the timer only through
``write_spef`` and ``read_spef``. With that in place, the repair before the last
route works on extracted wires.

Sign-off's slack check then failed in shift mode alone: 158 hold ends at the fast
corner (worst -60 ps) and the removal checks of the core reset synchronizer. In shift
mode scan_clk drives the rx trees (about 180 ps) and the core tree (about 310 ps), so
every rx-to-core crossing became a same-clock path with 130 ps of skew. These paths
carry no shift data, and the shift constraints now say so, with a reason each, and
hold the resets released as the tester does. Port paths of the shift mode still
missed by 1 to 3 ps, since sign-off's port budgets count from a register of its own
choice at the mean arrival of all three trees. A hold repair under the shift
constraints, with 15 ps of margin, mended them.

Sign-off's clock check failed once on clock-pin slew (61.1 ps against 60 at TT, 42
pins): every SRAM clock pin had been hung on the nearest leaf of the core tree, which
overloaded it. Each SRAM now gets a leaf buffer of its own, driven by that leaf's
net, and the worst clock-pin slew fell to 26.4 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Placement (estimated wires, ideal clocks)
     - 64,554
     - +26.6
     - not timed
   * - Clock trees (estimated wires)
     - 69,112
     - +15.6
     - +6.4
   * - Global route (estimated wires)
     - 71,106
     - +18.9
     - +7.6
   * - Routed, extracted by the router
     - 73,868
     - +32.8
     - +16.0

Clock trees at the slow corner, as built: core_clk 304.4 to 321.5 ps (17.1 ps between
sinks), rx0_clk 180 ps, rx1_clk 153 ps. SLVT is 8.7% of the cells, LVT 9.9%.

Sign-off (``--only slack,electrical,clocks`` on ``build/flow/final.def``) passed all
three on this run: setup +35.1 ps and hold +11.1 ps over both modes and the SS, TT
and FF corners, clock-pin slew at most 30.5 ps, and mean register clock arrivals at SS
of 294 ps for core_clk, 163 ps for rx0_clk and 142 ps for rx1_clk. Its only failing
item was the pending row for slack, under which nothing fails any more. Figures that
touch the SRAMs rest on their typical-only views and are estimates.

Worst functional path at the slow corner, routed and extracted::

  Startpoint: out_ready (input port clocked by core_clk)
  Endpoint: u_output.u_skid.read_data[14]$_SDFFE_PP0P_
                      319.1  319.1   clock network delay (propagated)
                             889.8   data arrival time   (11 levels)
                      264.1  975.2   clock network delay (propagated)
                      -21.3  953.9   clock uncertainty
                      -31.3  922.6   library setup time
                              32.8   slack (MET)

Long RTL paths
--------------

These paths come closest in every stage, and are worth a look in the RTL:

* ``u_output.u_skid``: out_ready arrives 320 ps into the cycle and enables all 158
  bits of the skid FIFO's read and store registers, through 9 to 13 levels. It was the
  only failing group after the first clock tree (-6.7 ps), and its hold cells in shift
  mode once cost 5 ps of functional setup. Registering the ready, or letting it steer
  only the FIFO's pointers, would free it.
* ``u_deskew0`` and ``u_deskew1``: ``head0_q`` into the merger's ``m1_head`` (18
  levels) and into ``occupancy_q`` (21 levels).
* ``u_registers.counter_q``: each 32-bit status counter increments in one cycle,
  about 20 levels from the low bit to bit 31 (the worst path on an earlier RTL).
* ``u_block_manager.walker_block``: 13 to 15 levels, 32 ps of slack after placement.
* ``u_parser0`` and ``u_parser1``: the header CRC-8 (``class_header_crc_q``) from the
  elastic buffer's ``quantum_q``; the worst path at synthesis on an early RTL (17 XOR
  levels).

Not run or not checked: DRC and LVS decks, IR drop, the power grid check and the
other groups of a whole sign-off run. The GDS was merged without SRAM layouts, which
the kit does not ship.
