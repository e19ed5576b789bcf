Protocol models
===============

The merger's ordering, joining, drop and reclaim rules are model-checked in
Murphi before its ordering logic is written. Two small models are kept in
``model/``. They follow the Grayling-MCRS specification, sections Ordering,
joining and leaving, Loss and drops, and Store and bytes in flight.

``make -C model model`` generates each verifier with Rumur, compiles it with
``-O2 -mcx16``, and runs it with 4 threads, 8 GB of address space and a
five-minute limit. The target fails when a model finds an error, exits
abnormally or runs out of time. It runs outside CI.

We found three faults in the rules, one of which the specification has
already taken up. They are listed under Counterexamples, each with its
testbench case and its fix.


Envelope order model
--------------------

``model/envelope_order.m`` follows the envelope messages of two LLIDs from an
OLT timeline, over two channels with skew, through a parser and a deskew
buffer per channel, into the merger.

- The OLT sends an EPAM at position 0 of every epoch of 4 quanta. At the other
  positions it sends, on each channel, an idle or an envelope header with one
  payload quantum of either LLID. Each LLID sends two frames of two payload
  quanta (/S/ then /T/). Any quantum can go on either channel, so frames are
  split over both.
- One channel, chosen at start, reaches its parser at once. The other passes
  through a FIFO of two quanta that its parser drains at any time, so the skew
  varies between 0 and 2 quanta.
- Each parser locks, checks EPAM sequence numbers, unlocks at a bad EPAM or
  two quanta after a missing one, checks headers (CRC and position), writes
  loss-open and loss-close markers and counts the envelope length.
- Each deskew buffer holds 4 entries. The merger applies the ordering rule with
  progress keys, the start rule, rejoining, the EPAM hold (a timer of 3 OLT
  quanta, which is longer than the skew), the per-channel loss flags,
  poisoning, and the /S/ and /T/ decoding of each context.
- Up to two faults are placed anywhere in a run: a flagged idle, a header with
  a bad CRC, a flagged payload quantum that shows /S/, /T/ or no delimiter, an
  EPAM with a bad CRC, an EPAM hidden by a flagged quantum, and a reset of
  either channel.

A parser that meets a quantum it does not expect, or a merger that meets an
entry it does not expect (an EPAM out of sequence, a loss close with no loss
open), stops the run with an error. The model checks these properties.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Data
     - A delivered frame holds exactly the quanta sent for it. A frame is never
       ended by the next /S/ unless it is poisoned. Without faults every frame
       is delivered.
   * - Order
     - Frames of one LLID are delivered in the order in which they were sent.
   * - Ownership
     - A joined channel has a locked parser, and every EPAM that the merger
       passes is either the next sequence number or the second of a pair.
   * - Deadlock
     - The merger never waits for more than 9 OLT quanta (epoch, skew and hold)
       with entries in a deskew buffer, and every loss closes within 12 quanta
       of the last fault. No deskew buffer overflows while the skew stays
       inside its bound.


Merger pipeline model
---------------------

``model/merger_pipeline.m`` runs the merger pipeline cycle by cycle with two
contexts and three blocks. Every cycle the pick stage takes one entry from
the environment, which can offer a payload quantum of either context (/S/,
/T/ or data, with or without a new block, data quanta also with the
uncorrectable flag), a loss-open or loss-close marker, or nothing.

- Pick. An entry enters the read stage. In a cycle with no entry the pick
  issues a poison apply for the lowest poisoned context that holds blocks.
- Context read. The stage reads the context file and forwards the pack
  stage's result when both stages hold the same context.
- Pack and write-back. The stage reads the poisoned vector, applies a pending
  poison, handles the uncorrectable flag and the delimiter, allocates a block,
  forms the descriptor and writes the context back. A loss-open marker sets
  every bit of the poisoned vector in this stage.
- A reclaim walker and the output engine each free one block per cycle. The
  descriptor queue holds one descriptor.

The model has no stall. A reference merger that applies each entry at once in
pick order runs beside the pipeline, and the pack stage compares its results
with the reference.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Data
     - The context value that reaches the pack stage equals the context file
       after every earlier write, so back-to-back quanta of one context see
       the previous update. Every frame state matches the reference. A
       poisoned frame is never delivered, and a good frame is dropped only for
       an empty pool or a full queue.
   * - Ownership
     - Every block is free, in exactly one live frame's chain, in the reclaim
       list, in the descriptor queue or on the output. A block is never freed
       twice, and no cycle writes the link table twice.
   * - Deadlock
     - A poisoned context that holds blocks gives them up within 4 idle cycles
       in a row.


Counterexamples
---------------

EPAM hold timed from the leave
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The EPAM hold must not be timed from the other channel's leave. Timing it from
the leave lets the hold add up with the wait for the lagging channel's
progress. The model found a deskew overflow this way.

- Both channels are joined, and channel 1 lags channel 0 by 2 quanta.
- Channel 0's EPAM n reaches its head and waits for channel 1's progress.
- Channel 1's EPAM n arrives with a bad CRC. Channel 1 leaves.
- Channel 0's EPAM n is held for the full hold from that moment, and channel 0
  writes 4 more entries. Its buffer overflows, and both channels leave.

At full size the wait for the lagging channel is about 844 cycles at 600 ns of
skew, which fills about 234 entries. The hold then adds 244 entries, so 478
entries meet a 256-entry buffer.

Fix: the hold counts from the write of EPAM M+1 into the joined channel's
deskew buffer, so the time in which the EPAM waits for the lagging channel's
progress while both are joined is part of the hold. It releases the EPAM
alone only when the other channel is not joined. A lagging channel writes its
EPAM at most 600 ns (938 cycles) after the leading one, within the 978 cycles.

Counted from the head instead, the hold would still overflow at full size,
because the leading channel's EPAM reaches the head only when the lagging
channel's progress has caught up, and the skew's 234 entries and the hold's
244.5 meet in the buffer. With a hold of 3 quanta and 4 entries the model
passes with either count, so the alignment runs cover that case.

Testbench case: every quantum of both channels in envelopes of four contexts,
channel 1 lagging by 600 ns, a bad EPAM CRC on channel 1 (the alignment_a
run). Expected: channel 0 stays joined, the deskew high-water mark of
channel 0 stays within the 248-entry budget, no EPAM error on channel 0, and
channel 1 rejoins at the next EPAM. With the count from the head, channel 0's
buffer fills to 256 and both channels leave.

Hold on the second EPAM of a pair
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first version of the model held any EPAM head of a lone joined channel and
then reported an EPAM out of sequence.

- Both channels hold EPAM n at their heads. Channel 0's EPAM n goes and the
  merger moves to M = n.
- Channel 0 is reset before channel 1's EPAM n goes.
- Channel 1, now alone, holds EPAM n, which carries M and not M+1.

Fix: only an EPAM with sequence M+1 is held. An EPAM with sequence M is the
second of a pair and goes at once. The specification now says so. This
window is one or two cycles wide, so the case belongs in the merger's unit
testbench: force a leave of channel 0 in the cycle after its EPAM passes and
check that channel 1's EPAM passes without waiting 978 cycles.

Reclaim queue of CONTEXTS entries overflows
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A context can have more than one poisoned chain waiting for the walker, so a
reclaim queue of CONTEXTS entries can be full when the pack stage, which
cannot stall, must add a chain. The model found this with 5 blocks and a
queue of 2 entries.

#. Context 0 opens a frame and writes words into 4 blocks.
#. A loss-open marker, then a loss-close marker. Both contexts are marked in
   the poisoned vector.
#. Context 1 opens a frame and takes block 4.
#. Context 0's next /S/ applies its poison. Its 4-block chain enters the
   queue, and its new frame starts clean.
#. Context 0 writes a word into block 0, which the walker has just freed.
#. A flagged quantum of context 0 poisons that frame, and its one-block chain
   enters the queue behind the rest of the first.
#. A flagged quantum of context 1 applies its pending poison. A third chain
   arrives at a queue of 2 entries.

At full size, a header error that poisons 48 contexts holding 5 blocks each
keeps the walker busy for 240 cycles. If the loss closes quickly, and a second
header error follows within about 100 cycles after about 28 contexts have
written their first word again, the queue needs more than 48 entries.

Fix: the reclaim queue becomes a reclaim list kept in the link table, with a
head, a tail and a busy flag.

- The merger appends a chain by writing link[tail] = first and tail = last.
  An append to an empty list sets head = first.
- The walker frees head each cycle and moves head to link[head]. When it frees
  the tail, the list is empty.
- When the walker frees the tail in the cycle of an append, the new head is
  the appended first, and the freed tail's link is not written.
- A /T/ that finds the descriptor queue full allocates no block, so no cycle
  has both an allocation's link write and an append's.

The list has no size limit, since it holds only blocks. The model with this
list passes, and it fails at once when the same-cycle rule is left out.

Testbench case (written at 48 contexts; at 63 the errors run opens a frame on
every context at the loss, which the case generator checks): all 48 contexts with
frames of 640 bytes open, a header error,
a good header 10 quanta later, then 28 contexts each sending their next
frame's /S/ and 16 bytes, then a second header error. Expected: every open
frame is dropped, DROPPED_LOSS counts each once, and FREE_BLOCKS returns to
256.

Same context issued again by the idle pick
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The poisoned bit is cleared in the pack stage, two cycles after the pick. The
idle pick as specified sees the bit still set and issues the same context on
the next two idle cycles, so applies go at one context every three idle
cycles. Fix: the idle pick skips a context whose apply is already in the read
or pack stage, so every idle cycle starts a new apply. Testbench case: a loss
open while every context holds blocks, followed by idle input. Expected: every
poisoned chain enters the reclaim list within CONTEXTS + 2 cycles.

Cases that confirm the rules
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We removed rules one at a time to see that the models catch each removal.
Each trace is a testbench case for the rule it breaks.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Rule removed
     - Failing check
     - Testbench case
   * - Poison frames in progress when a loss opens
     - frame delivered short
     - A header error on one channel while an LLID split over both channels
       has a frame open
   * - Frames that start while a loss is open start poisoned
     - frame delivered short
     - A frame that opens between a header error and the next good header
   * - Progress check when the other channel is empty
     - frame delivered with missing quanta
     - A frame split over both channels with the lagging channel's part at
       the same position
   * - Start wait for both EPAMs
     - without faults every frame is delivered
     - Bring-up with traffic running and channel 0 lagging by 600 ns
   * - EPAM hold
     - loss still open long after the last fault
     - A bad EPAM on the lagging channel. It must rejoin at the next EPAM.
   * - Loss flag cleared by loss close or EPAM
     - loss still open long after the last fault
     - A header error followed by a good header. Later frames are delivered.
   * - Forwarding from the pack stage
     - context read missed an earlier update
     - Back-to-back quanta of one LLID on alternate channels in consecutive
       cycles
   * - Poisoned vector read in the pack stage (read stage instead)
     - frame survives a poison
     - Context 1 open, a loss-open marker, then context 1's next quantum in
       the following cycle (a header error on channel 0 at position p and
       that LLID's quantum on channel 1 at p)
   * - Idle-cycle poison apply
     - poisoned context keeps its blocks
     - A loss open followed by a pause in traffic. FREE_BLOCKS returns to 256.


Decisions taken while writing the models
----------------------------------------

- The hold is timed from the EPAM's arrival at the head, and only an EPAM
  with sequence M+1 is held (see Counterexamples).
- A flagged payload quantum poisons the frame it ends as well as the frame it
  opens. Its content is not trusted, so it can show a false /S/ that ends the
  frame in progress.
- A loss-open marker sets every bit of the poisoned vector, because the
  merger cannot read every in-frame flag in one cycle. Applying the poison to
  a context that is not in a frame only clears its bit.
- In the pack stage the pending poison is applied first, then the flagged
  quantum's poison, then the delimiter.
- The reclaim list, the idle pick that skips contexts in flight, and the /T/
  that allocates nothing when the descriptor queue is full (see
  Counterexamples).
- The merger acts before the next quantum arrives whenever it can. It takes
  one entry per cycle against 0.56 from both channels at line rate, and the
  pipeline model covers its latency.
- EPAM sequence numbers are kept modulo 4, because the rules use only their
  differences (0 and 3 are passed, 1 is next, 2 is ahead).


What the models leave out
-------------------------

- Drift between the channels, the missing-EPAM timeout at its real distance,
  foreign LLIDs, envelopes longer than one payload quantum, /E/, MAX_FRAME and
  frames with no data bytes.
- Configuration changes, channel enables and the rule that no channel joins
  while a change is pending. Both channels and both contexts stay enabled.
- A stopped rx clock. Its outcome, a leave, is the same as a channel reset.
- A deskew overflow from skew beyond the budget. The order model treats any
  overflow as an error.
- In the pipeline model, byte packing (fill count, partial word and the
  preamble skip), two-word writes, bank conflicts, output back-pressure
  (out_ready stays high) and more than one descriptor. A write-back stage of
  its own, with a second forwarding source, is not modelled.
- Sizes beyond the smallest that collide. The pipeline model with 4 blocks
  did not finish within five minutes, and the reclaim overflow needs 5 blocks,
  so it was found in a separate run of the design's queue at that size.


Results
-------

Runs of ``make -C model model`` with 4 threads:

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Rules fired
     - Time
     - Peak memory
     - Result
   * - envelope_order
     - 2 LLIDs, 2 frames each, epoch 4, skew 2, deskew 4, 2 faults
     - 5,969,945
     - 10,016,036
     - 61 s
     - 435 MB
     - no error
   * - merger_pipeline
     - 2 contexts, 3 blocks, 1 descriptor, reclaim list
     - 2,079,810
     - 36,976,746
     - 58 s
     - 135 MB
     - no error

Separate runs, not part of the target:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - envelope_order, hold timed from the leave
     - 557,987
     - 4 s
     - deskew overflow
   * - envelope_order, first version with 1 fault, hold on any EPAM head
     - 3,738,036
     - 164 s
     - EPAM out of sequence at the merger
   * - merger_pipeline, reclaim queue of 2 entries, 5 blocks
     - 5,933,479
     - 100 s
     - reclaim queue overflow
   * - merger_pipeline, 4 blocks
     - more than 8,860,000
     - 300 s
     - stopped at the time limit
