-- Slice pipeline, cycle by cycle
--
-- Cut down to run in under five minutes. It has 2 banks instead of 4, so
-- a row and a spilled block hold 2 entries and DEPTH is 4, and BLOCKS is 1.
-- Each run starts from every stack height with its blocks already spilled
-- and then accepts at most OPERATIONS operations. The engine is reduced to
-- one stored block per slot that answers a refill request after any delay,
-- with or without an error. The first bit, cfg_flush, cfg_enable and reset
-- are left out, the memory and return stages are merged into one response
-- stage, and deadlock freedom is not checked (the liveness proof of the
-- verifier does not finish at this size).

const
  SLOTS: 2;
  BANKS: 2;
  ROWS: 2;
  DEPTH: 4;
  BLOCKS: 1;
  SPILL_BUF: 2;
  RQ_DEPTH: 4;
  RSP_DEPTH: 3;
  REF_DEPTH: 6;
  MAX_AGE: 15;

  -- Traffic limits
  OPERATIONS: 3;
  ANY_TRAFFIC: false;
  MARKS: true;
  START_COUNT_MAX: DEPTH;

  -- Leave the schedule stage out of the replay credit count
  OLD_CREDIT_RULE: false;

type
  slot_t: 0..SLOTS-1;
  port_t: 0..1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  position_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  spilled_t: 0..BLOCKS;
  data_t: 0..1;
  age_t: 0..MAX_AGE;
  rq_index_t: 0..RQ_DEPTH-1;
  mark_t: 0..2;
  input_t: 0..6*SLOTS;
  fill_choice_t: 0..2*SLOTS;
  kind_t: enum { IDLE, POP, PUSH_ONE, PUSH_TWO };
  fill_t: enum { FILL_NONE, FILL_WAIT, FILL_SENT };

  op_t: record
    kind: kind_t;
    port: port_t;
    slot: slot_t;
    age: age_t;
    data: array[0..1] of data_t;
    applied: boolean;
    spill: boolean;
    spill_row: row_t;
    position: position_t;
    bank_read: boolean;
    expected: data_t;
  end;

  pointer_t: record
    base: position_t;
    count: count_t;
    spilled: spilled_t;
    restart: boolean;
    parked: boolean;
    park_port: port_t;
    park_age: age_t;
    park_expected: data_t;
    fill: fill_t;
  end;

  spill_entry_t: record
    slot: slot_t;
    stored: boolean;
    data: array[bank_t] of data_t;
  end;

var
  pointers: array[slot_t] of pointer_t;
  banks: array[bank_t] of array[slot_t] of array[row_t] of data_t;
  accept_valid: array[port_t] of boolean;
  accept_op: array[port_t] of op_t;
  pointer_valid: array[port_t] of boolean;
  pointer_op: array[port_t] of op_t;
  replay: array[rq_index_t] of op_t;
  replay_count: 0..RQ_DEPTH;
  spill_buffer: array[0..SPILL_BUF-1] of spill_entry_t;
  spill_count: 0..SPILL_BUF;
  memory: array[slot_t] of array[bank_t] of data_t;
  returning: array[port_t] of 0..8;
  responses: array[port_t] of 0..RSP_DEPTH;
  ready: boolean;
  issued: 0..OPERATIONS;
  offered: boolean;
  offer: array[port_t] of input_t;
  reference: array[slot_t] of array[0..REF_DEPTH-1] of data_t;
  reference_length: array[slot_t] of 0..REF_DEPTH;

function bank_of(p: position_t): bank_t;
begin
  return p % BANKS;
end;

function row_of(p: position_t): row_t;
begin
  return p / BANKS;
end;

function is_pop(op: op_t): boolean;
begin
  return op.kind = POP;
end;

-- Marked data
-- At most one live entry carries a 1 and every other entry a 0, so that a
-- wrong or stale entry is seen without letting every entry take both values.
function op_marked(op: op_t): boolean;
begin
  if op.kind = POP then
    return op.applied & op.bank_read & op.expected = 1;
  end;
  if op.applied then
    return false;
  end;
  return op.data[0] = 1 | (op.kind = PUSH_TWO & op.data[1] = 1);
end;

function mark_live(): boolean;
begin
  for s: slot_t do
    for i: 0..REF_DEPTH-1 do
      if i < reference_length[s] then
        if reference[s][i] = 1 then
          return true;
        end;
      end;
    end;
    if pointers[s].parked & pointers[s].park_expected = 1 then
      return true;
    end;
  end;
  for p: port_t do
    if accept_valid[p] then
      if op_marked(accept_op[p]) then
        return true;
      end;
    end;
    if pointer_valid[p] then
      if op_marked(pointer_op[p]) then
        return true;
      end;
    end;
  end;
  for i: rq_index_t do
    if i < replay_count then
      if op_marked(replay[i]) then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_flight(s: slot_t): age_t;
var count: age_t;
begin
  count := 0;
  for p: port_t do
    if accept_valid[p] then
      if accept_op[p].slot = s then
        count := count + 1;
      end;
    end;
    if pointer_valid[p] then
      if pointer_op[p].slot = s then
        count := count + 1;
      end;
    end;
  end;
  for i: rq_index_t do
    if i < replay_count then
      if replay[i].slot = s then
        count := count + 1;
      end;
    end;
  end;
  if pointers[s].parked then
    count := count + 1;
  end;
  return count;
end;

function pops_in_flight(port: port_t): 0..16;
var count: 0..16;
begin
  count := 0;
  for p: port_t do
    if accept_valid[p] then
      if is_pop(accept_op[p]) & accept_op[p].port = port then
        count := count + 1;
      end;
    end;
    if pointer_valid[p] then
      if is_pop(pointer_op[p]) & pointer_op[p].port = port then
        count := count + 1;
      end;
    end;
  end;
  for i: rq_index_t do
    if i < replay_count then
      if is_pop(replay[i]) & replay[i].port = port then
        count := count + 1;
      end;
    end;
  end;
  for s: slot_t do
    if pointers[s].parked & pointers[s].park_port = port then
      count := count + 1;
    end;
  end;
  return count;
end;

function spill_holds(s: slot_t): boolean;
begin
  for i: 0..SPILL_BUF-1 do
    if i < spill_count then
      if spill_buffer[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_access_pending(s: slot_t): boolean;
begin
  for p: port_t do
    if pointer_valid[p] then
      if pointer_op[p].slot = s & pointer_op[p].applied then
        return true;
      end;
    end;
  end;
  for i: rq_index_t do
    if i < replay_count then
      if replay[i].slot = s & replay[i].applied then
        return true;
      end;
    end;
  end;
  return false;
end;

function unapplied_pending(s: slot_t): boolean;
begin
  for p: port_t do
    if pointer_valid[p] then
      if pointer_op[p].slot = s & !pointer_op[p].applied then
        return true;
      end;
    end;
  end;
  for i: rq_index_t do
    if i < replay_count then
      if replay[i].slot = s & !replay[i].applied then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Count one completed operation of a slot
procedure complete(s: slot_t; age: age_t);
begin
  assert age = 0 "operations of one slot completed out of order";
  for p: port_t do
    if accept_valid[p] then
      if accept_op[p].slot = s & accept_op[p].age > 0 then
        accept_op[p].age := accept_op[p].age - 1;
      end;
    end;
    if pointer_valid[p] then
      if pointer_op[p].slot = s & pointer_op[p].age > 0 then
        pointer_op[p].age := pointer_op[p].age - 1;
      end;
    end;
  end;
  for i: rq_index_t do
    if i < replay_count then
      if replay[i].slot = s & replay[i].age > 0 then
        replay[i].age := replay[i].age - 1;
      end;
    end;
  end;
  if pointers[s].parked & pointers[s].park_age > 0 then
    pointers[s].park_age := pointers[s].park_age - 1;
  end;
end;

procedure respond(port: port_t);
begin
  returning[port] := returning[port] + 1;
end;

procedure enqueue_replay(op: op_t);
begin
  assert replay_count < RQ_DEPTH "replay queue overflow";
  replay[replay_count] := op;
  replay_count := replay_count + 1;
end;

procedure reference_push(s: slot_t; d: data_t);
begin
  assert reference_length[s] < REF_DEPTH "reference stack overflow";
  reference[s][reference_length[s]] := d;
  reference_length[s] := reference_length[s] + 1;
end;

procedure reference_pop(s: slot_t; var d: data_t);
begin
  assert reference_length[s] > 0 "pop found an entry that the reference does not hold";
  reference_length[s] := reference_length[s] - 1;
  d := reference[s][reference_length[s]];
  undefine reference[s][reference_length[s]];
end;

-- Drop the bottom row and every spilled block from the reference
procedure reference_drop(s: slot_t; removed: 0..REF_DEPTH);
begin
  for i: 0..REF_DEPTH-1 do
    if i + removed < reference_length[s] then
      reference[s][i] := reference[s][i + removed];
    end;
  end;
  reference_length[s] := reference_length[s] - removed;
  for i: 0..REF_DEPTH-1 do
    if i >= reference_length[s] then
      undefine reference[s][i];
    end;
  end;
end;

-- Pointer stage for one operation
procedure apply(var op: op_t; var parked: boolean);
var width: 1..2;
begin
  parked := false;
  op.applied := true;
  op.spill := false;
  op.bank_read := false;
  alias q: pointers[op.slot] do
    if op.kind = POP then
      if q.count > 0 then
        q.count := q.count - 1;
        op.position := (q.base + q.count) % DEPTH;
        op.bank_read := true;
        reference_pop(op.slot, op.expected);
      elsif q.spilled > 0 then
        parked := true;
        q.parked := true;
        q.park_port := op.port;
        q.park_age := op.age;
        reference_pop(op.slot, q.park_expected);
        q.fill := FILL_WAIT;
      else
        assert reference_length[op.slot] = 0 "pop answered empty while the reference holds entries";
        q.restart := false;
      end;
    else
      width := (op.kind = PUSH_ONE) ? 1 : 2;
      if q.count + width > DEPTH then
        if q.spilled < BLOCKS & spill_count < SPILL_BUF then
          op.spill := true;
          op.spill_row := row_of(q.base);
          spill_buffer[spill_count].slot := op.slot;
          spill_buffer[spill_count].stored := false;
          spill_count := spill_count + 1;
          q.spilled := q.spilled + 1;
        else
          reference_drop(op.slot, BANKS * q.spilled + BANKS);
          undefine memory[op.slot];
          q.spilled := 0;
          q.restart := true;
        end;
        q.base := (q.base + BANKS) % DEPTH;
        q.count := q.count - BANKS;
      end;
      op.position := (q.base + q.count) % DEPTH;
      q.count := q.count + width;
      reference_push(op.slot, op.data[0]);
      if width = 2 then
        reference_push(op.slot, op.data[1]);
      end;
    end;
  end;
end;

function needs(op: op_t; b: bank_t): boolean;
begin
  if op.spill then
    return true;
  end;
  switch op.kind
    case POP:
      return op.bank_read & bank_of(op.position) = b;
    case PUSH_ONE:
      return bank_of(op.position) = b;
    case PUSH_TWO:
      return bank_of(op.position) = b | bank_of((op.position + 1) % DEPTH) = b;
  else
    return false;
  end;
  return false;
end;

-- Bank access of a scheduled operation
-- Returns true when the operation still has its write to do, which is the
-- case after the bottom row of a spilling push has been read.
procedure perform(var op: op_t; var again: boolean);
var word: data_t;
begin
  again := false;
  if op.spill then
    for i: 0..SPILL_BUF-1 do
      if i < spill_count then
        if spill_buffer[i].slot = op.slot & !spill_buffer[i].stored then
          for k: bank_t do
            assert !isundefined(banks[k][op.slot][op.spill_row]) "spill read an entry that was never written";
            spill_buffer[i].data[k] := banks[k][op.slot][op.spill_row];
            undefine banks[k][op.slot][op.spill_row];
          end;
          spill_buffer[i].stored := true;
          op.spill := false;
          undefine op.spill_row;
          again := true;
          return;
        end;
      end;
    end;
    error "spill read without a reserved spill buffer entry";
  end;

  switch op.kind
    case POP:
      if op.bank_read then
        assert !isundefined(banks[bank_of(op.position)][op.slot][row_of(op.position)])
          "pop read an entry that was never written or already consumed";
        word := banks[bank_of(op.position)][op.slot][row_of(op.position)];
        assert word = op.expected "pop returned a different entry than the reference";
        undefine banks[bank_of(op.position)][op.slot][row_of(op.position)];
      end;
      complete(op.slot, op.age);
      respond(op.port);
    case PUSH_ONE:
      banks[bank_of(op.position)][op.slot][row_of(op.position)] := op.data[0];
      complete(op.slot, op.age);
    case PUSH_TWO:
      banks[bank_of(op.position)][op.slot][row_of(op.position)] := op.data[0];
      banks[bank_of((op.position + 1) % DEPTH)][op.slot][row_of((op.position + 1) % DEPTH)] := op.data[1];
      complete(op.slot, op.age);
  end;
end;

procedure new_op(var op: op_t; kind: kind_t; port: port_t; slot: slot_t; mark: mark_t);
begin
  undefine op;
  op.kind := kind;
  op.slot := slot;
  op.applied := false;
  if kind = POP then
    op.port := port;
  else
    op.data[0] := (mark = 1) ? 1 : 0;
  end;
  if kind = PUSH_TWO then
    op.data[1] := (mark = 2) ? 1 : 0;
  end;
end;

-- Port input code
-- 0 is idle, then a pop for each slot, a push one with or without a mark,
-- and a push two with no mark or a mark on either entry.
function kind_of(code: input_t): kind_t;
begin
  if code = 0 then
    return IDLE;
  elsif code <= SLOTS then
    return POP;
  elsif code <= 3 * SLOTS then
    return PUSH_ONE;
  else
    return PUSH_TWO;
  end;
end;

function slot_of(code: input_t): slot_t;
begin
  if code = 0 then
    return 0;
  elsif code <= SLOTS then
    return code - 1;
  elsif code <= 3 * SLOTS then
    return (code - SLOTS - 1) / 2;
  else
    return (code - 3 * SLOTS - 1) / 3;
  end;
end;

function mark_of(code: input_t): mark_t;
begin
  if code <= SLOTS then
    return 0;
  elsif code <= 3 * SLOTS then
    return (code - SLOTS - 1) % 2;
  else
    return (code - 3 * SLOTS - 1) % 3;
  end;
end;

-- Start from every stack height
-- Each slot starts with its count and spilled blocks already in place, so
-- that spills, drops and parked pops are reached within few operations.
ruleset count0: 0..START_COUNT_MAX; spilled0: spilled_t; count1: 0..START_COUNT_MAX; spilled1: spilled_t do
startstate "stacks in place"
begin
  undefine banks;
  for s: slot_t do
    undefine pointers[s];
    pointers[s].base := 0;
    pointers[s].count := (s = 0) ? count0 : count1;
    pointers[s].spilled := (s = 0) ? spilled0 : spilled1;
    pointers[s].restart := false;
    pointers[s].parked := false;
    pointers[s].fill := FILL_NONE;
    undefine memory[s];
    if pointers[s].spilled > 0 then
      for k: bank_t do
        memory[s][k] := 0;
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < pointers[s].count then
        banks[i % BANKS][s][i / BANKS] := 0;
      end;
    end;
    undefine reference[s];
    reference_length[s] := pointers[s].count + BANKS * pointers[s].spilled;
    for i: 0..REF_DEPTH-1 do
      if i < reference_length[s] then
        reference[s][i] := 0;
      end;
    end;
  end;
  for p: port_t do
    accept_valid[p] := false;
    undefine accept_op[p];
    pointer_valid[p] := false;
    undefine pointer_op[p];
    returning[p] := 0;
    responses[p] := 0;
  end;
  undefine replay;
  replay_count := 0;
  undefine spill_buffer;
  spill_count := 0;
  ready := true;
  issued := 0;
  offered := false;
  undefine offer;
end;
end;

function pop_outstanding(s: slot_t): boolean;
begin
  for p: port_t do
    if accept_valid[p] then
      if accept_op[p].slot = s & is_pop(accept_op[p]) then
        return true;
      end;
    end;
    if pointer_valid[p] then
      if pointer_op[p].slot = s & is_pop(pointer_op[p]) then
        return true;
      end;
    end;
  end;
  for i: rq_index_t do
    if i < replay_count then
      if replay[i].slot = s & is_pop(replay[i]) then
        return true;
      end;
    end;
  end;
  return pointers[s].parked;
end;

-- Traversal pipeline rule
-- No operation is sent for a slot while a pop of it is outstanding, except
-- that one operation may be sent to a slot whose pop is parked, to check
-- that it is held without harm to other slots. ANY_TRAFFIC lifts the rule.
function may_send(code: input_t): boolean;
begin
  if code = 0 | ANY_TRAFFIC then
    return true;
  end;
  return !pop_outstanding(slot_of(code))
         | (pointers[slot_of(code)].parked & in_flight(slot_of(code)) = 1);
end;

-- Port inputs
-- The inputs of a cycle are chosen by a rule of their own so that the clock
-- rule has few instances to try in the many cycles with req_ready low.
ruleset input0: input_t; input1: input_t do
rule "offer"
  ready & !offered & may_send(input0) & may_send(input1)
  & issued + (input0 = 0 ? 0 : 1) + (input1 = 0 ? 0 : 1) <= OPERATIONS
  & ((mark_of(input0) = 0 & mark_of(input1) = 0)
     | (MARKS & (mark_of(input0) = 0 | mark_of(input1) = 0) & !mark_live()))
  & (input0 = 0 | input1 = 0 | slot_of(input0) != slot_of(input1)
     | (kind_of(input0) != POP & !pointers[slot_of(input0)].parked))
==>
begin
  offer[0] := input0;
  offer[1] := input1;
  offered := true;
end;
end;

-- One clock cycle
ruleset fill: fill_choice_t; spill_leaves: boolean; drain: boolean do
rule "clock"
  (offered | !ready)
  & (fill = 0 | pointers[(fill - 1) % SLOTS].fill = FILL_SENT)
  & (!spill_leaves | (spill_count > 0 & spill_buffer[0].stored))
  & (!drain | responses[0] > 0 | responses[1] > 0)
==>
var
  kind0: kind_t;
  kind1: kind_t;
  slot0: slot_t;
  slot1: slot_t;
  fill_slot: 0..SLOTS;
  fill_error: boolean;
  accepted: 0..2;
  replay_start: 0..RQ_DEPTH;
  accept_start: 0..2;
  pointer_start: 0..2;
  rsp_room: boolean;
  ready_next: boolean;
  parked_start: array[slot_t] of boolean;
  unapplied_start: array[slot_t] of boolean;
  replay_had_slot: array[slot_t] of boolean;
  held: array[slot_t] of boolean;
  busy: array[bank_t] of boolean;
  blocked: array[slot_t] of boolean;
  keep: array[rq_index_t] of boolean;
  old_replay: array[rq_index_t] of op_t;
  old_count: 0..RQ_DEPTH;
  free: boolean;
  again: boolean;
  parked: boolean;
  released: boolean;
  op: op_t;
  block: array[bank_t] of data_t;
  new_ops: array[port_t] of op_t;
  new_valid: array[port_t] of boolean;
begin
  if !offered then
    offer[0] := 0;
    offer[1] := 0;
  end;
  kind0 := kind_of(offer[0]);
  kind1 := kind_of(offer[1]);
  slot0 := slot_of(offer[0]);
  slot1 := slot_of(offer[1]);
  fill_slot := (fill = 0) ? SLOTS : (fill - 1) % SLOTS;
  fill_error := fill > SLOTS;

  -- Snapshot the registers
  accepted := (kind0 != IDLE ? 1 : 0) + (kind1 != IDLE ? 1 : 0);
  replay_start := replay_count;
  accept_start := (accept_valid[0] ? 1 : 0) + (accept_valid[1] ? 1 : 0);
  pointer_start := (pointer_valid[0] ? 1 : 0) + (pointer_valid[1] ? 1 : 0);
  for s: slot_t do
    parked_start[s] := pointers[s].parked;
    unapplied_start[s] := unapplied_pending(s);
    replay_had_slot[s] := false;
    held[s] := false;
    blocked[s] := false;
  end;
  for i: rq_index_t do
    if i < replay_count then
      replay_had_slot[replay[i].slot] := true;
    end;
  end;

  -- Compute next req_ready from credits
  if OLD_CREDIT_RULE then
    ready_next := replay_start + accepted + accept_start + 2 <= RQ_DEPTH;
  else
    ready_next := replay_start + accepted + accept_start + pointer_start + 2 <= RQ_DEPTH;
  end;
  for p: port_t do
    rsp_room := responses[p] + returning[p] + pops_in_flight(p)
                + (kind0 = POP & p = 0 ? 1 : 0) + (kind1 = POP & p = 1 ? 1 : 0) + 2 <= RSP_DEPTH;
    ready_next := ready_next & rsp_room;
  end;

  -- Drain and fill the response buffers
  for p: port_t do
    if drain & responses[p] > 0 then
      responses[p] := responses[p] - 1;
    end;
    assert responses[p] + returning[p] <= RSP_DEPTH "response buffer overflow";
    responses[p] := responses[p] + returning[p];
    returning[p] := 0;
  end;

  -- Schedule: refill write first
  for k: bank_t do
    busy[k] := false;
  end;
  if fill_slot < SLOTS then
    alias q: pointers[fill_slot] do
      assert q.parked "refill response for a slot without a parked pop";
      assert !older_access_pending(fill_slot) "refill arrived behind an older access of its slot";
      if fill_error then
        complete(fill_slot, q.park_age);
        respond(q.park_port);
        q.parked := false;
        q.count := 0;
        q.spilled := 0;
        q.restart := false;
        q.fill := FILL_NONE;
        undefine q.park_port;
        undefine q.park_age;
        undefine q.park_expected;
        reference_drop(fill_slot, reference_length[fill_slot]);
        undefine memory[fill_slot];
      else
        for k: bank_t do
          assert !isundefined(memory[fill_slot][k]) "refill of a block that was never written";
          block[k] := memory[fill_slot][k];
          busy[k] := true;
        end;
        assert block[BANKS - 1] = q.park_expected "parked pop answered with a different entry";
        for k := 0 to BANKS - 2 do
          assert block[k] = reference[fill_slot][reference_length[fill_slot] - (BANKS - 1) + k]
            "refill block differs from the reference";
        end;
        q.base := (q.base + DEPTH - BANKS) % DEPTH;
        for k := 0 to BANKS - 2 do
          banks[k][fill_slot][row_of(q.base)] := block[k];
        end;
        complete(fill_slot, q.park_age);
        respond(q.park_port);
        q.count := BANKS - 1;
        q.spilled := q.spilled - 1;
        q.parked := false;
        q.fill := FILL_NONE;
        undefine q.park_port;
        undefine q.park_age;
        undefine q.park_expected;
        undefine memory[fill_slot];
      end;
    end;
  end;

  -- Schedule: replay queue, oldest first
  -- A held operation is applied here, one a cycle, once its slot is no
  -- longer parked. It stays in the queue and is scheduled from the next
  -- cycle, so the pointer update and the conflict check stay in separate
  -- cycles. A spilling push reads its bottom row here in slot order, behind
  -- older writes of the slot that may fall in that row.
  released := false;
  for i: rq_index_t do
    keep[i] := true;
    if i < replay_count then
      alias entry: replay[i] do
        if !entry.applied then
          if !blocked[entry.slot] & !pointers[entry.slot].parked & !released then
            apply(entry, parked);
            released := true;
            if parked then
              keep[i] := false;
            end;
          end;
          blocked[entry.slot] := true;
        elsif !blocked[entry.slot] then
          free := true;
          for k: bank_t do
            if needs(entry, k) & busy[k] then
              free := false;
            end;
          end;
          if free then
            for k: bank_t do
              if needs(entry, k) then
                busy[k] := true;
              end;
            end;
            perform(entry, again);
            keep[i] := again;
            if again then
              blocked[entry.slot] := true;
            end;
          else
            blocked[entry.slot] := true;
          end;
        end;
      end;
    end;
  end;
  old_replay := replay;
  old_count := replay_count;
  undefine replay;
  replay_count := 0;
  for i: rq_index_t do
    if i < old_count & keep[i] then
      replay[replay_count] := old_replay[i];
      replay_count := replay_count + 1;
    end;
  end;

  -- Schedule: operations from the pointer stage
  -- An operation goes behind any replay entry that its slot had at the start
  -- of the cycle, even if that entry leaves in this cycle.
  for p: port_t do
    if pointer_valid[p] then
      op := pointer_op[p];
      if !op.applied | replay_had_slot[op.slot] | blocked[op.slot] then
        enqueue_replay(op);
        blocked[op.slot] := true;
      else
        free := true;
        for k: bank_t do
          if needs(op, k) & busy[k] then
            free := false;
          end;
        end;
        if free then
          for k: bank_t do
            if needs(op, k) then
              busy[k] := true;
            end;
          end;
          perform(op, again);
          if again then
            enqueue_replay(op);
            blocked[op.slot] := true;
          end;
        else
          enqueue_replay(op);
          blocked[op.slot] := true;
        end;
      end;
      pointer_valid[p] := false;
      undefine pointer_op[p];
    end;
  end;

  -- Pointer stage
  for p: port_t do
    if accept_valid[p] then
      op := accept_op[p];
      if parked_start[op.slot] | pointers[op.slot].parked | unapplied_start[op.slot] | held[op.slot] then
        held[op.slot] := true;
        pointer_op[p] := op;
        pointer_valid[p] := true;
      else
        apply(op, parked);
        if !parked then
          pointer_op[p] := op;
          pointer_valid[p] := true;
        end;
      end;
      accept_valid[p] := false;
      undefine accept_op[p];
    end;
  end;

  -- Accept stage
  issued := issued + accepted;
  new_valid[0] := kind0 != IDLE;
  new_valid[1] := kind1 != IDLE;
  if new_valid[0] then
    new_op(new_ops[0], kind0, 0, slot0, mark_of(offer[0]));
    new_ops[0].age := in_flight(slot0);
    accept_op[0] := new_ops[0];
    accept_valid[0] := true;
  end;
  if new_valid[1] then
    new_op(new_ops[1], kind1, 1, slot1, mark_of(offer[1]));
    new_ops[1].age := in_flight(slot1);
    accept_op[1] := new_ops[1];
    accept_valid[1] := true;
  end;

  -- Send refill requests
  -- A request waits for the slot's own spill buffer entries and for every
  -- older operation of the slot still to be scheduled, because the refill
  -- write and the answer to the parked pop pass everything else.
  for s: slot_t do
    if pointers[s].fill = FILL_WAIT & !spill_holds(s) & !older_access_pending(s) then
      pointers[s].fill := FILL_SENT;
    end;
  end;

  -- Spill channel
  if spill_leaves then
    memory[spill_buffer[0].slot] := spill_buffer[0].data;
    for i: 0..SPILL_BUF-2 do
      if i + 1 < spill_count then
        spill_buffer[i] := spill_buffer[i + 1];
      end;
    end;
    spill_count := spill_count - 1;
    undefine spill_buffer[spill_count];
  end;

  ready := ready_next;
  offered := false;
  undefine offer;
end;
end;

-- Properties

invariant "pointers agree with the reference"
  forall s: slot_t do
    reference_length[s] = pointers[s].count + BANKS * pointers[s].spilled - (pointers[s].parked ? 1 : 0)
  endforall;

invariant "spill buffer within its size"
  spill_count <= SPILL_BUF;
