Release 2.2
===========

Release 2.2 repairs six faults of release 2.1 (design review rows 53 to 58) and
reads REVISION 0x00000300. The repairs are in the RTL of the tree, which now also
holds release 2.1's REVISION register, and the block is laid out anew with the
release 2.0 flow at 640 ps.

New layout or ECO
-----------------

We synthesized the tree before the repairs (release 2.1's patch set folded in,
commit 2376625) and the repaired RTL (commit 7303c81) with the release script.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Before the repairs
     - Repaired
   * - Cells
     - 66,667
     - 67,070
   * - Registers
     - 21,986
     - 22,050
   * - Cell area (um2)
     - 24,417.7
     - 24,476.6

The repairs add 64 registers: the 63 first-cause bits of the merger's poison
vector and the pack stage's copy, and each parser's view before the EPAM switch,
less the two registers of the old hold restart. The release 2.0 layout has one
spare flop in each of its 68 groups, spread over the die, and release 2.1 uses
one of them. The 63 bits sit beside the merger's context vectors and are read
through a 63-way select in the cycle after they are written; taking 63 of the 67
free spare flops, spread over a die 300 um wide, for that loop at 640 ps is not
credible, and we did not time such a plan. The pointer flops of both elastic buffers
also change their reset, in both rx domains. An ECO that adds cells, as release
1.2's did, left the tree with release 2.0. We therefore laid the repaired RTL out
anew.

The first layout of the repaired RTL (``make final`` on the working build, flow
settings of release 2.0) met timing at every stage, setup +19.0 ps and hold
+15.7 ps at the final stage on the router's extraction, but ``make
check-outline`` failed: the 64 flops made the outline round up to 557 rows, a die
of 47,202 um2 against the goal of 47,100 um2. At a target utilization of 61.6%
(``flow/config.mk``) the floorplan keeps 556 rows. On that floorplan the clock tree
stage stopped in the scan reorder, because placement repair had put a CKINVDCx16
and an INVx1 between chain 1's last flop and its scan_out buffer, and the reorder
took only BUF and INV cells for the pair that drops out. It now takes the clock
inverters too (``flow/scan_order.tcl``). The next run is the release layout.

Repairs
-------

- Staged disable. The parser switched its view at EPAM A and wrote EPAM A a stage
  later under the new view, so a change that disabled every joined channel never
  reached the merger. EPAM A is now written under the view held before the switch
  (``epam_view_q``).
- EPAM hold. The hold and the lone join counted from the EPAM at the head. A
  leading channel's EPAM reaches the head only when the lagging channel has caught
  up, so the skew's entries and the hold's 244.5 met in the buffer. Both now count
  from the EPAM's write into the deskew buffer (``epam_written``).
- Elastic-buffer resets. A reset asserted asynchronously could clear a pointer an
  edge before its side's run flag, and the other side read entries again. A reset
  now clears only the run flags, and each pointer goes home at the next edge, as at
  a stop, on both sides. Only the elastic buffers cross domains, and their other
  reset-fed state (the pointers as seen by each side, the slip flag and the
  synchronizers) is read only after a run flag, so no other pair must change
  together. Inside one domain a reset that reaches some flops an edge late still
  holds for at least two edges before anything reads them. out_valid, cfg_in_ready
  and cfg_out_valid keep their gate by the asynchronously asserted reset.
- Unchanged writes. A write of the requested value made a change pending, which
  discarded a rejoining channel's waiting EPAM. It now starts no change.
- Drop cause. The counter of a poisoned frame was chosen by the context's enable
  when the poison was applied. Each mark now keeps its first cause
  (``poisoned_by_loss``).
- Slip flag. core_rst_n alone left the slip flags set. The write side clears its
  flag while it sees the core side in reset.

Tests
-----

Each new check was run on release 2.1's RTL (the tree before the repairs) and
failed there, and passes on release 2.2. All twelve runs of the locked testbench
took 16.2 s with the build.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Row
     - Run
     - Check, and the failure on release 2.1
   * - 53
     - config, resets
     - CONTROL = 0 with both channels joined applies at EPAM A (read 0x0EF,
       then the next CONTROL write answered busy). CONTROL = 1 and an rx0
       reset: channel 0 joins alone and delivers (read 0x0FB, frames 368 to
       370 never delivered).
   * - 54
     - alignment_a, alignment_b
     - Full load, 600 ns of skew, a bad EPAM on the lagging channel (channel 1,
       then channel 0): the leading channel stays joined on nine reads and its
       high water stays within 200 to 248 (read 0 on eight reads and 256).
       Release 2.2 reads 239 and 241.
   * - 55
     - every run
     - Assertions wr_jump_after_stop and rd_jump_after_stop: a pointer moves
       back, or by more than one, only an edge after its side's flag has
       fallen. The resets run failed 36 times, once for each buffer and reset.
   * - 56
     - alignment_a
     - CONTROL = 3 and CTX_CONTROL[17] = 1 written after a channel's rx reset
       while its EPAM waits: STATUS 0x0CF after the lagging EPAM (read 0x0DB
       and 0x0D7).
   * - 57
     - cases
     - A 6-byte frame without a block, a header error, a good header, then the
       context's disable: DROPPED_LOSS 1 and DROPPED_OTHER 0 (read 0 and 1).
   * - 58
     - directed bench, slip_reset
     - core_clk held low for 100 ns, then core_rst_n for 62 ns: STATUS bits 8
       and 9 read 0 at 5 ns and at 200 ns after the release (read 0x300 and
       0x3C0).

The directed bench (``tb/grayling_mcrs_directed_tb.sv``) is an extra bench of the
configuration. The sign-off command runs it for coverage and mutants but not in
its bench check, and not at a release. It also holds the REVISION checks that the
locked testbench cannot make: a read held across each reset and answered right
after it, and the back-to-back pairs of release 2.1. On release 2.1 it read
0x00000201. The config run keeps the REVISION reads, writes and neighbour probes
that plain script lines can make.

Not tested: the lone join's count from the write on its own (with no channel
joined the heads ahead of an EPAM are discarded at once, so the two counts differ
by a few cycles at the ports); the hold at 169 ns of skew or at +/-100 ppm (only
600 ns with the cases' clocks); item 56 at 500 ns of skew (run at 600 ns); the
Murphi order model passes with either hold count at its size. The pointer
assertions check one edge of a zero-delay simulation and cannot show the real
arrival spread of the reset net.

Layout
------

The release layout is that of commit f5112a7: 556 rows, die 304.56 x 154.44 um, the
final DEF's SHA-256 9035265a39137544... in the working build and in the clean clone
alike. Figures from the whole sign-off run and the own checks, beside release 2.1's
(from the clean clone of commit 3e8f1ff, on the release 2.0 layout with its metal
change).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Synthesized cells (sign-off size check)
     - 66,653
     - 66,893
   * - Routed logic cells, spares
     - 76,339, 748 (40 in use)
     - 76,912, 748
   * - Routed utilization
     - 61.42%
     - 61.74%
   * - Setup, func SS
     - +45.0 ps
     - +45.2 ps (cfg_out_ready into in_ready_q)
   * - Hold, all modes and corners
     - +14.9 ps (shift FF)
     - +10.6 ps (shift FF, rx1_data[59] into its input register)
   * - Worst slew, capacitance
     - 217.4 ps, 11.97 fF
     - 199.8 ps, 12.45 fF
   * - core_clk insertion and skew, SS
     - 301.1, 28.4 ps
     - 306.8, 34.9 ps
   * - scan_clk in shift, SS
     - 306.4, 28.4 ps
     - 321.1, 39.5 ps
   * - SLVT share
     - 11.87%
     - 12.16%
   * - Hold buffers (scan hops)
     - 2,268 (1,108)
     - 2,153 (1,054)
   * - Spare reach, least and most
     - 2,174 to 5,687
     - 1,974 to 5,813
   * - IR drop VDD, VSS (estimate)
     - 2.24%, 1.62%
     - 2.24%, 1.62%
   * - Power (estimate)
     - 126.2 mW
     - 126.5 mW
   * - Coverage, lines and branches
     - 99.43%, 99.03%
     - 99.43%, 99.04%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Planted faults
     - 4 of 4
     - 15 of 15

Hold in shift at FF is 4.3 ps below release 2.1's, on a channel input path timed
against scan_clk; it meets its limit and was not examined further. The first draw of mutants on the repaired RTL left a
new survivor, the EPAM write signal of channel 1 inverted, which holds an idle
channel's lone join and a held EPAM. The resets run now checks the lone join of each
channel with both enabled (the mutant and its mirror on channel 0 each fail it once),
and the draw catches 28 of 30 again.

Hand-off views
--------------

Built by ``make views`` in the clean clone of commit f5112a7. The working build
wrote the same files, the GDS but for its date records.

==============================  ===========  ================
File                            Bytes        SHA-256, first 16
==============================  ===========  ================
final.gds                       132,206,576  6bcaf85633d466f4
grayling_mcrs.lef               76,612       94c88f2ee01137fd
grayling_mcrs_slow.lib          987,524      cd5e58d880082c9c
grayling_mcrs_fast.lib          980,626      c8eb93e59ee3609c
final.v                         11,589,088   f2715a976be37d18
final.spef                      122,952,850  90782d179be9fff0
grayling_mcrs_func_slow.sdc     11,381       c28a9e36f2aa42b4
grayling_mcrs_func_fast.sdc     11,376       0cdeb845228119be
grayling_mcrs_shift_slow.sdc    4,478        90bcef850483950f
grayling_mcrs_shift_fast.sdc    4,478        c3945bf8e1917503
==============================  ===========  ================

Sign-off
--------

``make signoff`` in a clean clone of commit f5112a7 took 38 minutes: it built the
layout from an empty build (the same final DEF as the working build), passed every own
check and gave, in the whole run with ``--record``::

    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       15 of 15 items passed
    SIGNOFF PASS grayling_mcrs_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The working build's own whole run, begun before the last change to the resets case, gave the same verdict and physical figures.
``signoff run signoff/grayling_mcrs_fast.toml --release`` on the clone's build then
gave SIGNOFF PASS, 30 passed (record 18 of 18 against ``runs/signoff.csv``), in 20
minutes.

``.ci/run`` passed in a clean clone of commit 11fa603 with an empty HOME in 10
minutes, and its routed DEF is the judged one.

Not run or not checked: the directed bench on the
synthesized and routed netlists (the sign-off command's gate-level check runs the
locked testbench only); the cases at other seeds.

Tests added after the release
-----------------------------

The lane decode's upper view (lanes 4 to 7 of the quantum that finishes the
preamble of a frame opened by /S/ in lane 4) closes at the first stop among
lanes 4 to 7. A one-line change that looked one lane lower for the stops ahead
of each lane (``is_stop[m+3]`` for ``is_stop[m+4]`` in
``rtl/merger_lane_decode.sv``) passed every test in CI at commit b7a4057; on a
copy of the tree with that line, the bench check with that commit's cases passed
18 of 18 here. It differs from the design in two ways: /T/ in lane 3,
the SFD lane, which the skip covers, closed lanes 5 to 7; and the lane after a
/T/ in lane 4, 5 or 6 stayed open, so an idle there set the frame's error (with
/T/ in lane 4 the frame holds no data and is dropped either way). No case
held a control character in the SFD lane after /S/ in lane 4, and no lane-4
frame had fewer than three data bytes.

The cases run, written by ``model/gen_cases.py``, now also sends these frames in
epoch 5, and the generator stops unless the reference model delivers each whole
and without error:

* LLID 0x0100 on channel 0: a 300-byte frame with /T/ in the SFD lane, and a
  200-byte frame with /T/, /E/, /I/, /T/ in lanes 0 to 3 after /S/ in lane 4
  (the specification, section Payload decoding: the seven bytes after /S/ are
  skipped without a check, control characters among them);
* LLID 0x0235 on channel 1: frames of one, two and three data bytes after /S/
  in lane 4 (lanes after /T/ are ignored).

The other eleven runs regenerate unchanged. Runs on commit ecc9d5b:

* ``signoff run signoff/grayling_mcrs_fast.toml --only
  lock,design,bench,coverage,mutants``: 5 passed; bench 18 of 18, coverage
  99.43% of lines and 99.04% of branches, mutants 28 of 30 and 19 of 20 with
  the same three survivors.
* The same bench check on a copy of the tree with the changed line: bench 17 of
  18, the cases run failing 12 times. The 1- and 2-byte frames came with their
  error set, the 300- and 200-byte frames came 297 and 197 bytes long,
  DELIVERED_GOOD read 22 for 24 and DELIVERED_ERROR 7 for 5. The 3-byte frame
  passed under the change (its /T/ is in lane 7, with no lane after it); it
  stays as the boundary case.
* ``.ci/run`` in a clean clone with an empty HOME: passed in 14 minutes 20
  seconds (function checks 4 passed and ``--early`` 4 passed, the lock not
  applicable in a clone with no lock beside it), with the routed DEF of commit
  f5112a7 bit for bit (SHA-256 ``9035265a...``). The same in a clean clone of
  commit 1ae35bd, which adds this record: 16 minutes 13 seconds.
* ``make signoff`` in a clean clone: 46 minutes, the same final DEF, every own
  check passing, the lock compared (3 of 3), and SIGNOFF PASS, 29 passed (not applicable: frozen, antenna,
  rebuilt, levels, record), with every figure in ``runs/signoff.csv`` as it was
  (gate-level 24 of 24, faults 15 of 15). The release run was not repeated.

Not tested: lanes after a frame's /T/ that hold data bytes. In all twelve runs'
inputs the lanes after every frame-ending /T/ in its quantum hold idles only
(read from the rx files with a short script, not committed).
