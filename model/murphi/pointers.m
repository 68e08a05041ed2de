-- ----------------------------------------------------------------------------
-- pointers.m  Elastic buffer pointer pipeline, cycle by cycle
-- ----------------------------------------------------------------------------
-- One rule is one core cycle. The set has two lanes: lane 0 starts the set
-- and lane 1 locks later and joins it. In one start state the offsets are
-- made manual once lane 1 runs, and lane 1 then loses a header and rejoins
-- on a measured offset once its read reaches the matched slot. In that
-- start state and one other, CTRL.ENABLE may fall while lane 1 waits and
-- rise again. The far end sends both lanes from one
-- clock, so they carry the same codewords, one of them late by a fixed skew.
-- The port has two transmitting lanes, whose FIFOs hold the same words. The
-- second one is kept only as its flags for the set's first header and the
-- word behind it, which each lane's write pointer crossing may show late on
-- its own, step by step.
-- A receive word reaches the core every other cycle, and so does a transmit
-- read, with one extra word on one side after a skip group (clock offset).
-- One start state has more credits than the transmit FIFO's smallest depth,
-- so a due drop can find its second skip header not yet written.

const
  CW:        4;    -- words per codeword
  SLOTS:     4;    -- codewords per buffer
  WORDS:     16;
  SEQS:      4;
  START_FILL: 2;
  CREDITS:   5;
  MORE_CREDITS: 7; -- CREDITS above the depth of 5, in one start state
  DEPTH:     7;    -- transmit FIFO
  PATH:      4;    -- transmit path words at the lowest start phase, less one
  LOW:       START_FILL + PATH;
  HIGH:      LOW + CW + 2;
  RETURN_MARK: LOW + CW;  -- a join repeat is paid back from here on

  -- A due drop whose second skip header is not yet written waits for it
  -- while more than WAIT_ROOM words are in use. The design's 8 is its return
  -- mark less the 17 words of fill that hold that header and the 2 words by
  -- which its level lags the credit counter, so a wait that begins at the
  -- return mark ends on the header. This level has no such lag, so the count
  -- is 10 - 5 = 5, the model's CREDITS, and as at the design's depth of 8
  -- the reader never waits with 5 credits.
  WAIT_ROOM: RETURN_MARK - (CW + 1);
  DEBT_MAX:  3;
  GAP:       1;    -- most data codewords between skip groups
  SKEW_MAX:  3;    -- words
  RESTART_READS: 5; -- transmit reads from restart to the first boundary
  START_WAIT: 2;    -- reads the first boundary waits for the lanes' headers
  FLAG_LAG:   2;    -- reads a write pointer crossing may show a word late
  FIRST_FLAG: 1;    -- reads added to the first two words' flags, see below
  ENABLE_CHANGES: 2; -- one fall and one rise of CTRL.ENABLE for each wait
  HOLD_MAX:   2;    -- core cycles of a crossbar hold

  -- planted faults, each must be found
  JOIN_ANY_FILL:   false;
  MATCH_ON_SKIP:   false;  -- also takes the target at the current header
  FILL_ONLY_MARKS: false;
  WRITE_ON_LOSS:   false;  -- writer goes on at the next header after a loss
  MANUAL_PROGRAMMED: false; -- manual rejoin at the offset in force, on the fill alone
  DEBT_WHILE_WAITING: false; -- debt drop ahead of the repeat for a waiting lane, ENABLE at 1
  RETURN_OFF_BY_ONE: false;  -- return mark compared one word low
  FIXED_BOUNDARY: false;     -- first boundary never waits, as in release 1.5
  HEADER_ONLY_READY: false;  -- first boundary waits for the header alone, as in release 1.6
  DROP_ANY_CYCLE: false;     -- drop judged in every cycle at the boundary
  DROP_NO_WAIT: false;       -- no wait for the second skip header, as in the third release 1.6 candidate

type
  Addr: 0..WORDS-1;
  Slot: 0..SLOTS-1;
  Pos: 0..CW-1;
  Seq: 0..SEQS-1;
  LaneId: 0..1;
  TxLane: 0..0;   -- lane 1 leaves in step with lane 0, checked at the read
  PortLane: 0..1; -- transmitting lanes of the port, for the first header
  Count: 0..WORDS;

  Word: record
    seq:    Seq;
    skip:   boolean;
    pos:    Pos;
  end;

  Stage: record
    valid: boolean;
    word:  Word;
  end;

  Header: record
    seq:  Seq;
    skip: boolean;
  end;

  Fifo: record
    count:   0..DEPTH;
    visible: 0..DEPTH;
    entry:   array [0..DEPTH-1] of Word;
  end;

  Drift: enum { RX_FAST, TX_FAST };
  Join: enum { J_OFF, J_MEASURE, J_WAIT, J_IN };

var
  -- far end and its clock
  even:       boolean;
  tx_even:    boolean;
  drift:      Drift;
  slip_token: boolean;
  src:        Word;
  src_group:  boolean;          -- second skip of a group comes next
  src_since:  0..GAP;
  drift_count: 0..GAP+1;
  slips_left:  0..2;
  lose_left:   0..1;            -- lane 1 may lose one header

  -- lane skew
  late_lane: LaneId;
  skew:      0..SKEW_MAX;
  history:   array [0..SKEW_MAX-1] of Stage;

  -- receive side of each lane
  hold:     array [LaneId] of Stage;
  locked:   array [LaneId] of boolean;
  started:  array [LaneId] of boolean;
  wr:       array [LaneId] of Addr;
  slot_hdr: array [LaneId] of array [Slot] of Header;
  match:    array [LaneId] of Stage;    -- address of the target header (pos unused)
  match_addr: array [LaneId] of Addr;
  lost1:    boolean;            -- lane 1's writer reports a lost header

  -- set reader
  set_run:    boolean;
  start_hdr:  Stage;
  start_addr: Addr;
  rd:         Addr;
  offset1:    Slot;
  join1:      Join;
  target:     Seq;
  repeating:  boolean;
  last_skip:  boolean;
  marks_on:   boolean;
  credits:    0..MORE_CREDITS;
  avail:      array [LaneId] of 0..MORE_CREDITS;
  return_now: array [LaneId] of 0..MORE_CREDITS;
  return_next: array [LaneId] of 0..MORE_CREDITS;
  tx_slip:    0..2;
  rx_slip:    0..2;
  join_repeats: 0..2;
  join_debt:  0..DEBT_MAX;
  debt_dropped: boolean;        -- the next repeat may come without an offset
  judged:     boolean;          -- a drop was judged at this boundary
  debt_here:  boolean;          -- this boundary owes a debt drop
  debt_owed:  boolean;          -- the reader left a group that owed a debt drop

  -- crossbar hold
  holds_left: 0..1;
  held:       0..HOLD_MAX;      -- cycles of the hold in force
  pause:      0..HOLD_MAX + 1;  -- cycles that the boundary has lost to a hold or drop

  -- manual offsets
  manual_run:  boolean;
  manual:      boolean;
  old_slot:    array [Slot] of boolean;  -- lane 1 slot written before it left
  match_slot1: Slot;                     -- lane 1's matched slot while it waits
  reached:     boolean;                  -- lane 1 read at or past that slot

  -- CTRL.ENABLE
  enable:      boolean;
  enable_left: 0..ENABLE_CHANGES;

  -- read pipeline
  sram_out: array [LaneId] of Stage;
  xbar_out: array [LaneId] of Stage;
  fifo:     array [LaneId] of Fifo;
  pushed:   array [LaneId] of boolean;

  -- transmit port
  tx_run:   boolean;
  tx_wait:  0..RESTART_READS;
  tx_pos:   Pos;
  sending:  array [LaneId] of boolean;
  draw_lags: boolean;
  head_lag: array [PortLane] of 0..FIRST_FLAG + FLAG_LAG;
  next_lag: array [PortLane] of 0..FIRST_FLAG + FLAG_LAG;
  second_due: boolean;          -- the first codeword's second read comes next
  waited:   0..START_WAIT;
  last_out: array [LaneId] of Stage;
  skip_run: array [LaneId] of 0..3;

-- ============================================================================
-- Functions
-- ============================================================================

function next_seq(s: Seq): Seq;
begin
  return (s + 1) % SEQS;
end;

function fill(l: LaneId): Count;
var base: Addr;
begin
  if l = 0 then base := rd; else base := (rd + offset1 * CW) % WORDS; endif;
  return (wr[l] + WORDS - base) % WORDS;
end;

function read_addr(l: LaneId): Addr;
begin
  if l = 0 then return rd; else return (rd + offset1 * CW) % WORDS; endif;
end;

function used(l: LaneId): 0..MORE_CREDITS;
begin
  return credits - avail[l];
end;

function slot_of(a: Addr): Slot;
begin
  return a / CW;
end;

function join_fill_ok(): boolean;
begin
  return fill(1) >= START_FILL + 1 & fill(1) <= WORDS - CW;
end;

-- slots that lane 1's read lies past its matched slot
function past_match(): Slot;
begin
  return (slot_of(read_addr(1)) + SLOTS - match_slot1) % SLOTS;
end;

-- ============================================================================
-- Start state
-- ============================================================================

-- skew of none or the largest only, to keep the run under five minutes
-- manual offsets only without skew or a fast transmit clock
-- the larger CREDITS only without skew against a fast receive clock, with
-- no lost header and with one crossbar hold of up to HOLD_MAX cycles
ruleset late: LaneId; wide: boolean; tx_fast: boolean; manual_start: boolean;
        more: boolean do
startstate "lanes skewed, clocks offset"
  even := true;
  tx_even := true;
  if tx_fast then drift := TX_FAST; else drift := RX_FAST; endif;
  slip_token := false;
  src.seq := 0;
  src.skip := false;
  src.pos := 0;
  src_group := false;
  src_since := 0;
  drift_count := 0;
  slips_left := 2;
  lose_left := 1;
  lost1 := false;
  if more & !wide & !tx_fast & !manual_start then
    credits := MORE_CREDITS;
  else
    credits := CREDITS;
  endif;
  -- without skew neither lane is late, and only lane 1 may lose a header
  if wide then
    late_lane := late;
    skew := SKEW_MAX;
  else
    late_lane := 0;
    skew := 0;
  endif;
  for i: 0..SKEW_MAX-1 do
    history[i].valid := false;
    undefine history[i].word;
  endfor;
  for l: LaneId do
    hold[l].valid := false;
    undefine hold[l].word;
    locked[l] := (l = 0);
    started[l] := false;
    wr[l] := 0;
    undefine slot_hdr[l];
    match[l].valid := false;
    undefine match[l].word;
    undefine match_addr[l];
    avail[l] := credits;
    return_now[l] := 0;
    return_next[l] := 0;
    sram_out[l].valid := false;
    undefine sram_out[l].word;
    xbar_out[l].valid := false;
    undefine xbar_out[l].word;
    fifo[l].count := 0;
    fifo[l].visible := 0;
    undefine fifo[l].entry;
    pushed[l] := false;
    sending[l] := false;
    last_out[l].valid := false;
    undefine last_out[l].word;
    skip_run[l] := 0;
  endfor;
  set_run := false;
  start_hdr.valid := false;
  undefine start_hdr.word;
  undefine start_addr;
  rd := 0;
  offset1 := 0;
  join1 := J_OFF;
  target := 0;
  repeating := false;
  last_skip := false;
  marks_on := false;
  tx_slip := 0;
  rx_slip := 0;
  join_repeats := 0;
  join_debt := 0;
  debt_dropped := false;
  judged := false;
  debt_here := false;
  debt_owed := false;
  if credits = MORE_CREDITS then holds_left := 1; else holds_left := 0; endif;
  held := 0;
  pause := 0;
  manual_run := manual_start & late = 0 & !wide & !tx_fast;
  manual := false;
  for s: Slot do
    old_slot[s] := false;
  endfor;
  undefine match_slot1;
  reached := false;
  enable := true;
  enable_left := ENABLE_CHANGES;
  tx_run := false;
  tx_wait := 0;
  tx_pos := 0;
  draw_lags := false;
  for p: PortLane do
    head_lag[p] := 0;
    next_lag[p] := 0;
  endfor;
  second_due := false;
  waited := 0;
end;
endruleset;

-- ============================================================================
-- Lane 1 gains lock
-- ============================================================================

-- Lane 1 locks once the set's transmitters run, so it always joins.
rule "lane 1 locks"
  !locked[1] & marks_on
==>
begin
  locked[1] := true;
end;

-- ============================================================================
-- CTRL.ENABLE
-- ============================================================================

-- ENABLE is read only where the pointer decides at a boundary, so it
-- changes only there. A fall while lane 1 runs or is measured is left out,
-- because it acts only once the lane waits. Only the manual run and the run
-- with lane 1 late by the full skew against a fast receive clock change it,
-- to keep the model under five minutes. The join repeat bound counts from
-- the latest rise.
rule "ENABLE changes"
  set_run & enable_left > 0 & rd % CW = 0 & !repeating & (!enable | join1 = J_WAIT)
  & (manual_run | (late_lane = 1 & skew = SKEW_MAX & drift = RX_FAST))
==>
begin
  enable := !enable;
  enable_left := enable_left - 1;
  if enable then
    join_repeats := 0;
  endif;
end;

-- ============================================================================
-- First header lags
-- ============================================================================

-- The pipeline shows the set's first header two to two and a half reads
-- before the first boundary, one read more than the design, so the flags of
-- the header and the word behind it are shown FIRST_FLAG reads later on
-- every lane. Each step of a lane's write pointer crossing then adds up to
-- FLAG_LAG reads on its own, and the second word never shows ahead of the
-- header. Only the run without skew against a fast transmit clock draws
-- them, to keep the model under five minutes, and it has no lost header or
-- ENABLE change.
ruleset lag0: 0..FLAG_LAG; lag1: 0..FLAG_LAG; next0: 0..FLAG_LAG; next1: 0..FLAG_LAG do
rule "first two words' lags drawn"
  draw_lags
  & ((skew = 0 & drift = TX_FAST) | (lag0 = 0 & lag1 = 0 & next0 = 0 & next1 = 0))
==>
begin
  head_lag[0] := FIRST_FLAG + lag0;
  head_lag[1] := FIRST_FLAG + lag1;
  next_lag[0] := FIRST_FLAG + next0;
  next_lag[1] := FIRST_FLAG + next1;
  draw_lags := false;
end;
endruleset;

-- ============================================================================
-- One core cycle
-- ============================================================================

ruleset
  hold1: boolean;                  -- receive FIFO jitter of lane 1
  slow_sync: boolean;              -- FIFO flag and credit return take one more cycle
  slip: boolean;                   -- clock offset word
  lose: boolean;                   -- lane 1 loses the header that arrives
  start_skip: boolean;             -- far end starts a skip group
  xhold: boolean                   -- the crossbar holds the reader
do
rule "core cycle"
  !draw_lags
  & (!slip | (slip_token & tx_wait = 0 & slips_left > 0))
  & (!lose | (lose_left > 0 & slips_left = 2 & skew = 0 & late_lane = 0 & drift = RX_FAST
              & credits = CREDITS
              & locked[1] & started[1] & (!manual_run | (manual & join1 = J_IN & fill(1) > CW))))
  & (!start_skip | (!src_group & !src.skip & src.pos = CW - 1))
  & (start_skip | src.pos != CW - 1 | src_group | src_since < GAP)
  & (!xhold | (set_run & rd % CW = 0 & ((held > 0 & held < HOLD_MAX)
                | (held = 0 & holds_left > 0 & fill(0) >= 1 & slot_hdr[0][slot_of(rd)].skip & !last_skip))))
==>
var
  rx_strobe: boolean;
  tx_strobe: boolean;
  arrive:    array [LaneId] of Stage;
  w:         Word;
  boundary:  boolean;
  can_read:  boolean;
  level_min: 0..WORDS + MORE_CREDITS;
  do_drop:   boolean;
  do_wait:   boolean;
  drop_due:  boolean;
  next_seen: boolean;
  lost:      boolean;
  did_read:  boolean;
  do_repeat: boolean;
  repeat_cause_offset: boolean;
  a:         Addr;
  ref:       Word;
  popped:    array [LaneId] of Stage;
  push_now:  array [LaneId] of boolean;
  return_mark: Count;
  debt_due:  boolean;
  shows:     array [PortLane] of boolean;
  shows_next: array [PortLane] of boolean;
  ready:     boolean;
begin
  rx_strobe := even | (slip & drift = RX_FAST);
  tx_strobe := (even = tx_even) | (slip & drift = TX_FAST);
  if slip then
    slip_token := false;
    drift_count := 0;
    slips_left := slips_left - 1;
    if drift = RX_FAST then
      if rx_slip < 2 then rx_slip := rx_slip + 1; endif;
    else
      if tx_slip < 2 then tx_slip := tx_slip + 1; endif;
    endif;
  endif;

  -- credits back from the transmitters
  for l: TxLane do
    assert avail[l] + return_now[l] <= credits "credit count overflow";
    avail[l] := avail[l] + return_now[l];
    return_now[l] := return_next[l];
    return_next[l] := 0;
  endfor;

  -- transmit port reads
  for l: LaneId do
    popped[l].valid := false;
    undefine popped[l].word;
  endfor;
  if tx_strobe then
    ready := true;
    for p: PortLane do
      shows[p] := fifo[0].visible > 0 & head_lag[p] = 0;
      shows_next[p] := shows[p] & fifo[0].visible > 1 & next_lag[p] = 0;
      ready := ready & shows[p] & (shows_next[p] | HEADER_ONLY_READY);
    endfor;
    -- the header has left, so the second word stands at the head
    if second_due then
      for p: PortLane do
        assert fifo[0].visible > 0 & next_lag[p] = 0 "first codeword's second word misses its read";
        head_lag[p] := 0;
        next_lag[p] := 0;
      endfor;
      second_due := false;
    endif;
    if tx_run then
      tx_pos := (tx_pos + 1) % CW;
    elsif tx_wait = 2 & !ready & waited < START_WAIT & !FIXED_BOUNDARY then
      -- The first boundary is held, with its phase, while a lane's flags
      -- do not show the header and the word behind it one read before it,
      -- as tx_port decides a cycle ahead of its registered strobe.
      waited := waited + 1;
      cover "first boundary held for the longest wait" waited = START_WAIT;
    elsif tx_wait > 0 then
      tx_wait := tx_wait - 1;
      if tx_wait = 0 then
        assert shows[0] & shows[1] "first header misses the restarted boundary";
        tx_run := true;
        tx_pos := 0;
        waited := 0;
        second_due := true;
      endif;
    endif;

    -- a late flag catches up one read at a time
    for p: PortLane do
      if fifo[0].visible > 0 & head_lag[p] > 0 then
        head_lag[p] := head_lag[p] - 1;
      endif;
      if fifo[0].visible > 1 & next_lag[p] > 0 then
        next_lag[p] := next_lag[p] - 1;
      endif;
    endfor;
    if tx_run then
      for l: TxLane do
        if tx_pos = 0 then
          sending[l] := fifo[l].visible > 0;
          if sending[l] then
            assert fifo[l].entry[0].pos = 0 "codeword boundary without a header";
          else
            assert !set_run "header missed the port boundary";
          endif;
        endif;
        if sending[l] then
          assert fifo[l].visible > 0 "transmit underflow";
          assert fifo[l].entry[0].pos = tx_pos "word out of place";
          popped[l].valid := true;
          popped[l].word := fifo[l].entry[0];
          for i: 0..DEPTH-2 do
            fifo[l].entry[i] := fifo[l].entry[i+1];
          endfor;
          undefine fifo[l].entry[DEPTH-1];
          fifo[l].count := fifo[l].count - 1;
          fifo[l].visible := fifo[l].visible - 1;
          if slow_sync then
            return_next[l] := return_next[l] + 1;
          else
            return_now[l] := return_now[l] + 1;
          endif;
          marks_on := true;
        endif;
      endfor;

      -- output order and alignment
      if tx_pos = 0 then
        for l: TxLane do
          if popped[l].valid then
            w := popped[l].word;
            if last_out[l].valid then
              if w.skip then
                assert w.seq = last_out[l].word.seq "skip with a new sequence number";
                skip_run[l] := skip_run[l] + 1;
              else
                assert w.seq = next_seq(last_out[l].word.seq) "data codeword lost or repeated";
                skip_run[l] := 0;
              endif;
            endif;
            last_out[l].valid := true;
            last_out[l].word := w;
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- pipeline into the transmit FIFOs
  for l: TxLane do
    push_now[l] := xbar_out[l].valid;
    if xbar_out[l].valid then
      assert fifo[l].count < DEPTH "transmit FIFO overflow";
      fifo[l].entry[fifo[l].count] := xbar_out[l].word;
      fifo[l].count := fifo[l].count + 1;
    endif;
    xbar_out[l] := sram_out[l];
    sram_out[l].valid := false;
    undefine sram_out[l].word;
  endfor;

  -- set start
  if !set_run & start_hdr.valid
     & (wr[0] + WORDS - start_addr) % WORDS >= START_FILL + 1 then
    set_run := true;
    rd := start_addr;
    tx_wait := RESTART_READS;
    draw_lags := true;
    last_skip := false;
    join_debt := 0;
    debt_dropped := false;
    judged := false;
    debt_here := false;
    debt_owed := false;
    pause := 0;
  endif;

  -- joining lane: offset from the target header, then fill at a boundary
  if set_run & join1 = J_MEASURE & match[0].valid & match[1].valid then
    offset1 := slot_of((match_addr[1] + WORDS - match_addr[0]) % WORDS);
    join1 := J_WAIT;
    if manual_run then
      match_slot1 := slot_of(match_addr[1]);
      reached := past_match() < SLOTS / 2;
    endif;
    for l: LaneId do
      match[l].valid := false;
      undefine match_addr[l];
    endfor;
    target := 0;
  endif;

  -- set read
  if set_run then
    boundary := rd % CW = 0;
    do_drop := false;
    do_wait := false;
    do_repeat := false;
    did_read := false;
    -- a lost header voids a measure or an offset, and a running lane
    -- leaves where its writer holds
    if lost1 & (join1 = J_MEASURE | join1 = J_WAIT) then
      join1 := J_OFF;
      join_repeats := 0;
      reached := false;
      undefine match_slot1;
      for l: LaneId do
        match[l].valid := false;
        undefine match_addr[l];
      endfor;
    endif;
    if boundary & !repeating & join1 = J_IN & lost1 & fill(1) = 0 then
      join1 := J_OFF;
      join_repeats := 0;
      if manual then
        for s: Slot do
          old_slot[s] := true;
        endfor;
      endif;
    endif;
    if manual_run & join1 = J_WAIT & !reached then
      if past_match() = 0 then
        cover "matched slot reached while waiting" manual;
        reached := true;
      endif;
    endif;
    if boundary & !repeating then
      if join1 = J_WAIT & enable & (join_fill_ok() | JOIN_ANY_FILL)
         & (!manual_run | reached) then
        cover "manual rejoin" manual;
        join1 := J_IN;
        reached := false;
        undefine match_slot1;
        enable_left := ENABLE_CHANGES;
        if manual_run then manual := true; endif;
      endif;
      if fill(0) >= 1 & slot_hdr[0][slot_of(rd)].skip & !last_skip then
        level_min := fill(0) + used(0);
        if join1 = J_IN & fill(1) + used(0) < level_min then
          level_min := fill(1) + used(0);
        endif;
        if FILL_ONLY_MARKS then
          level_min := fill(0);
        endif;
        return_mark := RETURN_MARK;
        if RETURN_OFF_BY_ONE then
          return_mark := RETURN_MARK - 1;
        endif;
        debt_due := marks_on & join_debt > 0 & level_min >= return_mark;
        drop_due := false;
        if marks_on & level_min < LOW then
          do_repeat := true;
          repeat_cause_offset := true;
        elsif DEBT_WHILE_WAITING & join1 = J_WAIT & enable & debt_due then
          drop_due := true;
        elsif join1 = J_WAIT & enable & !join_fill_ok() then
          do_repeat := true;
          repeat_cause_offset := false;
        elsif (join1 != J_WAIT | !enable) & (debt_due | (marks_on & level_min > HIGH)) then
          drop_due := true;
        endif;

        -- A drop is judged in the boundary's first decision only, but a due
        -- drop whose second skip header is not yet written waits for it, and
        -- each cycle of that wait judges it again
        next_seen := fill(0) >= CW + 1;
        if judged & !DROP_ANY_CYCLE then
          cover "drop due after the boundary's first decision" drop_due;
          drop_due := false;
        else
          debt_here := drop_due & join_debt > 0 & !next_seen & used(0) > WAIT_ROOM;
        endif;
        if drop_due & next_seen then
          do_drop := slot_hdr[0][(slot_of(rd) + 1) % SLOTS].skip;
        elsif drop_due & used(0) > WAIT_ROOM & !DROP_NO_WAIT then
          cover "drop waits for the second skip header" join_debt > 0;
          do_wait := true;
        endif;
        cover "drop while lane 1 waits with ENABLE at 0" do_drop & join1 = J_WAIT;

        judged := !do_wait;

        -- a debt drop is paid from the join repeats, any other from a
        -- receive clock offset
        if do_drop & join_debt > 0 then
          cover "join debt paid" rx_slip = 0;
          join_debt := join_debt - 1;
          debt_dropped := true;
        elsif do_drop then
          assert rx_slip > 0 "drop without a clock offset or a join debt";
          rx_slip := rx_slip - 1;
        endif;
        assert !do_drop | level_min >= LOW + CW "drop below the low mark";
      endif;
    endif;

    -- a cycle with a word and a credit there, lost to a hold or a drop
    lost := (xhold | do_drop) & !do_wait & fill(0) >= 1 & avail[0] > 0
            & (join1 != J_IN | fill(1) >= 1);

    if do_wait then
      -- the reader holds at the boundary for the second skip header
    elsif do_drop then
      -- the group's first skip codeword is not read
      undefine slot_hdr[0][slot_of(rd)];
      if join1 = J_IN then
        undefine slot_hdr[1][slot_of(read_addr(1))];
      endif;
      rd := (rd + CW) % WORDS;
      last_skip := true;
      judged := false;
      debt_here := false;
    else
      can_read := fill(0) >= 1;
      if join1 = J_IN then
        can_read := can_read & fill(1) >= 1;
      endif;
      can_read := can_read & avail[0] > 0 & !xhold;
      if can_read then
        did_read := true;
        if do_repeat then
          repeating := true;
          if repeat_cause_offset then
            -- a lane left at the low mark by a debt drop may read below
            -- it once, and that repeat takes the codeword back
            if debt_dropped then
              cover "repeat after a debt drop" tx_slip = 0;
              debt_dropped := false;
            else
              assert tx_slip > 0 "repeat without a clock offset";
              tx_slip := tx_slip - 1;
            endif;
            join_debt := 0;
          else
            assert join_repeats < 2 "joining lane never joins";
            join_repeats := join_repeats + 1;
            if join_debt < DEBT_MAX then join_debt := join_debt + 1; endif;
          endif;
        endif;
        -- A debt drop that was due in a decision at this boundary, with its
        -- second header not yet written and more than WAIT_ROOM words in
        -- use, is owed at this group. The next boundary's read checks that
        -- the group had no second skip for the drop to take.
        if boundary then
          assert !debt_owed | !slot_hdr[0][slot_of(rd)].skip "join debt kept at a group of two";
          debt_owed := debt_here;
          debt_here := false;
          last_skip := slot_hdr[0][slot_of(rd)].skip;
        endif;
        ref.seq := slot_hdr[0][slot_of(rd)].seq;
        ref.skip := slot_hdr[0][slot_of(rd)].skip;
        ref.pos := rd % CW;
        sram_out[0].valid := true;
        sram_out[0].word := ref;
        if join1 = J_IN then
          a := read_addr(1);
          assert fill(1) >= 1 & fill(1) <= WORDS - CW "joining lane read before it is written";
          if boundary then
            assert !old_slot[slot_of(a)] "slot written before the lane left is read";
            -- a slot left dead by the reader is misaligned too
            assert !isundefined(slot_hdr[1][slot_of(a)].seq)
                 & slot_hdr[1][slot_of(a)].seq = ref.seq
                 & slot_hdr[1][slot_of(a)].skip = ref.skip "lanes misaligned in the buffer";
          endif;
          assert a % CW = ref.pos "lanes misaligned in the buffer";
        endif;
        avail[0] := avail[0] - 1;
        rd := (rd + 1) % WORDS;
        judged := false;
        if rd % CW = 0 & repeating then
          rd := (rd + WORDS - CW) % WORDS;
          repeating := false;
        elsif rd % CW = 0 then
          -- slot left behind is dead
          undefine slot_hdr[0][(slot_of(rd) + SLOTS - 1) % SLOTS];
          if join1 = J_IN then
            undefine slot_hdr[1][(slot_of(read_addr(1)) + SLOTS - 1) % SLOTS];
          endif;
        endif;
      endif;
    endif;

    -- A drop is taken while the crossbar holds the reader, so a boundary
    -- loses no more reads than its hold, or one for a drop alone
    if xhold then
      held := held + 1;
      holds_left := 0;
    else
      held := 0;
    endif;
    if did_read then
      pause := 0;
    elsif lost & credits = MORE_CREDITS then
      assert pause < HOLD_MAX "boundary pauses the reads beyond its hold";
      pause := pause + 1;
    endif;
  endif;

  -- far end emits a word
  if rx_strobe then
    w := src;
    if src.pos = CW - 1 then
      src.pos := 0;
      if drift_count = GAP + 1 then
        slip_token := true;
      else
        drift_count := drift_count + 1;
      endif;
      if src_group then
        src_group := false;
        src.skip := true;
      elsif start_skip then
        src_group := true;
        src.skip := true;
        src_since := 0;
      else
        src.skip := false;
        src.seq := next_seq(src.seq);
        if src_since < GAP then src_since := src_since + 1; endif;
      endif;
    else
      src.pos := src.pos + 1;
    endif;

    -- skew line
    for l: LaneId do
      arrive[l].valid := false;
      undefine arrive[l].word;
    endfor;
    arrive[1 - late_lane].valid := true;
    arrive[1 - late_lane].word := w;
    if skew = 0 then
      arrive[late_lane].valid := true;
      arrive[late_lane].word := w;
    else
      arrive[late_lane] := history[skew - 1];
      for i: 0..SKEW_MAX-2 do
        if SKEW_MAX - 1 - i < skew then
          history[SKEW_MAX - 1 - i] := history[SKEW_MAX - 2 - i];
        endif;
      endfor;
      history[0].valid := true;
      history[0].word := w;
    endif;
  else
    for l: LaneId do
      arrive[l].valid := false;
      undefine arrive[l].word;
    endfor;
  endif;

  -- receive FIFO jitter, then the buffer write
  for l: LaneId do
    if hold[l].valid then
      w := hold[l].word;
      hold[l] := arrive[l];
      arrive[l].valid := true;
      arrive[l].word := w;
    elsif arrive[l].valid & l = 1 & hold1 then
      hold[l] := arrive[l];
      arrive[l].valid := false;
      undefine arrive[l].word;
    endif;
    if arrive[l].valid & locked[l] & l = 1 & lose & lose_left > 0 & arrive[l].word.pos = 0 then
      -- header lost, and its payload words are dropped at the boundary. A
      -- run with a loss has no skew and no clock offset, to keep it short.
      lose_left := 0;
      slips_left := 0;
      lost1 := true;
    elsif arrive[l].valid & locked[l] & l = 1 & lost1
          & (arrive[l].word.pos != 0 | (join1 = J_IN & !WRITE_ON_LOSS)) then
      -- dropped while the set still reads the lane
    elsif arrive[l].valid & locked[l] then
      w := arrive[l].word;
      if l = 1 & w.pos = 0 then lost1 := false; endif;
      if w.pos = 0 then started[l] := true; endif;
      if started[l] then
        if l = 0 | join1 = J_IN then
          assert fill(l) < WORDS - 1 | !set_run "write over an unread word";
        endif;
        if w.pos = 0 then
          slot_hdr[l][slot_of(wr[l])].seq := w.seq;
          slot_hdr[l][slot_of(wr[l])].skip := w.skip;
          if l = 1 & manual then
            old_slot[slot_of(wr[l])] := false;
          endif;
          -- target header of the offset measure
          if (!w.skip | MATCH_ON_SKIP) & !match[l].valid & join1 = J_MEASURE & w.seq = target then
            match[l].valid := true;
            match_addr[l] := wr[l];
          endif;
          if l = 0 & !set_run & !start_hdr.valid & !w.skip then
            start_hdr.valid := true;
            start_addr := wr[l];
          endif;
        endif;
        assert wr[l] % CW = w.pos "word written out of place";
        wr[l] := (wr[l] + 1) % WORDS;
      endif;
    endif;
  endfor;

  -- lane 1 becomes a member and picks a target two codewords ahead, with
  -- manual offsets too
  if MANUAL_PROGRAMMED & set_run & manual & join1 = J_OFF & !lost1 then
    join1 := J_WAIT;
    reached := true;   -- release 1.1 has no matched slot test
  elsif set_run & locked[1] & join1 = J_OFF & arrive[0].valid & arrive[0].word.pos = 0
     & !arrive[0].word.skip then
    join1 := J_MEASURE;
    if MATCH_ON_SKIP then
      target := arrive[0].word.seq;
    else
      target := (arrive[0].word.seq + 2) % SEQS;
    endif;
  endif;

  -- transmit FIFO synchronizer
  for l: TxLane do
    fifo[l].visible := fifo[l].count;
    if push_now[l] then
      fifo[l].visible := fifo[l].visible - 1;
    endif;
    if slow_sync & pushed[l] & fifo[l].visible > 0 then
      fifo[l].visible := fifo[l].visible - 1;
    endif;
    pushed[l] := push_now[l];
  endfor;

  even := !even;
end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- At 4 slots two join repeats for the manual rejoin already push lane 0
-- past the buffer, where the writer's overflow is not modelled
assume "manual run within the buffer"
  !manual | !set_run | fill(0) <= WORDS - CW;

invariant "credits bound the transmit FIFO"
  forall l: LaneId do fifo[l].count <= credits endforall;
