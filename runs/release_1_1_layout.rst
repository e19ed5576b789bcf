Release 1.1 layout changes
==========================

Release 1.0 was reviewed as a block for chip integration, and four of its findings
changed the layout: the scan clock in shift mode, the gated flops that the shift
constraints left unclocked, spare cells and the abstract's pin access. They landed on
48 contexts first, and the count was chosen on that flow (run record Contexts trial,
section Routed on the release 1.1 flow). Figures are from the router's extraction and
the project's checks unless a line says otherwise.

Scan clock
----------

In shift mode the root muxes hand all three trees to scan_clk, whose pin is at the
east end. Release 1.0 left the net to repair, which drove it through an INVx2, an
INVx1 and a BUFx3 to the three muxes, 224 ps at SS. The rx trees are 130 to 165 ps
shorter than the core tree, so the rx sinks came well before the core sinks.

We tried three designs at 48 contexts, each routed through the whole flow.

#. Three BUFx12f along the south rows from the pin to the core mux at the core_clk pin,
   and a chain of BUFx2 spread from there to each rx mux, its length set in the clock
   tree stage from the measured gap. The trunk took 91 ps at SS (three hops of 87 um),
   and insertion stayed over the limit.
#. The core mux moved half way between core_clk and scan_clk, so that one BUFx12f at
   the pin reaches it. Insertion met the limit, but the chains, spread over 138 um,
   changed the core mux's load as they grew, and their cells came in steps of 30 to
   45 ps.
#. As the second, with a line driver beside the core mux taking scan_clk to the rx
   muxes, and the chains' BUFx2 clustered beside each rx mux. The core mux's load no
   longer moves with the chains, and a chain cell is about 25 ps.

.. list-table::
   :header-rows: 1

   * - scan_clk in shift, 48 contexts
     - Release 1.0
     - Design 1
     - Design 2
     - Design 3
   * - Insertion, SS (ps)
     - 538.4
     - 403.0
     - 356.8
     - 352.5
   * - Skew, SS and FF (ps)
     - 162.4 between the trees
     - 26.4, 28.9
     - 38.4, 42.4
     - 36.3, 27.1
   * - core_clk in func, insertion and skew at SS (ps)
     - 325.8, 26.9
     - 326.8, 26.4
     - 343.5, 35.7
     - 343.5, 34.3
   * - rx0_clk and rx1_clk insertion at SS (ps)
     - 199.9, 161.7
     - 186.7, 163.3
     - 186.8, 163.3
     - 186.5, 163.9

The third design is the flow's. Moving the core mux added 17 ps to core_clk's
insertion, well inside 380 ps. The rx trees and the channel inputs at the pins are
the same as before the change (the 199.9 ps of release 1.0 came from a tree that the
later runs built again 13 ps shorter). The chains are balanced at the slow corner only,
so at FF the rx sinks sit nearer the early end of the core tree's window.

Gated flops in shift
--------------------

The shift constraints held scan_en at 1, which holds every clock gate's SE at 1. The
ICG's Liberty gives GCLK as a state function of CLK and the internal latch node, and
with SE constant the timer disables the gate's unconditional rising arc from CLK to
GCLK and leaves only the conditional falling arc. The 8,460 flops behind the gates then
had no rising clock edge, and their 16,966 D and SI pins were unconstrained endpoints
in the project's timer, so the flow's shift hold repair never saw them. The sign-off
command times them and passed release 1.0.

The scan flops' enables now hang below one root buffer, scan_en_flop_root, whose input
the shift constraints hold at 1, and the port stays free for the 96 clock gates, whose
SE pins are timed from scan_en. A case on the flops' SE pins themselves would have left
the 760 buffers of their tree dangling as unconstrained endpoints. The kit's SDFH has
an unconditional hold arc from CLK to D besides the conditional ones, so the functional
D paths keep a hold check in shift, as they had in release 1.0 for the flops without
a gate.

.. list-table::
   :header-rows: 1

   * - Unconstrained endpoints (hand-off check)
     - Release 1.0
     - Release 1.1, 63 contexts
   * - func
     - 7 (three mux scan inputs, four unused descriptor RAM bits)
     - 72, all named in the constraints (four RAM bits, 68 spare flop outputs) or with
       every arc disabled by the mode's constants (the three mux scan inputs)
   * - shift
     - 16,966
     - 110: 72 named as in func, 38 inputs with every arc disabled by constants (the
       muxes' functional inputs, gates behind scan_mode)

With the trees balanced, the shift-mode hold checks of the elastic buffers' entries
into quantum_q were timed without their false paths on the layout at 63 contexts:
+13.7 and +13.0 ps at FF, so those two false paths are gone. The synchronizer inputs
read -4.6 and -3.2 ps (write pointers) and -11.4 and -10.7 ps (slip flags) without
theirs, and a hold repair would put buffers on the functional crossings, so those stay,
with the running flags' for the same reason.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - make hold-buffers
     - Release 1.0, 48 contexts
     - Release 1.1, 63 contexts
   * - Scan hops
     - 834
     - 895
   * - SRAM inputs, ports, functional paths
     - 1,052 together
     - 115, 8, 1,161
   * - All
     - 1,886
     - 2,179

The functional strings grew with the 31% more context logic and with the gated flops'
D paths, which the shift hold pass now sees for the first time. We have not separated
the two. Functional setup at SS stays +29.3 ps in the flow.

Spare groups and abstract
-------------------------

68 spare groups of 11 cells went in after the first placement. At 48 contexts the
flow's setup slack first fell from +25.5 to +0.8 ps, on a path from out_ready into the
skid FIFO through a shift-mode hold buffer, not through a spare; with the new shift
constraints it came back to +9.8 ps at 48 and +29.3 ps at 63.

The abstract's obstructions on M5 and M9 are cut back around each pin. The chip-level
trial routes all 393 signal pins of the 63-context abstract with no marker and no open
net, and on the release 1.0 abstract it reports 427 pin shapes without access.

Not checked: the shift balance at the fast corner is only measured, not tuned, and the
hold buffer growth is not split by cause.
