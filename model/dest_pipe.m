const
  DESTS: 2;
  SLOTS: 3;                    -- fewer than DESTS * W, so slots are reused
  W: 2;                        -- in-flight window
  MOD: 8;                      -- sequence modulus, a multiple of W
  HALF: 4;                     -- offsets of HALF or more are behind una
  FR_THRESH: 1;
  SACKS: 2;                    -- selective patterns, 2^(W-1)

  -- Ring write that meets an acknowledgment's read of the same ring row:
  -- 0 written at once (the read returns undefined data),
  -- 1 held one cycle with its byte merged into the read, then written,
  -- 2 held in a one-row buffer until a cycle that does not read that row,
  -- 3 written at once, and the acknowledgment waits in arbitration instead.
  RING_WRITE: 2;
  RING_WRITE_PORTS: 1;         -- 2 lets the model go past a port conflict
  FORWARD_DEPTH: 2;            -- merge results forwarded to the merge stage
  LATE_WRITE: false;           -- state written one cycle after the merge
  ACK_WAIT_LIMIT: 3;           -- cycles an acknowledgment waits, at most

type
  dest_t: scalarset(DESTS);
  slot_t: scalarset(SLOTS);
  seq_t: 0..MOD-1;
  span_t: 0..W;
  pos_t: 0..W-1;
  sack_t: 0..W-2;
  kind_t: enum { STORE, ACK };

  row_t: record
    una: seq_t;
    span: span_t;              -- nxt - una
    acked: array [pos_t] of boolean;
    fast: boolean;
  end;

  ring_t: array [pos_t] of slot_t;
  mask_t: array [slot_t] of boolean;

  op_t: record
    valid: boolean;
    kind: kind_t;
    dest: dest_t;
    slot: slot_t;              -- store: slot taken at admission
    cum: seq_t;                -- ack
    sack: array [sack_t] of boolean;
  end;

  stage_t: record
    op: op_t;
    state: row_t;              -- read data
    ring: ring_t;
  end;

  forward_t: record
    valid: boolean;
    dest: dest_t;
    state: row_t;
  end;

  held_t: record
    valid: boolean;
    dest: dest_t;
    mask: array [pos_t] of boolean;
    ring: ring_t;
  end;

  result_t: record
    state: row_t;
    freed: mask_t;
    retx: boolean;             -- fast retransmit of the slot at una
    retx_slot: slot_t;
    write: boolean;            -- store: ring entry to write
    write_pos: pos_t;
  end;

var
  state_mem: array [dest_t] of row_t;
  ring_mem: array [dest_t] of ring_t;
  free: mask_t;

  ack_in: op_t;                -- acknowledgment waiting for arbitration
  store_in: op_t;              -- store waiting for arbitration
  store_lost: boolean;         -- the waiting store lost last cycle
  ack_wait: 0..ACK_WAIT_LIMIT+1;
  stage_b: stage_t;            -- read data registered
  stage_c: stage_t;            -- merge and state write
  written_1: forward_t;        -- state merged one cycle ago
  written_2: forward_t;        -- state merged two cycles ago
  written_3: forward_t;        -- state merged three cycles ago
  held: held_t;
  release_d: mask_t;           -- released slots, ring entries to mask
  release_e: mask_t;           -- released slots, into the free map

  ref_state: array [dest_t] of row_t;
  ref_ring: array [dest_t] of ring_t;

-- ARITHMETIC

function Offset(a: seq_t; b: seq_t): seq_t;
begin
  return (a + MOD - b) % MOD;
end;

function Position(st: row_t; k: span_t): pos_t;
begin
  return (st.una + k) % W;
end;

-- SEQUENTIAL OPERATION

-- One store or acknowledgment applied to a state row and its ring row. Both
-- the merge stage and the reference use it.
procedure Apply(op: op_t; var st: row_t; ring: ring_t; var r: result_t);
var
  off: seq_t;
  k: seq_t;
  stale: boolean;
  found: boolean;
  advance: span_t;
  count: span_t;
  p: pos_t;
begin
  undefine r;
  for s: slot_t do
    r.freed[s] := false;
  end;
  r.retx := false;
  r.write := false;

  if op.kind = STORE then
    assert st.span < W "store admitted with a full window";
    r.write := true;
    r.write_pos := Position(st, st.span);
    st.span := st.span + 1;
    r.state := st;
    return;
  endif;

  off := Offset(op.cum, st.una);
  stale := off >= HALF;
  assert stale | off <= st.span "acknowledgment beyond nxt";

  -- cumulative and selective marks
  if !stale then
    for j := 0 to W-1 do
      if j < off then
        st.acked[Position(st, j)] := true;
      endif;
    end;
  endif;
  for i: sack_t do
    if op.sack[i] then
      k := Offset((op.cum + 1 + i) % MOD, st.una);
      if k < st.span then
        st.acked[Position(st, k)] := true;
      endif;
    endif;
  end;

  -- rotating find-first-zero
  found := false;
  advance := st.span;
  for j := 0 to W-1 do
    if !found & !st.acked[Position(st, j)] then
      found := true;
      if j < st.span then
        advance := j;
      endif;
    endif;
  end;

  -- release
  for j := 0 to W-1 do
    if j < advance then
      p := Position(st, j);
      r.freed[ring[p]] := true;
      st.acked[p] := false;
    endif;
  end;
  st.una := (st.una + advance) % MOD;
  st.span := st.span - advance;
  if advance > 0 then
    st.fast := false;
  endif;

  -- fast retransmit
  count := 0;
  for j := 1 to W-1 do
    if j < st.span & st.acked[Position(st, j)] then
      count := count + 1;
    endif;
  end;
  if st.span > 0 & !st.acked[Position(st, 0)] & !st.fast & count >= FR_THRESH then
    r.retx := true;
    r.retx_slot := ring[Position(st, 0)];
    st.fast := true;
  endif;
  r.state := st;
end;

-- ENVIRONMENT

function StoresInPipe(d: dest_t): span_t;
var n: span_t;
begin
  n := 0;
  if stage_b.op.valid & stage_b.op.kind = STORE & stage_b.op.dest = d then
    n := n + 1;
  endif;
  if stage_c.op.valid & stage_c.op.kind = STORE & stage_c.op.dest = d then
    n := n + 1;
  endif;
  return n;
end;

-- Positions from una whose ring entries are in the memory. A packet can be
-- acknowledged only after it has left, which is long after its ring write.
function Sendable(d: dest_t): span_t;
var p: pos_t;
begin
  for k := 0 to W-1 do
    if k < ref_state[d].span then
      p := Position(ref_state[d], k);
      if isundefined(ring_mem[d][p]) then
        return k;
      endif;
      if ring_mem[d][p] != ref_ring[d][p] then
        return k;
      endif;
      if held.valid & held.dest = d & held.mask[p] then
        return k;
      endif;
    endif;
  end;
  return ref_state[d].span;
end;

ruleset d: dest_t; s: slot_t do
  rule "store offered"
    !store_in.valid & free[s] & ref_state[d].span + StoresInPipe(d) < W
  ==>
  begin
    undefine store_in;
    store_in.valid := true;
    store_in.kind := STORE;
    store_in.dest := d;
    store_in.slot := s;
    free[s] := false;
  end;
end;

function SackBit(pattern: 0..SACKS-1; i: sack_t): boolean;
begin
  return (pattern / (1 << i)) % 2 = 1;
end;

-- Cum at una + k, or one behind una when stale, with selective bits only on
-- sendable positions.
function AckFits(d: dest_t; k: span_t; stale: boolean; pattern: 0..SACKS-1): boolean;
var limit: span_t;
begin
  limit := Sendable(d);
  if k > limit | stale & k != 0 then
    return false;
  endif;
  for i: sack_t do
    if SackBit(pattern, i) then
      if stale & i >= limit | !stale & k + 1 + i >= limit then
        return false;
      endif;
    endif;
  end;
  return true;
end;

ruleset d: dest_t; k: span_t; stale: boolean; pattern: 0..SACKS-1 do
  rule "acknowledgment offered"
    !ack_in.valid & AckFits(d, k, stale, pattern)
  ==>
  begin
    undefine ack_in;
    ack_in.valid := true;
    ack_in.kind := ACK;
    ack_in.dest := d;
    if stale then
      ack_in.cum := (ref_state[d].una + MOD - 1) % MOD;
    else
      ack_in.cum := (ref_state[d].una + k) % MOD;
    endif;
    for i: sack_t do
      ack_in.sack[i] := SackBit(pattern, i);
    end;
  end;
end;

-- PIPELINE

procedure Bubble(var stage: stage_t);
begin
  undefine stage;
  stage.op.valid := false;
end;

procedure FreeSlots(mask: mask_t);
begin
  for s: slot_t do
    if mask[s] then
      assert !free[s] "slot freed twice";
      free[s] := true;
    endif;
  end;
end;

rule "clock"
  true
==>
var
  next_b: stage_t;
  merged: row_t;
  r: result_t;
  ref: result_t;
  ref_row: row_t;
  d: dest_t;
  read_ring: boolean;
  write_new: boolean;
  new_dest: dest_t;
  new_pos: pos_t;
  new_slot: slot_t;
  write_held: boolean;
  next_written: forward_t;
  ring_clash: boolean;
begin
  -- cycle E: slots into the free map
  FreeSlots(release_e);

  -- cycle D: ring entries to release mask
  release_e := release_d;
  for s: slot_t do
    release_d[s] := false;
  end;

  -- cycle A: arbitration, acknowledgments first
  -- With RING_WRITE = 3 an acknowledgment waits while a store of its
  -- destination writes the ring, and nothing enters in its place.
  Bubble(next_b);
  ring_clash := RING_WRITE = 3 & ack_in.valid & stage_c.op.valid &
    stage_c.op.kind = STORE & stage_c.op.dest = ack_in.dest;
  if ack_in.valid & (!store_in.valid | !store_lost) & ring_clash then
    store_lost := store_in.valid;
    ack_wait := ack_wait + 1;
  elsif ack_in.valid & (!store_in.valid | !store_lost) then
    next_b.op := ack_in;
    store_lost := store_in.valid;
    ack_wait := 0;
    undefine ack_in;
    ack_in.valid := false;
  elsif store_in.valid then
    if RING_WRITE = 3 & ack_in.valid then
      ack_wait := ack_wait + 1;
    endif;
    next_b.op := store_in;
    store_lost := false;
    undefine store_in;
    store_in.valid := false;
  else
    store_lost := false;
  endif;
  read_ring := next_b.op.valid & next_b.op.kind = ACK;

  -- cycle A: state and ring read, before this cycle's writes
  if next_b.op.valid then
    d := next_b.op.dest;
    next_b.state := state_mem[d];
    if !LATE_WRITE & stage_c.op.valid & stage_c.op.dest = d then
      undefine next_b.state;
    endif;
    if LATE_WRITE & written_1.valid & written_1.dest = d then
      undefine next_b.state;
    endif;
    if read_ring then
      next_b.ring := ring_mem[d];
    endif;
  endif;

  -- cycle D: state write one cycle after the merge
  if LATE_WRITE & written_1.valid then
    state_mem[written_1.dest] := written_1.state;
  endif;

  -- cycle C: forward, merge, state write
  undefine next_written;
  next_written.valid := false;
  write_new := false;
  if stage_c.op.valid then
    d := stage_c.op.dest;
    if written_1.valid & written_1.dest = d then
      merged := written_1.state;
    elsif FORWARD_DEPTH > 1 & written_2.valid & written_2.dest = d then
      merged := written_2.state;
    elsif FORWARD_DEPTH > 2 & written_3.valid & written_3.dest = d then
      merged := written_3.state;
    else
      merged := stage_c.state;
    endif;
    Apply(stage_c.op, merged, stage_c.ring, r);

    ref_row := ref_state[d];
    Apply(stage_c.op, ref_row, ref_ring[d], ref);
    assert r.state = ref.state "state differs from one operation at a time";
    assert r.freed = ref.freed "released slots differ from one operation at a time";
    assert r.retx = ref.retx "fast retransmit differs from one operation at a time";
    if r.retx then
      assert r.retx_slot = ref.retx_slot "fast retransmit of another slot";
    endif;

    if !LATE_WRITE then
      state_mem[d] := r.state;
    endif;
    ref_state[d] := ref.state;
    next_written.valid := true;
    next_written.dest := d;
    next_written.state := r.state;

    for s: slot_t do
      if r.freed[s] then
        release_d[s] := true;
      endif;
    end;
    for k := 0 to W-1 do
      if k >= ref.state.span then
        undefine ref_ring[d][Position(ref.state, k)];
        undefine ring_mem[d][Position(ref.state, k)];
      endif;
    end;

    if r.write then
      write_new := true;
      new_dest := d;
      new_pos := r.write_pos;
      new_slot := stage_c.op.slot;
      ref_ring[d][r.write_pos] := stage_c.op.slot;
    endif;
  endif;

  -- cycle C: ring write port
  write_held := held.valid;
  if RING_WRITE = 3 then
    -- An acknowledgment one behind read the row before this write and takes
    -- the entry at its merge.
    if write_new then
      if read_ring & next_b.op.dest = new_dest then
        undefine next_b.ring;
      endif;
      if stage_b.op.valid & stage_b.op.kind = ACK & stage_b.op.dest = new_dest then
        stage_b.ring[new_pos] := new_slot;
      endif;
      ring_mem[new_dest][new_pos] := new_slot;
    endif;

  elsif RING_WRITE = 0 then
    if write_new then
      if read_ring & next_b.op.dest = new_dest then
        undefine next_b.ring;
      endif;
      ring_mem[new_dest][new_pos] := new_slot;
    endif;

  elsif RING_WRITE = 1 then
    if write_held then
      if read_ring & next_b.op.dest = held.dest then
        undefine next_b.ring;
      endif;
      for p: pos_t do
        if held.mask[p] then
          ring_mem[held.dest][p] := held.ring[p];
        endif;
      end;
      undefine held;
      held.valid := false;
    endif;
    if write_new then
      if read_ring & next_b.op.dest = new_dest then
        held.valid := true;
        held.dest := new_dest;
        for p: pos_t do
          held.mask[p] := p = new_pos;
        end;
        held.ring[new_pos] := new_slot;
        next_b.ring[new_pos] := new_slot;
      else
        assert RING_WRITE_PORTS > 1 | !write_held "two ring writes in one cycle";
        ring_mem[new_dest][new_pos] := new_slot;
      endif;
    endif;

  else
    -- a new entry for the held row joins it
    if write_new & write_held & held.dest = new_dest then
      held.mask[new_pos] := true;
      held.ring[new_pos] := new_slot;
      write_new := false;
    endif;
    -- the held row is written unless read; a new entry then waits in its place
    if write_held & !(read_ring & next_b.op.dest = held.dest) then
      for p: pos_t do
        if held.mask[p] then
          ring_mem[held.dest][p] := held.ring[p];
        endif;
      end;
      undefine held;
      held.valid := false;
      if write_new then
        held.valid := true;
        held.dest := new_dest;
        for p: pos_t do
          held.mask[p] := p = new_pos;
        end;
        held.ring[new_pos] := new_slot;
        write_new := false;
      endif;
    endif;
    if write_new then
      if read_ring & next_b.op.dest = new_dest then
        assert !held.valid "ring row buffer full";
        held.valid := true;
        held.dest := new_dest;
        for p: pos_t do
          held.mask[p] := p = new_pos;
        end;
        held.ring[new_pos] := new_slot;
      else
        ring_mem[new_dest][new_pos] := new_slot;
      endif;
    endif;
    -- the buffer is merged into a read of its row
    if held.valid & read_ring & next_b.op.dest = held.dest then
      for p: pos_t do
        if held.mask[p] then
          next_b.ring[p] := held.ring[p];
        endif;
      end;
    endif;
  endif;

  -- registers
  stage_c := stage_b;
  stage_b := next_b;
  if FORWARD_DEPTH > 2 then
    written_3 := written_2;
  endif;
  written_2 := written_1;
  written_1 := next_written;

  -- forwarded words that no operation in the pipe will take
  if !(stage_c.op.valid & written_3.valid & stage_c.op.dest = written_3.dest) then
    undefine written_3;
    written_3.valid := false;
  endif;
  if !(written_2.valid & (stage_c.op.valid & stage_c.op.dest = written_2.dest |
       FORWARD_DEPTH > 2 & stage_b.op.valid & stage_b.op.dest = written_2.dest)) then
    undefine written_2;
    written_2.valid := false;
  endif;
end;

startstate
begin
  for d: dest_t do
    state_mem[d].una := 0;
    state_mem[d].span := 0;
    for p: pos_t do
      state_mem[d].acked[p] := false;
    end;
    state_mem[d].fast := false;
    undefine ring_mem[d];
  end;
  ref_state := state_mem;
  undefine ref_ring;
  for s: slot_t do
    free[s] := true;
    release_d[s] := false;
    release_e[s] := false;
  end;
  undefine ack_in;
  ack_in.valid := false;
  undefine store_in;
  store_in.valid := false;
  store_lost := false;
  ack_wait := 0;
  Bubble(stage_b);
  Bubble(stage_c);
  undefine written_1;
  written_1.valid := false;
  undefine written_2;
  written_2.valid := false;
  undefine written_3;
  written_3.valid := false;
  undefine held;
  held.valid := false;
end;

-- OWNERSHIP

function Places(s: slot_t): 0..DESTS*W+6;
var n: 0..DESTS*W+6;
begin
  n := 0;
  if free[s] then n := n + 1; endif;
  if release_d[s] then n := n + 1; endif;
  if release_e[s] then n := n + 1; endif;
  if store_in.valid & store_in.slot = s then n := n + 1; endif;
  if stage_b.op.valid & stage_b.op.kind = STORE & stage_b.op.slot = s then n := n + 1; endif;
  if stage_c.op.valid & stage_c.op.kind = STORE & stage_c.op.slot = s then n := n + 1; endif;
  for d: dest_t do
    for k := 0 to W-1 do
      if k < ref_state[d].span then
        if ref_ring[d][Position(ref_state[d], k)] = s then
          n := n + 1;
        endif;
      endif;
    end;
  end;
  return n;
end;

invariant "a slot is in exactly one place"
  forall s: slot_t do Places(s) = 1 end;

invariant "an acknowledgment waits at most the limit"
  ack_wait <= ACK_WAIT_LIMIT;

-- COVERAGE

cover "state read collides with its own destination's write"
  stage_b.op.valid & isundefined(stage_b.state.una);

cover "acknowledgment reads a ring row with a held entry"
  RING_WRITE != 2 |
  stage_b.op.valid & stage_b.op.kind = ACK & held.valid & held.dest = stage_b.op.dest;

cover "acknowledgment waits three cycles"
  RING_WRITE != 3 | ack_wait = 3;

function Released(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if release_d[s] then
      n := n + 1;
    endif;
  end;
  return n;
end;

cover "full window retired by one acknowledgment"
  Released() = W;
