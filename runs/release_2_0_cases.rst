Release 2.0 test cases at 640 ps
================================

At 640 ps a nominal rx period of 2,560,000 fs is exactly four core periods. With the
release 1.2 cases every run but ppm_skew had nominal rx clocks, so each channel kept
one alignment with core_clk for the whole run. rx0_clk rose 80 ps after a core_clk
edge in every run, and rx1_clk 280 to 580 ps after one, depending on the run. Every
quantum crossed the elastic buffers at that one phase, and the reset steps of the
resets run tested each cycle of a crossing at one alignment. We therefore set both
rx clocks some tens of ppm off nominal, by different amounts, spread the crossing
resets over the phases of both clocks, and regenerated all twelve cases with the
reference model at its 640 ps period. Every frame, register write and check of
release 1.2 is kept.

The cases were written by the committed generator, which reads the core period
from the RTL package through the reference model::

  python3 model/gen_cases.py

Receive clocks
--------------

Every run but ppm_skew now uses rx0_clk at 2,560,100 fs (-39 ppm) and rx1_clk at
2,559,870 fs (+51 ppm). Against core_clk, rx0_clk slides one core period in
16.4 us and rx1_clk in 12.6 us, in opposite directions. The table gives the sweep
over the whole run in core periods. The shortest run (cases, 15.4 us) sweeps 0.9
of a period on channel 0 and 1.2 on channel 1. ppm_skew keeps +100 and -100 ppm
and 600 ns of skew, as the requirements ask.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 rx0 / rx1 (fs)
     - Release 2.0 rx0 / rx1 (fs)
     - Sweep rx0 / rx1 (core periods)
   * - workload
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 1.0 / 1.4
   * - ppm_skew
     - 2,559,744 / 2,560,256
     - 2,559,744 / 2,560,256
     - 21.2 / 21.2
   * - errors
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 2.5 / 3.2
   * - alignment_a
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 3.6 / 4.7
   * - alignment_b
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 1.8 / 2.3
   * - stress
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 1.8 / 2.4
   * - cases
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 0.9 / 1.2
   * - config
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 3.3 / 4.3
   * - backpressure
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 2.0 / 2.6
   * - resets
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 3.0 / 3.9
   * - shift
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 1.4 / 1.8
   * - duplicate_llid
     - 2,560,000 / 2,560,000
     - 2,560,100 / 2,559,870
     - 3.1 / 4.0

The OLT timeline sends each EPAM on both channels at the same instant, so the
faster channel 1 now carries 1,025 quanta in epoch 9 and the slower channel 0
carries 1,023 in epoch 12. Runs of at least 10 or 13 epochs gain or lose that one
idle quantum at the pins. Their streams are otherwise the same as in release 1.2,
so every envelope, EPAM and fault keeps its epoch and position.

The latency limit stays 3 rx cycles plus 24 core cycles, which the specification
derives in cycles (section Timing budget). At 640 ps that is 23.04 ns, inside
release 1.2's 24.8 ns.

Reset steps
-----------

The resets run asserts seven rx0 resets, seven rx1 resets and seven core resets
across the crossing of a quantum, 62 ns each. In release 1.2 step k came k core
periods after an rx edge plus 300 ns (rx steps) or 800 ns (core steps) per step.
Regenerated at 640 ps with nominal clocks, those offsets fall on a grid of 160 ps,
and the seven core steps all land 80 ps after a core_clk edge. The release 1.2
files, run at 640 ps, step by 711.1 ps and so reach several core_clk phases, but
every crossing still starts at the same alignment.

Step k is now asserted k core cycles and (4k + 1)/28 of a core period after the
first core_clk edge that follows the rx edge launching its quantum. The quanta are
117 rx periods apart for the rx steps (about 300 ns, as before) and 313 apart for
the core steps (about 800 ns). Each series thus covers seven consecutive core
cycles of a crossing, at seven phases of core_clk spaced by a seventh of a period
and at least 22 ps from either edge, and at seven phases of the rx clock spaced by
two sevenths of its period. The core steps follow rx0_clk, and meet rx1_clk at
seven further phases. Because the rx clocks drift, the rx edges themselves also sit
at other core_clk phases than in release 1.2. At the first step of the three
series, rx0_clk rises 0.5 ps, rx1_clk 556 ps and rx0_clk 205 ps after core_clk.

.. list-table:: Phase of each reset step, in ps after the last rising edge of each clock
   :header-rows: 1

   * - Step
     - core_clk
     - rx0 series, rx0_clk
     - rx1 series, rx1_clk
     - core series, rx0_clk
     - core series, rx1_clk
   * - 0
     - 22
     - 661.5
     - 106.0
     - 456.7
     - 229.0
   * - 1
     - 114
     - 1381.8
     - 853.2
     - 1157.4
     - 1001.7
   * - 2
     - 205
     - 2101.1
     - 1599.5
     - 1857.1
     - 1773.4
   * - 3
     - 297
     - 261.3
     - 2346.7
     - 2557.8
     - 2546.1
   * - 4
     - 388
     - 980.6
     - 533.0
     - 697.4
     - 757.9
   * - 5
     - 480
     - 1700.9
     - 1280.2
     - 1398.1
     - 1530.6
   * - 6
     - 571
     - 2420.2
     - 2026.4
     - 2097.8
     - 2302.3

The four resets in mid-traffic (rx0, rx1, core and all) keep their times, and now
land 9, 213, 418 and 623 ps after a core_clk edge.

Comparison with release 1.2
---------------------------

We compared each new case with release 1.2's (commit 7d43a25) by frame ident, LLID,
length, CRC and expected outcome, by the address, value and expected status of
every write, and by the address, field and note of every read. No frame, write or
check was dropped, added or reordered in any run. The frames carry the same bytes,
and every write expects the same status. The only outcome that changed is frame 41
of alignment_a. The script times move by about a nanosecond because they are
derived from EPAM and quantum arrivals on the new clocks, and the end of each run
moves with them.

workload
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 148 (148 / 0 / 0)
     - 148 (148 / 0 / 0)
   * - Register writes
     - 127
     - 127
   * - Register reads with an expected range
     - 83
     - 83
   * - Status, drop-list, tally and latency checks
     - 4
     - 4
   * - Quanta at the pins, rx0 / rx1
     - 6,585 / 6,585
     - 6,585 / 6,585
   * - End of run (us)
     - 17.064
     - 17.065

Only the times move. The script is timed from EPAM arrivals, which now come on the
off-nominal clocks, so it ends 0.6 ns later. The three latency frames keep the limit
line of 3 rx cycles plus 24 core cycles.

ppm_skew
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 256 (256 / 0 / 0)
     - 256 (256 / 0 / 0)
   * - Register writes
     - 128
     - 128
   * - Register reads with an expected range
     - 93
     - 93
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 83,393 / 83,611
     - 83,393 / 83,611
   * - End of run (us)
     - 135.508
     - 135.508

The run keeps rx0_clk at +100 ppm and rx1_clk at -100 ppm with 600 ns of skew, and
its four files are byte for byte those of release 1.2.

errors
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 356 (213 / 143 / 0)
     - 356 (213 / 143 / 0)
   * - Register writes
     - 128
     - 128
   * - Register reads with an expected range
     - 164
     - 164
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 15,801 / 16,035
     - 15,800 / 16,036
   * - End of run (us)
     - 40.357
     - 40.356

Channel 1 carries one more idle quantum in epoch 9 and channel 0 one fewer in epoch
12 (see below). The script moves by -1.1 to +1.4 ns.

alignment_a
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 259 (180 / 79 / 0)
     - 259 (180 / 78 / 1)
   * - Register writes
     - 127
     - 127
   * - Register reads with an expected range
     - 93
     - 93
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 22,969 / 23,203
     - 22,968 / 23,204
   * - End of run (us)
     - 58.707
     - 58.707

The merger completes frame 41 (LLID 0x131B, 991 bytes) within a few core cycles of
channel 0's leave at its bad EPAM. At 640 ps the slowest model variant drops it, so
it changes from never to maybe (the RTL delivers it), and the delivered_good and
dropped_loss reads widen from 180 and 44 to 180..181 and 43..44. A regeneration at
640 ps with nominal rx clocks gives the same change, so it comes from the core
period and not from the offsets. The quanta change as in errors.

alignment_b
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 290 (158 / 132 / 0)
     - 290 (158 / 132 / 0)
   * - Register writes
     - 128
     - 128
   * - Register reads with an expected range
     - 85
     - 85
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 11,694 / 11,459
     - 11,694 / 11,460
   * - End of run (us)
     - 29.192
     - 29.194

Channel 1 carries one more idle quantum in epoch 9. The two 600-edge period changes
of channel 0 (2,816,000 and 2,304,000 fs) now return to the run's rx0_clk period
instead of the nominal one.

stress
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 210 (160 / 42 / 8)
     - 210 (160 / 42 / 8)
   * - Register writes
     - 127
     - 127
   * - Register reads with an expected range
     - 78
     - 78
   * - Status, drop-list, tally and latency checks
     - 3
     - 3
   * - Quanta at the pins, rx0 / rx1
     - 11,705 / 11,705
     - 11,705 / 11,706
   * - End of run (us)
     - 29.771
     - 29.772

Channel 1 carries one more idle quantum in epoch 9, its last.

cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 24 (19 / 5 / 0)
     - 24 (19 / 5 / 0)
   * - Register writes
     - 25
     - 25
   * - Register reads with an expected range
     - 28
     - 28
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 6,585 / 6,585
     - 6,585 / 6,585
   * - End of run (us)
     - 15.389
     - 15.390

Only the times move (at most 0.6 ns). The run has five epochs, too few for an extra
quantum. The run later gained two cases, described in Starts in lanes 0 and 4.

config
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 264 (247 / 17 / 0)
     - 264 (247 / 17 / 0)
   * - Register writes
     - 73
     - 73
   * - Register reads with an expected range
     - 67
     - 67
   * - Status, drop-list, tally and latency checks
     - 10
     - 10
   * - Quanta at the pins, rx0 / rx1
     - 21,945 / 22,179
     - 21,944 / 22,180
   * - End of run (us)
     - 54.611
     - 54.610

The quanta change as in errors. The script moves by -1.1 to +1.4 ns.

backpressure
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 1535 (1535 / 0 / 0)
     - 1535 (1535 / 0 / 0)
   * - Register writes
     - 127
     - 127
   * - Register reads with an expected range
     - 101
     - 101
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 12,846 / 12,729
     - 12,846 / 12,730
   * - End of run (us)
     - 32.394
     - 32.395

Channel 1 carries one more idle quantum in epoch 9. The ready plan keeps its steps,
timed from channel 1's EPAMs.

resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 359 (199 / 160 / 0)
     - 359 (199 / 160 / 0)
   * - Register writes
     - 170
     - 170
   * - Register reads with an expected range
     - 26
     - 26
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 19,897 / 19,975
     - 19,896 / 19,976
   * - End of run (us)
     - 49.368
     - 49.367

The 21 crossing steps move by up to 9.7 ns to their new phases, and the rest of the
script by about 1 ns. The quanta change as in errors.

shift
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 161 (127 / 34 / 0)
     - 161 (127 / 34 / 0)
   * - Register writes
     - 34
     - 34
   * - Register reads with an expected range
     - 25
     - 25
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 9,657 / 9,657
     - 9,657 / 9,657
   * - End of run (us)
     - 23.153
     - 23.154

Only the times move (at most 0.9 ns).

duplicate_llid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.2
     - Release 2.0
   * - Frames (must / never / maybe)
     - 349 (347 / 2 / 0)
     - 349 (347 / 2 / 0)
   * - Register writes
     - 49
     - 49
   * - Register reads with an expected range
     - 73
     - 73
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 19,897 / 20,014
     - 19,896 / 20,015
   * - End of run (us)
     - 50.436
     - 50.436

The quanta change as in errors, with channel 1's extra quantum in epoch 9. The
script moves by -1.5 to +1.3 ns.

Bench
-----

The sign-off bench (signoff run --only bench) passed 17 of 18 items on the current
RTL. Eleven runs pass, with no elastic-buffer slip in any run. In workload the worst
latency is 15.784 ns (15.920 ns with release 1.2's cases), against 23.04 ns. The
alignment_b run fails::

  BENCH FAIL LLID 131b frame 199 (643 bytes) was lost or overtaken (at 21062.080 ns)
  BENCH FAIL register 016 field delivered_good = 157, expected 158..158 (at 27223.360 ns)
  BENCH FAIL frame 199 of LLID 131b (643 bytes) was never delivered (at 28952.640 ns)
  RUN SUMMARY frames_sent=290 frames_received=157 in_order=156 slipped_buffers=0 ...

We traced context 15 (LLID 0x131B) in the merger's pack stage with a debug copy of
the bench. The deskew overflow of this run now comes 5.8 ns earlier against the
traffic. At 13,547.84 ns the context takes the first quantum of frame 86, with /S/
in lane 4, while the loss is open. The frame starts poisoned, as it should, and the
context records the pending 4-byte skip. The overflow then flushes the rest of
frame 86, so the context stays in its discarding frame with the skip pending. Seven
microseconds later, after channel 0 has rejoined, the first quantum of frame 199
brings /S/ in lane 0. The RTL opens a frame on lane 0 only when no skip is pending,
so it takes lanes 0 to 3 as the rest of frame 86's preamble and discards frame 199
up to its /T/. No drop counter moves. With nominal clocks the overflow came after
the next quantum of frame 86 had used the skip, and the run passed.

The reference model looks for /S/ before it applies a pending skip, so in all three
variants frame 199 opens and is delivered. The specification (section Payload
decoding) says that the seven bytes after /S/ are skipped without a check, and
also that /S/ while a frame is open starts a new frame. It does not say which rule
wins when a skip is still pending, or whether a flush clears it. The case is a
legitimate one, so we kept it. Either the RTL opens a frame on /S/ in lane 0 during
a pending skip, as the model does, or the specification and the model adopt the
RTL's reading, in which case a good frame is lost without a count. Until one of
them changes, alignment_b fails.

Starts in lanes 0 and 4
-----------------------

We added two payload-decoding cases to the cases run, in its empty epoch 3. Each has
a context of its own (12 with LLID 0x0F7C, 13 with LLID 0x10B1), and the reference
model gives every outcome. No loss is open in that epoch.

* A pending skip met by a lane-0 /S/. Channel 0's envelope at position 20 carries a
  100-byte frame and ends with /S/ in lane 4 of frame 26, which is active and
  unpoisoned with a 4-byte skip pending. The context's next quantum, first in
  channel 1's envelope at position 40, opens frame 27 (200 bytes) with /S/ in lane 0.
  Frame 26 ends with no data bytes and is dropped, and frame 27 is delivered whole.
* /S/ in lanes 0 and 4 of one quantum. In channel 0's envelope at position 300, after
  a 120-byte frame, one quantum holds /S/ in lane 0 (frame 29), three preamble bytes
  and /S/ in lane 4 (frame 30, 300 bytes). Frame 29 ends at lane 4 with no data bytes
  and is dropped, and frame 30 is delivered whole.

A read of DROPPED_OTHER after each case expects exactly 2 and then 3 (the run's
earlier empty frame counts one). The final reads expect DROPPED_OTHER 3 and
delivered_good 18. The generator also checks that frames 26 and 29 are dropped as
empty and that frames 27 and 30 keep their bytes. The other eleven runs regenerate
byte for byte.

.. list-table:: cases run
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Before
     - With the two cases
   * - Frames (must / never / maybe)
     - 24 (19 / 5 / 0)
     - 30 (23 / 7 / 0)
   * - Register writes
     - 25
     - 29
   * - Register reads with an expected range
     - 28
     - 32
   * - Status, drop-list, tally and latency checks
     - 1
     - 1
   * - Quanta at the pins, rx0 / rx1
     - 6,585 / 6,585
     - 6,585 / 6,585
   * - End of run (us)
     - 15.390
     - 15.440

The specification (section Payload decoding) says that /S/ in lane 0 is never
preamble, but says nothing of /S/ in lane 4 inside the preamble of a lane-0 frame,
and its rule that the seven bytes after /S/ are skipped without a check would hide
it. The model opens frame 30, and so does the RTL.

On the current RTL (commit 4e778d9) the sign-off bench passed 17 of 18 items, in
35.0 s of simulation for the twelve runs (34.8 s before). The first case passes, and
every run but cases passes, alignment_b included. The RTL delivers frames 28 and 30
whole in the second case, but does not count frame 29::

  BENCH FAIL register 01b field DROPPED_OTHER_after_/S/_in_lanes_0_and_4 = 2, expected 3..3 (at 12902.720 ns)
  BENCH FAIL register 01b field dropped_empty_or_disable = 2, expected 3..3 (at 14819.520 ns)
  RUN SUMMARY frames_sent=30 frames_received=23 in_order=23 slipped_buffers=0 ...

With the planted fault upper_view_after_lane0_start applied to a copy of the RTL, the
lanes-4-to-7 view stays open after the lane-0 /S/ of the first case. Frame 26 takes
the last four preamble bytes of frame 27 as data and leaves as a good 4-byte frame.
Only the cases run fails, with five failures, the first two being::

  BENCH FAIL LLID 0f7c delivered 4 bytes (error 0, crc 8695439d, starts d5555555) matching no expected frame (at 11737.920 ns)
  BENCH FAIL register 01b field DROPPED_OTHER_after_the_lane-0_/S/_with_a_skip_pending = 1, expected 2..2 (at 12134.080 ns)

Resolution
----------

Both findings were mended in the RTL and stated in the specification's Payload
decoding (design review rows 42 and 43): a lane-0 /S/ opens a frame while a skip is
pending (commit 4e778d9), and the empty lane-0 frame of a quantum with /S/ in lanes
0 and 4 is counted (commit 577f504, the RTL freeze). With these cases and that RTL,
the whole sign-off run of the release 2.0 first pass (run record Release 2.0 first
full pass) passed the bench (18 of 18), the gate-level runs (24 of 24), coverage,
mutants and the planted faults (11 of 11, the lane-0 /S/ one included), and the scan
shift and four-state reset simulations passed on its routed netlist.

Not checked
-----------

* The bench ran with one seed. The rx offsets sweep 0.9 to 4.7 core periods a run,
  so the shortest runs see less than one full sweep on channel 0.
