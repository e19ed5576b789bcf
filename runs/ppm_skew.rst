ppm and skew run
================

The ppm_skew run of the testbench is the clock-tolerance case of the requirements.
Both channel streams are built from one OLT timeline with EPAM_PERIOD at 16,384
quanta. rx0_clk runs at +100 ppm (2,559.744 ps) and rx1_clk at -100 ppm
(2,560.256 ps), and channel 1 lags channel 0 by 600 ns, so the fast channel leads, as
in the worst case of the deskew budget. All 48 contexts carry frames of 64 to
1,518 bytes in envelopes of up to 96 quanta, and a frame can continue over several
envelopes on either channel. Traffic follows the first EPAM and runs across the next
three, and the EPAM sequence wraps from 0xFFFF to 0x0000 during the run.

We ran it in the sign-off command's bench check (Verilator, seed 1) on the tree of
commit 2df5a4b, with the RTL frozen at b49fd8d. The figures come from the summary
line that the testbench prints at the end of every run::

  deskew_0_high_water = 238
  deskew_1_high_water = 2
  frames: 246 expected, 246 delivered, 246 required, 0 optional
  RUN SUMMARY frames_sent=246 frames_received=246 in_order=246 slipped_buffers=0 deskew0_high_water=238 deskew1_high_water=2 deskew_depth=256 sim_ns=134152.9
  BENCH PASS

Every figure is seen at the ports or in the registers. Frames sent are the frames
of the case file, and frames received and in order are counted at the output
stream, where each LLID's frames must arrive in the order in which they were sent.
Slips come from STATUS bits 8 and 9, which the script also reads after each of the
three EPAMs. The high-water marks come from DESKEW_HIGH_WATER, which is not cleared
during the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Specification
   * - Frames sent
     - 246
     -
   * - Frames received
     - 246
     - every frame, since none is damaged
   * - Frames in order
     - 246
     - every frame
   * - Elastic buffers that slipped
     - 0 of 2
     - none
   * - Deskew high-water mark, channel 0 (leading)
     - 238 of 256
     - at most 248
   * - Deskew high-water mark, channel 1 (lagging)
     - 2 of 256
     - at most 248
   * - Simulated time
     - 134.2 us
     -

Deskew depth
------------

The specification, section Sizes and margins, sizes the deskew buffer at 248 of
its 256 entries. That budget consists of 234.4 entries for 600 ns of skew at
390.664 MHz, 4.4 written during the 16-cycle stop timeout, 3.3 of drift between
EPAMs and about 6 in the pipeline and head stage. No rx clock stops in this run,
so the expected peak is about 244 without the stop timeout. We measured 238 on the
leading channel. That is 3.6 entries above the skew term alone, which is within the
drift and pipeline allowance, and it leaves 18 entries of the buffer unused. The
lagging channel's entries leave almost as soon as they are written, so it never
holds more than 2.

Netlists
--------

The sign-off command's gate-level check ran the same case on the synthesized netlist
and on the routed netlist in ``build/``, each from three random starts and from all
ones. All eight runs printed the summary line above. That check ran on the tree of
commit 8f01e58, with the same testbench and RTL. The routed netlist takes 630 to
850 s for this run, against 5 s for the RTL.

Not covered
-----------

* The RTL run used one seed.
* The stop-timeout term and the EPAM hold are not exercised here. The alignment
  runs cover a stopped rx clock and a channel that rejoins under 600 ns of skew.
