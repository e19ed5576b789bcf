Grayling-MCRS design review
===========================

The architecture was reviewed before any design work, against the
requirements and the plan alone. Every finding came with a failing case that
could be worked through by hand. The fixes are part of the Grayling-MCRS
specification, and every row names the testbench run, Murphi model or flow
check that covers it. A second review of the revised plan added four cases,
listed after the first fifteen. Release 1.0's layout and the plans of releases 1.1
to 2.1 were reviewed later, and their findings follow, with the faults found in
release 2.1 and repaired in release 2.2.


Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - 48 LLIDs send 1,518-byte frames in 256-byte envelopes in turn. After
       two rounds each open frame holds 4 blocks (192 of 256), and in the
       third round the pool runs dry. Poisoned frames kept their blocks until
       /T/, so every open frame was dropped and goodput fell near zero.
     - Serious
     - A poisoned frame's chain is reclaimed at once, and only frames that
       meet an empty pool are dropped. The specification states the bound on
       bytes in flight (16 frames of maximum length, or 48 of 640 bytes on
       average), and the sustained workload keeps inside it.
     - workload (goodput 100), stress (free count back to 256)
   * - 2
     - A loss-open marker sets the poisoned flags in the pack stage at the end
       of cycle n+1, while an entry of an open frame at the same position on
       the other channel reads its context in that cycle. The marker has no
       context, so forwarding misses it, the write-back clears the flag and
       the frame leaves as good.
     - Serious
     - The poisoned flags are a vector of their own, read in the pack stage.
     - Murphi merger pipeline model, cases
   * - 3
     - Channel 0 leads by 234 quanta with an EPAM period of 1,024, and its
       EPAM 7 is corrupted. Its EPAM 8 arrives while channel 1's latest is 7,
       its EPAM 9 while channel 1's is 8, and the two never match. A reset of
       the leading channel does the same.
     - Serious
     - EPAMs are deskew entries. A channel that locks again flushes its older
       entries, holds its EPAM at the head until the merger reaches that
       epoch and joins there, or discards up to its next EPAM if the merger
       has passed it.
     - Murphi envelope order model, alignment
   * - 4
     - At bring-up channel 0 lags by 234 quanta. Channel 1 aligns on EPAM 7
       first and its entries at positions 0 to 233 are merged at once.
       Channel 0's entries at the same positions follow, so an LLID split over
       both channels is packed out of order and leaves as good.
     - Serious
     - With no channel joined, the merger waits for EPAM heads with one
       sequence number on both enabled channels, or for 880 core cycles (see
       row 16), and a loss stays open while an enabled channel is not joined.
     - Murphi envelope order model, alignment
   * - 5
     - /S/ in lane 4 on the last quantum of a channel 0 envelope, with the
       LLID's next envelope on channel 1 holding preamble in lanes 0 to 2 and
       SFD in lane 3. Nothing records that four bytes remain to skip, so the
       frame gains 4 bytes and leaves as good.
     - Serious
     - Each context holds a pending 4-byte skip, forwarded like the rest of
       its state.
     - cases, with the same split in the reference model
   * - 6
     - One LLID has envelopes on both channels over positions 300 to 400, and
       channel 1's header at 300 fails its CRC. Only frames open at 300 were
       poisoned, so a frame from 330 to 362 on channel 0 left with half its
       bytes and out_error low.
     - Serious
     - The parser writes a loss-open marker at the bad header and a
       loss-close marker at that channel's next good header or EPAM. Every
       frame in progress or starting while a loss is open is poisoned.
     - errors
   * - 7
     - A header whose codeword failed no longer shows the header code. The
       parser took it as an idle and skipped its 50 payload quanta silently,
       so a frame left 400 bytes short. A hidden EPAM let a channel count on
       in the old epoch, the other channel's head never went, and its buffer
       overflowed.
     - Serious
     - Any flagged quantum outside an envelope opens a loss. An EPAM missing
       16 quanta past the configured period unlocks the parser, and the
       channel leaves.
     - errors
   * - 8
     - rx0_clk stops at position 420 and channel 0 leaves 64 cycles later
       with the merger at 321. A frame opening at 400 on channel 1 is not yet
       open, and is later delivered from channel 1 alone. After an overflow
       unaligned both channels, nothing read or flushed the full buffers.
     - Serious
     - A loss stays open while an enabled channel is not joined. A channel's
       buffer is flushed when it leaves, and an overflow makes both leave. A
       channel enable keeps an unused channel out without a loss.
     - alignment
   * - 9
     - A frame of context 5 (LLID 0x0100) waits behind 127 descriptors.
       Software disables context 5 and writes tag 0x0200, and the frame
       leaves with out_llid 0x0200. Deskew entries of the old LLID are packed
       into the new owner's frame, and a disable in mid-frame leaks up to 16
       blocks until a core reset.
     - Serious
     - Enable changes reach the merger in stream order, a disable poisons the
       open frame and reclaims its chain, and a tag is written only while the
       context is disabled and drained. Otherwise the write is answered busy.
     - config
   * - 10
     - With rx0_clk 100 ppm fast, rx1_clk 100 ppm slow and EPAM periods
       counted in equal quanta on both channels, channel 0's lead grows by
       0.078 quanta per microsecond and overflows after about 280 us. The
       64-cycle stop timeout also let the leading channel write 17.8 more
       entries, which brought the budget to 255.5 of 256.
     - Serious
     - The OLT sends each EPAM on both channels at the same instant, so the
       drift returns to zero at every EPAM (at most 3.3 quanta). The stop
       timeout is 16 core cycles, and the budget is 248 of 256.
     - ppm_skew, with the deskew high-water mark
   * - 11
     - One header error poisons 40 frames holding 240 blocks. With one
       release per cycle and a small reclaim queue, the merger stalled for
       about 170 cycles while the leading channel wrote 48 more entries.
     - Minor
     - Poisoned chains wait in one reclaim list threaded through the link
       table, which can hold the whole pool, and the merger never stalls
       except on an empty head. A queue of CONTEXTS entries, as first planned,
       was shown by the merger pipeline model to overflow when one context is
       poisoned again before its first chain is freed.
     - errors, with a loss that poisons every context at 600 ns of skew
   * - 12
     - A register packet's header word is accepted, core_rst_n asserts, and
       after the reset the sender's data word is decoded as a header.
     - Minor
     - core_rst_n also resets the bridge's stream interface and the
       configuration master, as the Grayling-MCRS integration notes
       require.
     - resets, with a fresh packet in the first cycle after reset
   * - 13
     - SDFHx1 takes about 100 ps from clock to QN at SS and gates cost 40 to
       80 ps, so the planned 14 levels per stage would need SLVT throughout.
       An SRAM read leaves about 360 ps, not 400.
     - Minor
     - The budget plans 9 RVT levels. The merger loop's write-back may take a
       stage of its own, and the loop may use LVT and SLVT within the 28%
       cap.
     - flow check, placed timing at the slow corner
   * - 14
     - The macro clock pin is at the top of the macro, so in a north row it is
       84 um from the nearest leaf, which costs 50 to 100 ps of skew.
     - Minor
     - Every macro in the row is turned so that its clock pin faces the core,
       and the macro clock pins are sinks of the balanced tree.
     - flow check, skew with macro clock pins after clock tree synthesis
   * - 15
     - The plan said that the kit ships a model of fakeram7_64x28.
     - Not accepted
     - The kit has a Liberty view of it, which timing uses, but its Verilog
       view is an empty stub, so the project still writes the simulation
       model. Only the plan's wording changed.
     - flow check, the sign-off macro check of LEF, Liberty and model pins


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - Channel 1 lags by 600 ns and locks again at EPAM 12 after a corrupted
       EPAM 11. Channel 0, joined alone, passes every EPAM as soon as it
       arrives, so it has passed EPAM 12 before channel 1's reaches the head.
       Channel 1's EPAM is discarded as already passed, the same happens at
       every later EPAM, and the loss stays open for good. Separately, a
       1,024-cycle wait at start lets the waiting channel write 284.5 entries
       into 256.
     - Serious
     - While an enabled channel is not joined, the joined channel's next EPAM
       is held until the other channel shows the same EPAM, or for 880 core
       cycles. The wait at start is 880 cycles too, which covers 600 ns of
       skew and keeps the held buffer within 248 entries.
     - Murphi envelope order model, alignment (reset and corrupted EPAM on the
       lagging channel)
   * - 17
     - A loss opens while 40 contexts hold open frames with 240 blocks. The
       merger touches one context per cycle and cannot reclaim 40 chains at
       once. If a chain were reclaimed only when its LLID next sends a
       quantum, an LLID that goes quiet would keep its blocks, and the pool
       would run dry for the others.
     - Serious
     - The poisoned vector marks the contexts. The merger applies the poison
       the next time that it touches a context, or in a cycle with no entry to
       the lowest poisoned context that holds blocks, so no chain is kept.
     - Murphi merger pipeline model, errors, stress
   * - 18
     - Channel 1 lags by 600 ns when context 5 is enabled by one write.
       Parser 0 starts writing context 5 at OLT position p, and parser 1 at
       p - 234. Between those positions channel 1's entries of context 5 are
       written and channel 0's are not, so a frame that runs over both
       channels there loses its channel 0 bytes and leaves as good. A disable
       fails the same way.
     - Serious
     - Enable changes are staged to EPAM A, the highest sequence seen by a
       locked parser plus 2. Each parser applies the change at EPAM A in its
       own stream and the merger when it passes EPAM A. Enable writes while a
       change is pending are answered busy.
     - config, enable and disable under 600 ns of skew
   * - 19
     - The output engine has taken the last descriptor of context 5 but is
       still sending the frame before it, with out_ready low. No descriptor
       of context 5 is queued, so a tag write is accepted, and when the frame
       starts the engine reads the new tag and sends the frame under the
       wrong LLID.
     - Serious
     - Drained also covers frames in the output engine and its skid FIFO up to
       the accepted last word, counted per context from the descriptor push
       to the transfer of out_end.
     - config, backpressure


Review of the release 1.0 layout
--------------------------------

Release 1.0 (commit 99903a5) was reviewed as a block to be handed to chip
integration. The six findings below were fixed in release 1.1 on one new layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - In shift mode scan_clk clocks every scan flop through all three trees.
       The test pins are at the east end and the rx roots at the west end, and
       scan_clk reached the muxes through three small repair cells, 224 ps at
       SS. Insertion was 538.4 ps and the rx trees' sinks came up to 162.4 ps
       before the core tree's, against the specification's 380 ps and 60 ps.
     - Serious
     - The core mux stands half way between core_clk and scan_clk, a BUFx12f
       drives scan_clk to it, and a line driver and a short chain of BUFx2
       before each rx mux bring the rx trees into the core tree's window. The
       chains are sized in the clock tree stage from the measured gap. The
       functional rx insertion and the channel inputs are unchanged.
     - make check-clocks, scan_clk held to 380 ps and 60 ps at SS and FF
   * - 21
     - scan_en held every clock gate's SE at 1 in shift mode, and the timer
       then disables the gate's unconditional clock arc (the GCLK state
       function reads CLK and the internal latch, which the constant leaves
       unknown), so no rising edge passes. 16,966 endpoints of 8,460 gated
       flops were unconstrained in the project's timer, and the flow's shift
       hold repair did not see them. In func mode the hand-off check left 7
       endpoints unconstrained.
     - Serious
     - The scan flops' enables hang below one root buffer, whose input the
       shift constraints hold at 1, and the port stays free for the clock
       gates, so the functional D paths stay out of shift as before. The 7
       func endpoints are named in the constraints with their reasons. The
       hand-off check fails on any other unconstrained endpoint.
     - make check-views, the hold-buffer count by class, func setup at SS
   * - 22
     - A functional fix after tape-out needs gates in place for a metal-only
       ECO. Release 1.0 had none.
     - Moderate
     - 68 spare groups of 11 cells (two NAND2, two NOR2, two inverters, a
       buffer, an AO22 that makes a 2:1 mux with an inverter, a scan flop and
       two tie cells) are spread over the core, tied, kept through repair and
       named by group. The spare flops are clocked from the core tree.
     - make check-floorplan, make scan-shift, make equiv, make check-outline,
       the final stage's spare check
   * - 23
     - The abstract LEF obstructed every layer over the whole block, the pin
       shapes included, so a chip-level router could reach no pin.
     - Serious
     - The obstructions on M5 and M9 are cut back from the database: each pin
       gets a channel of the layer's wide-shape spacing to the block edge.
       A small top places the abstract and routes every signal pin.
     - make check-views (chip-level trial), which fails on the release 1.0
       abstract
   * - 24
     - The routed layout had 67,080 logic cells, 11% under the specification's
       about 75,000. CONTEXTS = 48 had been chosen while about 6,000 scan-hop
       hold buffers were counted, and the chains stitched by clock leaf
       removed them.
     - Moderate
     - 61, 62 and 63 contexts were routed on the release 1.1 flow and 63 came
       nearest (75,005 routed logic cells in the trial, 75,069 in the release
       layout). No logic was added. The case generator and the reference model
       were corrected for counts other than 48.
     - contexts trial record, the eleven bench runs at 63
   * - 25
     - The outline was sized for 48 contexts and would not hold 63.
     - Moderate
     - The outline is derived again from the routed layout at 63 contexts in
       the same 61 to 62% band, within the die goal of 47,200 um2.
     - make check-outline


Review of the release 1.1 plan
------------------------------

The release 1.1 work list was reviewed once by reading, against the requirements and
the plan, for faults at mode changes and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 26
     - The count was to be chosen before the cells that the other items add.
       Seeing the gated flops in shift adds hold buffers, spares add about 750
       cells, and balanced shift clocks change the scan-hop buffers. One
       context is about 576 routed cells, so the nearest count moves by two.
     - Moderate
     - The clocking, constraint, spare and pin changes landed first on 48
       contexts, then the count, the outline and freeze.
     - contexts trial record, routed on the release 1.1 flow
   * - 27
     - Spare flops left off the chains and unclocked would fail the scan
       checks and the unconstrained-endpoint checks.
     - Moderate
     - Spare flops are clocked from the core tree with D, SI and SE tied low,
       and the scan checks know them by name and count them apart.
     - make scan-shift, make check-floorplan, make check-views
   * - 28
     - Freeing scan_en in shift puts every scan flop's SE free, so the shift
       hold pass (10 ns period, its own margin) would buffer functional D
       paths whose 711.1 ps setup it cannot see.
     - Serious
     - The scan flops' SE pins stay held at 1 through their own root buffer,
       and only the clock gates' SE pins follow the free port.
     - make hold-buffers, func setup at SS
   * - 29
     - Between 48 and 63 a context costs about 495 synthesized cells, so
       75,000 routed cells need about 62 contexts, not 60 or 61.
     - Minor
     - 61, 62 and 63 were routed and measured.
     - contexts trial record


Review of the release 1.2 plan
------------------------------

Release 1.2 changes how an envelope is steered when its LLID matches two or more
enabled contexts, as a functional ECO on the release 1.1 layout. Rows 30 and 31
are the faults of releases 1.0 and 1.1 that the change removes, the second found
by following the release 1.1 RTL. The plan was then reviewed once by reading,
against the requirements and the plan, for faults in ordinary operation, at
limits and mode changes, and against the budgets. Its five findings are rows 32
to 36.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 30
     - Contexts 1 and 2 both hold LLID A and context 3 holds LLID C, all
       enabled. The parsers steer A's envelopes to context 1 | 2 = 3. With no
       frame open there, the envelope's /S/ opens one, and a frame of link A
       leaves with a good FCS and out_llid C.
     - Serious
     - From release 1.2 the lowest matching index takes the envelope on both
       channels and the higher contexts get no entries. Each parser records
       the mistake in its own sticky bit of DUPLICATE_LLID (0x008).
     - duplicate_llid (the OR names a third enabled context with frames in
       flight), make functional-eco, signoff/grayling_mcrs_eco.toml (rtl)
   * - 31
     - At 63 contexts, contexts 1 and 62 hold LLID A. The OR is 63, past the
       last context. The entries are stored, merged in key order and packed
       against no context, so A's frames vanish and no counter moves. A frame
       that context 1 or 62 had open gets no bytes while the pair stands.
     - Moderate
     - The lowest matching index is always an enabled context, and
       DUPLICATE_LLID shows the mistake. What releases 1.0 and 1.1 do is
       written into the specification, section Duplicate LLIDs.
     - duplicate_llid (a pair whose OR is 63)
   * - 32
     - The first work list changed rtl/ and pointed the release sign-off
       configuration at the ECO netlist. make could then no longer rebuild or
       judge release 1.1, and a shallow clone holds no older commit to rebuild
       the base from. The requirements keep a frozen design as it is.
     - Serious
     - rtl/, flow/ and the release configuration keep their release 1.1
       content. The RTL and test changes are a patch in eco/, applied by make
       to a copy under build/, and the change is a script on the release 1.1
       database. The ECO has its own sign-off configuration with the locked
       limits, a frozen table and its own targets.
     - make functional-eco, signoff/grayling_mcrs_eco.toml (frozen)
   * - 33
     - If the lowest-index encode gets a register stage of its own,
       envelope_context_q is still loaded in the cycle in which the first
       payload entry of the envelope takes it. That entry, which usually holds
       the /S/, is steered to the previous envelope's context. Delaying the
       whole entry path to match would add about 240 flops and a cycle.
     - Serious
     - The check stage registers the enabled match lines in place of the
       6-bit index (57 more flops per parser), and the encode uses the cycle
       before envelope_context_q, which held only a mux. The parser's latency
       is unchanged.
     - duplicate_llid, signoff/grayling_mcrs_eco.toml (rtl), the release 1.2
       ECO run record (lookup slack)
   * - 34
     - Context 5 holds LLID A with a frame open when software enables context
       2 with the same tag. From EPAM A context 2 takes the LLID and context 5
       gets nothing more. Its frame is never poisoned and never ends, so a
       bench that expects every frame of A under the lower index cannot pass.
     - Moderate
     - The specification states that the frame stays open until software
       disables context 5, and that the disable drops it and counts it in
       DROPPED_OTHER. The bench expects exactly that.
     - duplicate_llid (duplicate made by a staged enable)
   * - 35
     - A new register placed on a spare flop fails twice. The equivalence job
       removes the spare flops by name and expects all 68 of them, and a spare
       flop has SE and SI tied, so it would sit off the scan chains.
     - Serious
     - The ECO adds new scan flops only, stitched into the nearest chain of
       their domain. The 68 spare groups stay untouched for a later
       metal-only change.
     - signoff/grayling_mcrs_eco.toml (equiv), make scan-shift on the ECO
       database
   * - 36
     - Around the match logic most core clock leaves hang below the
       per-context clock gates. A new flop clocked from the nearest leaf would
       then toggle only when that context is written, and the ECO netlist
       would no longer match its RTL.
     - Serious
     - Each new flop is clocked from a leaf gated as its RTL register is,
       which is an ungated core leaf for every register of this change, and
       the ECO stage checks the driver of each leaf that it uses.
     - make functional-eco, signoff/grayling_mcrs_eco.toml (equiv)

Two lesser points went straight into the documents. The outcome when a flag set
meets a write-one clear is given in the Grayling-MCRS interface document, section
Where requests meet. out_llid is the context's tag and cannot show which of two
contexts took a frame, so the bench reads the drained bits and the drop counters
instead.


Review of the release 2.0 plan
------------------------------

Release 2.0 lays the release 1.2 function out anew for a core clock of 1562.5 MHz
(640 ps). Before the review, the release 1.2 bench was run at 640 ps, which found the
first row. The plan was then reviewed once by reading, against the requirements, the
plan and the limits of the new grade, for faults in ordinary operation, at limits and
mode changes, and against the budgets. Its five findings are rows 37 to 41. Row 42
was found by the regenerated cases, and row 43 by reading the payload decoding
against the reference model while row 42 was mended. Rows 44 to 48 were found at
closure: 44 by the first pass's whole sign-off run, 45 by the electrical check of
the next layout, 46 by the placement stage's own slew report, 47 by make
check-clocks and the split of its figure, and 48 by make check-views (run record
Release 2.0 closure).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 37
     - The EPAM hold and the lone join wait 880 core cycles, which is 625.8 ns
       at 711.1 ps but 563.2 ns at 640 ps, less than the 600 ns of skew. In the
       ppm and skew run channel 1 never joins (0 of 256 frames delivered, 141
       dropped for a loss), and four more runs fail on the same rule.
     - Serious
     - Every count that the RTL keeps for a time is derived from one period
       constant in the RTL package, which the reference model reads: the hold
       is 978 cycles and the stop timeout 18. The hold's window at 640 ps is
       938 to 982 cycles, so the 1,024-cycle alternative is struck. Elaboration
       stops on a counter too narrow for its count.
     - the bench at 640 ps (failing lines in the run record Release 2.0 trial
       at 640 ps), four planted faults on the counts
   * - 38
     - Every path loses 69 ps, so out_ready (+45.6 ps at release 1.2) comes to
       about -23 ps and the configuration inputs to about -2 ps. Registering
       out_ready would let the stream register move on at an edge at which
       the bridge held ready low, and the backpressure run would fail.
     - Serious
     - out_ready drives only the stream register's select between two values
       prepared from flops, and the rest of the output follows a registered
       copy. The skid FIFO keeps four entries behind the stream register,
       since it releases an entry in the cycle after the take and no longer
       counts it then (specification, Skid FIFO depth); the plan's extra entry
       was not needed. The configuration inputs close by sizing and placement.
     - backpressure, make port-timing
   * - 39
     - At 640 ps a nominal rx period is exactly four core periods, so with the
       cases' nominal rx clocks 11 of the 12 runs keep one crossing phase per
       channel, and the resets run's crossing steps test one alignment.
     - Moderate
     - The cases are regenerated at 640 ps by the testbench's author, with
       rx0_clk at 2,560,100 fs and rx1_clk at 2,559,870 fs, and the crossing
       resets at seven phases of both clocks. The run record compares every
       case with release 1.2's.
     - resets and the regenerated cases (run record Release 2.0 test cases
       at 640 ps)
   * - 40
     - The lock now holds the release 1.2 testbench and the new limits, so no
       earlier commit passes the lock check beside the locked files.
     - Moderate
     - The fold of the release 1.2 patch set is the first commit after the
       lock change. Releases 1.0 to 1.2 are rebuilt from their own commits in
       a clean clone, against their own limits, as the README says.
     - signoff run --only lock,design,bench on the fold commit
   * - 41
     - Release 1.1 aimed its outline at 61.5% and landed at 61.57%, and the ECO
       took it to 61.81%. An outline derived at 62% would be out of the band
       after the first repair.
     - Moderate
     - The release 2.0 outline is derived from the first routed layout at the
       frozen RTL, aimed at 61.5% routed in a 2:1 rectangle.
     - make check-outline at freeze and at release
   * - 42
     - A frame that starts with /S/ in lane 4 sets a pending preamble skip. If a
       deskew overflow flushes the rest of that frame, the skip stays pending,
       and the next frame of the context that starts with /S/ in lane 0 is
       discarded up to its /T/ without being counted.
     - Serious
     - A control /S/ in lane 0 opens a new frame even while a skip is pending
       (specification, Payload decoding).
     - alignment_b with the regenerated cases
   * - 43
     - A quantum holds /S/ in lane 0 and in lane 4. The specification and the
       reference model open a frame at lane 0 and end it empty at lane 4,
       dropped and counted, but the RTL opened only the lane-4 frame and
       counted nothing, so DROPPED_OTHER or DROPPED_LOSS fell one short.
     - Minor
     - The pack stage counts the empty lane-0 frame beside the old frame's
       drop, and other drops queue as loss drops do. The context loop gains
       no gate. The specification states the case.
     - cases (/S/ in lanes 0 and 4 of one quantum)
   * - 44
     - Repair at the tree stage sized the scan-enable tree for area. In func
       the tree is constant and in shift one branch, moved off its held root,
       had 6.8 ns of slack, so nothing asked for drive, and the timer of the
       flow gives a constant net no slew: an INVx1 drove ten inverters at
       357 ps, against 320 ps at sign-off.
     - Serious
     - The placement stage builds the scan_en and scan_mode trees complete
       after timing-driven placement, reports their slew with the case
       analysis lifted, and sets them dont_touch; the clock trees are
       dont_touch from the tree stage on.
     - make check-flow traces both kinds of tree (seen failing on the first
       pass's layout with 1,238 foreign or resized cells); sign-off
       electrical on the closure layout
   * - 45
     - One cell past the new scan_mode tree, the RTL inverter of scan_mode
       was sized down to INVx1 for the same reason, 362.8 ps at SS.
     - Moderate
     - The electrical repair at placement runs with scan_en and scan_mode
       free, and the cells whose outputs func holds constant behind the test
       trees are then dont_touch with their nets.
     - sign-off electrical (13 of 13) on the closure layout
   * - 46
     - Bins that widen threefold a level put a test-control tree's upper
       nets across hundreds of micrometres: 579 ps of slew at the placement
       estimate, from wire resistance alone.
     - Moderate
     - Above the second level the buffers' set is halved until each part
       holds four within 60 um; repeaters every 80 um from the ports.
     - the placement stage's slew report by level (stops above 200 ps)
   * - 47
     - The SRAM clock pins hung on a BUFx6f came 33 ps after the flops of
       their leaf and were the tree's latest sinks; scan_clk reached the core
       mux a buffer later than core_clk; the tree in LVT reached 370.4 ps,
       9.6 ps inside the limit, and 392.3 ps in shift.
     - Moderate
     - BUFx12f at the SRAM pins, one trunk stage per 120 um, and SLVT for
       the cells that carry the clocks (specification, Clock trees).
     - make check-clocks: 294.3 ps in func and 300.4 ps in shift at SS
   * - 48
     - The hand-off check named no class for a combinational output that
       drives nothing, which the optimizer's logic rebuilding can leave (a
       full adder's SN), and a repeater chain that ended only at the held
       scan-enable root listed its last output as an unconstrained endpoint.
     - Minor
     - The check lists unloaded combinational outputs by name as a class of
       their own; the flops' root buffer stands on the port buffer's net.
     - make check-views (seen failing on the layout of commit f9860e1)

Lesser points went straight into the plan and the documents: an SRAM read leaves
about 260 ps, not 290, once the clock-path OCV is charged; the latency bound at the
ports is recomputed in ns and stays within release 1.2's 24.8 ns; removing the ECO
stage touches the tool files, so it went in a commit of its own; the six planted
faults of the duplicate-LLID logic moved to the new configuration. Not accepted: the
cells limit lets 225,000 cells pass. The size check allows 1.5 times the setting of
150,000, twice the planned 75,000, because synthesis settings alone move the count by
half; the planned size is held by the project's own count of routed logic cells, which
the README reports against 75,000.


Review of the release 2.1 plan
------------------------------

Release 2.1 adds a read-only REVISION register at 0x00E, made in metal only on the
release 2.0 layout with its spare cells. The plan was reviewed once by reading,
against the requirements and the plan, for faults in ordinary operation, at limits,
in errors and mode changes, and against the budgets. Its three findings are rows 49
to 51. Row 52 was found by equivalence on the first ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 49
     - A spare flop loaded a cycle early holds the previous request's decode:
       write 0x006 then read 0x00E answers status 2, read 0x00E then read
       0x009 answers ok. Decoding the input word instead fails on writes and
       puts spare gates behind the 300 ps input budget.
     - Serious
     - The spare flop registers the decode of the held request_address_q at
       the end of the lookup stage, for the commit stage (release 2.1).
     - directed bench, run revision (back-to-back pairs, both orders)
   * - 50
     - The whole-address compare does not fit the lookup stage in x1 spare
       gates some 30 um apart, and driving every value bit from a tie-fed
       mux would spend sixteen AO22s for nothing.
     - Serious
     - The hit is used in the commit stage, only the value's one-bits (0 and
       9) and the free count's bits get a gate, and the slack at every
       connection point was measured on the release 2.0 database first.
     - run record Release 2.1 trial on the release 2.0 layout; sign-off
       timing of the ECO layout
   * - 51
     - Probes of 0x009 to 0x00F cannot catch a decode that ignores bits
       15:4; leaving out bit 8 alone is not visible at all, since 0x10E is a
       TAG read.
     - Moderate
     - The bench probes all sixteen single-bit neighbours of 0x00E, and a
       planted fault ignores bit 12.
     - config run; fault revision_ignores_bit_12
   * - 52
     - Taking over every functional load of a register output also took its
       own hold: the enable's mux reads the register's QN, so a register held
       the taken-over value (found by equivalence on the first ECO layout,
       11 registers).
     - Serious
     - The plan keeps a register's hold on the old net and follows a cell
       that serves both through buffers and inverters to the readers behind
       it.
     - make METAL=1 equiv and sign-off equiv (both seen failing on that
       layout)

Lesser points of the release 2.1 review went into the plan and the documents: 0x008
already tells releases 1.0 and 1.1 from 1.2 on, and the interface document gives
both reads; bits 15:8 are the same on every 2.x layout, so only one-bits get logic; a
spare flop may hang on a gated leaf, so the plan traces its clock driver to the core
root mux; rerouting a tapped net whole would move its upper wires, so tapped nets keep
their wiring and gain a branch; the kit's flops have only QN, so a tapped register
output is a scan hop whose shift hold at FF was checked again (``make METAL=1
revision-slack``).


Faults found in release 2.1
---------------------------

Each fault below is reached with legal input at the ports and breaks a rule of the
requirements, the specification or the interface document. Release 2.2 repairs them
at their causes and is laid out anew (run record Release 2.2). Each test was seen
failing on release 2.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 53
     - Both channels joined, CONTROL = 0: the parser switches its view at EPAM
       A and then writes EPAM A under the new view, so a disabled channel never
       carries EPAM A, the merger never applies the change and every later
       CONTROL write is busy (STATUS 0x0EF). CONTROL = 1 and an rx0 reset
       stops all frames (0x0FB).
     - Critical
     - EPAM A is written under the view held before the switch.
     - config run (CONTROL = 0 at EPAM A); resets run (CONTROL = 1 with an rx0
       reset, then CONTROL = 0)
   * - 54
     - Full load, skew 30 ns to 600 ns, a bad EPAM on the lagging channel: the
       hold counted from the head adds 978 cycles to the skew's entries, the
       leading deskew buffer reaches 256 and both channels leave.
     - Serious
     - The hold and the lone join count from the EPAM's write into the deskew
       buffer; the hold and the budget are derived again.
     - alignment_a and alignment_b runs (joined through the hold, high water
       at most 248); planted faults hold_under_skew and hold_over_budget
   * - 55
     - A reset asserted asynchronously clears an elastic buffer's pointer one
       edge before its running flag; the core side reads two to four entries
       again (a stale EPAM counted as an EPAM error).
     - Serious
     - A reset clears only the run flags, and each pointer returns to zero an
       edge later, as at a stop; the same on the core side under core_rst_n.
     - assertions wr_jump_after_stop and rd_jump_after_stop in every run
       (resets run on release 2.1: 36 failures)
   * - 56
     - A write of CONTROL or a CTX_CONTROL with the value already requested
       makes a change pending, which discards a rejoining channel's waiting
       EPAM and costs an EPAM period of frames.
     - Moderate
     - A write that leaves the requested value as it is starts no change.
     - alignment_a run (CONTROL = 3 and CTX_CONTROL[17] = 1 after rx resets)
   * - 57
     - A frame poisoned by a loss that holds no block waits for its context's
       disable and is then counted in DROPPED_OTHER, because the counter is
       chosen by the enable when the poison is applied.
     - Minor
     - Each poison mark keeps its first cause.
     - cases run (6-byte frame, header error, then the disable)
   * - 58
     - core_rst_n alone leaves STATUS bits 8 and 9 set from a slip before the
       reset.
     - Minor
     - The write side clears its slip flag while it sees the core side in
       reset.
     - directed bench, run slip_reset (core_clk held low 100 ns, then
       core_rst_n)
