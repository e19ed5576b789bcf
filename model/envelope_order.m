-- CONSTANTS

const
  EPOCH_LENGTH: 4;      -- quanta per epoch, EPAM at position 0
  MISSING_LIMIT: 6;     -- stands for EPAM_PERIOD + 16
  SEQUENCES: 4;         -- EPAM sequence numbers modulo this
  WIRE_DEPTH: 2;        -- skew of the lagging channel in quanta
  DESKEW_DEPTH: 4;
  HOLD_LIMIT: 3;        -- stands for 978 core cycles, counted in OLT quanta
  PIECES: 4;            -- payload quanta per LLID, two frames of two
  FRAMES: 2;
  ENVELOPE_LENGTH: 1;   -- payload quanta per envelope
  FAULTS: 2;
  STALL_LIMIT: EPOCH_LENGTH + WIRE_DEPTH + HOLD_LIMIT;
  LOSS_LIMIT: 3 * EPOCH_LENGTH;

-- TYPES

type
  channel_t: 0..1;
  llid_t: 0..1;
  position_t: 0..MISSING_LIMIT - 1;
  sequence_t: 0..SEQUENCES - 1;
  piece_t: 0..PIECES - 1;
  piece_count_t: 0..PIECES;
  length_t: 0..ENVELOPE_LENGTH;
  send_t: 0..2;
  key_t: 0..15;
  wire_index_t: 0..WIRE_DEPTH - 1;
  wire_count_t: 0..WIRE_DEPTH;
  deskew_index_t: 0..DESKEW_DEPTH - 1;
  deskew_count_t: 0..DESKEW_DEPTH;

  delimiter_t: enum { DELIM_START, DELIM_TERMINATE, DELIM_NONE };
  quantum_kind_t: enum { Q_IDLE, Q_EPAM, Q_HEADER, Q_PAYLOAD };
  entry_kind_t: enum { PAYLOAD, EPAM, LOSS_OPEN, LOSS_CLOSE };

  fault_t: enum { NO_FAULT, FLAGGED_IDLE, BAD_HEADER, FLAGGED_START, FLAGGED_TERMINATE,
                  FLAGGED_PLAIN, BAD_EPAM, HIDDEN_EPAM };

  quantum_t: record
    kind: quantum_kind_t;
    uncorr: boolean;
    crc_bad: boolean;
    sequence: sequence_t;       -- EPAM
    position: position_t;       -- header EnvPosition
    length: length_t;           -- header EnvLength
    llid: llid_t;               -- header and payload
    piece: piece_t;             -- payload, index in its LLID's stream
    delimiter: delimiter_t;     -- payload, as the merger will decode it
  end;

  entry_t: record
    kind: entry_kind_t;
    parity: 0..1;
    position: position_t;
    sequence: sequence_t;       -- EPAM
    llid: llid_t;               -- payload
    piece: piece_t;
    delimiter: delimiter_t;
    uncorr: boolean;
  end;

  parser_t: record
    locked: boolean;
    sequence: sequence_t;
    position: position_t;       -- position of the last quantum handled
    remaining: length_t;        -- payload quanta left in the envelope
    llid: llid_t;
    loss: boolean;
  end;

  deskew_t: record
    count: deskew_count_t;
    entries: array [deskew_index_t] of entry_t;
  end;

  context_t: record
    in_frame: boolean;
    poisoned: boolean;
    first: piece_t;             -- piece that opened the frame
  end;

-- STATE

var
  -- OLT timeline
  olt_position: 0..EPOCH_LENGTH - 1;
  olt_sequence: sequence_t;
  olt_remaining: array [channel_t] of length_t;
  olt_llid: array [channel_t] of llid_t;
  next_piece: array [llid_t] of piece_count_t;
  faults_left: 0..FAULTS;

  -- skew: the lagging channel's quanta wait in its wire
  leading: channel_t;
  wire: array [wire_index_t] of quantum_t;
  wire_count: wire_count_t;

  parser: array [channel_t] of parser_t;
  deskew: array [channel_t] of deskew_t;

  -- merger
  joined: array [channel_t] of boolean;
  merger_sequence: sequence_t;
  channel_loss: array [channel_t] of boolean;
  hold: 0..HOLD_LIMIT;
  context: array [llid_t] of context_t;

  -- checker
  last_delivered: array [llid_t] of -1..FRAMES - 1;
  delivered: array [llid_t] of 0..FRAMES;
  stall: 0..STALL_LIMIT;        -- OLT quanta since the merger last acted with entries waiting
  loss_age: 0..LOSS_LIMIT;       -- OLT quanta since the last fault with a loss open

-- FUNCTIONS

function other(c: channel_t): channel_t;
begin
  return 1 - c;
end;

function head_is_epam(c: channel_t): boolean;
begin
  return deskew[c].count > 0 & deskew[c].entries[0].kind = EPAM;
end;

function head_sequence(c: channel_t): sequence_t;
begin
  return deskew[c].entries[0].sequence;
end;

function after(s: sequence_t; reference: sequence_t): 0..SEQUENCES - 1;
begin
  return (s - reference + SEQUENCES) % SEQUENCES;
end;

function none_joined(): boolean;
begin
  return !joined[0] & !joined[1];
end;

function loss_open(): boolean;
begin
  return channel_loss[0] | channel_loss[1] | !joined[0] | !joined[1];
end;

-- Keys compare as {epoch parity differs from the merger's, position}.
function key(parity: 0..1; position: position_t): key_t;
begin
  if parity = merger_sequence % 2 then
    return position;
  else
    return 8 + position;
  endif;
end;

function head_key(c: channel_t): key_t;
begin
  return key(deskew[c].entries[0].parity, deskew[c].entries[0].position);
end;

function progress_key(c: channel_t): key_t;
begin
  return key(parser[c].sequence % 2, parser[c].position);
end;

function holds_epam(c: channel_t; s: sequence_t): boolean;
begin
  return exists i: deskew_index_t do
           i < deskew[c].count & deskew[c].entries[i].kind = EPAM & deskew[c].entries[i].sequence = s
         endexists;
end;

-- The hold is timed from the moment EPAM M+1 is written into the deskew
-- buffer, so the wait for the other channel's progress while both were joined
-- counts against it.  Timed from the head, that wait and the hold add up past
-- the deskew depth.
function hold_active(): boolean;
var j: channel_t;
var next: sequence_t;
begin
  if none_joined() then
    return head_is_epam(0) != head_is_epam(1);
  endif;
  next := (merger_sequence + 1) % SEQUENCES;
  if joined[0] & joined[1] then
    return exists c: channel_t do holds_epam(c, next) endexists;
  endif;
  if joined[0] then j := 0; else j := 1; endif;
  return holds_epam(j, next) & !(head_is_epam(other(j)) & head_sequence(other(j)) = next);
end;

-- CANONICAL FORM

function shifted(s: sequence_t; k: sequence_t): sequence_t;
begin
  return (s - k + SEQUENCES) % SEQUENCES;
end;

-- Only differences of sequence numbers matter, so the OLT's is kept at 0.
procedure rotate_sequences();
var k: sequence_t;
begin
  k := olt_sequence;
  olt_sequence := 0;
  for i: wire_index_t do
    if i < wire_count & wire[i].kind = Q_EPAM then
      wire[i].sequence := shifted(wire[i].sequence, k);
    endif;
  endfor;
  for c: channel_t do
    if parser[c].locked then
      parser[c].sequence := shifted(parser[c].sequence, k);
    endif;
    for i: deskew_index_t do
      if i < deskew[c].count then
        deskew[c].entries[i].parity := (deskew[c].entries[i].parity + k) % 2;
        if deskew[c].entries[i].kind = EPAM then
          deskew[c].entries[i].sequence := shifted(deskew[c].entries[i].sequence, k);
        endif;
      endif;
    endfor;
  endfor;
  if !none_joined() then
    merger_sequence := shifted(merger_sequence, k);
  endif;
end;

procedure tidy();
begin
  if olt_sequence != 0 then
    rotate_sequences();
  endif;
  for c: channel_t do
    for i: deskew_index_t do
      if i >= deskew[c].count then
        undefine deskew[c].entries[i];
      endif;
    endfor;
    if !parser[c].locked then
      undefine parser[c].sequence;
      undefine parser[c].position;
      undefine parser[c].remaining;
      undefine parser[c].loss;
    endif;
    if isundefined(parser[c].remaining) | parser[c].remaining = 0 then
      undefine parser[c].llid;
    endif;
    if olt_remaining[c] = 0 then
      undefine olt_llid[c];
    endif;
  endfor;
  for i: wire_index_t do
    if i >= wire_count then
      undefine wire[i];
    endif;
  endfor;
  for x: llid_t do
    if !context[x].in_frame then
      undefine context[x].poisoned;
      undefine context[x].first;
    endif;
  endfor;
  if none_joined() then
    undefine merger_sequence;
  endif;
  if !hold_active() then
    hold := 0;
  endif;
end;

-- MERGER

procedure poison_open_frames();
begin
  for x: llid_t do
    if context[x].in_frame then
      context[x].poisoned := true;
    endif;
  endfor;
end;

procedure leave(c: channel_t);
begin
  deskew[c].count := 0;
  joined[c] := false;
  poison_open_frames();
end;

procedure end_frame(x: llid_t; last: piece_t; by_start: boolean);
begin
  if !context[x].poisoned then
    assert !by_start "frame delivered short, ended by the next /S/";
    assert context[x].first % 2 = 0 & last = context[x].first + 1 "frame delivered with missing quanta";
    assert last_delivered[x] < context[x].first / 2 "frames of one LLID delivered out of order";
    last_delivered[x] := context[x].first / 2;
    delivered[x] := delivered[x] + 1;
  endif;
  context[x].in_frame := false;
end;

procedure apply_payload(e: entry_t);
var x: llid_t;
begin
  x := e.llid;

  -- A flagged quantum poisons the frame it ends as well as the one it opens.
  if e.uncorr & context[x].in_frame then
    context[x].poisoned := true;
  endif;

  switch e.delimiter
  case DELIM_START:
    if context[x].in_frame then
      end_frame(x, e.piece, true);
    endif;
    context[x].in_frame := true;
    context[x].poisoned := loss_open() | e.uncorr;
    context[x].first := e.piece;
  case DELIM_TERMINATE:
    if context[x].in_frame then
      end_frame(x, e.piece, false);
    endif;
  case DELIM_NONE:
  endswitch;
end;

procedure apply_entry(c: channel_t; e: entry_t);
begin
  switch e.kind
  case EPAM:
    -- The second EPAM of a pair finds the merger already at its sequence.
    if e.sequence = (merger_sequence + 1) % SEQUENCES then
      merger_sequence := e.sequence;
    elsif e.sequence != merger_sequence then
      error "EPAM out of sequence at the merger";
    endif;
    channel_loss[c] := false;
  case LOSS_OPEN:
    channel_loss[c] := true;
    poison_open_frames();
  case LOSS_CLOSE:
    assert channel_loss[c] "loss close without an open loss";
    channel_loss[c] := false;
  case PAYLOAD:
    apply_payload(e);
  endswitch;
end;

procedure pop(c: channel_t);
begin
  for i: deskew_index_t do
    if i + 1 < deskew[c].count then
      deskew[c].entries[i] := deskew[c].entries[i + 1];
    endif;
  endfor;
  deskew[c].count := deskew[c].count - 1;
end;

-- PARSER

procedure write_entry(c: channel_t; e: entry_t);
begin
  -- In the design an overflow makes both channels leave.  Skew here stays
  -- inside the deskew budget, so an overflow is a sizing fault.
  assert deskew[c].count < DESKEW_DEPTH "deskew overflow with skew inside its bound";
  deskew[c].entries[deskew[c].count] := e;
  deskew[c].count := deskew[c].count + 1;
end;

procedure write_marker(c: channel_t; kind: entry_kind_t);
var e: entry_t;
begin
  undefine e;
  e.kind := kind;
  e.parity := parser[c].sequence % 2;
  e.position := parser[c].position;
  write_entry(c, e);
end;

procedure unlock(c: channel_t);
begin
  parser[c].locked := false;
  leave(c);
end;

procedure lock(c: channel_t; q: quantum_t);
var e: entry_t;
begin
  parser[c].locked := true;
  parser[c].sequence := q.sequence;
  parser[c].position := 0;
  parser[c].remaining := 0;
  parser[c].loss := false;
  undefine e;
  e.kind := EPAM;
  e.parity := q.sequence % 2;
  e.position := 0;
  e.sequence := q.sequence;
  write_entry(c, e);
end;

procedure handle(c: channel_t; q: quantum_t);
var e: entry_t;
begin
  if !parser[c].locked then
    if q.kind = Q_EPAM & !q.crc_bad & !q.uncorr then
      lock(c, q);
    endif;
    return;
  endif;

  -- inside an envelope
  if parser[c].remaining > 0 then
    assert q.kind = Q_PAYLOAD & q.llid = parser[c].llid "parser expected payload of its envelope";
    parser[c].position := parser[c].position + 1;
    undefine e;
    e.kind := PAYLOAD;
    e.parity := parser[c].sequence % 2;
    e.position := parser[c].position;
    e.llid := q.llid;
    e.piece := q.piece;
    e.delimiter := q.delimiter;
    e.uncorr := q.uncorr;
    parser[c].remaining := parser[c].remaining - 1;
    write_entry(c, e);
    return;
  endif;

  -- EPAM
  if q.kind = Q_EPAM then
    if q.crc_bad | q.uncorr | q.sequence != (parser[c].sequence + 1) % SEQUENCES then
      unlock(c);
    else
      lock(c, q);
    endif;
    return;
  endif;

  -- missing EPAM
  if parser[c].position + 1 = MISSING_LIMIT then
    unlock(c);
    return;
  endif;
  parser[c].position := parser[c].position + 1;

  switch q.kind
  case Q_HEADER:
    if q.crc_bad | q.uncorr | q.position != parser[c].position then
      parser[c].loss := true;
      write_marker(c, LOSS_OPEN);
    else
      parser[c].remaining := q.length;
      parser[c].llid := q.llid;
      if parser[c].loss then
        parser[c].loss := false;
        write_marker(c, LOSS_CLOSE);
      endif;
    endif;
  case Q_IDLE, Q_PAYLOAD:
    -- Payload here belongs to an envelope whose header was lost.
    if q.uncorr then
      parser[c].loss := true;
      write_marker(c, LOSS_OPEN);
    endif;
  else
    error "parser got an unexpected quantum";
  endswitch;
end;

-- MERGER RULES

function may_go(c: channel_t): boolean;
begin
  if !joined[c] | deskew[c].count = 0 then
    return false;
  endif;
  if joined[other(c)] then
    if deskew[other(c)].count > 0 then
      if c = 0 then
        return head_key(0) <= head_key(1);
      else
        return head_key(1) < head_key(0);
      endif;
    endif;
    return progress_key(other(c)) >= head_key(c);
  endif;
  if head_is_epam(c) & head_sequence(c) = (merger_sequence + 1) % SEQUENCES then
    return hold = HOLD_LIMIT;
  endif;
  return true;
end;

function may_discard(c: channel_t): boolean;
begin
  if joined[c] | deskew[c].count = 0 then
    return false;
  endif;
  if !head_is_epam(c) then
    return true;
  endif;
  if joined[other(c)] then
    return after(head_sequence(c), merger_sequence) = 0
         | after(head_sequence(c), merger_sequence) = SEQUENCES - 1;
  endif;

  -- start: the older of two EPAM heads goes, channel 0's when they are half
  -- the sequence range apart
  if head_is_epam(other(c)) then
    return after(head_sequence(other(c)), head_sequence(c)) = 1
         | (c = 0 & after(head_sequence(other(c)), head_sequence(c)) = SEQUENCES / 2);
  endif;
  return false;
end;

function may_rejoin(c: channel_t): boolean;
begin
  return !joined[c] & joined[other(c)] & head_is_epam(c) & head_is_epam(other(c))
       & head_sequence(c) = (merger_sequence + 1) % SEQUENCES
       & head_sequence(other(c)) = head_sequence(c);
end;

function may_join_alone(c: channel_t): boolean;
begin
  return none_joined() & head_is_epam(c) & !head_is_epam(other(c)) & hold = HOLD_LIMIT;
end;

function may_join_both(): boolean;
begin
  return none_joined() & head_is_epam(0) & head_is_epam(1) & head_sequence(0) = head_sequence(1);
end;

function merger_busy(): boolean;
begin
  return may_join_both()
       | exists c: channel_t do
           may_go(c) | may_discard(c) | may_rejoin(c) | may_join_alone(c)
         endexists;
end;

ruleset c: channel_t do
  rule "joined head goes"
    may_go(c)
  ==>
  var e: entry_t;
  begin
    assert parser[c].locked "joined channel with an unlocked parser";
    e := deskew[c].entries[0];
    pop(c);
    apply_entry(c, e);
    stall := 0;
    tidy();
  end;

  rule "unjoined head discarded"
    may_discard(c)
  ==>
  begin
    pop(c);
    stall := 0;
    tidy();
  end;

  rule "channel rejoins at the joined channel's EPAM"
    may_rejoin(c)
  ==>
  var e: entry_t;
  begin
    e := deskew[other(c)].entries[0];
    pop(c);
    pop(other(c));
    joined[c] := true;
    apply_entry(other(c), e);
    channel_loss[c] := false;
    stall := 0;
    tidy();
  end;

  rule "start: channel joins alone"
    may_join_alone(c)
  ==>
  begin
    merger_sequence := head_sequence(c);
    pop(c);
    joined[c] := true;
    channel_loss[c] := false;
    stall := 0;
    tidy();
  end;
endruleset;

rule "start: both channels join"
  may_join_both()
==>
begin
  merger_sequence := head_sequence(0);
  pop(0);
  pop(1);
  joined[0] := true;
  joined[1] := true;
  channel_loss[0] := false;
  channel_loss[1] := false;
  stall := 0;
  tidy();
end;

-- OLT

-- The OLT's choice on a channel outside an envelope: 0 sends an idle, 1 + x
-- opens an envelope of LLID x.
function can_send(c: channel_t; send: send_t; fault: fault_t; faulty: boolean): boolean;
var x: llid_t;
    reserved: piece_count_t;
begin
  if olt_position = 0 then
    return send = 0 & (!faulty | fault = BAD_EPAM | fault = HIDDEN_EPAM);
  endif;
  if olt_remaining[c] > 0 then
    return send = 0 & (!faulty | fault = FLAGGED_START | fault = FLAGGED_TERMINATE | fault = FLAGGED_PLAIN);
  endif;
  if send = 0 then
    return !faulty | fault = FLAGGED_IDLE;
  endif;
  if faulty & fault != BAD_HEADER then
    return false;
  endif;
  x := send - 1;
  reserved := next_piece[x];
  for d: channel_t do
    if olt_remaining[d] > 0 & olt_llid[d] = x then
      reserved := reserved + olt_remaining[d];
    endif;
  endfor;
  return olt_position + ENVELOPE_LENGTH < EPOCH_LENGTH & reserved + ENVELOPE_LENGTH <= PIECES;
end;

-- Two new envelopes of one LLID in the same step share its remaining quanta.
function both_fit(send0: send_t; send1: send_t): boolean;
begin
  if send0 = 0 | send0 != send1 | olt_position = 0 then
    return true;
  endif;
  return next_piece[send0 - 1] + 2 * ENVELOPE_LENGTH <= PIECES;
end;

procedure make_quantum(c: channel_t; send: send_t; fault: fault_t; var q: quantum_t);
begin
  undefine q;
  q.uncorr := false;
  q.crc_bad := false;
  if olt_position = 0 then
    q.kind := Q_EPAM;
    q.sequence := olt_sequence;
    if fault = BAD_EPAM then
      q.crc_bad := true;
    elsif fault = HIDDEN_EPAM then
      undefine q.sequence;
      q.kind := Q_IDLE;
      q.uncorr := true;
    endif;
  elsif olt_remaining[c] > 0 then
    q.kind := Q_PAYLOAD;
    q.llid := olt_llid[c];
    q.piece := next_piece[q.llid];
    next_piece[q.llid] := next_piece[q.llid] + 1;
    olt_remaining[c] := olt_remaining[c] - 1;
    if q.piece % 2 = 0 then
      q.delimiter := DELIM_START;
    else
      q.delimiter := DELIM_TERMINATE;
    endif;

    -- A flagged quantum can show any delimiter to the merger.
    switch fault
    case FLAGGED_START:
      q.uncorr := true;
      q.delimiter := DELIM_START;
    case FLAGGED_TERMINATE:
      q.uncorr := true;
      q.delimiter := DELIM_TERMINATE;
    case FLAGGED_PLAIN:
      q.uncorr := true;
      q.delimiter := DELIM_NONE;
    else
    endswitch;
  elsif send = 0 then
    q.kind := Q_IDLE;
    q.uncorr := fault = FLAGGED_IDLE;
  else
    q.kind := Q_HEADER;
    q.position := olt_position;
    q.length := ENVELOPE_LENGTH;
    q.llid := send - 1;
    q.crc_bad := fault = BAD_HEADER;
    olt_remaining[c] := ENVELOPE_LENGTH;
    olt_llid[c] := send - 1;
  endif;
end;

-- Quanta arrive only when the merger has nothing to do.  The merger takes an
-- entry per cycle against 0.56 from both channels at line rate.
ruleset send0: send_t; send1: send_t; fault: fault_t; faulty: channel_t do
  rule "OLT sends one quantum on each channel"
    wire_count < WIRE_DEPTH
    & (fault = NO_FAULT -> faulty = 0)
    & (fault != NO_FAULT -> faults_left > 0)
    & can_send(0, send0, fault, fault != NO_FAULT & faulty = 0)
    & can_send(1, send1, fault, fault != NO_FAULT & faulty = 1)
    & both_fit(send0, send1)
    & !merger_busy()
  ==>
  var q0: quantum_t;
      q1: quantum_t;
      f0: fault_t;
      f1: fault_t;
  begin
    f0 := NO_FAULT;
    f1 := NO_FAULT;
    if fault != NO_FAULT then
      faults_left := faults_left - 1;
      if faulty = 0 then f0 := fault; else f1 := fault; endif;
    endif;

    make_quantum(0, send0, f0, q0);
    make_quantum(1, send1, f1, q1);
    if olt_position = EPOCH_LENGTH - 1 then
      olt_position := 0;
      olt_sequence := (olt_sequence + 1) % SEQUENCES;
    else
      olt_position := olt_position + 1;
    endif;

    if leading = 0 then
      handle(0, q0);
      wire[wire_count] := q1;
    else
      handle(1, q1);
      wire[wire_count] := q0;
    endif;
    wire_count := wire_count + 1;

    if hold_active() & hold < HOLD_LIMIT then
      hold := hold + 1;
    endif;
    if fault != NO_FAULT | !loss_open() then
      loss_age := 0;
    else
      assert loss_age < LOSS_LIMIT "loss still open long after the last fault";
      loss_age := loss_age + 1;
    endif;
    if deskew[0].count + deskew[1].count > 0 then
      assert stall < STALL_LIMIT "merger stalled with entries waiting";
      stall := stall + 1;
    else
      stall := 0;
    endif;
    tidy();
  end;
endruleset;

rule "lagging channel takes its next quantum"
  !merger_busy() & wire_count > 0
==>
var q: quantum_t;
begin
  q := wire[0];
  for i: wire_index_t do
    if i + 1 < wire_count then
      wire[i] := wire[i + 1];
    endif;
  endfor;
  wire_count := wire_count - 1;
  handle(other(leading), q);
  tidy();
end;

ruleset c: channel_t do
  rule "channel reset"
    !merger_busy() & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    loss_age := 0;
    unlock(c);
    tidy();
  end;
endruleset;

-- START

ruleset first_leading: channel_t do
  startstate "reset"
  begin
    olt_position := 0;
    olt_sequence := 0;
    for c: channel_t do
      olt_remaining[c] := 0;
      parser[c].locked := false;
      deskew[c].count := 0;
      joined[c] := false;
      channel_loss[c] := false;
    endfor;
    for x: llid_t do
      next_piece[x] := 0;
      context[x].in_frame := false;
      last_delivered[x] := -1;
      delivered[x] := 0;
    endfor;
    faults_left := FAULTS;
    leading := first_leading;
    wire_count := 0;
    hold := 0;
    stall := 0;
    loss_age := 0;
    tidy();
  end;
endruleset;

-- PROPERTIES

invariant "joined channel has a locked parser"
  forall c: channel_t do joined[c] -> parser[c].locked endforall;

invariant "without faults every frame is delivered"
  (faults_left = FAULTS & wire_count = 0 & deskew[0].count = 0 & deskew[1].count = 0)
  -> forall x: llid_t do
       (next_piece[x] = PIECES & !context[x].in_frame) -> delivered[x] = FRAMES
     endforall;

cover "frame delivered"
  last_delivered[0] >= 0;

cover "channel left and rejoined"
  faults_left = 0 & joined[0] & joined[1];
