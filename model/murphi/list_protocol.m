-- ============================================================================
-- list_protocol.m
-- Message model of list writes against inbound reads
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLOTS   : 2;
  LINES   : 2;
  BANKS   : 2;
  BURSTS  : 2;
  MAXLEN  : 2;
  WQ_DEPTH: 2;
  OPENS   : 2;
  CHECKS  : 2;

  -- ordering rules, set to 0 to show the fault each one removes
  CANCEL_YOUNGER    : 1;
  RECHECK_ENTRY     : 1;
  RECHECK_OLDER_END : 1;
  CANCEL_NEXT       : 1;
  LINE_EVENT        : 1;

type
  SlotT   : 0..SLOTS-1;
  LineT   : 0..LINES-1;
  AddrT   : 0..LINES+MAXLEN;
  HalfT   : 0..2*LINES;
  GroupT  : 0..1;
  BankT   : 0..BANKS-1;
  BurstT  : 0..BURSTS-1;
  BeatT   : 0..MAXLEN-1;
  LenT    : 1..MAXLEN;
  IdT     : 0..1;
  GenT    : 0..OPENS;
  StateT  : enum { FREE, FILLING, DONE };
  ResultT : enum { R_PROCEED, R_HOLD, R_ERROR };
  PhaseT  : enum { IDLE, QUEUED, ACTIVE, HELD, ENDED };
  RespT   : enum { OKAY, SLVERR };

  TagT : record
    slot : SlotT;
    line : LineT;
    gen  : GenT;
  end;

  WriteT : record
    slot : SlotT;
    line : LineT;
    gen  : GenT;
  end;

  CheckT : record
    burst  : BurstT;
    beat   : BeatT;
    result : ResultT;
    done   : boolean;
    forced : boolean;
    woken  : boolean;
  end;

  BurstRecT : record
    phase    : PhaseT;
    use      : GenT;
    next     : 0..MAXLEN;
    recheck  : boolean;
    timedout : boolean;
    received : 0..MAXLEN;
  end;

  BeatRecT : record
    burst : BurstT;
    beat  : BeatT;
    resp  : RespT;
    data  : TagT;
  end;

-- ---------------------------------------------------------------- state
var
  burst_id    : array [BurstT] of IdT;
  burst_slot  : array [BurstT] of SlotT;
  burst_line  : array [BurstT] of LineT;
  burst_len   : array [BurstT] of LenT;
  burst       : array [BurstT] of BurstRecT;
  accepted    : 0..BURSTS;

  -- scoreboard
  state       : array [SlotT] of StateT;
  even        : array [SlotT] of 0..1;
  odd         : array [SlotT] of 0..1;
  known       : array [SlotT] of boolean;
  final       : array [SlotT] of HalfT;
  use         : array [SlotT] of GenT;

  -- intake and formatter
  intake_busy : array [SlotT] of boolean;
  done_msg    : array [SlotT] of boolean;
  lines_out   : array [SlotT] of 0..LINES;
  end_msg     : array [SlotT] of boolean;
  end_final   : array [SlotT] of HalfT;
  walking     : array [SlotT] of boolean;
  opens       : 0..OPENS;

  -- list memory: per-group queues, write-done messages, read reservation
  mem         : array [GroupT] of array [BankT] of TagT;
  wq          : array [GroupT] of array [0..WQ_DEPTH-1] of WriteT;
  wq_count    : array [GroupT] of 0..WQ_DEPTH;
  reserved    : array [GroupT] of 0..CHECKS;

  -- inbound: checks in flight, wake events, R channel
  checks      : array [0..CHECKS-1] of CheckT;
  check_count : 0..CHECKS;
  slot_notice : array [SlotT] of boolean;
  rq          : array [0..0] of BeatRecT;
  rq_count    : 0..1;
  finished    : boolean;

-- ---------------------------------------------------------------- helpers
function prefix(s : SlotT) : 0..LINES;
begin
  if even[s] = 0 then
    return 0;
  elsif odd[s] = 0 then
    return 1;
  endif;
  return 2;
end;

function fill(s : SlotT) : HalfT;
begin
  if known[s] & final[s] < 2 * prefix(s) then
    return final[s];
  endif;
  return 2 * prefix(s);
end;

function bank(s : SlotT; l : LineT) : BankT;
begin
  return s * (LINES / 2) + l / 2;
end;

function addr(b : BurstT; k : BeatT) : AddrT;
begin
  return burst_line[b] + k;
end;

function older_open(b : BurstT) : boolean;
begin
  return exists o : BurstT do
    o < b & burst_id[o] = burst_id[b] & burst[o].phase != ENDED
  endexists;
end;

function last_in_flight(o : BurstT) : boolean;
begin
  return burst[o].phase = ACTIVE & burst[o].next = burst_len[o];
end;

-- An older burst of the ID whose last check is in flight does not block,
-- because a held result cancels the checks of its ID behind it.
function older_blocks(b : BurstT) : boolean;
begin
  return exists o : BurstT do
    o < b & burst_id[o] = burst_id[b] & burst[o].phase != ENDED & !last_in_flight(o)
  endexists;
end;

function result(b : BurstT; l : AddrT) : ResultT;
var s : SlotT;
begin
  s := burst_slot[b];
  if burst[b].use != use[s] then
    return R_ERROR;
  elsif state[s] = FREE then
    return R_HOLD;
  elsif state[s] = FILLING then
    return (2 * (l + 1) <= fill(s)) ? R_PROCEED : R_HOLD;
  endif;
  return (2 * l < fill(s)) ? R_PROCEED : R_ERROR;
end;

function pre_hold(b : BurstT) : boolean;
var s : SlotT;
begin
  s := burst_slot[b];
  return state[s] = FREE | (state[s] = FILLING & 2 * (burst_line[b] + 1) > fill(s));
end;

procedure note_change(s : SlotT);
begin
  slot_notice[s] := true;
end;

-- A line event is taken with its write, so it carries the line count after
-- the write and also marks a check result of the slot that is in flight.
procedure line_event(s : SlotT);
var n : 0..LINES;
begin
  n := fill(s) / 2;
  cover "line event that leaves a held burst waiting"
    exists b : BurstT do
      burst[b].phase = HELD & burst_slot[b] = s & !burst[b].recheck & addr(b, burst[b].next) >= n
    endexists;
  if LINE_EVENT = 1 then
    for b : BurstT do
      if burst[b].phase = HELD & burst_slot[b] = s & addr(b, burst[b].next) < n then
        burst[b].recheck := true;
      endif;
    endfor;
    for i : 0..CHECKS-1 do
      if i < check_count & checks[i].done & !checks[i].forced & burst_slot[checks[i].burst] = s &
         addr(checks[i].burst, checks[i].beat) < n then
        checks[i].woken := true;
      endif;
    endfor;
  endif;
end;

procedure try_done(s : SlotT);
begin
  if state[s] = FILLING & known[s] & fill(s) = final[s] then
    state[s] := DONE;
    assert !done_msg[s] "second done notice before the first was taken";
    done_msg[s] := true;
    note_change(s);
  endif;
end;

procedure send_beat(b : BurstT; k : BeatT; r : RespT; d : TagT);
begin
  rq[rq_count].burst := b;
  rq[rq_count].beat := k;
  rq[rq_count].resp := r;
  if r = OKAY then
    rq[rq_count].data := d;
  endif;
  rq_count := rq_count + 1;
end;

procedure pop_check();
begin
  for i : 0..CHECKS-1 do
    if i + 1 < check_count then
      checks[i] := checks[i+1];
    endif;
  endfor;
  undefine checks[check_count-1];
  check_count := check_count - 1;
end;

procedure end_burst(b : BurstT);
begin
  burst[b].phase := ENDED;
  undefine burst[b].next;
  burst[b].recheck := false;
  for o : BurstT do
    if o > b & burst_id[o] = burst_id[b] & burst[o].phase = HELD & RECHECK_OLDER_END = 1 then
      burst[o].recheck := true;
    endif;
  endfor;
end;

-- ---------------------------------------------------------------- intake
ruleset s : SlotT do
rule "intake opens a slot"
  !intake_busy[s] & opens < OPENS &
  forall o : SlotT do state[o] != FILLING endforall
==>
begin
  assert state[s] != FILLING "open of a slot that is being filled";
  intake_busy[s] := true;
  opens := opens + 1;
  state[s] := FILLING;
  even[s] := 0;
  odd[s] := 0;
  known[s] := false;
  final[s] := 0;
  use[s] := use[s] + 1;
  walking[s] := true;
  lines_out[s] := 0;
  note_change(s);
end;

rule "intake takes a done notice"
  done_msg[s]
==>
begin
  assert intake_busy[s] "done notice for a slot that intake did not open";
  done_msg[s] := false;
  intake_busy[s] := false;
end;

end;

-- ---------------------------------------------------------------- formatter
ruleset s : SlotT do
rule "formatter hands over a line"
  walking[s] & !end_msg[s] & lines_out[s] < LINES & wq_count[lines_out[s] % 2] < WQ_DEPTH
==>
var g : GroupT;
begin
  g := lines_out[s] % 2;
  wq[g][wq_count[g]].slot := s;
  wq[g][wq_count[g]].line := lines_out[s];
  wq[g][wq_count[g]].gen := use[s];
  wq_count[g] := wq_count[g] + 1;
  lines_out[s] := lines_out[s] + 1;
end;

ruleset part : boolean do
rule "formatter ends the walk"
  walking[s] & !end_msg[s] & (part -> lines_out[s] > 0)
==>
begin
  end_msg[s] := true;
  end_final[s] := 2 * lines_out[s] - (part ? 1 : 0);
  walking[s] := false;
end;
end;

rule "scoreboard takes the walk end"
  end_msg[s]
==>
begin
  assert state[s] = FILLING "walk end for a slot that is not being filled";
  end_msg[s] := false;
  known[s] := true;
  final[s] := end_final[s];
  try_done(s);
end;
end;

-- ---------------------------------------------------------------- list memory
ruleset g : GroupT do
rule "macro write"
  wq_count[g] > 0 & reserved[g] = 0
==>
var k : BankT;
var s : SlotT;
begin
  s := wq[g][0].slot;
  assert state[s] = FILLING & use[s] = wq[g][0].gen "write to a slot that is not being filled";
  k := bank(wq[g][0].slot, wq[g][0].line);
  mem[g][k].slot := wq[g][0].slot;
  mem[g][k].line := wq[g][0].line;
  mem[g][k].gen := wq[g][0].gen;
  if g = 0 then
    even[s] := even[s] + 1;
  else
    odd[s] := odd[s] + 1;
  endif;
  for i : 0..WQ_DEPTH-1 do
    if i + 1 < wq_count[g] then
      wq[g][i] := wq[g][i+1];
    endif;
  endfor;
  undefine wq[g][wq_count[g]-1];
  wq_count[g] := wq_count[g] - 1;
  line_event(s);
  try_done(s);
end;
end;

-- ---------------------------------------------------------------- inbound
ruleset b : BurstT do
rule "AR handshake"
  burst[b].phase = IDLE & accepted = b
==>
begin
  burst[b].phase := QUEUED;
  burst[b].use := use[burst_slot[b]];
  burst[b].next := 0;
  accepted := accepted + 1;
end;

-- A burst whose first line would hold goes straight into the hold table,
-- with its use count taken at the same time and no recheck, while an older
-- burst is still in the AR queue.
rule "AR handshake into the hold table"
  burst[b].phase = IDLE & accepted = b & pre_hold(b) &
  (exists o : BurstT do o < b & (burst[o].phase = QUEUED | burst[o].phase = ACTIVE) endexists)
==>
begin
  cover "burst enters the hold table at acceptance" true;
  burst[b].phase := HELD;
  burst[b].use := use[burst_slot[b]];
  burst[b].next := 0;
  burst[b].recheck := false;
  accepted := accepted + 1;
end;

-- A burst can start while the last check of the burst ahead is in flight,
-- also a held burst that waits only for that burst of its ID.
rule "issue a beat"
  (burst[b].phase = QUEUED | burst[b].phase = ACTIVE |
   (burst[b].phase = HELD & (burst[b].recheck | older_open(b)))) &
  burst[b].next < burst_len[b] & !older_blocks(b) & check_count < CHECKS &
  !(exists o : BurstT do o != b & burst[o].phase = ACTIVE & !last_in_flight(o) endexists) &
  !(exists o : BurstT do o < b & burst[o].phase = QUEUED endexists)
==>
var k : BeatT;
begin
  cover "burst issued while the last check of another is in flight"
    burst[b].phase != ACTIVE & exists o : BurstT do o != b & last_in_flight(o) endexists;
  cover "burst issued while the last check of an older burst of its ID is in flight"
    burst[b].phase != ACTIVE & older_open(b);
  k := burst[b].next;
  burst[b].phase := ACTIVE;
  burst[b].recheck := false;
  burst[b].next := k + 1;
  checks[check_count].burst := b;
  checks[check_count].beat := k;
  checks[check_count].forced := addr(b, k) >= LINES | burst[b].timedout;
  checks[check_count].woken := false;
  if checks[check_count].forced then
    checks[check_count].done := true;
    checks[check_count].result := R_ERROR;
  else
    checks[check_count].done := false;
    reserved[addr(b, k) % 2] := reserved[addr(b, k) % 2] + 1;
  endif;
  check_count := check_count + 1;
end;

rule "queue head waits for ID order"
  burst[b].phase = QUEUED & older_open(b) &
  !(exists o : BurstT do o < b & burst[o].phase = QUEUED endexists)
==>
begin
  burst[b].phase := HELD;
  burst[b].recheck := false;
end;
end;

ruleset i : 0..CHECKS-1 do
rule "scoreboard checks a beat"
  i < check_count & !checks[i].done & (i > 0 -> checks[i-1].done)
==>
var b : BurstT;
var s : SlotT;
var l : AddrT;
begin
  b := checks[i].burst;
  s := burst_slot[b];
  l := addr(b, checks[i].beat);
  checks[i].done := true;
  checks[i].result := result(b, l);
end;
end;

rule "inbound takes a check result"
  check_count > 0 & checks[0].done & rq_count = 0
==>
var b : BurstT;
var k : BeatT;
var g : GroupT;
var d : TagT;
var none : TagT;
var c : BurstT;
var kept : 0..CHECKS;
begin
  b := checks[0].burst;
  k := checks[0].beat;
  if !checks[0].forced then
    g := addr(b, k) % 2;
    reserved[g] := reserved[g] - 1;
  endif;
  if checks[0].result = R_HOLD then
    burst[b].recheck := RECHECK_ENTRY = 1 & checks[0].woken;
    pop_check();
    burst[b].phase := HELD;
    burst[b].next := k;

    -- younger checks of the held burst, and of a burst of its ID started behind it
    kept := 0;
    for i : 0..CHECKS-1 do
      if i < check_count then
        c := checks[i].burst;
        if (c = b & CANCEL_YOUNGER = 1) |
           (c != b & burst_id[c] = burst_id[b] & CANCEL_NEXT = 1) then
          if !checks[i].forced then
            reserved[addr(c, checks[i].beat) % 2] := reserved[addr(c, checks[i].beat) % 2] - 1;
          endif;
          if c != b & burst[c].phase = ACTIVE then
            burst[c].phase := HELD;
            burst[c].next := checks[i].beat;
            burst[c].recheck := false;
          endif;
        else
          checks[kept] := checks[i];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    for i : 0..CHECKS-1 do
      if i >= kept then
        undefine checks[i];
      endif;
    endfor;
    check_count := kept;
  else
    if checks[0].result = R_PROCEED then
      d := mem[g][bank(burst_slot[b], addr(b, k))];
      send_beat(b, k, OKAY, d);
    else
      undefine none;
      send_beat(b, k, SLVERR, none);
    endif;
    pop_check();
    if k + 1 = burst_len[b] & burst[b].phase = ACTIVE then
      end_burst(b);
    endif;
  endif;
end;

-- A wake event also marks a check of the slot whose result is in flight, so
-- that a beat that holds takes the events seen after its check.
ruleset s : SlotT do
rule "inbound takes a slot event"
  slot_notice[s]
==>
begin
  slot_notice[s] := false;
  for b : BurstT do
    if burst[b].phase = HELD & burst_slot[b] = s then
      burst[b].recheck := true;
    endif;
  endfor;
  for i : 0..CHECKS-1 do
    if i < check_count & checks[i].done & !checks[i].forced & burst_slot[checks[i].burst] = s then
      checks[i].woken := true;
    endif;
  endfor;
end;
end;

ruleset b : BurstT do
rule "hold time-out"
  burst[b].phase = HELD & state[burst_slot[b]] = FREE & !burst[b].timedout
==>
begin
  burst[b].timedout := true;
  burst[b].recheck := true;
end;
end;

-- ---------------------------------------------------------------- drive
rule "drive takes an R beat"
  rq_count > 0
==>
var r : BeatRecT;
var b : BurstT;
begin
  r := rq[0];
  b := r.burst;
  assert burst[b].phase != IDLE "R beat for a burst that was never accepted";
  assert r.beat = burst[b].received "beats of a burst out of address order";
  for o : BurstT do
    if o < b & burst_id[o] = burst_id[b] then
      assert burst[o].received = burst_len[o] "bursts of one ID out of order";
    endif;
  endfor;
  if r.resp = OKAY then
    assert r.data.gen != 0 "unwritten line";
    assert r.data.slot = burst_slot[b] & r.data.line = addr(b, r.beat) "line of another address";
    assert r.data.gen = burst[b].use "line of another list";
  endif;
  burst[b].received := burst[b].received + 1;
  undefine rq;
  rq_count := 0;
end;

-- ---------------------------------------------------------------- wake-up
-- A held burst that its next check would let go has a slot event pending,
-- so it is never left waiting on a line that has been written.
invariant "held burst left waiting on a written line"
  forall b : BurstT do
    (burst[b].phase = HELD & !burst[b].recheck & !older_open(b) & !burst[b].timedout)
    ->
    (result(b, addr(b, burst[b].next)) = R_HOLD | slot_notice[burst_slot[b]])
  endforall;

-- ---------------------------------------------------------------- completion
-- Toggled once every burst is served, so that only a stuck burst reads as a
-- deadlock.
rule "all bursts served"
  forall b : BurstT do burst[b].received = burst_len[b] endforall
==>
begin
  finished := !finished;
end;

-- ---------------------------------------------------------------- start states
ruleset id1 : IdT; s1 : SlotT; l0 : LineT; l1 : LineT; n0 : LenT; n1 : LenT do
startstate "reset"
begin
  burst_id[0] := 0;
  burst_id[1] := id1;
  burst_slot[0] := 0;
  burst_slot[1] := s1;
  burst_line[0] := l0;
  burst_line[1] := l1;
  burst_len[0] := n0;
  burst_len[1] := n1;
  for b : BurstT do
    burst[b].phase := IDLE;
    undefine burst[b].use;
    undefine burst[b].next;
    burst[b].recheck := false;
    burst[b].timedout := false;
    burst[b].received := 0;
  endfor;
  accepted := 0;
  for s : SlotT do
    state[s] := FREE;
    even[s] := 0;
    odd[s] := 0;
    known[s] := false;
    final[s] := 0;
    use[s] := 0;
    intake_busy[s] := false;
    done_msg[s] := false;
    lines_out[s] := 0;
    end_msg[s] := false;
    undefine end_final[s];
    walking[s] := false;
    slot_notice[s] := false;
  endfor;
  opens := 0;
  for g : GroupT do
    for k : BankT do
      mem[g][k].slot := 0;
      mem[g][k].line := 0;
      mem[g][k].gen := 0;
    endfor;
    undefine wq[g];
    wq_count[g] := 0;
    reserved[g] := 0;
  endfor;
  undefine checks;
  check_count := 0;
  undefine rq;
  rq_count := 0;
  finished := false;
end;
end;
