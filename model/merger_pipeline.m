-- CONSTANTS

const
  CONTEXTS: 2;
  BLOCKS: 3;
  DESCRIPTORS: 1;
  STARVE_LIMIT: CONTEXTS + 2;   -- idle cycles in a row that a poisoned context may keep its blocks

-- TYPES

type
  context_index_t: 0..CONTEXTS - 1;
  block_t: 0..BLOCKS - 1;
  channel_t: 0..1;
  descriptor_index_t: 0..DESCRIPTORS - 1;
  descriptor_count_t: 0..DESCRIPTORS;
  input_t: enum { IN_NONE, IN_PAYLOAD, IN_LOSS_OPEN, IN_LOSS_CLOSE };

  delimiter_t: enum { DELIM_START, DELIM_TERMINATE, DELIM_NONE };
  op_kind_t: enum { OP_PAYLOAD, OP_LOSS_OPEN, OP_LOSS_CLOSE, OP_APPLY };

  context_t: record
    in_frame: boolean;
    discarding: boolean;      -- poison applied, bytes dropped until /T/
    has_block: boolean;
    first_block: block_t;
    write_block: block_t;
    starved: boolean;         -- checker: dropped for no block or a full queue
  end;

  op_t: record
    kind: op_kind_t;
    index: context_index_t;   -- payload and poison apply
    channel: channel_t;       -- markers
    delimiter: delimiter_t;
    uncorr: boolean;
    allocate: boolean;        -- quantum writes the first word of a new block
    in_frame_after: boolean;  -- checker: reference state after this op
    good_after: boolean;
    good_frame: boolean;      -- checker: reference outcome of a frame ended by /T/
  end;

  chain_t: record
    first: block_t;
    last: block_t;
  end;

-- STATE

var
  context: array [context_index_t] of context_t;
  poisoned: array [context_index_t] of boolean;
  loss: array [channel_t] of boolean;

  -- pipeline registers
  read_valid: boolean;
  read_op: op_t;
  pack_valid: boolean;
  pack_op: op_t;
  pack_context: context_t;

  -- blocks
  free: array [block_t] of boolean;
  link: array [block_t] of block_t;
  reclaim_busy: boolean;        -- reclaim list, walked from head to tail
  reclaim_head: block_t;
  reclaim_tail: block_t;

  -- pack stage requests for the end of the cycle
  append_valid: boolean;
  append: chain_t;
  link_writes: 0..2;
  descriptor: array [descriptor_index_t] of chain_t;
  descriptor_count: descriptor_count_t;
  output_busy: boolean;
  output_chain: chain_t;

  -- reference merger, one entry at a time
  reference_in_frame: array [context_index_t] of boolean;
  reference_poisoned: array [context_index_t] of boolean;
  reference_loss: array [channel_t] of boolean;
  starve: array [context_index_t] of 0..STARVE_LIMIT;

-- FUNCTIONS

function loss_open(): boolean;
begin
  return loss[0] | loss[1];
end;

function live(v: context_t): boolean;
begin
  return v.in_frame & !v.discarding;
end;

function free_count(): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if free[b] then n := n + 1; endif;
  endfor;
  return n;
end;

procedure write_link(b: block_t; next: block_t);
begin
  link[b] := next;
  link_writes := link_writes + 1;
  assert link_writes <= 1 "two link table writes in one cycle";
end;

procedure push_reclaim(first: block_t; last: block_t);
begin
  append_valid := true;
  append.first := first;
  append.last := last;
end;

procedure poison_frame(var v: context_t);
begin
  if live(v) then
    if v.has_block then
      push_reclaim(v.first_block, v.write_block);
      v.has_block := false;
      undefine v.first_block;
      undefine v.write_block;
    endif;
    v.discarding := true;
  endif;
end;

procedure starve_frame(var v: context_t);
begin
  poison_frame(v);
  v.starved := true;
end;

procedure allocate_block(var v: context_t);
var found: boolean;
    b: block_t;
begin
  found := false;
  for i: block_t do
    if !found & free[i] then
      found := true;
      b := i;
    endif;
  endfor;
  if !found then
    starve_frame(v);
    return;
  endif;
  free[b] := false;
  if v.has_block then
    write_link(v.write_block, b);
  else
    v.first_block := b;
    v.has_block := true;
  endif;
  v.write_block := b;
end;

procedure push_descriptor(var v: context_t; var delivered: boolean);
begin
  if descriptor_count = DESCRIPTORS then
    starve_frame(v);
    delivered := false;
  else
    descriptor[descriptor_count].first := v.first_block;
    descriptor[descriptor_count].last := v.write_block;
    descriptor_count := descriptor_count + 1;
    v.has_block := false;
    undefine v.first_block;
    undefine v.write_block;
    delivered := true;
  endif;
end;

procedure close_frame(var v: context_t);
begin
  v.in_frame := false;
  v.has_block := false;
  undefine v.discarding;
  undefine v.starved;
  undefine v.first_block;
  undefine v.write_block;
end;

-- PACK STAGE

-- Returns the context as written back, which the read stage forwards.
procedure pack(op: op_t; v_in: context_t; var v: context_t);
var delivered: boolean;
begin
  v := v_in;

  switch op.kind
  case OP_LOSS_OPEN:
    loss[op.channel] := true;
    for c: context_index_t do
      poisoned[c] := true;
    endfor;
    return;
  case OP_LOSS_CLOSE:
    loss[op.channel] := false;
    return;
  else
  endswitch;

  -- the context must hold every earlier update
  assert v = context[op.index] "context read missed an earlier update";

  -- pending broadcast poison
  if poisoned[op.index] then
    poisoned[op.index] := false;
    poison_frame(v);
  endif;

  if op.kind = OP_PAYLOAD then
    if op.uncorr then
      poison_frame(v);
    endif;

    switch op.delimiter
    case DELIM_START:
      if live(v) & v.has_block then
        push_descriptor(v, delivered);
      endif;
      v.in_frame := true;
      v.has_block := false;
      v.discarding := loss_open() | op.uncorr;
      v.starved := false;
      undefine v.first_block;
      undefine v.write_block;
    case DELIM_NONE:
      if live(v) & op.allocate then
        allocate_block(v);
      endif;
    case DELIM_TERMINATE:
      if v.in_frame then
        delivered := false;

        -- A /T/ that finds the descriptor queue full allocates nothing, so the
        -- cycle has at most one link write.
        if live(v) & descriptor_count = DESCRIPTORS then
          starve_frame(v);
        endif;
        if live(v) & (op.allocate | !v.has_block) then
          allocate_block(v);
        endif;
        if live(v) then
          push_descriptor(v, delivered);
        endif;
        assert delivered -> op.good_frame "poisoned frame delivered";
        assert (op.good_frame & !delivered) -> v.starved "good frame dropped";
        close_frame(v);
      endif;
    endswitch;
  endif;

  assert v.in_frame = op.in_frame_after "frame state differs from the reference";
  assert live(v) -> op.good_after "frame survives a poison";
  assert (op.good_after & !live(v)) -> v.starved "frame dropped without cause";

  context[op.index] := v;
end;

-- REFERENCE

procedure reference(var op: op_t);
var c: context_index_t;
begin
  switch op.kind
  case OP_LOSS_OPEN:
    reference_loss[op.channel] := true;
    for x: context_index_t do
      if reference_in_frame[x] then
        reference_poisoned[x] := true;
      endif;
    endfor;
    return;
  case OP_LOSS_CLOSE:
    reference_loss[op.channel] := false;
    return;
  case OP_PAYLOAD:
    c := op.index;
    if op.uncorr & reference_in_frame[c] then
      reference_poisoned[c] := true;
    endif;
    switch op.delimiter
    case DELIM_START:
      reference_in_frame[c] := true;
      reference_poisoned[c] := reference_loss[0] | reference_loss[1] | op.uncorr;
    case DELIM_TERMINATE:
      if reference_in_frame[c] then
        op.good_frame := !reference_poisoned[c];
        reference_in_frame[c] := false;
        undefine reference_poisoned[c];
      endif;
    case DELIM_NONE:
    endswitch;
  else
    c := op.index;
  endswitch;
  op.in_frame_after := reference_in_frame[c];
  op.good_after := reference_in_frame[c] & !reference_poisoned[c];
end;

-- OWNERSHIP

-- Every block is free, in one live frame's chain, in one reclaim entry, in the
-- descriptor queue or on the output, exactly once.
function owners_ok(): boolean;
var count: array [block_t] of 0..BLOCKS + 4;
    b: block_t;
    done: boolean;
begin
  for i: block_t do
    if free[i] then count[i] := 1; else count[i] := 0; endif;
  endfor;

  for c: context_index_t do
    if context[c].has_block then
      if !live(context[c]) then return false; endif;
      b := context[c].first_block;
      done := false;
      for step: block_t do
        if !done then
          count[b] := count[b] + 1;
          if b = context[c].write_block then
            done := true;
          elsif isundefined(link[b]) then
            return false;
          else
            b := link[b];
          endif;
        endif;
      endfor;
      if !done then return false; endif;
    endif;
  endfor;

  if reclaim_busy then
    b := reclaim_head;
    done := false;
    for step: block_t do
      if !done then
        count[b] := count[b] + 1;
        if b = reclaim_tail then
          done := true;
        elsif isundefined(link[b]) then
          return false;
        else
          b := link[b];
        endif;
      endif;
    endfor;
    if !done then return false; endif;
  endif;

  for d: descriptor_index_t do
    if d < descriptor_count then
      b := descriptor[d].first;
      done := false;
      for step: block_t do
        if !done then
          count[b] := count[b] + 1;
          if b = descriptor[d].last then
            done := true;
          elsif isundefined(link[b]) then
            return false;
          else
            b := link[b];
          endif;
        endif;
      endfor;
      if !done then return false; endif;
    endif;
  endfor;

  if output_busy then
    b := output_chain.first;
    done := false;
    for step: block_t do
      if !done then
        count[b] := count[b] + 1;
        if b = output_chain.last then
          done := true;
        elsif isundefined(link[b]) then
          return false;
        else
          b := link[b];
        endif;
      endif;
    endfor;
    if !done then return false; endif;
  endif;

  for i: block_t do
    if count[i] != 1 then return false; endif;
  endfor;
  return true;
end;

-- CANONICAL FORM

procedure tidy();
begin
  if !read_valid then undefine read_op; endif;
  if !pack_valid then
    undefine pack_op;
    undefine pack_context;
  endif;
  if !reclaim_busy then
    undefine reclaim_head;
    undefine reclaim_tail;
  endif;
  append_valid := false;
  undefine append;
  link_writes := 0;
  for d: descriptor_index_t do
    if d >= descriptor_count then undefine descriptor[d]; endif;
  endfor;
  if !output_busy then undefine output_chain; endif;
  for b: block_t do
    if free[b] then undefine link[b]; endif;
  endfor;
end;

-- ONE CORE CYCLE

-- An apply clears the poisoned bit only in the pack stage, so without this
-- check the idle pick would issue the same context again on the next two
-- idle cycles.
function apply_in_flight(c: context_index_t): boolean;
begin
  return (read_valid & read_op.kind = OP_APPLY & read_op.index = c)
       | (pack_valid & pack_op.kind = OP_APPLY & pack_op.index = c);
end;

ruleset input: input_t; index: context_index_t; channel: channel_t; delimiter: delimiter_t;
        uncorr: boolean; allocate: boolean do
  rule "core cycle"
    (input != IN_PAYLOAD -> index = 0 & delimiter = DELIM_NONE & !uncorr & !allocate)
    & (input = IN_NONE | input = IN_PAYLOAD -> channel = 0)
    & (delimiter = DELIM_START -> !allocate)
    & (uncorr -> delimiter = DELIM_NONE)
    & (input = IN_LOSS_CLOSE -> reference_loss[channel])
  ==>
  var file: array [context_index_t] of context_t;
      vector: array [context_index_t] of boolean;
      written: context_t;
      op: op_t;
      applying: array [context_index_t] of boolean;
      links: array [block_t] of block_t;
      walk_busy: boolean;
      walk_head: block_t;
      walk_tail: block_t;
      walker_done: boolean;
      found: boolean;
      b: block_t;
  begin
    file := context;
    vector := poisoned;
    links := link;
    walk_busy := reclaim_busy;
    if walk_busy then
      walk_head := reclaim_head;
      walk_tail := reclaim_tail;
    endif;
    for c: context_index_t do
      applying[c] := apply_in_flight(c);
    endfor;

    -- pack and write back
    if pack_valid then
      pack(pack_op, pack_context, written);
    endif;

    -- context read, forwarding the pack stage's write
    if read_valid then
      if read_op.kind = OP_PAYLOAD | read_op.kind = OP_APPLY then
        pack_context := file[read_op.index];
        if pack_valid & (pack_op.kind = OP_PAYLOAD | pack_op.kind = OP_APPLY)
           & pack_op.index = read_op.index then
          pack_context := written;
        endif;
      else
        undefine pack_context;
      endif;
      pack_op := read_op;
    endif;
    pack_valid := read_valid;

    -- pick
    undefine op;
    read_valid := true;
    switch input
    case IN_PAYLOAD:
      op.kind := OP_PAYLOAD;
      op.index := index;
      op.delimiter := delimiter;
      op.uncorr := uncorr;
      op.allocate := allocate;
    case IN_LOSS_OPEN:
      op.kind := OP_LOSS_OPEN;
      op.channel := channel;
    case IN_LOSS_CLOSE:
      op.kind := OP_LOSS_CLOSE;
      op.channel := channel;
    case IN_NONE:
      -- idle cycle: apply a pending poison to the lowest context holding blocks
      -- that has no apply in flight
      found := false;
      for c: context_index_t do
        if !found & vector[c] & file[c].has_block & !applying[c] then
          found := true;
          op.kind := OP_APPLY;
          op.index := c;
        endif;
      endfor;
      read_valid := found;
    endswitch;
    if read_valid then
      reference(op);
      read_op := op;
    endif;

    -- reclaim walker, one block a cycle, in parallel with an append
    walker_done := true;
    if walk_busy then
      b := walk_head;
      assert !free[b] "block freed twice";
      free[b] := true;
      walker_done := b = walk_tail;
      if !walker_done then
        reclaim_head := links[b];
      endif;
    endif;
    if append_valid then
      -- An append to a list that the walker empties in this cycle starts a
      -- new list; the freed tail's link is not written.
      if walker_done then
        reclaim_head := append.first;
      else
        write_link(walk_tail, append.first);
      endif;
      reclaim_tail := append.last;
      reclaim_busy := true;
    elsif walker_done then
      reclaim_busy := false;
    endif;

    -- output engine, one block a cycle
    if output_busy then
      b := output_chain.first;
      assert !free[b] "block freed twice";
      free[b] := true;
      if b = output_chain.last then
        output_busy := false;
      else
        output_chain.first := links[b];
      endif;
    endif;
    if !output_busy & descriptor_count > 0 then
      output_busy := true;
      output_chain := descriptor[0];
      for d: descriptor_index_t do
        if d + 1 < descriptor_count then descriptor[d] := descriptor[d + 1]; endif;
      endfor;
      descriptor_count := descriptor_count - 1;
    endif;

    -- poisoned contexts must not keep blocks across idle cycles
    for c: context_index_t do
      if poisoned[c] & context[c].has_block then
        if input = IN_NONE then
          assert starve[c] < STARVE_LIMIT "poisoned context keeps its blocks";
          starve[c] := starve[c] + 1;
        else
          starve[c] := 0;
        endif;
      else
        starve[c] := 0;
      endif;
    endfor;

    tidy();
  end;
endruleset;

-- START

startstate "reset"
begin
  for c: context_index_t do
    context[c].in_frame := false;
    context[c].has_block := false;
    poisoned[c] := false;
    reference_in_frame[c] := false;
    starve[c] := 0;
  endfor;
  for ch: channel_t do
    loss[ch] := false;
    reference_loss[ch] := false;
  endfor;
  for b: block_t do
    free[b] := true;
  endfor;
  read_valid := false;
  pack_valid := false;
  reclaim_busy := false;
  append_valid := false;
  link_writes := 0;
  descriptor_count := 0;
  output_busy := false;
  tidy();
end;

-- PROPERTIES

invariant "every block has exactly one owner"
  owners_ok();

cover "frame delivered"
  output_busy;

cover "chain reclaimed"
  reclaim_busy;

cover "block pool empty"
  free_count() = 0;
