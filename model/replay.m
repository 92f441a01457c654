const
  DESTS: 1;
  SLOTS: 4;
  W: 4;                        -- in-flight window
  MOD: 16;                     -- sequence modulus, a multiple of W
  HALF: 8;                     -- offsets of HALF or more are behind una
  FABRIC: 2;                   -- messages in flight
  GENS: 2;
  FR_THRESH: 2;
  RESETS: true;                -- core reset with a new generation

  -- Fault switches, all true in the checked model. make model-faults builds a
  -- copy with one of them false and expects its check to fail.
  FULL_WINDOW_RULE: true;      -- no zero in [una, nxt) gives una = nxt
  OFFSET_COMPARE: true;        -- cum compared as an offset from una
  GENERATION_CHECK: true;      -- acknowledgments of another generation dropped
  RETX_MATCH: true;            -- retransmit request checked against metadata

type
  dest_t: scalarset(DESTS);
  slot_t: scalarset(SLOTS);
  link_t: scalarset(FABRIC);
  seq_t: 0..MOD-1;
  span_t: 0..W;
  pos_t: 0..W-1;
  sack_t: 0..W-2;
  gen_t: 0..GENS-1;
  kind_t: enum { DATA, ACK };
  command_t: enum { IDLE, FENCE, QUIET };
  use_t: enum { FREE, LIVE, RELEASING };

  message_t: record
    valid: boolean;
    kind: kind_t;
    dest: dest_t;
    gen: gen_t;
    seq: seq_t;                -- data: sequence number, ack: cum
    body_dest: dest_t;         -- data: payload tag read from the slot
    body_seq: seq_t;
    sack: array [sack_t] of boolean;
  end;

  row_t: record
    una: seq_t;
    span: span_t;              -- nxt - una
    acked: array [pos_t] of boolean;
    ring: array [pos_t] of slot_t;
    fast: boolean;
  end;

  slot_state_t: record
    use: use_t;
    dest: dest_t;
    seq: seq_t;
    epoch: boolean;
    queued: boolean;           -- first transmission pending
    acked: boolean;            -- selectively acknowledged, timer skips it
  end;

  request_t: record            -- retransmit request
    valid: boolean;
    slot: slot_t;
    dest: dest_t;
    seq: seq_t;
  end;

  receiver_t: record
    expect: seq_t;
    held: array [sack_t] of boolean;   -- expect + 1 + i received
  end;

var
  row: array [dest_t] of row_t;
  slot: array [slot_t] of slot_state_t;
  fabric: array [link_t] of message_t;
  receiver: array [dest_t] of receiver_t;
  gen: gen_t;
  epoch: boolean;
  command: command_t;
  request: request_t;
  before: array [dest_t] of span_t;    -- stores still owed to the pending command

-- ARITHMETIC

function Offset(a: seq_t; b: seq_t): seq_t;
begin
  return (a + MOD - b) % MOD;
end;

function Position(d: dest_t; k: span_t): pos_t;
begin
  return (row[d].una + k) % W;
end;

function Nxt(d: dest_t): seq_t;
begin
  return (row[d].una + row[d].span) % MOD;
end;

-- FABRIC

function FabricFull(): boolean;
begin
  for i: link_t do
    if !fabric[i].valid then
      return false;
    endif;
  end;
  return true;
end;

procedure Send(m: message_t);
begin
  for i: link_t do
    if !fabric[i].valid then
      fabric[i] := m;
      return;
    endif;
  end;
  error "fabric overflow";
end;

procedure Vacate(i: link_t);
begin
  undefine fabric[i];
  fabric[i].valid := false;
end;

procedure SendData(d: dest_t; s: seq_t; from: slot_t);
var m: message_t;
begin
  undefine m;
  m.valid := true;
  m.kind := DATA;
  m.dest := d;
  m.gen := gen;
  m.seq := s;
  m.body_dest := slot[from].dest;
  m.body_seq := slot[from].seq;
  Send(m);
end;

procedure SendAck(d: dest_t);
var m: message_t;
begin
  undefine m;
  m.valid := true;
  m.kind := ACK;
  m.dest := d;
  m.gen := gen;
  m.seq := receiver[d].expect;
  for i: sack_t do
    m.sack[i] := receiver[d].held[i];
  end;
  Send(m);
end;

-- Stands in for the lifetime of packets and retransmit requests: none of the
-- current generation may fall HALF or more behind its destination's nxt.
function StoreFits(d: dest_t): boolean;
begin
  if request.valid & request.dest = d then
    if Offset((Nxt(d) + 1) % MOD, request.seq) >= HALF then
      return false;
    endif;
  endif;
  for i: link_t do
    if fabric[i].valid & fabric[i].dest = d & fabric[i].gen = gen then
      if Offset((Nxt(d) + 1) % MOD, fabric[i].seq) >= HALF then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- SLOTS

procedure FreeSlot(s: slot_t);
begin
  slot[s].use := FREE;
  undefine slot[s].dest;
  undefine slot[s].seq;
  undefine slot[s].epoch;
  slot[s].queued := false;
  slot[s].acked := false;
end;

procedure ReleaseSlot(s: slot_t);
begin
  if slot[s].queued then
    slot[s].use := RELEASING;
  else
    FreeSlot(s);
  endif;
end;

procedure DropRequest();
begin
  undefine request;
  request.valid := false;
end;

-- A request that finds the queue full is lost, and the timer covers it.
procedure Request(s: slot_t);
begin
  if !request.valid then
    request.valid := true;
    request.slot := s;
    request.dest := slot[s].dest;
    request.seq := slot[s].seq;
  endif;
end;

function RequestMatches(): boolean;
var s: slot_t;
begin
  s := request.slot;
  if slot[s].use != LIVE then
    return false;
  endif;
  return slot[s].dest = request.dest & slot[s].seq = request.seq;
end;

-- The timer fires only while nothing of the destination is in flight. An
-- earlier timeout gives the same messages as a duplicate in the fabric.
function FabricQuiet(d: dest_t): boolean;
begin
  for i: link_t do
    if fabric[i].valid & fabric[i].dest = d then
      return false;
    endif;
  end;
  return true;
end;

-- Earlier stores of the slot's destination have had their first transmission.
function InOrder(s: slot_t): boolean;
var d: dest_t;
begin
  if slot[s].use != LIVE then
    return true;
  endif;
  d := slot[s].dest;
  for t: slot_t do
    if slot[t].use = RELEASING & slot[t].dest = d then
      return false;
    endif;
  end;
  for k := 0 to W-1 do
    if k < Offset(slot[s].seq, row[d].una) then
      if slot[row[d].ring[Position(d, k)]].queued then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- ACKNOWLEDGMENT RETIREMENT

procedure Mark(d: dest_t; k: span_t);
var p: pos_t;
begin
  p := Position(d, k);
  if !row[d].acked[p] then
    row[d].acked[p] := true;
    slot[row[d].ring[p]].acked := true;
  endif;
end;

procedure Retire(d: dest_t; cum: seq_t; sack: array [sack_t] of boolean);
var
  off: seq_t;
  k: seq_t;
  stale: boolean;
  merged: boolean;
  advance: span_t;
  found: boolean;
  count: span_t;
  p: pos_t;
begin
  off := Offset(cum, row[d].una);
  stale := off >= HALF;

  -- fault copy: a plain compare lets a stale range wrap over the window
  if !OFFSET_COMPARE & stale & cum <= Nxt(d) then
    stale := false;
    off := row[d].span;
  endif;

  if !stale & off > row[d].span then
    error "acknowledgment beyond nxt";
  endif;

  -- cumulative part
  if !stale then
    for j := 0 to W-1 do
      if j < off then
        Mark(d, j);
      endif;
    end;
  endif;

  -- selective part
  merged := false;
  for i: sack_t do
    if sack[i] then
      k := Offset((cum + 1 + i) % MOD, row[d].una);
      if k < row[d].span then
        Mark(d, k);
        merged := true;
      elsif k < HALF then
        error "selective bit beyond nxt";
      endif;
    endif;
  end;
  -- Below W = 3 the one selective bit of a stale word lies behind una.
  cover "DR-06 stale acknowledgment with selective bits in the window" stale & merged | W < 3;

  -- rotating find-first-zero
  found := false;
  advance := row[d].span;
  for j := 0 to W-1 do
    if !found & !row[d].acked[Position(d, j)] then
      found := true;
      if j < row[d].span then
        advance := j;
      endif;
    endif;
  end;
  if !found & !FULL_WINDOW_RULE then
    advance := 0;
  endif;

  -- release
  for j := 0 to W-1 do
    if j < advance then
      p := Position(d, j);
      ReleaseSlot(row[d].ring[p]);
      row[d].acked[p] := false;
      undefine row[d].ring[p];
    endif;
  end;
  row[d].una := (row[d].una + advance) % MOD;
  row[d].span := row[d].span - advance;
  if before[d] > advance then
    before[d] := before[d] - advance;
  else
    before[d] := 0;
  endif;
  if advance > 0 then
    row[d].fast := false;
  endif;
  cover "full window retired by one acknowledgment" advance = W;

  -- fast retransmit
  count := 0;
  for j := 1 to W-1 do
    if j < row[d].span & row[d].acked[Position(d, j)] then
      count := count + 1;
    endif;
  end;
  if row[d].span > 0 & !row[d].acked[Position(d, 0)] & !row[d].fast & count >= FR_THRESH then
    Request(row[d].ring[Position(d, 0)]);
    row[d].fast := true;
  endif;
end;

-- RECEIVER

procedure ReceiveData(m: message_t);
var
  off: seq_t;
  more: boolean;
begin
  if m.gen != gen then
    return;
  endif;
  assert m.body_dest = m.dest & m.body_seq = m.seq "payload differs from the stored store";

  off := Offset(m.seq, receiver[m.dest].expect);
  if off = 0 then
    more := true;
    while more do
      more := receiver[m.dest].held[0];
      for i: sack_t do
        if i = W-2 then
          receiver[m.dest].held[i] := false;
        else
          receiver[m.dest].held[i] := receiver[m.dest].held[i+1];
        endif;
      end;
      receiver[m.dest].expect := (receiver[m.dest].expect + 1) % MOD;
    end;
  elsif off < W then
    receiver[m.dest].held[off - 1] := true;
  elsif off < HALF then
    error "data beyond the receive window";
  endif;
  SendAck(m.dest);
end;

procedure ReceiveAck(m: message_t);
begin
  if m.gen != gen & GENERATION_CHECK then
    return;
  endif;
  Retire(m.dest, m.seq, m.sack);
end;

-- SHIFT

-- Every compare is an offset from una and the ring position is seq mod W,
-- so shifting all numbers of a destination by a multiple of W changes no
-- behaviour. The model keeps una below W that way, which divides the states
-- by up to MOD / W for each destination. Messages of an old generation are
-- dropped at both ends and carry no numbers.
procedure Normalize();
var c: seq_t;
begin
  for d: dest_t do
    c := row[d].una - row[d].una % W;
    row[d].una := row[d].una - c;
    receiver[d].expect := (receiver[d].expect + MOD - c) % MOD;
    for s: slot_t do
      if slot[s].use != FREE & slot[s].dest = d then
        slot[s].seq := (slot[s].seq + MOD - c) % MOD;
      endif;
    end;
    if request.valid & request.dest = d then
      request.seq := (request.seq + MOD - c) % MOD;
    endif;
    for i: link_t do
      if fabric[i].valid & fabric[i].dest = d & fabric[i].gen = gen then
        fabric[i].seq := (fabric[i].seq + MOD - c) % MOD;
        if fabric[i].kind = DATA then
          fabric[i].body_seq := (fabric[i].body_seq + MOD - c) % MOD;
        endif;
      endif;
    end;
  end;

  if GENERATION_CHECK then
    for i: link_t do
      if fabric[i].valid & fabric[i].gen != gen then
        fabric[i].seq := 0;
        if fabric[i].kind = DATA then
          fabric[i].body_seq := 0;
        else
          for j: sack_t do
            fabric[i].sack[j] := false;
          end;
        endif;
      endif;
    end;
  endif;
end;

-- RESET

-- Software restarts every receiver on the new generation, and reuses a
-- generation only once none of its messages can still arrive.
function ResetAllowed(): boolean;
begin
  for i: link_t do
    if fabric[i].valid & fabric[i].gen = (gen + 1) % GENS then
      return false;
    endif;
  end;
  return true;
end;

procedure CoreReset();
begin
  for d: dest_t do
    row[d].una := 0;
    row[d].span := 0;
    for p: pos_t do
      row[d].acked[p] := false;
    end;
    undefine row[d].ring;
    row[d].fast := false;
    before[d] := 0;
    receiver[d].expect := 0;
    for i: sack_t do
      receiver[d].held[i] := false;
    end;
  end;
  for s: slot_t do
    FreeSlot(s);
  end;
  DropRequest();
  epoch := false;
  command := IDLE;
end;

startstate
begin
  gen := 0;
  CoreReset();
  for i: link_t do
    Vacate(i);
  end;
end;

-- HOST

ruleset d: dest_t; s: slot_t do
  rule "store"
    command != FENCE & row[d].span < W & slot[s].use = FREE & StoreFits(d)
  ==>
  var n: seq_t;
  begin
    n := Nxt(d);
    slot[s].use := LIVE;
    slot[s].dest := d;
    slot[s].seq := n;
    slot[s].epoch := epoch;
    slot[s].queued := true;
    slot[s].acked := false;
    row[d].ring[n % W] := s;
    row[d].span := row[d].span + 1;
  end;
end;

ruleset kind: command_t do
  rule "fence or quiet"
    kind != IDLE & command = IDLE
  ==>
  begin
    command := kind;
    epoch := !epoch;
    for d: dest_t do
      before[d] := row[d].span;
    end;
  end;
end;

rule "command completes"
  command != IDLE & forall s: slot_t do !(slot[s].use = LIVE & slot[s].epoch != epoch) end
==>
begin
  for d: dest_t do
    assert before[d] = 0 "completed ahead of an earlier store";
  end;
  command := IDLE;
end;

-- ENGINE

ruleset s: slot_t do
  rule "first transmission"
    slot[s].queued & !FabricFull() & InOrder(s)
  ==>
  begin
    SendData(slot[s].dest, slot[s].seq, s);
    slot[s].queued := false;
    if slot[s].use = RELEASING then
      FreeSlot(s);
    endif;
  end;

  rule "timeout"
    slot[s].use = LIVE & !slot[s].queued & !slot[s].acked & !request.valid &
    FabricQuiet(slot[s].dest)
  ==>
  begin
    Request(s);
  end;
end;

rule "retransmission"
  request.valid & !FabricFull() &
  (RequestMatches() | !RETX_MATCH & slot[request.slot].use = LIVE)
==>
begin
  SendData(request.dest, request.seq, request.slot);
  DropRequest();
end;

rule "retransmit request dropped"
  request.valid & !RequestMatches() & (RETX_MATCH | slot[request.slot].use != LIVE)
==>
begin
  DropRequest();
end;

rule "core reset"
  RESETS & ResetAllowed()
==>
begin
  gen := (gen + 1) % GENS;
  CoreReset();
  Normalize();
end;

-- DELIVERY

ruleset i: link_t do
  rule "deliver"
    fabric[i].valid
  ==>
  var m: message_t;
  begin
    m := fabric[i];
    Vacate(i);
    if m.kind = DATA then
      ReceiveData(m);
    else
      ReceiveAck(m);
    endif;
    Normalize();
  end;

  rule "lose"
    fabric[i].valid
  ==>
  begin
    Vacate(i);
  end;

  rule "duplicate"
    fabric[i].valid & !FabricFull()
  ==>
  begin
    Send(fabric[i]);
  end;
end;

-- OWNERSHIP

function Holders(s: slot_t): 0..DESTS*W;
var n: 0..DESTS*W;
begin
  n := 0;
  for d: dest_t do
    for k := 0 to W-1 do
      if k < row[d].span & row[d].ring[Position(d, k)] = s then
        n := n + 1;
      endif;
    end;
  end;
  return n;
end;

function WindowOwned(d: dest_t): boolean;
var s: slot_t;
begin
  for k := 0 to W-1 do
    if k < row[d].span then
      if isundefined(row[d].ring[Position(d, k)]) then
        return false;
      endif;
      s := row[d].ring[Position(d, k)];
      if slot[s].use != LIVE | slot[s].dest != d | slot[s].seq != (row[d].una + k) % MOD then
        return false;
      endif;
    else
      if row[d].acked[Position(d, k)] | !isundefined(row[d].ring[Position(d, k)]) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

invariant "window positions hold live slots of their own store"
  forall d: dest_t do WindowOwned(d) end;

invariant "a live slot is held by exactly one window position"
  forall s: slot_t do slot[s].use = LIVE -> Holders(s) = 1 end;

invariant "a free slot is neither queued nor tagged"
  forall s: slot_t do
    slot[s].use = FREE -> !slot[s].queued & !slot[s].acked & isundefined(slot[s].dest)
  end;

invariant "a queued slot is never released"
  forall s: slot_t do slot[s].use != RELEASING end;

-- DATA AND ORDER

function ReceiverCovers(d: dest_t): boolean;
var got: seq_t;
begin
  got := Offset(receiver[d].expect, row[d].una);
  if got > row[d].span then
    return false;
  endif;
  for k := 0 to W-1 do
    if k < row[d].span & row[d].acked[Position(d, k)] & k >= got then
      if k = got then
        return false;
      endif;
      if !receiver[d].held[k - got - 1] then
        return false;
      endif;
    endif;
  end;
  return true;
end;

invariant "the engine retires and marks only what its receiver holds"
  forall d: dest_t do ReceiverCovers(d) end;

-- PROGRESS

-- A core reset drains the engine from any state, so the property only has
-- force without resets.
liveness "every store can be retired and every slot freed"
  RESETS |
  command = IDLE &
  (forall d: dest_t do row[d].span = 0 end) &
  (forall s: slot_t do slot[s].use = FREE end);

cover "DR-02 full window, oldest missing, the rest acknowledged"
  exists d: dest_t do
    row[d].span = W & !row[d].acked[Position(d, 0)] &
    forall k := 1 to W-1 do row[d].acked[Position(d, k)] end
  end;

cover "fence pending with stores in flight"
  command = FENCE & exists d: dest_t do before[d] > 0 end;
