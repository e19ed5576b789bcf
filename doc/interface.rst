Grayling-MCRS interface
=======================

Grayling-MCRS has three functional clock domains at its ports. Each PCS
channel delivers quanta on its own recovered clock, with no handshake. The
output stream and the configuration pair are valid/ready interfaces on
core_clk. The formats of quanta, headers and EPAMs, the CRC-8 and the
reassembly rules are those of the Grayling-MCRS specification, sections Quanta
and control codes through Store and bytes in flight.


Ports
-----

All ports are on the south edge in the order of these tables, from the west.
Bus bits run from bit 0 at the west.

Channel 0 and channel 1 (N = 0, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  =========  ============================================
Port            Dir    Width  Clock      Function
==============  =====  =====  =========  ============================================
rxN_clk         in     1                 recovered clock, 390.625 MHz ±100 ppm
rxN_rst_n       in     1      async      channel reset, active low
rxN_data        in     64     rxN_clk    byte lanes, lane k in bits 8k+7:8k
rxN_ctrl        in     8      rxN_clk    bit k set when lane k is a control character
rxN_uncorr      in     1      rxN_clk    the quantum's codeword was uncorrectable
==============  =====  =====  =========  ============================================

Output stream
~~~~~~~~~~~~~

==============  =====  =====  =========  ============================================
Port            Dir    Width  Clock      Function
==============  =====  =====  =========  ============================================
core_clk        in     1                 core clock, 1562.5 MHz
core_rst_n      in     1      async      core reset, active low
out_valid       out    1      core_clk   a word is presented
out_ready       in     1      core_clk   the bridge takes the word
out_data        out    128    core_clk   byte k in bits 8k+7:8k, in frame order
out_start       out    1      core_clk   first word of a frame
out_end         out    1      core_clk   last word of a frame
out_bytes       out    5      core_clk   valid bytes in the word, 1 to 16
out_error       out    1      core_clk   the frame is delivered with error
out_llid        out    16     core_clk   LLID of the frame
==============  =====  =====  =========  ============================================

Configuration
~~~~~~~~~~~~~

==============  =====  =====  =========  ============================================
Port            Dir    Width  Clock      Function
==============  =====  =====  =========  ============================================
cfg_in_valid    in     1      core_clk   a request word is presented
cfg_in_ready    out    1      core_clk   the block takes the request word
cfg_in_data     in     32     core_clk   request word
cfg_out_valid   out    1      core_clk   a response word is presented
cfg_out_ready   in     1      core_clk   the master takes the response word
cfg_out_data    out    32     core_clk   response word
==============  =====  =====  =========  ============================================

Test
~~~~

==============  =====  =====  =========  ============================================
Port            Dir    Width  Clock      Function
==============  =====  =====  =========  ============================================
scan_clk        in     1                 shift clock, 100 MHz, shift mode only
scan_mode       in     1      static     1 in shift mode, 0 in functional mode
scan_en         in     1      static     1 in shift mode, 0 in functional mode
scan_in         in     8      see below  chain inputs
scan_out        out    8      see below  chain outputs
==============  =====  =====  =========  ============================================

Chains 0 to 5 are in the core domain, chain 6 in rx0_clk's and chain 7 in
rx1_clk's. In functional mode scan_in is ignored and scan_out carries no
function. In the RTL scan_out is tied low, and the chains are stitched after
synthesis.


Port timing
-----------

Channel inputs are timed against rxN_clk at the pin. Every other budget counts
from the mean arrival of its clock at the block's port registers, so the
block's clock insertion (at most 380 ps) is not charged to it. The internal
column is what is left inside the block after the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - External delay, min and max
     - Internal budget
     - Reference
   * - rxN_data, rxN_ctrl, rxN_uncorr
     - rxN_clk
     - input 250 ps, 1,150 ps
     - 1,332.9 ps pin to register
     - rxN_clk at the pin
   * - rxN_rst_n
     - rxN_clk
     - input 0, 300 ps
     - 2,182.9 ps
     - mean arrival
   * - core_rst_n
     - core_clk
     - input 0, 300 ps
     - 320.8 ps
     - mean arrival
   * - out_ready
     - core_clk
     - input 0, 320 ps
     - 300.8 ps
     - mean arrival
   * - out_valid, out_data, out_start, out_end, out_bytes, out_error, out_llid
     - core_clk
     - output 0, 320 ps
     - 300.8 ps
     - mean arrival
   * - cfg_in_valid, cfg_in_data, cfg_out_ready
     - core_clk
     - input 0, 300 ps
     - 320.8 ps
     - mean arrival
   * - cfg_in_ready, cfg_out_valid, cfg_out_data
     - core_clk
     - output 0, 300 ps
     - 320.8 ps
     - mean arrival
   * - scan_mode, scan_en, scan_in[5:0], scan_out[5:0]
     - core_clk
     - 0, 300 ps
     - 320.8 ps
     - mean arrival
   * - scan_in[6], scan_out[6]
     - rx0_clk
     - 0, 300 ps
     - 2,182.9 ps
     - mean arrival
   * - scan_in[7], scan_out[7]
     - rx1_clk
     - 0, 300 ps
     - 2,182.9 ps
     - mean arrival
   * - every port, shift mode
     - scan_clk
     - 0, 2 ns
     - 7.7 ns
     - mean arrival

Every input is driven by BUFx2_ASAP7_75t_R, and every clock input by
BUFx4_ASAP7_75t_R. Every output drives 3 fF. The channel inputs hold for
250 ps after rxN_clk at the pin, so the rx trees keep their insertion well
under that and need no delay chains.


Channel inputs
--------------

One quantum arrives on every rxN_clk cycle, idles included, and there is no
handshake. The block takes every quantum while its elastic buffer is running
and the channel is out of reset. A quantum that finds the buffer full is lost,
and STATUS shows a slip until the buffer's next reset. At the specified clock
tolerances the buffer never fills.

The quanta are interpreted as the Grayling-MCRS specification, sections Quanta
and control codes, Header and EPAM fields and CRC-8, describes. Channel N's
quanta are used for frames only while the channel is enabled (CONTROL) and
joined.


Output stream
-------------

A word transfers at a rising edge of core_clk at which out_valid and out_ready
are both high.

- Once out_valid is high, it and every out_* output hold their values until
  the word transfers. out_valid never waits for out_ready.
- out_ready may change in any cycle, whether out_valid is high or not.
- out_valid may be low between two words of one frame and between frames.
- Frames do not interleave. A frame's words follow each other from the word
  with out_start to the word with out_end. A one-word frame has both.
- out_bytes is 16 on every word but the last. On the last word it is 1 to 16,
  and the valid bytes are in lanes 0 to out_bytes - 1. The other lanes of the
  last word have no defined value.
- out_error has the same value on every word of a frame. It is set for a frame
  cut at MAX_FRAME, a frame with /E/ or another control character after its
  preamble, and a frame ended by a new /S/.
- out_llid is the tag of the frame's context, the same on every word.
- Frames leave in the order in which they ended. Frames of one LLID leave in
  the order in which they were sent. Dropped frames never appear.
- Frames carry their FCS, and the block does not check it.

While out_ready is low nothing on the stream is lost or repeated. The merger
goes on reassembling, and once the store or the descriptor queue is full it
drops frames and counts them. At line rate that happens after about 5 us.

The uncontended latency, from the rxN_clk edge at which a frame's last quantum
is at the pins to the core_clk edge at which the frame's first word is on
out_data with out_valid high, is at most 3 rxN_clk cycles plus 24 core_clk
cycles, 23.1 ns at 640 ps (release 1.2 allowed 24.8 ns at 711.1 ps).
Uncontended means both channels joined, no skew, out_ready high, the store and
queue empty and no bank conflict.


Configuration packets
---------------------

A word transfers on cfg_in or cfg_out at a rising edge of core_clk at which
its valid and ready are both high. A sender holds its valid and data stable
until the word transfers.

A request is one header word, followed by one data word if it is a write.

==========  ==================================================
Bits        Request header word
==========  ==================================================
31          1 for a write, 0 for a read
30:24       zero, ignored
23:16       tag, echoed in the response
15:0        register address, in 32-bit words
==========  ==================================================

Every request gets exactly one response of two words, in request order.

==========  ==================================================
Bits        Response word 0
==========  ==================================================
31          write bit of the request
30:26       zero
25:24       status, 0 ok, 1 busy, 2 no such register
23:16       tag of the request
15:0        address of the request
==========  ==================================================

Response word 1 holds the read data for a read answered ok, and zero for
writes and for requests not answered ok.

The block handles one request at a time. cfg_in_ready may be low at any time,
and is low while a response is waiting. The first response word is valid at
most 8 core_clk cycles after the request's last word has transferred, once
the previous response has been taken. A request to an address that is not in
the register map is answered with status 2 and has no effect. A write to a
read-only register is answered ok and has no effect. Reserved bits read as
zero and are ignored on a write.


Registers
---------

Addresses are in 32-bit words. CONTEXTS is the number of contexts, 63 in this
build, and the context registers exist for i below CONTEXTS.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 10 14 36

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Field
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x4D435253
     - block identifier
   * - 0x001
     - CONTROL
     - 0
     - RW
     - 0
     - channel 0 enable requested, staged
   * -
     -
     - 1
     - RW
     - 0
     - channel 1 enable requested, staged
   * - 0x002
     - MAX_FRAME
     - 10:0
     - RW
     - 1518
     - maximum frame bytes
   * - 0x003
     - MAX_ENVELOPE
     - 15:0
     - RW
     - 2048
     - maximum EnvLength in quanta
   * - 0x004
     - EPAM_PERIOD
     - 14:0
     - RW
     - 1024
     - quanta between EPAMs, 1,024 to 16,384
   * - 0x005
     - STATUS
     - 0, 1
     - RO
     - 0
     - parser 0, parser 1 locked
   * -
     -
     - 2, 3
     - RO
     - 0
     - channel 0, channel 1 joined
   * -
     -
     - 4
     - RO
     - 0
     - loss open
   * -
     -
     - 5
     - RO
     - 0
     - configuration change pending
   * -
     -
     - 6, 7
     - RO
     - 0
     - elastic buffer 0, 1 running
   * -
     -
     - 8, 9
     - RO
     - 0
     - elastic buffer 0, 1 slipped since its last reset (rxN_rst_n or
       core_rst_n)
   * - 0x006
     - FREE_BLOCKS
     - 8:0
     - RO
     - 256
     - blocks in the free pool
   * - 0x007
     - DESKEW_HIGH_WATER
     - 8:0
     - RW
     - 0
     - most entries held by deskew buffer 0 since last cleared
   * -
     -
     - 24:16
     - RW
     - 0
     - the same for deskew buffer 1. A write of any value clears both fields
   * - 0x008
     - DUPLICATE_LLID
     - 0
     - RW1C
     - 0
     - parser 0 has checked a good header whose LLID matched two or more
       contexts enabled in its view
   * -
     -
     - 1
     - RW1C
     - 0
     - the same for parser 1
   * - 0x00E
     - REVISION
     - 15:8
     - RO
     - 0x03
     - base-layer revision, 3 on release 2.2
   * -
     -
     - 7:0
     - RO
     - 0x00
     - metal revision, 0 on release 2.2
   * -
     -
     - 31:16
     - RO
     - 0
     - reserved, zero
   * - 0x010 to 0x01B
     - counters
     - 31:0
     - RW
     - 0
     - see the counter table
   * - 0x100 + i
     - CTX_TAG[i]
     - 15:0
     - RW
     - 0
     - LLID of context i, written only while disabled and drained
   * - 0x140 + i
     - CTX_CONTROL[i]
     - 0
     - RW
     - 0
     - context i enable requested, staged
   * -
     -
     - 1
     - RO
     - 0
     - context i enable as applied in the merger
   * -
     -
     - 2
     - RO
     - 1
     - context i drained

Every other address answers status 2, and so do the context registers for i
from CONTEXTS to 63. Releases 1.0 and 1.1 have no DUPLICATE_LLID and answer
status 2 at 0x008 as well.

REVISION reads 0x00000300 on release 2.2. It is read only: a write to it is
answered ok, has no effect, and its response word 1 is zero. Release 2.1,
the first with REVISION, reads 0x00000201, and releases 1.0 to 2.0 answer
status 2 at 0x00E. Software tells the releases apart with two reads:

- 0x008 answered with status 2: release 1.0 or 1.1.
- 0x008 answered ok and 0x00E answered with status 2: release 1.2 or 2.0
  (the two differ only in the core clock that they are built for).
- 0x00E answered ok: bits 15:8 give the base-layer revision and bits 7:0 the
  metal revision, 0x0201 for release 2.1 (a metal change of the release 2.0
  layout) and 0x0300 for release 2.2 (a new layout). A metal change keeps
  bits 15:8 and counts bits 7:0 up.

The single-bit neighbours of 0x00E keep their meaning: 0x006 (FREE_BLOCKS) and
0x10E (CTX_TAG[14]) answer as before, and every other address that differs from
0x00E in one bit answers status 2.

DUPLICATE_LLID is new in release 1.2. Writing 1 to a bit clears it, and
writing 0 leaves it as it is. A bit is set whether or not its channel is
enabled, and it stays set until software clears it. The Grayling-MCRS
specification, section Duplicate LLIDs, says when a parser sets its bit and
which context then takes the envelope. 0x008 lies below the context registers
for every value of CONTEXTS.

CONTROL and CTX_CONTROL read back the requested enables. A change reaches both
parsers and the merger at a common EPAM, as the Grayling-MCRS specification,
section Configuration ordering, describes. STATUS bit 5 is set from the write
until all three have applied it, and CTX_CONTROL bit 1 shows the merger's
view. A write that leaves the requested value as it is, answered ok while no
change is pending, starts no change and leaves STATUS bit 5 clear. A context is drained when no frame of it is in progress, none is queued
and none is in the output engine up to its accepted last word.

MAX_FRAME, MAX_ENVELOPE and EPAM_PERIOD take effect at once. A frame or
envelope in flight when one of them changes may be judged by either value, so
they are written while both channels are disabled. MAX_FRAME is at least 1.

Counters are 32 bits and wrap. A write sets the value.

=======  ======================  ===============================================
Address  Counter                 Counts
=======  ======================  ===============================================
0x010    HEADER_ERRORS0          header errors found by parser 0
0x011    HEADER_ERRORS1          header errors found by parser 1
0x012    EPAM_ERRORS0            bad or missing EPAMs of locked parser 0
0x013    EPAM_ERRORS1            bad or missing EPAMs of locked parser 1
0x014    UNCORR_QUANTA0          quanta with rx0_uncorr set taken by buffer 0
0x015    UNCORR_QUANTA1          quanta with rx1_uncorr set taken by buffer 1
0x016    FRAMES_GOOD             frames whose last word transferred with
                                 out_error low
0x017    FRAMES_ERROR            frames whose last word transferred with
                                 out_error high
0x018    DROPPED_LOSS            frames dropped by a loss or a flagged quantum
0x019    DROPPED_NO_BLOCK        frames dropped for an empty free pool
0x01A    DROPPED_QUEUE_FULL      frames dropped for a full descriptor queue
0x01B    DROPPED_OTHER           frames dropped by a disable or with no data
=======  ======================  ===============================================

A header error is counted for a header quantum, found by a locked parser
outside an envelope, that fails its CRC, position or length check or carries
the flag. A flagged header quantum is therefore counted both as a header error
and as an uncorrectable quantum. Each dropped frame is counted once, under the
first cause that hits it. A frame poisoned by a loss and dropped later by its
context's disable counts in DROPPED_LOSS. A drop is counted when the merger
applies it, which for a poisoned frame that holds no block is at its
context's next entry or disable.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Entries of both channels for one LLID at one key (epoch and position)
     - Channel 0's entry goes first, so its bytes come first in the frame.
   * - A loss marker on one channel and an entry of an open frame at the same
       key on the other
     - Channel 0's entry goes first. If the marker goes first, the frame is
       poisoned. If the entry goes first and is the frame's /T/, the frame
       ends before the loss and leaves.
   * - Two or more enabled contexts with the same LLID
     - Software must not set this up. From release 1.2 the lowest matching
       index takes the envelope and the parser sets its DUPLICATE_LLID bit.
       The higher contexts get no entries, and a frame that one of them has
       open stays open until that context is disabled, which drops it
       (DROPPED_OTHER). Releases 1.0 and 1.1 send the envelope to the context
       whose index is the OR of the matching indexes. A third enabled context
       named by the OR delivers the LLID's frames under its own out_llid.
       Index 63 at 63 contexts names no context, and its entries are
       discarded without a count.
   * - A duplicate match that sets a DUPLICATE_LLID bit and a write of 1 to
       that bit in the same cycle
     - The set wins, and the bit reads 1 afterwards.
   * - A DUPLICATE_LLID read and a set in the same cycle
     - The order is free. The read returns the bit before or after the set,
       and the set is never lost.
   * - A counter write and an increment of that counter in the same cycle
     - The write wins and the increment is lost.
   * - A counter read and an increment in the same cycle
     - The order is free. The read returns the value before or after the
       increment, and the increment is never lost.
   * - A descriptor push and the accepted out_end of one context in the same
       cycle
     - The context's count of frames in flight is unchanged.
   * - A DESKEW_HIGH_WATER write and a new high-water mark in the same cycle
     - The clear wins. From the next cycle the fields follow the occupancy
       again.
   * - A register write and the merger's write-back of the same context
     - They cannot meet. A tag write is accepted only for a context that is
       disabled and drained, which the merger no longer writes, and enable
       writes take effect in the merger only at EPAM A, in stream order.
   * - A CTX_TAG write to a context that is enabled, requested enabled or not
       drained
     - Answered busy (status 1) and has no effect.
   * - A CONTROL or CTX_CONTROL write while a change is pending
     - Answered busy (status 1) and has no effect, even if it writes the
       current value.
   * - A tag write and a parser's tag match in the same cycle
     - They cannot meet, because the parsers ignore a context that is
       disabled in their view.
   * - A merger write and an output read on one bank of the store
     - The write wins and the read is made again the next cycle. At the ports
       only the latency changes.
   * - A block released by the output engine or the reclaim walker and a block
       allocated in the same cycle
     - Invisible at the ports. Up to one allocation and two releases happen
       in every cycle.
   * - out_ready low with out_valid high
     - Every out_* output holds and nothing on the stream is lost. Frames that
       meet a full store or queue meanwhile are dropped and counted.
   * - A request with cfg_in_valid high in the first cycle after core_rst_n is
       released
     - It waits for cfg_in_ready, which rises within 4 core_clk edges of the
       release, and is then handled normally.
   * - A second request while a response is waiting on cfg_out_ready
     - cfg_in_ready stays low until the response has been taken. Requests are
       answered one at a time and in order.


Resets at the ports
-------------------

Each reset is asserted asynchronously and must be held low for at least 62 ns
with all three functional clocks running. The Grayling-MCRS specification,
section Resets, derives that length and gives the internal effect.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - core_rst_n
     - out_valid, cfg_in_ready and cfg_out_valid go low as the reset asserts,
       without waiting for a clock edge. out_ready, cfg_in_valid and
       cfg_out_ready are ignored. Quanta on both channels are discarded. A
       frame or packet under way is cut and not resumed.
     - cfg_in_ready is high within 4 core_clk edges. A request presented from
       the first cycle is handled normally. Every register holds its reset
       value, so both channels and all contexts are disabled and out_valid
       stays low until software enables them and frames arrive. out_ready is
       ignored while out_valid is low.
   * - rxN_rst_n
     - Quanta on channel N are discarded. The channel is not joined, and if
       it is enabled a loss is open, so frames in progress are dropped. The
       other channel, the stream and the registers run on. If rxN_clk is
       stopped, the reset acts at the clock's first edges once it runs again.
       Until then a joined channel leaves by its stop timeout, and STATUS
       keeps showing parser N locked and elastic buffer N running.
     - Quanta at the pins within the first 6 rxN_clk edges may be discarded,
       and every later one is taken. The channel rejoins at a later EPAM.

The bridge's stream interface and the configuration master must be reset with
core_rst_n, because a cut frame or packet is not resumed.
