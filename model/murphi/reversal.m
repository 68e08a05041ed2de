-- ----------------------------------------------------------------------------
-- reversal.m  Lane reversal and rejoin protocol
-- ----------------------------------------------------------------------------
-- Lane 2 (A2) and lane 6 (B2) reverse. Symmetric: A2 receives for the down
-- set and B2 transmits its words. Asymmetric: B2 receives for the up set and
-- A2 transmits them. Lanes that keep their direction are not modelled.

const
  QMAX: 4;
  PLANTED: false;

type
  Lane: enum { A2, B2 };
  SetId: enum { DOWN, UP };
  Cfg: enum { SYM, ASYM };
  Dir: enum { RX, TX };

  Kind: enum {
    W_START, W_STOP, W_STOPPED,
    R_JOIN, R_JOINED, R_DRAIN, R_DRAINED, R_LEAVE, R_LEFT,
    R_ACTIVATE, R_ACTIVATED, R_RELEASE, R_RELEASED,
    L_DISABLE, L_DOWN, L_ENABLE, L_READY, L_LOCKED, L_LOST
  };

  Unit: enum { WR_A2, WR_B2, RD_DOWN, RD_UP, LN_A2, LN_B2 };

  Msg: record
    kind: Kind;
    dir:  Dir;
  end;

  Queue: record
    count: 0..QMAX;
    slot:  array [0..QMAX-1] of Msg;
  end;

  Phase: enum { IDLE, STOPPING, DISABLING, ENABLING, LOCKING, JOINING };
  Member: enum { OUT, JOINING_SET, IN_SET, LEAVING };
  WriterState: enum { W_OFF, W_RUN, W_STOPPING };
  SourceState: enum { S_NONE, S_JOINING, S_IN, S_DRAINING };
  DestState: enum { D_OFF, D_ACTIVATING, D_ACTIVE, D_RELEASING };

var
  -- channels
  to_unit: array [Unit] of Queue;
  to_seq:  array [Unit] of Queue;

  -- CTRL.ASYM
  request: Cfg;

  -- sequencer
  config:       Cfg;
  phase:        Phase;
  fail:         boolean;
  member:       array [Lane] of Member;
  stop_wait:    array [Lane] of boolean;
  leave_wait:   array [Lane] of boolean;
  release_wait: boolean;
  activate_wait: boolean;
  down_wait:    array [Lane] of boolean;
  ready_wait:   array [Lane] of boolean;
  lock_seen:    array [Lane] of boolean;

  -- lanes
  enabled:  array [Lane] of boolean;
  ready:    array [Lane] of boolean;
  locked:   array [Lane] of boolean;
  lane_dir: array [Lane] of Dir;
  gate:     array [Lane] of boolean;
  tx_busy:  array [Lane] of boolean;
  going_down: array [Lane] of boolean;
  coming_up:  array [Lane] of boolean;

  -- writers
  writer: array [Lane] of WriterState;

  -- readers
  source: array [SetId] of SourceState;
  dest:   array [SetId] of DestState;

-- ============================================================================
-- Maps
-- ============================================================================

function rx_lane(c: Cfg): Lane;
begin
  if c = SYM then return A2; else return B2; endif;
end;

function other(l: Lane): Lane;
begin
  if l = A2 then return B2; else return A2; endif;
end;

function flip(c: Cfg): Cfg;
begin
  if c = SYM then return ASYM; else return SYM; endif;
end;

-- set that a lane feeds when it receives
function source_set(l: Lane): SetId;
begin
  if l = A2 then return DOWN; else return UP; endif;
end;

-- set whose words a lane sends when it transmits
function dest_set(l: Lane): SetId;
begin
  if l = A2 then return UP; else return DOWN; endif;
end;

function source_lane(s: SetId): Lane;
begin
  if s = DOWN then return A2; else return B2; endif;
end;

function dest_lane(s: SetId): Lane;
begin
  if s = DOWN then return B2; else return A2; endif;
end;

function writer_unit(l: Lane): Unit;
begin
  if l = A2 then return WR_A2; else return WR_B2; endif;
end;

function lane_unit(l: Lane): Unit;
begin
  if l = A2 then return LN_A2; else return LN_B2; endif;
end;

function reader_unit(s: SetId): Unit;
begin
  if s = DOWN then return RD_DOWN; else return RD_UP; endif;
end;

function unit_lane(u: Unit): Lane;
begin
  if u = WR_A2 | u = LN_A2 then return A2; else return B2; endif;
end;

function unit_set(u: Unit): SetId;
begin
  if u = RD_DOWN then return DOWN; else return UP; endif;
end;

-- ============================================================================
-- Channels
-- ============================================================================

procedure push(var q: Queue; k: Kind; d: Dir);
begin
  assert q.count < QMAX "channel overflow";
  q.slot[q.count].kind := k;
  q.slot[q.count].dir := d;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for i: 0..QMAX-2 do
    q.slot[i] := q.slot[i+1];
  endfor;
  undefine q.slot[q.count-1];
  q.count := q.count - 1;
end;

procedure send(u: Unit; k: Kind);
begin
  push(to_unit[u], k, RX);
  undefine to_unit[u].slot[to_unit[u].count-1].dir;
end;

procedure send_dir(u: Unit; k: Kind; d: Dir);
begin
  push(to_unit[u], k, d);
end;

procedure reply(u: Unit; k: Kind);
begin
  push(to_seq[u], k, RX);
  undefine to_seq[u].slot[to_seq[u].count-1].dir;
end;

-- ============================================================================
-- Sequencer actions
-- ============================================================================

procedure start_join(l: Lane);
begin
  send(writer_unit(l), W_START);
  send(reader_unit(source_set(l)), R_JOIN);
  member[l] := JOINING_SET;
end;

procedure start_leave(l: Lane; drain: boolean);
begin
  send(writer_unit(l), W_STOP);
  if drain then
    send(reader_unit(source_set(l)), R_DRAIN);
  else
    send(reader_unit(source_set(l)), R_LEAVE);
  endif;
  member[l] := LEAVING;
  stop_wait[l] := true;
  leave_wait[l] := true;
end;

-- a lane that has left its set rejoins if it receives and holds lock
procedure after_leave(l: Lane);
begin
  member[l] := OUT;
end;

procedure finish_join_phase();
begin
  if phase = JOINING & member[rx_lane(config)] = IN_SET & !activate_wait then
    phase := IDLE;
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "symmetric, A2 not yet locked"
  for u: Unit do
    to_unit[u].count := 0;
    to_seq[u].count := 0;
    undefine to_unit[u].slot;
    undefine to_seq[u].slot;
  endfor;
  request := SYM;
  config := SYM;
  phase := IDLE;
  fail := false;
  for l: Lane do
    member[l] := OUT;
    stop_wait[l] := false;
    leave_wait[l] := false;
    down_wait[l] := false;
    ready_wait[l] := false;
    lock_seen[l] := false;
    enabled[l] := true;
    ready[l] := true;
    locked[l] := false;
    gate[l] := true;
    tx_busy[l] := false;
    going_down[l] := false;
    coming_up[l] := false;
    writer[l] := W_OFF;
  endfor;
  release_wait := false;
  activate_wait := false;
  lane_dir[A2] := RX;
  lane_dir[B2] := TX;
  source[DOWN] := S_NONE;
  source[UP] := S_NONE;
  dest[DOWN] := D_ACTIVE;
  dest[UP] := D_OFF;
end;

-- ============================================================================
-- Register writes
-- ============================================================================

rule "CTRL.ASYM written"
  true
==>
begin
  request := flip(request);
end;

-- ============================================================================
-- Sequencer
-- ============================================================================

rule "start reversal"
  phase = IDLE & request != config
==>
var x: Lane; y: Lane;
begin
  x := rx_lane(config);
  y := other(x);
  if member[x] = IN_SET then
    start_leave(x, true);
  elsif member[x] = JOINING_SET then
    start_leave(x, false);
  endif;
  send(reader_unit(dest_set(y)), R_RELEASE);
  release_wait := true;
  phase := STOPPING;
end;

rule "old pair stopped"
  phase = STOPPING
  & member[rx_lane(config)] = OUT
  & !release_wait
  & !tx_busy[other(rx_lane(config))]
==>
begin
  for l: Lane do
    send(lane_unit(l), L_DISABLE);
    down_wait[l] := true;
  endfor;
  phase := DISABLING;
end;

rule "pair disabled: gate, switch, apply, enable"
  phase = DISABLING & !down_wait[A2] & !down_wait[B2]
==>
begin
  for l: Lane do
    assert !enabled[l] "gate closed on an enabled lane";
    gate[l] := false;
  endfor;
  config := flip(config);
  for l: Lane do
    assert source[source_set(l)] = S_NONE | lane_dir[l] = TX "direction switched under a reader";
    assert writer[l] = W_OFF "direction switched under a writer";
    if l = rx_lane(config) then lane_dir[l] := RX; else lane_dir[l] := TX; endif;
    gate[l] := true;
    send_dir(lane_unit(l), L_ENABLE, lane_dir[l]);
    ready_wait[l] := true;
  endfor;
  phase := ENABLING;
end;

rule "pair ready"
  phase = ENABLING & !ready_wait[A2] & !ready_wait[B2]
==>
var x: Lane;
begin
  x := other(rx_lane(config));
  send(reader_unit(dest_set(x)), R_ACTIVATE);
  activate_wait := true;
  phase := LOCKING;
end;

rule "receiver with lock joins its set"
  (phase = IDLE | phase = LOCKING)
  & member[rx_lane(config)] = OUT & lock_seen[rx_lane(config)]
==>
begin
  start_join(rx_lane(config));
  if phase = LOCKING then phase := JOINING; endif;
end;

rule "lock timeout"
  phase = LOCKING
==>
begin
  fail := true;
  activate_wait := false;
  phase := IDLE;
end;

rule "new request ends the wait for lock"
  phase = LOCKING & request != config
==>
begin
  fail := true;
  activate_wait := false;
  phase := IDLE;
end;

ruleset u: Unit do
  rule "sequencer takes a reply"
    to_seq[u].count > 0
  ==>
  var m: Msg; l: Lane; s: SetId;
  begin
    m := to_seq[u].slot[0];
    pop(to_seq[u]);
    switch u
    case LN_A2, LN_B2:
      l := unit_lane(u);
      switch m.kind
      case L_LOST:
        lock_seen[l] := false;
        if member[l] = IN_SET | member[l] = JOINING_SET then
          start_leave(l, false);
          if phase = JOINING & l = rx_lane(config) then
            phase := LOCKING;
          endif;
        endif;
      case L_LOCKED:
        lock_seen[l] := true;
      case L_DOWN:
        lock_seen[l] := false;
        assert phase = DISABLING & down_wait[l] "unexpected lane down";
        down_wait[l] := false;
      case L_READY:
        assert phase = ENABLING & ready_wait[l] "unexpected lane ready";
        ready_wait[l] := false;
      else
        error "unexpected message from a lane";
      endswitch;
    case WR_A2, WR_B2:
      l := unit_lane(u);
      assert m.kind = W_STOPPED & member[l] = LEAVING & stop_wait[l] "unexpected writer stop";
      stop_wait[l] := false;
      if !leave_wait[l] then after_leave(l); endif;
    case RD_DOWN, RD_UP:
      s := unit_set(u);
      l := source_lane(s);
      switch m.kind
      case R_JOINED:
        -- a join that crossed a leave request is stale
        assert member[l] = JOINING_SET | member[l] = LEAVING "unexpected join";
        if member[l] = JOINING_SET then
          member[l] := IN_SET;
          finish_join_phase();
        endif;
      case R_DRAINED, R_LEFT:
        assert member[l] = LEAVING & leave_wait[l] "unexpected leave";
        leave_wait[l] := false;
        if !stop_wait[l] then after_leave(l); endif;
      case R_ACTIVATED:
        -- late after an ended lock wait
        if activate_wait then
          activate_wait := false;
          finish_join_phase();
        endif;
      case R_RELEASED:
        assert phase = STOPPING & release_wait "unexpected release";
        release_wait := false;
      else
        error "unexpected message from a reader";
      endswitch;
    endswitch;
  end;
endruleset;

-- ============================================================================
-- Lanes
-- ============================================================================

ruleset l: Lane do
  rule "lane takes a command"
    to_unit[lane_unit(l)].count > 0
  ==>
  var m: Msg;
  begin
    m := to_unit[lane_unit(l)].slot[0];
    pop(to_unit[lane_unit(l)]);
    switch m.kind
    case L_DISABLE:
      assert enabled[l] "disable of a disabled lane";
      enabled[l] := false;
      going_down[l] := true;
    case L_ENABLE:
      assert !enabled[l] & lane_dir[l] = m.dir & gate[l] "enable out of order";
      enabled[l] := true;
      coming_up[l] := true;
    else
      error "unexpected command at a lane";
    endswitch;
  end;

  rule "lane FIFOs held in reset"
    going_down[l] & to_seq[lane_unit(l)].count < QMAX
  ==>
  begin
    ready[l] := false;
    locked[l] := false;
    tx_busy[l] := false;
    going_down[l] := false;
    reply(lane_unit(l), L_DOWN);
  end;

  rule "lane FIFOs out of reset"
    coming_up[l] & to_seq[lane_unit(l)].count < QMAX
  ==>
  begin
    ready[l] := true;
    coming_up[l] := false;
    reply(lane_unit(l), L_READY);
  end;

  -- The far end sends nothing on the pair while it reverses too.
  rule "receiver gains lock"
    enabled[l] & ready[l] & !going_down[l] & lane_dir[l] = RX & !locked[l]
    & (phase = IDLE | phase = LOCKING | phase = JOINING)
    & to_seq[lane_unit(l)].count < QMAX
  ==>
  begin
    locked[l] := true;
    reply(lane_unit(l), L_LOCKED);
  end;

  rule "receiver loses lock or its receive side is reset"
    locked[l] & !going_down[l] & to_seq[lane_unit(l)].count < QMAX
  ==>
  begin
    locked[l] := false;
    reply(lane_unit(l), L_LOST);
  end;

  rule "transmit FIFO runs empty"
    tx_busy[l] & (dest[dest_set(l)] = D_OFF | lane_dir[l] = RX)
  ==>
  begin
    tx_busy[l] := false;
  end;
endruleset;

-- ============================================================================
-- Writers
-- ============================================================================

ruleset l: Lane do
  rule "writer takes a command"
    to_unit[writer_unit(l)].count > 0
  ==>
  var m: Msg;
  begin
    m := to_unit[writer_unit(l)].slot[0];
    pop(to_unit[writer_unit(l)]);
    switch m.kind
    case W_START:
      assert writer[l] = W_OFF & lane_dir[l] = RX & enabled[l] "writer started out of order";
      writer[l] := W_RUN;
    case W_STOP:
      assert writer[l] = W_RUN "stop of an idle writer";
      writer[l] := W_STOPPING;
    else
      error "unexpected command at a writer";
    endswitch;
  end;

  -- The writer ends at a codeword boundary, or at once when its lane has no
  -- lock, because then no further header arrives.
  rule "writer reaches its stop"
    writer[l] = W_STOPPING
    & (locked[l] | !PLANTED)
    & to_seq[writer_unit(l)].count < QMAX
  ==>
  begin
    writer[l] := W_OFF;
    reply(writer_unit(l), W_STOPPED);
  end;
endruleset;

-- ============================================================================
-- Readers
-- ============================================================================

ruleset s: SetId do
  rule "reader takes a command"
    to_unit[reader_unit(s)].count > 0
  ==>
  var m: Msg;
  begin
    m := to_unit[reader_unit(s)].slot[0];
    pop(to_unit[reader_unit(s)]);
    switch m.kind
    case R_JOIN:
      assert source[s] = S_NONE "join of a lane in the set";
      source[s] := S_JOINING;
    case R_DRAIN:
      assert source[s] = S_IN "drain of a lane not in the set";
      source[s] := S_DRAINING;
    case R_LEAVE:
      assert source[s] = S_IN | source[s] = S_JOINING "leave of a lane not in the set";
      source[s] := S_NONE;
      reply(reader_unit(s), R_LEFT);
    case R_ACTIVATE:
      assert dest[s] = D_OFF "activation of an active transmitter";
      dest[s] := D_ACTIVATING;
    case R_RELEASE:
      assert dest[s] = D_ACTIVE | dest[s] = D_ACTIVATING "release of an idle transmitter";
      dest[s] := D_RELEASING;
    else
      error "unexpected command at a reader";
    endswitch;
  end;

  rule "joining lane holds its start fill at a boundary"
    source[s] = S_JOINING & writer[source_lane(s)] = W_RUN & locked[source_lane(s)]
    & to_seq[reader_unit(s)].count < QMAX
  ==>
  begin
    source[s] := S_IN;
    reply(reader_unit(s), R_JOINED);
  end;

  rule "draining lane read out"
    source[s] = S_DRAINING & writer[source_lane(s)] = W_OFF
    & to_seq[reader_unit(s)].count < QMAX
  ==>
  begin
    source[s] := S_NONE;
    reply(reader_unit(s), R_DRAINED);
  end;

  rule "transmitter activated at a boundary"
    dest[s] = D_ACTIVATING & to_seq[reader_unit(s)].count < QMAX
  ==>
  begin
    dest[s] := D_ACTIVE;
    reply(reader_unit(s), R_ACTIVATED);
  end;

  rule "transmitter released at a boundary"
    dest[s] = D_RELEASING & to_seq[reader_unit(s)].count < QMAX
  ==>
  begin
    dest[s] := D_OFF;
    reply(reader_unit(s), R_RELEASED);
  end;

  rule "reader sends a word to its transmitter"
    dest[s] = D_ACTIVE | dest[s] = D_RELEASING
  ==>
  begin
    assert enabled[dest_lane(s)] & ready[dest_lane(s)] & lane_dir[dest_lane(s)] = TX
      "word sent to a transmitter that is off or in reset";
    tx_busy[dest_lane(s)] := true;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "writer only on a receiver"
  forall l: Lane do writer[l] != W_OFF -> lane_dir[l] = RX endforall;

invariant "reader only on a receiver"
  forall s: SetId do source[s] != S_NONE -> lane_dir[source_lane(s)] = RX endforall;

invariant "gate closed only on a disabled lane"
  forall l: Lane do !gate[l] -> !enabled[l] endforall;

invariant "configuration in force when idle"
  phase = IDLE -> (lane_dir[rx_lane(config)] = RX & lane_dir[other(rx_lane(config))] = TX);

invariant "member in its set"
  forall l: Lane do
    member[l] = IN_SET -> (source[source_set(l)] = S_IN | source[source_set(l)] = S_NONE)
  endforall;

liveness "transition ends"
  phase = IDLE;

liveness "receiver that holds lock runs in its set"
  phase != IDLE | !locked[rx_lane(config)] | member[rx_lane(config)] = IN_SET;
