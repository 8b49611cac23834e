-- Spill and refill messages
--
-- Pushes and pops are reduced to the events that move blocks: overflow
-- (spill or drop), a pop into spilled blocks, and the commit. There is one
-- slice, so the arbitration among slices is not exercised. Cut down to run
-- in under five minutes: a credit returns in the step that frees its entry,
-- the spill buffer holds a row at once (its reservation is in the pipeline
-- model), the L1 updates memory when it answers a write, and one burst at a
-- time awaits its response. The restart flag, the first bit, slice reset,
-- power-down and the APB side of the commit are not modelled.

const
  SLICES: 1;
  SLOTS: 2;
  MAX_BLOCKS: 1;
  SPILL_BUF: 2;
  SPILL_RX: 2;
  FILL_REQ_RX: 2;
  FILL_RSP_RX: 2;
  QUEUE_DEPTH: 2;
  WRITE_DEPTH: 1;
  TAGS: 2;
  CORRUPT: 2;

type
  slice_t: 0..SLICES-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..MAX_BLOCKS-1;
  blocks_t: 1..MAX_BLOCKS;
  spilled_t: 0..MAX_BLOCKS;
  address_t: 0..SLOTS*MAX_BLOCKS-1;
  data_t: 0..1;
  word_t: 0..CORRUPT;
  tag_t: 0..TAGS-1;
  beat_t: 0..1;

  block_msg_t: record
    slot: slot_t;
    block: block_t;
    data: data_t;
  end;

  fill_req_t: record
    slot: slot_t;
    block: block_t;
  end;

  fill_rsp_t: record
    slot: slot_t;
    data: word_t;
    failed: boolean;
  end;

  slot_state_t: record
    spilled: spilled_t;
    parked: boolean;
    requested: boolean;
    version: array[block_t] of data_t;
  end;

  slice_state_t: record
    slot: array[slot_t] of slot_state_t;
    buffer: array[0..SPILL_BUF-1] of block_msg_t;
    buffered: 0..SPILL_BUF;
    spill_credits: 0..SPILL_RX;
    fill_req_credits: 0..FILL_REQ_RX;
    fill_rsp: array[0..FILL_RSP_RX-1] of fill_rsp_t;
    fill_rsp_count: 0..FILL_RSP_RX;
  end;

  engine_block_t: record
    slice: slice_t;
    slot: slot_t;
    block: block_t;
    data: data_t;
  end;

  write_t: record
    slice: slice_t;
    slot: slot_t;
    block: block_t;
    beats: 1..2;
    data: array[beat_t] of data_t;
  end;

  tag_state_t: enum { TAG_FREE, TAG_ISSUED, TAG_RETURNED };

  tag_entry_t: record
    state: tag_state_t;
    slice: slice_t;
    slot: slot_t;
    block: block_t;
    failed: boolean;
    data: word_t;
  end;

  input_t: record
    spill: array[0..SPILL_RX-1] of block_msg_t;
    spill_count: 0..SPILL_RX;
    fill_req: array[0..FILL_REQ_RX-1] of fill_req_t;
    fill_req_count: 0..FILL_REQ_RX;
    fill_rsp_credits: 0..FILL_RSP_RX;
  end;

var
  slices: array[slice_t] of slice_state_t;
  inputs: array[slice_t] of input_t;
  arbiter_valid: boolean;
  arbiter: engine_block_t;
  queue: array[0..QUEUE_DEPTH-1] of engine_block_t;
  queue_count: 0..QUEUE_DEPTH;
  writes: array[0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  tags: array[tag_t] of tag_entry_t;
  ray_error: array[slice_t] of array[slot_t] of boolean;
  memory: array[slice_t] of array[address_t] of word_t;
  blocks: blocks_t;
  draining: boolean;

function address(slot: slot_t; block: block_t): address_t;
begin
  return slot * blocks + block;
end;

function write_matches(w: write_t; s: slice_t; n: slot_t; b: block_t): boolean;
begin
  return w.slice = s & w.slot = n & (w.block = b | (w.beats = 2 & w.block + 1 = b));
end;

-- Read after write: any write of the block still in an engine stage
function write_pending(s: slice_t; n: slot_t; b: block_t): boolean;
begin
  for i: 0..SPILL_RX-1 do
    if i < inputs[s].spill_count then
      if inputs[s].spill[i].slot = n & inputs[s].spill[i].block = b then
        return true;
      end;
    end;
  end;
  if arbiter_valid & arbiter.slice = s & arbiter.slot = n & arbiter.block = b then
    return true;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].slice = s & queue[i].slot = n & queue[i].block = b then
        return true;
      end;
    end;
  end;
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      if write_matches(writes[i], s, n, b) then
        return true;
      end;
    end;
  end;
  return false;
end;

function buffer_holds(s: slice_t; n: slot_t): boolean;
begin
  for i: 0..SPILL_BUF-1 do
    if i < slices[s].buffered then
      if slices[s].buffer[i].slot = n then
        return true;
      end;
    end;
  end;
  return false;
end;

function refills_in_flight(s: slice_t; n: slot_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for i: 0..FILL_REQ_RX-1 do
    if i < inputs[s].fill_req_count then
      if inputs[s].fill_req[i].slot = n then
        count := count + 1;
      end;
    end;
  end;
  for t: tag_t do
    if tags[t].state != TAG_FREE & tags[t].slice = s & tags[t].slot = n then
      count := count + 1;
    end;
  end;
  for i: 0..FILL_RSP_RX-1 do
    if i < slices[s].fill_rsp_count then
      if slices[s].fill_rsp[i].slot = n then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function drained(): boolean;
begin
  if arbiter_valid | queue_count > 0 | write_count > 0 then
    return false;
  end;
  for t: tag_t do
    if tags[t].state != TAG_FREE then
      return false;
    end;
  end;
  for s: slice_t do
    if slices[s].buffered > 0 | slices[s].fill_rsp_count > 0 then
      return false;
    end;
    if inputs[s].spill_count > 0 | inputs[s].fill_req_count > 0 then
      return false;
    end;
    for n: slot_t do
      if slices[s].slot[n].parked then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure discard_spilled(var slot: slot_state_t);
begin
  slot.spilled := 0;
end;

startstate
begin
  for s: slice_t do
    for n: slot_t do
      slices[s].slot[n].spilled := 0;
      slices[s].slot[n].parked := false;
      slices[s].slot[n].requested := false;
      for b: block_t do
        slices[s].slot[n].version[b] := 0;
      end;
      ray_error[s][n] := false;
    end;
    undefine slices[s].buffer;
    slices[s].buffered := 0;
    slices[s].spill_credits := SPILL_RX;
    slices[s].fill_req_credits := FILL_REQ_RX;
    undefine slices[s].fill_rsp;
    slices[s].fill_rsp_count := 0;

    undefine inputs[s].spill;
    inputs[s].spill_count := 0;
    undefine inputs[s].fill_req;
    inputs[s].fill_req_count := 0;
    inputs[s].fill_rsp_credits := FILL_RSP_RX;

    for a: address_t do
      memory[s][a] := CORRUPT;
    end;
  end;
  arbiter_valid := false;
  undefine arbiter;
  undefine queue;
  queue_count := 0;
  undefine writes;
  write_count := 0;
  for t: tag_t do
    undefine tags[t];
    tags[t].state := TAG_FREE;
  end;
  blocks := MAX_BLOCKS;
  draining := false;
end;

ruleset s: slice_t do

  -- Slice events from the traversal side

  ruleset n: slot_t do
    rule "overflow spills or drops the bottom row"
      !draining & !slices[s].slot[n].parked
    ==>
    begin
      alias slot: slices[s].slot[n]; slice: slices[s] do
        if slot.spilled < blocks & slice.buffered < SPILL_BUF then
          slice.buffer[slice.buffered].slot := n;
          slice.buffer[slice.buffered].block := slot.spilled;
          slot.version[slot.spilled] := 1 - slot.version[slot.spilled];
          slice.buffer[slice.buffered].data := slot.version[slot.spilled];
          slice.buffered := slice.buffered + 1;
          slot.spilled := slot.spilled + 1;
        else
          discard_spilled(slot);
        end;
      end;
    end;
  end;

  ruleset n: slot_t do
    rule "pop reaches spilled blocks and parks"
      !draining & !slices[s].slot[n].parked & slices[s].slot[n].spilled > 0
    ==>
    begin
      slices[s].slot[n].parked := true;
    end;

    -- Send refill request
    -- The request is held while the spill buffer holds a block of the slot,
    -- because the engine cannot see that write yet.
    rule "slice sends refill request"
      slices[s].slot[n].parked & !slices[s].slot[n].requested
        & slices[s].fill_req_credits > 0 & !buffer_holds(s, n)
    ==>
    begin
      alias input: inputs[s]; slot: slices[s].slot[n] do
        assert input.fill_req_count < FILL_REQ_RX "fill request receive overflow";
        input.fill_req[input.fill_req_count].slot := n;
        input.fill_req[input.fill_req_count].block := slot.spilled - 1;
        input.fill_req_count := input.fill_req_count + 1;
        slices[s].fill_req_credits := slices[s].fill_req_credits - 1;
        slot.requested := true;
      end;
    end;
  end;

  -- Slice spill buffer

  rule "slice sends spill block"
    slices[s].buffered > 0 & slices[s].spill_credits > 0
  ==>
  begin
    alias input: inputs[s]; slice: slices[s] do
      assert input.spill_count < SPILL_RX "spill receive overflow";
      input.spill[input.spill_count].slot := slice.buffer[0].slot;
      input.spill[input.spill_count].block := slice.buffer[0].block;
      input.spill[input.spill_count].data := slice.buffer[0].data;
      input.spill_count := input.spill_count + 1;
      slice.spill_credits := slice.spill_credits - 1;

      for i: 0..SPILL_BUF-1 do
        if i >= 1 & i < slice.buffered then
          slice.buffer[i - 1] := slice.buffer[i];
        end;
      end;
      slice.buffered := slice.buffered - 1;
      undefine slice.buffer[slice.buffered];
    end;
  end;

  -- Refill response at the slice

  rule "slice writes refill block"
    slices[s].fill_rsp_count > 0
  ==>
  var message: fill_rsp_t;
  begin
    alias slice: slices[s] do
      message := slice.fill_rsp[0];
      for i: 0..FILL_RSP_RX-1 do
        if i >= 1 & i < slice.fill_rsp_count then
          slice.fill_rsp[i - 1] := slice.fill_rsp[i];
        end;
      end;
      slice.fill_rsp_count := slice.fill_rsp_count - 1;
      undefine slice.fill_rsp[slice.fill_rsp_count];
      inputs[s].fill_rsp_credits := inputs[s].fill_rsp_credits + 1;

      alias slot: slice.slot[message.slot] do
        if !slot.parked | !slot.requested then
          error "refill response for a slot without a parked pop";
        end;
        slot.parked := false;
        slot.requested := false;
        if message.failed then
          discard_spilled(slot);
        else
          assert message.data = slot.version[slot.spilled - 1] "refill returned stale data";
          slot.spilled := slot.spilled - 1;
        end;
      end;
    end;
  end;

  -- Engine spill path

  rule "arbiter takes spill block"
    inputs[s].spill_count > 0 & !arbiter_valid
  ==>
  begin
    alias input: inputs[s] do
      arbiter_valid := true;
      arbiter.slice := s;
      arbiter.slot := input.spill[0].slot;
      arbiter.block := input.spill[0].block;
      arbiter.data := input.spill[0].data;
      for i: 0..SPILL_RX-1 do
        if i >= 1 & i < input.spill_count then
          input.spill[i - 1] := input.spill[i];
        end;
      end;
      input.spill_count := input.spill_count - 1;
      undefine input.spill[input.spill_count];
      slices[s].spill_credits := slices[s].spill_credits + 1;
    end;
  end;

  -- Engine refill path

  rule "refill unit issues read"
    inputs[s].fill_req_count > 0
      & (exists t: tag_t do tags[t].state = TAG_FREE endexists)
      & !write_pending(s, inputs[s].fill_req[0].slot, inputs[s].fill_req[0].block)
  ==>
  begin
    alias input: inputs[s] do
      for t: tag_t do
        if tags[t].state = TAG_FREE then
          tags[t].state := TAG_ISSUED;
          tags[t].slice := s;
          tags[t].slot := input.fill_req[0].slot;
          tags[t].block := input.fill_req[0].block;
          -- Take the ray's write error into the tag and clear it. The read
          -- waits for every write of its block, so that error is already set.
          tags[t].failed := ray_error[s][input.fill_req[0].slot];
          ray_error[s][input.fill_req[0].slot] := false;

          for i: 0..FILL_REQ_RX-1 do
            if i >= 1 & i < input.fill_req_count then
              input.fill_req[i - 1] := input.fill_req[i];
            end;
          end;
          input.fill_req_count := input.fill_req_count - 1;
          undefine input.fill_req[input.fill_req_count];
          slices[s].fill_req_credits := slices[s].fill_req_credits + 1;
          return;
        end;
      end;
    end;
  end;

end;

rule "arbiter stage enters write-combining queue"
  arbiter_valid & queue_count < QUEUE_DEPTH
==>
begin
  queue[queue_count] := arbiter;
  queue_count := queue_count + 1;
  arbiter_valid := false;
  undefine arbiter;
end;

-- AXI write
-- Only the head may combine with the entry behind it, so that two writes of
-- one address never pass each other in the queue.
ruleset combine: boolean do
  rule "queue issues write burst"
    queue_count > 0 & write_count < WRITE_DEPTH
      & (!combine | (queue_count > 1 & queue[1].slice = queue[0].slice
                     & queue[1].slot = queue[0].slot & queue[1].block = queue[0].block + 1))
  ==>
  var taken: 1..2;
  begin
    alias entry: writes[write_count] do
      entry.slice := queue[0].slice;
      entry.slot := queue[0].slot;
      entry.block := queue[0].block;
      entry.data[0] := queue[0].data;
      if combine then
        entry.beats := 2;
        entry.data[1] := queue[1].data;
        taken := 2;
      else
        entry.beats := 1;
        taken := 1;
      end;
    end;
    write_count := write_count + 1;

    for i: 0..QUEUE_DEPTH-1 do
      if i >= taken & i < queue_count then
        queue[i - taken] := queue[i];
      end;
    end;
    queue_count := queue_count - taken;
    for i: 0..QUEUE_DEPTH-1 do
      if i >= queue_count then
        undefine queue[i];
      end;
    end;
  end;
end;

-- L1 completes writes of one ID in order
-- Memory is updated at the response, which no read can observe earlier
-- because a read of the block waits for it.
ruleset fault: boolean do
  rule "L1 completes write"
    write_count > 0
  ==>
  begin
    alias entry: writes[0] do
      for beat: beat_t do
        if beat < entry.beats then
          if fault then
            memory[entry.slice][address(entry.slot, entry.block + beat)] := CORRUPT;
          else
            memory[entry.slice][address(entry.slot, entry.block + beat)] := entry.data[beat];
          end;
        end;
      end;
      if fault then
        ray_error[entry.slice][entry.slot] := true;
      end;
    end;
    for i: 0..WRITE_DEPTH-1 do
      if i >= 1 & i < write_count then
        writes[i - 1] := writes[i];
      end;
    end;
    write_count := write_count - 1;
    undefine writes[write_count];
  end;
end;

-- AXI read responses in any order
ruleset t: tag_t; fault: boolean do
  rule "L1 returns read data"
    tags[t].state = TAG_ISSUED
  ==>
  begin
    alias tag: tags[t] do
      tag.data := memory[tag.slice][address(tag.slot, tag.block)];
      tag.failed := tag.failed | fault;
      tag.state := TAG_RETURNED;
    end;
  end;
end;

ruleset t: tag_t do
  rule "engine sends refill response"
    tags[t].state = TAG_RETURNED & inputs[tags[t].slice].fill_rsp_credits > 0
  ==>
  begin
    alias tag: tags[t]; slice: slices[tags[t].slice] do
      assert slice.fill_rsp_count < FILL_RSP_RX "refill response receive overflow";
      slice.fill_rsp[slice.fill_rsp_count].slot := tag.slot;
      slice.fill_rsp[slice.fill_rsp_count].failed := tag.failed;
      if tag.failed then
        slice.fill_rsp[slice.fill_rsp_count].data := CORRUPT;
      else
        slice.fill_rsp[slice.fill_rsp_count].data := tag.data;
      end;
      slice.fill_rsp_count := slice.fill_rsp_count + 1;
      inputs[tag.slice].fill_rsp_credits := inputs[tag.slice].fill_rsp_credits - 1;
      undefine tag;
      tag.state := TAG_FREE;
    end;
  end;
end;

-- Commit with drain and flush

rule "APB commit request"
  !draining
==>
begin
  draining := true;
end;

ruleset new_blocks: blocks_t do
  rule "commit applies after drain"
    draining & drained()
  ==>
  begin
    for s: slice_t do
      for n: slot_t do
        if slices[s].slot[n].spilled > 0 then
          discard_spilled(slices[s].slot[n]);
        end;
      end;
    end;
    blocks := new_blocks;
    draining := false;
  end;
end;

-- Properties

invariant "spill credits conserved"
  forall s: slice_t do
    slices[s].spill_credits + inputs[s].spill_count = SPILL_RX
  endforall;

invariant "fill request credits conserved"
  forall s: slice_t do
    slices[s].fill_req_credits + inputs[s].fill_req_count = FILL_REQ_RX
  endforall;

invariant "fill response credits conserved"
  forall s: slice_t do
    inputs[s].fill_rsp_credits + slices[s].fill_rsp_count = FILL_RSP_RX
  endforall;

invariant "one refill per parked pop"
  forall s: slice_t do forall n: slot_t do
    refills_in_flight(s, n) = (slices[s].slot[n].requested ? 1 : 0)
      & (slices[s].slot[n].requested -> slices[s].slot[n].parked)
  endforall endforall;

invariant "spilled blocks within BLOCKS"
  forall s: slice_t do forall n: slot_t do
    slices[s].slot[n].spilled <= blocks
  endforall endforall;

-- Draining includes answering every parked pop
liveness "engine drains and every parked pop is answered"
  drained();
