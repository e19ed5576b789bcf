Grayling-MCRS integration notes
===============================

Grayling-MCRS is one flat hard block, grayling_mcrs, in ASAP7. It sits
between the two PCS channels and the bridge, with every signal pin on its
south edge and its supply pins on M9 over the block. These notes give what the
chip needs to place, connect, clock, reset and test it. The function and the
port behaviour are in the Grayling-MCRS specification and the Grayling-MCRS
interface document.


Pins
----

Take the pins from the block's LEF, which is the reference for their layers
and coordinates. All 393 signal pins are on the south edge in this order from
the west, with the bits of every bus from bit 0 at the west.

.. list-table::
   :header-rows: 1
   :widths: 16 62 10 12

   * - Group
     - Pins, west to east
     - Count
     - Span, estimate
   * - Channel 0
     - rx0_clk, rx0_rst_n, rx0_data[63:0], rx0_ctrl[7:0], rx0_uncorr
     - 75
     - 54 um
   * - Channel 1
     - rx1_clk, rx1_rst_n, rx1_data[63:0], rx1_ctrl[7:0], rx1_uncorr
     - 75
     - 54 um
   * - Output stream
     - core_clk, core_rst_n, out_valid, out_ready, out_data[127:0],
       out_start, out_end, out_bytes[4:0], out_error, out_llid[15:0]
     - 156
     - 112 um
   * - Configuration
     - cfg_in_valid, cfg_in_ready, cfg_in_data[31:0], cfg_out_valid,
       cfg_out_ready, cfg_out_data[31:0]
     - 68
     - 49 um
   * - Test
     - scan_clk, scan_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 19
     - 14 um

The order follows the PCS's pin order for the channels and the bridge's for
the stream and configuration, so the chip's routes to them need not cross.
The spans assume the planned die of about 281 um by 141 um. The LEF of the
signed-off layout gives the final figures.

Port timing is in the Grayling-MCRS interface document, section Port timing.
Every input is characterized with a BUFx2_ASAP7_75t_R driver (BUFx4_ASAP7_75t_R
for clocks) and every output with a 3 fF load. Larger loads or weaker drivers
at chip level need buffering next to the pins.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Source
     - Notes
   * - core_clk
     - ONU PLL, 1406.25 MHz
     - Also the bridge's clock. The stream and configuration budgets count
       from the mean arrival of core_clk at the block's port registers, so
       the chip's tree must reach the bridge's registers balanced with the
       block's own insertion, which is at most 380 ps.
   * - rx0_clk
     - PCS channel 0, 390.625 MHz ±100 ppm
     - Arrives with the channel's quanta, which are valid from 250 ps to
       1,150 ps after rx0_clk at the block's pin. The chip must route the
       clock and data with delays matched closely enough to keep that window.
   * - rx1_clk
     - PCS channel 1, as rx0_clk
     - As rx0_clk, for channel 1.
   * - scan_clk
     - tester, 100 MHz
     - Used in scan shift only.

The three functional clocks are asynchronous to each other, and the block
synchronizes every crossing inside itself. At chip level they form three
asynchronous clock groups, and no path between them needs timing. The bridge
and the configuration master run on core_clk and connect to the block without
synchronizers.

In functional mode scan_mode and scan_en are held low. In scan shift both are
high, and the block's root muxes hand all three of its trees to scan_clk.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Domain
     - Notes
   * - core_rst_n
     - core_clk
     - Also resets the bridge's stream interface and the configuration master,
       because a frame or register packet cut by this reset is not resumed.
       out_valid, cfg_in_ready and cfg_out_valid go low as it asserts. After
       it, every register holds its reset value and software must configure
       the block again.
   * - rx0_rst_n
     - rx0_clk
     - Resets channel 0 only. The PCS asserts it when the channel loses lock.
   * - rx1_rst_n
     - rx1_clk
     - Resets channel 1 only. The PCS asserts it when the channel loses lock.

Every reset is active low, may be asserted at any time without reference to a
clock, and is released through a synchronizer inside the block, so the chip
needs no reset synchronizer of its own for them. Each must be held low for at
least 62 ns with all three functional clocks running. The Grayling-MCRS
specification, section Resets, derives that length. If the PCS stops rxN_clk,
rxN_rst_n must stay low until the clock runs again and then for another
62 ns. The resets may be released in any order.


Power
-----

The block's supply pins are on M9, which carries its power mesh together with
M8. Signal routing inside the block uses M1 to M7. The block takes every layer
up to M9, so chip-level routes go around it.

The static IR drop limit of 3% per rail is met inside the block alone, from
its M9 pins down to the cells. Because the block is one level, that 3% is its
whole share, and the chip's grid must keep its own drop to the block's pins
within whatever remains of the chip's budget. The 14 macros draw 31 mW in the
analysis. The logic's power comes from the activity of the sustained workload.


Scan
----

The block has eight scan chains, shifted by scan_clk at 100 MHz with the
tester's inputs and strobes 2 ns from scan_clk at the block's registers.

======  ========  =================
Chain   Domain    Flops, estimate
======  ========  =================
0 to 5  core_clk  about 2,300 each
6       rx0_clk   about 660
7       rx1_clk   about 660
======  ========  =================

Chain k runs from scan_in[k] to scan_out[k]. The scan flops have only an
inverted output, so the chains invert. The chain lengths and the inversion at
each flop come from the stitched netlist. Only shift mode is timed. Synchronizer flops are not on the chains, and in shift
mode the block holds its synchronized resets released, its SRAMs idle and its
clock gates open. In the RTL scan_out is tied low, and the chains exist only
in the netlist.


Hand-off views
--------------

``make views`` builds these views in ``build/views`` from a clean checkout. Their
figures rest on typical-only SRAM models and are estimates where the SRAMs take part.
The die is 286.20 um by 145.26 um, with the core 2.16 um inside it.

==========  ==================================================================
View        Contents
==========  ==================================================================
GDS         routed layout with the macros merged
LEF         abstract with pins, blockages and the supply pins on M9
Liberty     timing model of the block in functional mode, one file for SS and
            one for FF, each written with its corner alone and without the
            block's own port drivers
netlist     routed Verilog netlist with the scan chains stitched
SPEF        parasitics extracted from the routed layout
SDC         functional and shift constraints, with a reason for each exception
==========  ==================================================================

The Gray-bus table, written by ``make check-gray``,
with every Gray pointer's worst delay and bit spread at both corners against the
limits of 500 ps and 150 ps, goes with them.
