Release 2.0 trial at 640 ps
===========================

Release 2.0 is the release 1.2 function with core_clk at 1562.5 MHz (640 ps). Before
changing anything we ran the release 1.2 bench at the new period and timed the release
1.2 layout and the folded netlist there. Every figure below names its run.

Bench at 640 ps before the fix
------------------------------

With the release 1.2 RTL, bench and cases (commit b73198a) and the design description
at 0.64 ns, ``signoff run signoff/grayling_mcrs_fast.toml --only lock,design,bench``
failed five of the twelve runs. The first lines of each::

    ppm_skew:    BENCH FAIL register 005 field channels_joined = 1, expected 3..3 (at 46625.600 ns)
                 BENCH FAIL register 016 field delivered_good = 0, expected 256..256 (at 133537.600 ns)
                 BENCH FAIL register 018 field dropped_loss = 141, expected 0..0 (at 133587.520 ns)
    errors:      BENCH FAIL register 005 field lock_join_and_loss = 23, expected 15..15 (at 7579.840 ns)
    alignment_a: BENCH FAIL register 005 field lock_join_and_loss_after_the_event = 18, expected 26..26 (at 9200.960 ns)
    alignment_b: BENCH FAIL register 005 field locked_and_joined_again = 27, expected 15..15 (at 10425.920 ns)
                 BENCH FAIL register 007 field deskew_1_full = 218, expected 256..256 (at 13899.200 ns)
    config:      BENCH FAIL register 146 field context_6_disabled,_frames_queued = 4, expected 0..0 (at 29250.880 ns)
                 BENCH FAIL write 106 = 00007777 answered status 0, expected 1 (at 29276.480 ns)

In ppm_skew channel 1 never joins: the EPAM hold and the lone join wait 880 core
cycles, 563.2 ns at 640 ps, less than the 600 ns of skew. The other four fail on the
same rule. The workload, stress, cases, backpressure, resets, shift and
duplicate_llid runs passed.

The fix derives the hold and the stop timeout from one period constant in the RTL
package, which the reference model reads too (specification, section Sizes and
margins, Cycle counts): 978 and 18 cycles at 640 ps. With it the same bench and
cases passed, 18 of 18 items (commit 3e7543a).

Release 1.2 layout at 640 ps
----------------------------

The release 1.2 routed netlist and its extracted parasitics, timed in func at SS with
5% OCV and 19.2 ps of setup uncertainty against the 640 ps constraints
(``scripts/endpoint_slack.tcl`` in sta, sorted by ``scripts/triage_paths.py``):
WNS -39.0 ps, TNS -10,639 ps, 995 failing endpoints. The classes that the plan names,
and the worst of the rest:

.. list-table::
   :header-rows: 1

   * - Path class
     - Failing
     - WNS (ps)
     - TNS (ps)
   * - out_ready into the skid FIFO and the stream register
     - 758
     - -23.3
     - -8,395
   * - Register block counters (32-bit increment)
     - 17
     - -39.0
     - -301
   * - Core reset synchronizer to the synchronous resets
     - 60
     - -31.6
     - -710
   * - Lookup match and encode (check stage to envelope_context_q)
     - 11
     - -30.6
     - -211
   * - Block manager (free-pool walker)
     - 7
     - -26.2
     - -52
   * - Context file read-modify-write (merger read to pack)
     - 61
     - -24.9
     - -328
   * - Merger to block manager (prepared blocks)
     - 19
     - -17.9
     - -166
   * - Configuration inputs (cfg_out_ready)
     - 1
     - -1.5
     - -1.5
   * - SRAM reads from the banks
     - 0
     - +9.7
     - 0
   * - Writes into the SRAMs
     - 0
     - +14.4
     - 0
   * - Stream register to the out pins
     - 0
     - +11.2
     - 0
   * - Configuration outputs
     - 0
     - +38.9
     - 0

By the unit that holds the endpoint:

.. list-table::
   :header-rows: 1

   * - Ending unit
     - Failing
     - WNS (ps)
     - TNS (ps)
   * - u_output (skid FIFO, stream register, cursors)
     - 775
     - -23.3
     - -8,492
   * - u_registers
     - 48
     - -39.0
     - -602
   * - u_merger
     - 63
     - -32.9
     - -362
   * - u_eb0
     - 42
     - -29.1
     - -506
   * - u_block_manager
     - 26
     - -26.2
     - -218
   * - u_parser0, u_parser1
     - 10, 8
     - -30.6, -33.2
     - -137, -161
   * - u_deskew0, u_deskew1
     - 12, 2
     - -19.1, -31.7
     - -89, -40
   * - u_eb1, u_context_file, u_descriptors
     - 1, 1, 2
     - -19.0, -5.7, -5.0
     - -19, -6, -7

Reads from the deskew and descriptor macros had over +80 ps. out_ready came to -23.3
ps and the configuration inputs to -1.5 ps, as the plan foresaw (-23 and -2).

The netlist folded at 640 ps
----------------------------

The folded RTL synthesized against the 640 ps constraints, timed the same way with
ideal wires and clocks: WNS -60.4 ps, TNS -6,520 ps, 391 failing endpoints, of which
356 start at out_ready (to -60.4 ps) and 35 run from the merger's passed-EPAM flag to
the deskew head registers (to -18.8 ps). Everything else met before placement.

Physical means first
--------------------

Each trial ran the flow from the synthesized netlist with 8 threads; the slack is the
stage's own report (estimated wires, propagated clocks from the tree stage on).

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement WNS / TNS (ps)
     - Tree stage WNS / TNS (ps)
     - Routed WNS / TNS (ps)
   * - Release 1.2 flow settings, derived counts
     - -9.6 / -210
     - -61.4 / -35,360
     - not run
   * - Optimizer priced for speed (area per period 10, high effort)
     - -10.0 / -588
     - -32.7 / -12,951
     - not run
   * - The same, spare groups placed by logic density
     - -22.9 / -2,362
     - -53.2 / -23,564
     - -24.4 / -3,461
   * - The same, out_ready driving only the stream register's select (commit 629df0b)
     - +24.0 / 0
     - +17.5 / 0
     - +35.9 / 0 (hold +15.9)

The optimizer's price of speed halved the miss after the tree stage. Placing the spare
groups among the densest logic cost part of that back, all of it on the out_ready
class (the groups sit fixed among the output logic while the placer moves the rest).
The RTL change to out_ready removed the class: the first layout with it met timing
at every stage, and ``signoff run --only slack,electrical`` on it gave setup +41.3 ps
and hold +14.8 ps, 39 of 39 and 13 of 13 items (estimates where paths touch the SRAMs).
No other class needed an RTL change: the counters, the reset fan-out, the lookup
encode, the free-pool walker and the context loop closed by sizing, threshold voltage
and placement once the optimizer was priced for speed.
