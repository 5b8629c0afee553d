-- ============================================================================
-- read_pipeline.m
-- Cycle model of the list read pipeline
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLOTS      : 2;
  LINES      : 2;
  BANKS      : 4;
  BURSTS     : 2;
  MAXLEN     : 2;
  HOLDS      : 2;
  FIFO_DEPTH : 2;
  WQ_DEPTH   : 2;
  OPENS      : 2;
  TIMEOUT    : 1;

  -- ordering rules, set to 0 to show the fault each one removes
  CANCEL_YOUNGER     : 1;
  RECHECK_ENTRY      : 1;
  RECHECK_OLDER_END  : 1;
  CANCEL_NEXT        : 1;
  CANCEL_WAITER      : 1;
  OLDER_END_AT_START : 1;
  LINE_EVENT         : 1;
  DIRECT_ID          : 1;
  DIRECT_OLDER       : 1;

  -- direct entry from the AR register: 1 lets the model take it whenever the
  -- register is not picked, 0 only with two queue places taken as in the RTL
  DIRECT_ANY         : 1;

  -- starts behind a last beat at the check, set to 0 for the idle cycle
  EARLY_START        : 1;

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
  EntryT  : 0..HOLDS-1;
  FifoT   : 0..FIFO_DEPTH-1;
  GenT    : 0..OPENS;
  StateT  : enum { FREE, FILLING, DONE };
  ResultT : enum { R_PROCEED, R_HOLD, R_ERROR };
  SrcT    : enum { SRC_QUEUE, SRC_ENTRY };
  RespT   : enum { OKAY, SLVERR };

  TagT : record
    slot : SlotT;
    line : LineT;
    gen  : GenT;
  end;

  BeatRecT : record
    valid : boolean;
    burst : BurstT;
    beat  : BeatT;
    resp  : RespT;
    data  : TagT;
  end;

  IssueT : record
    valid  : boolean;
    burst  : BurstT;
    beat   : BeatT;
    src    : SrcT;
    entry  : EntryT;
    forced : boolean;
    result : ResultT;
    read   : boolean;
  end;

  CurT : record
    valid : boolean;
    burst : BurstT;
    beat  : BeatT;
    src   : SrcT;
    entry : EntryT;
  end;

  EntryRecT : record
    valid     : boolean;
    burst     : BurstT;
    streaming : boolean;
    recheck   : boolean;
    older     : 0..HOLDS;
    timer     : 0..TIMEOUT;
  end;

  SlotRecT : record
    state  : StateT;
    even   : 0..2;
    odd    : 0..1;
    known  : boolean;
    final  : HalfT;
    use    : GenT;
  end;

  WalkT : record
    active : boolean;
    lines  : 0..LINES;
    ended  : boolean;
  end;

  WriteT : record
    slot : SlotT;
    line : LineT;
    gen  : GenT;
  end;

  LineEventT : record
    valid : boolean;
    slot  : SlotT;
  end;

  BurstRecT : record
    arrived  : boolean;
    use      : GenT;
    timedout : boolean;
    resume   : BeatT;
    received : 0..MAXLEN;
  end;

-- ---------------------------------------------------------------- state
var
  -- burst parameters, fixed per start state
  burst_id    : array [BurstT] of IdT;
  burst_slot  : array [BurstT] of SlotT;
  burst_line  : array [BurstT] of LineT;
  burst_len   : array [BurstT] of LenT;
  burst       : array [BurstT] of BurstRecT;

  -- AR register and queue
  ar_valid    : boolean;
  ar_burst    : BurstT;
  queue       : array [BurstT] of BurstT;
  queue_count : 0..BURSTS;
  head_busy   : boolean;
  head_wait   : boolean;

  -- hold table and sequencer
  entry       : array [EntryT] of EntryRecT;
  cur         : CurT;

  -- pipeline: issue, macro read, lane mux, FIFO, output register
  p1          : IssueT;
  p2          : BeatRecT;
  p3          : BeatRecT;
  fifo        : array [FifoT] of BeatRecT;
  fifo_count  : 0..FIFO_DEPTH;
  out         : BeatRecT;

  -- scoreboard
  sb          : array [SlotT] of SlotRecT;
  slot_event  : array [SlotT] of boolean;
  line_event  : array [GroupT] of LineEventT;

  -- list memory and writers
  mem         : array [GroupT] of array [BankT] of TagT;
  wq          : array [GroupT] of array [0..WQ_DEPTH-1] of WriteT;
  wq_count    : array [GroupT] of 0..WQ_DEPTH;
  walk        : array [SlotT] of WalkT;
  opens       : 0..OPENS;
  finished    : boolean;

-- ---------------------------------------------------------------- helpers
function bank(s : SlotT; l : LineT) : BankT;
begin
  return s * 2 + l / 2;
end;

function prefix(s : SlotT) : 0..LINES;
var e : 0..2*LINES;
var o : 0..2*LINES;
begin
  e := 2 * sb[s].even;
  o := 2 * sb[s].odd + 1;
  if e < o then
    return e;
  else
    return o;
  endif;
end;

function fill(s : SlotT) : HalfT;
var f : HalfT;
begin
  f := 2 * prefix(s);
  if sb[s].known & sb[s].final < f then
    return sb[s].final;
  endif;
  return f;
end;

function check(b : BurstT; k : BeatT) : ResultT;
var s : SlotT;
var l : AddrT;
begin
  s := burst_slot[b];
  l := burst_line[b] + k;
  if burst[b].use != sb[s].use then
    return R_ERROR;
  endif;
  switch sb[s].state
  case FREE:
    return R_HOLD;
  case FILLING:
    if 2 * (l + 1) <= fill(s) then
      return R_PROCEED;
    endif;
    return R_HOLD;
  else
    if 2 * l < fill(s) then
      return R_PROCEED;
    endif;
    return R_ERROR;
  endswitch;
end;

-- Wake events seen in this cycle. A line event carries the line count of
-- its slot read in the event cycle.
function wakes(s : SlotT; l : AddrT) : boolean;
begin
  if slot_event[s] then
    return true;
  endif;
  if LINE_EVENT = 1 then
    for g : GroupT do
      if line_event[g].valid & line_event[g].slot = s & 2 * l + 2 <= fill(s) then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

function pre_hold(b : BurstT) : boolean;
var s : SlotT;
begin
  s := burst_slot[b];
  return sb[s].state = FREE |
         (sb[s].state = FILLING & 2 * (burst_line[b] + 1) > fill(s));
end;

function queue_has_id(b : BurstT) : boolean;
begin
  return exists i : BurstT do i < queue_count & burst_id[queue[i]] = burst_id[b] endexists;
end;

function free_entry() : 0..HOLDS;
begin
  for e : EntryT do
    if !entry[e].valid then
      return e;
    endif;
  endfor;
  return HOLDS;
end;

function id_blocked(b : BurstT) : boolean;
begin
  return exists e : EntryT do entry[e].valid & burst_id[entry[e].burst] = burst_id[b] endexists;
end;

function same_id_entries(b : BurstT) : 0..HOLDS;
var n : 0..HOLDS;
begin
  n := 0;
  for e : EntryT do
    if entry[e].valid & burst_id[entry[e].burst] = burst_id[b] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- The source of a beat is still streaming unless an older beat of the same
-- burst was held, which only happens when younger beats are not cancelled.
function source_streaming(p : IssueT) : boolean;
begin
  if p.src = SRC_ENTRY then
    return entry[p.entry].valid & entry[p.entry].streaming & entry[p.entry].burst = p.burst;
  endif;
  return head_busy & queue_count > 0 & queue[0] = p.burst;
end;

procedure pop_queue();
begin
  for i : BurstT do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    endif;
  endfor;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

procedure clear_beat(var r : BeatRecT);
begin
  undefine r;
  r.valid := false;
end;

-- drive side: order, data and list checks on every R handshake
procedure receive(r : BeatRecT);
var b : BurstT;
begin
  b := r.burst;
  assert r.beat = burst[b].received "beats of a burst out of address order";
  for o : BurstT do
    if o < b & burst_id[o] = burst_id[b] then
      assert burst[o].received = burst_len[o] "bursts of one ID out of order";
    endif;
  endfor;
  if r.resp = OKAY then
    assert r.data.slot = burst_slot[b] "line of another slot";
    assert r.data.line = burst_line[b] + r.beat "line of another address";
    assert r.data.gen != 0 "unwritten line";
    assert r.data.gen = burst[b].use "line of another list";
  endif;
  burst[b].received := burst[b].received + 1;
end;

-- ---------------------------------------------------------------- clock edge
-- Inputs per edge: lst_rready, an AR handshake, one writer action and one
-- slot open. Writer actions: 0 idle, 1..2 line of slot a-1, 3..4 walk end
-- with a full last line, 5..6 walk end with a half-filled last line.
-- The start behind a last beat at the check is taken only with early set, so
-- a sequencer that passes it up is checked as well.
ruleset ready : boolean; arrive : boolean; act : 0..6; open : 0..SLOTS; early : boolean;
        direct : boolean do
rule "edge"
  (arrive -> (exists b : BurstT do !burst[b].arrived endexists)) &
  (direct -> (DIRECT_ANY = 1 & ar_valid & queue_count < 2 & pre_hold(ar_burst))) &
  (early -> (EARLY_START = 1 & p1.valid & p1.beat = burst_len[p1.burst] - 1)) &
  (open > 0 -> (sb[open-1].state != FILLING & opens < OPENS)) &
  (act >= 1 & act <= 2 -> (walk[act-1].active & !walk[act-1].ended &
                           walk[act-1].lines < LINES &
                           wq_count[walk[act-1].lines % 2] < WQ_DEPTH)) &
  (act >= 3 -> (walk[(act-3) % 2].active & !walk[(act-3) % 2].ended &
                (act >= 5 -> walk[(act-3) % 2].lines > 0)))
==>
var hold_now    : boolean;
var credit      : boolean;
var write_go    : array [GroupT] of boolean;
var check_now   : ResultT;
var sel_valid   : boolean;
var sel_burst   : BurstT;
var sel_beat    : BeatT;
var sel_src     : SrcT;
var sel_entry   : EntryT;
var sel_addr    : AddrT;
var head        : BurstT;
var head_ok     : boolean;
var fe          : 0..HOLDS;
var s           : SlotT;
var w           : SlotT;
var g           : GroupT;
var old_state   : array [SlotT] of StateT;
var old_use     : array [SlotT] of GenT;
var move_head   : boolean;
var last_check  : boolean;
var next_ok     : boolean;
var next        : BurstT;
var waiter_ok   : boolean;
var waiting     : array [EntryT] of boolean;
var was_waiting : boolean;
var new_burst   : BurstT;
var take        : boolean;
var nb          : BeatRecT;
var table_full  : boolean;
var free_first  : 0..HOLDS;
var allocated   : boolean;
var p1_woken    : boolean;
var entry_woken : array [EntryT] of boolean;
var head_woken  : boolean;
var entry_ends  : boolean;
var queue_many  : boolean;
var reg_hold    : boolean;
var reg_same    : boolean;
var reg_older   : 0..HOLDS;
var take_direct : boolean;
var new_event   : array [GroupT] of LineEventT;
begin
  -- combinational view of this cycle
  hold_now := p1.valid & !p1.forced & p1.result = R_HOLD;
  credit := (p1.valid ? 1 : 0) + (p2.valid ? 1 : 0) + (p3.valid ? 1 : 0) +
            fifo_count + (out.valid ? 1 : 0) + 1 <= FIFO_DEPTH + 1;
  for gg : GroupT do
    write_go[gg] := wq_count[gg] > 0 &
      !(p1.valid & p1.read & (burst_line[p1.burst] + p1.beat) % 2 = gg);
  endfor;
  for e : EntryT do
    waiting[e] := entry[e].valid & !entry[e].streaming;
  endfor;
  was_waiting := head_wait;

  -- wake events of this cycle
  p1_woken := p1.valid & !p1.forced &
              wakes(burst_slot[p1.burst], burst_line[p1.burst] + p1.beat);
  for e : EntryT do
    entry_woken[e] := waiting[e] &
      wakes(burst_slot[entry[e].burst], burst_line[entry[e].burst] + burst[entry[e].burst].resume);
  endfor;
  head_woken := head_wait & queue_count > 0 &
    wakes(burst_slot[queue[0]], burst_line[queue[0]] + burst[queue[0]].resume);

  cover "line event that leaves a held burst waiting"
    exists e : EntryT do
      waiting[e] & !entry[e].recheck & !entry_woken[e] &
      exists g : GroupT do
        line_event[g].valid & line_event[g].slot = burst_slot[entry[e].burst]
      endexists
    endexists;

  -- line events of this edge, one per write port
  for gg : GroupT do
    undefine new_event[gg];
    new_event[gg].valid := write_go[gg] & sb[wq[gg][0].slot].state = FILLING &
                           !(open > 0 & open - 1 = wq[gg][0].slot);
    if new_event[gg].valid then
      new_event[gg].slot := wq[gg][0].slot;
    endif;
  endfor;

  -- pre-check of the AR register
  table_full := free_entry() = HOLDS;
  free_first := free_entry();
  allocated := false;
  queue_many := queue_count >= 2;
  entry_ends := p1.valid & !hold_now & p1.src = SRC_ENTRY &
                p1.beat = burst_len[p1.burst] - 1 & source_streaming(p1);
  reg_hold := false;
  reg_same := false;
  reg_older := 0;
  if ar_valid then
    reg_hold := pre_hold(ar_burst);
    reg_same := queue_has_id(ar_burst);
    reg_older := same_id_entries(ar_burst);
    if entry_ends & burst_id[p1.burst] = burst_id[ar_burst] then
      reg_older := reg_older - 1;
    endif;
  endif;
  for ss : SlotT do
    old_state[ss] := sb[ss].state;
    old_use[ss] := sb[ss].use;
  endfor;

  -- last beat of a streaming burst at the check
  -- The burst behind it may start in the same cycle and is cancelled if that
  -- beat holds. Behind a queue head this holds for any ID, so that the head
  -- stays the only busy burst of the queue.
  last_check := early & p1.valid & p1.beat = burst_len[p1.burst] - 1 &
                source_streaming(p1);
  next_ok := false;
  undefine next;
  if last_check & p1.src = SRC_QUEUE then
    if queue_count > 1 then
      next := queue[1];
      next_ok := true;
    elsif ar_valid then
      next := ar_burst;
      next_ok := true;
    endif;
  endif;
  waiter_ok := last_check & p1.src = SRC_ENTRY & !(hold_now & CANCEL_WAITER = 1);

  -- sequencer
  sel_valid := false;
  undefine sel_burst;
  undefine sel_beat;
  undefine sel_src;
  undefine sel_entry;
  head_ok := false;
  undefine head;
  if queue_count > 0 then
    head := queue[0];
    head_ok := true;
  elsif ar_valid then
    head := ar_burst;
    head_ok := true;
  endif;
  if credit then
    if cur.valid then
      if !(hold_now & p1.burst = cur.burst & CANCEL_YOUNGER = 1) then
        sel_valid := true;
        sel_burst := cur.burst;
        sel_beat := cur.beat;
        sel_src := cur.src;
        if cur.src = SRC_ENTRY then
          sel_entry := cur.entry;
        endif;
      endif;
    else
      for e : EntryT do
        if !sel_valid & entry[e].valid & !entry[e].streaming &
           ((entry[e].recheck & entry[e].older = 0) |
            (waiter_ok & entry[e].older = 1 & e != p1.entry &
             burst_id[entry[e].burst] = burst_id[p1.burst])) then
          sel_valid := true;
          sel_burst := entry[e].burst;
          sel_beat := burst[entry[e].burst].resume;
          sel_src := SRC_ENTRY;
          sel_entry := e;
        endif;
      endfor;
      if !sel_valid & head_ok & !head_busy & !head_wait &
         (!id_blocked(head) |
          (waiter_ok & same_id_entries(head) = 1 & burst_id[head] = burst_id[p1.burst])) then
        sel_valid := true;
        sel_burst := head;
        sel_beat := burst[head].resume;
        sel_src := SRC_QUEUE;
      endif;
      if !sel_valid & next_ok & !id_blocked(next) & !(hold_now & CANCEL_NEXT = 1) then
        sel_valid := true;
        sel_burst := next;
        sel_beat := burst[next].resume;
        sel_src := SRC_QUEUE;
      endif;
    endif;
  endif;

  -- back-to-back starts
  cover "queue burst issued in the cycle after the last beat of the one ahead"
    p1.valid & p1.src = SRC_QUEUE & !hold_now &
    sel_valid & sel_src = SRC_QUEUE & sel_burst != p1.burst;
  cover "burst issued in the cycle after the last beat of an older held burst of its ID"
    p1.valid & p1.src = SRC_ENTRY & !hold_now &
    sel_valid & sel_burst != p1.burst & burst_id[sel_burst] = burst_id[p1.burst];

  move_head := head_ok & queue_count > 0 & !head_busy &
               !(sel_valid & sel_src = SRC_QUEUE) & id_blocked(head);
  if sel_valid then
    sel_addr := burst_line[sel_burst] + sel_beat;
    if sel_addr < LINES & !burst[sel_burst].timedout then
      check_now := check(sel_burst, sel_beat);
    endif;
  endif;

  -- output register, held while lst_rready is low
  take := out.valid & ready;
  if take then
    receive(out);
    clear_beat(out);
  endif;
  if !out.valid then
    if fifo_count > 0 then
      out := fifo[0];
      for i : FifoT do
        if i < FIFO_DEPTH - 1 then
          fifo[i] := fifo[i+1];
        endif;
      endfor;
      clear_beat(fifo[FIFO_DEPTH-1]);
      fifo_count := fifo_count - 1;
    elsif p3.valid then
      out := p3;
      clear_beat(p3);
    endif;
  endif;
  if p3.valid then
    assert fifo_count < FIFO_DEPTH "output FIFO overflow, beat lost";
    fifo[fifo_count] := p3;
    fifo_count := fifo_count + 1;
  endif;

  -- lane mux register
  p3 := p2;

  -- registered check result: the beat proceeds or holds
  clear_beat(p2);
  if p1.valid then
    if hold_now & source_streaming(p1) then
      s := burst_slot[p1.burst];
      burst[p1.burst].resume := p1.beat;
      if cur.valid & cur.burst = p1.burst then
        undefine cur;
        cur.valid := false;
      endif;
      if p1.src = SRC_ENTRY then
        entry[p1.entry].streaming := false;
        entry[p1.entry].recheck := RECHECK_ENTRY = 1 & p1_woken;
      else
        head_busy := false;
        fe := free_entry();
        if fe < HOLDS then
          entry[fe].valid := true;
          entry[fe].burst := p1.burst;
          entry[fe].streaming := false;
          entry[fe].recheck := RECHECK_ENTRY = 1 & p1_woken;
          entry[fe].older := 0;
          entry[fe].timer := 0;
          pop_queue();
          allocated := true;
        else
          head_wait := !(RECHECK_ENTRY = 1 & p1_woken);
        endif;
      endif;
    elsif !hold_now then
      p2.valid := true;
      p2.burst := p1.burst;
      p2.beat := p1.beat;
      if p1.forced | p1.result = R_ERROR then
        p2.resp := SLVERR;
      else
        p2.resp := OKAY;
        p2.data := mem[(burst_line[p1.burst] + p1.beat) % 2]
                      [bank(burst_slot[p1.burst], burst_line[p1.burst] + p1.beat)];
      endif;
      if p1.beat = burst_len[p1.burst] - 1 & source_streaming(p1) then
        if p1.src = SRC_ENTRY then
          for e : EntryT do
            if e != p1.entry & entry[e].valid &
               burst_id[entry[e].burst] = burst_id[p1.burst] & entry[e].older > 0 &
               (OLDER_END_AT_START = 1 | !(sel_valid & sel_src = SRC_ENTRY & sel_entry = e)) then
              entry[e].older := entry[e].older - 1;
              if entry[e].older = 0 & RECHECK_OLDER_END = 1 then
                entry[e].recheck := true;
              endif;
            endif;
          endfor;
          undefine entry[p1.entry];
          entry[p1.entry].valid := false;
          head_wait := false;
        else
          head_busy := false;
          pop_queue();
        endif;
      endif;
    endif;
  endif;

  -- issue: check, group and bank address registered together
  undefine p1;
  p1.valid := false;
  if sel_valid then
    p1.valid := true;
    p1.burst := sel_burst;
    p1.beat := sel_beat;
    p1.src := sel_src;
    if sel_src = SRC_ENTRY then
      p1.entry := sel_entry;
      entry[sel_entry].streaming := true;
      entry[sel_entry].recheck := false;
    else
      head_busy := true;
    endif;
    p1.forced := sel_addr >= LINES | burst[sel_burst].timedout;
    p1.read := !p1.forced;
    if !p1.forced then
      p1.result := check_now;
    endif;
    if sel_beat + 1 < burst_len[sel_burst] then
      cur.valid := true;
      cur.burst := sel_burst;
      cur.beat := sel_beat + 1;
      cur.src := sel_src;
      if sel_src = SRC_ENTRY then
        cur.entry := sel_entry;
      else
        undefine cur.entry;
      endif;
    else
      undefine cur;
      cur.valid := false;
    endif;
  endif;

  -- queue head blocked only by ID order moves into the table
  if move_head then
    fe := free_entry();
    if fe < HOLDS then
      entry[fe].older := same_id_entries(head);
      entry[fe].recheck := entry[fe].older = 0;
      entry[fe].valid := true;
      entry[fe].burst := head;
      entry[fe].streaming := false;
      entry[fe].timer := 0;
      pop_queue();
      head_wait := false;
      allocated := true;
    endif;
  endif;

  -- macro writes, read wins over the queue head
  for gg : GroupT do
    if write_go[gg] then
      assert sb[wq[gg][0].slot].state = FILLING & sb[wq[gg][0].slot].use = wq[gg][0].gen
        "write to a slot that is not being filled";
      mem[gg][bank(wq[gg][0].slot, wq[gg][0].line)].slot := wq[gg][0].slot;
      mem[gg][bank(wq[gg][0].slot, wq[gg][0].line)].line := wq[gg][0].line;
      mem[gg][bank(wq[gg][0].slot, wq[gg][0].line)].gen := wq[gg][0].gen;
      if gg = 0 then
        sb[wq[gg][0].slot].even := sb[wq[gg][0].slot].even + 1;
      else
        sb[wq[gg][0].slot].odd := sb[wq[gg][0].slot].odd + 1;
      endif;
      for i : 0..WQ_DEPTH-1 do
        if i < WQ_DEPTH - 1 then
          wq[gg][i] := wq[gg][i+1];
        endif;
      endfor;
      undefine wq[gg][WQ_DEPTH-1];
      wq_count[gg] := wq_count[gg] - 1;
    endif;
  endfor;

  -- line handshakes and walk ends from the formatter
  if act >= 1 & act <= 2 then
    w := act - 1;
    g := walk[w].lines % 2;
    wq[g][wq_count[g]].slot := w;
    wq[g][wq_count[g]].line := walk[w].lines;
    wq[g][wq_count[g]].gen := sb[w].use;
    wq_count[g] := wq_count[g] + 1;
    walk[w].lines := walk[w].lines + 1;
  elsif act >= 3 then
    w := (act - 3) % 2;
    assert sb[w].state = FILLING "walk end for a slot that is not being filled";
    walk[w].ended := true;
    sb[w].known := true;
    if act >= 5 then
      sb[w].final := 2 * walk[w].lines - 1;
    else
      sb[w].final := 2 * walk[w].lines;
    endif;
  endif;

  -- slot open from intake
  if open > 0 then
    s := open - 1;
    opens := opens + 1;
    sb[s].state := FILLING;
    sb[s].even := 0;
    sb[s].odd := 0;
    sb[s].known := false;
    sb[s].final := 0;
    sb[s].use := sb[s].use + 1;
    walk[s].active := true;
    walk[s].lines := 0;
    walk[s].ended := false;
  endif;

  -- DONE in the cycle in which fill reaches the final bytes
  for ss : SlotT do
    if sb[ss].state = FILLING & sb[ss].known & fill(ss) = sb[ss].final then
      sb[ss].state := DONE;
      walk[ss].active := false;
    endif;
  endfor;

  -- hold entries: rechecks and the FREE time-out
  for e : EntryT do
    if waiting[e] & entry[e].valid & !entry[e].streaming then
      if entry_woken[e] then
        entry[e].recheck := true;
      endif;
      if sb[burst_slot[entry[e].burst]].state = FREE & !burst[entry[e].burst].timedout then
        if entry[e].timer >= TIMEOUT - 1 then
          burst[entry[e].burst].timedout := true;
          entry[e].recheck := true;
        else
          entry[e].timer := entry[e].timer + 1;
        endif;
      endif;
    endif;
  endfor;
  if was_waiting & head_wait & head_woken then
    head_wait := false;
  endif;

  -- slot and line events, visible in the next cycle
  for ss : SlotT do
    slot_event[ss] := sb[ss].state != old_state[ss] | sb[ss].use != old_use[ss];
  endfor;
  line_event := new_event;

  -- AR register into the hold table or the queue
  -- The register is never picked in a cycle with two queue places taken. With
  -- DIRECT_ANY the model may also take the entry behind fewer, as long as
  -- the register is not picked.
  if ar_valid then
    take_direct := reg_hold & !table_full & !allocated &
                   (DIRECT_ID = 0 | !reg_same) &
                   (queue_many | direct) &
                   !(sel_valid & sel_src = SRC_QUEUE & sel_burst = ar_burst);
    if take_direct then
      cover "burst enters the hold table from the AR register" true;
      entry[free_first].valid := true;
      entry[free_first].burst := ar_burst;
      entry[free_first].streaming := false;
      entry[free_first].recheck := false;
      entry[free_first].older := (DIRECT_OLDER = 1) ? reg_older : 0;
      entry[free_first].timer := 0;
    else
      queue[queue_count] := ar_burst;
      queue_count := queue_count + 1;
    endif;
  endif;
  ar_valid := false;
  undefine ar_burst;
  if arrive then
    new_burst := BURSTS - 1;
    for b : BurstT do
      if !burst[b].arrived & b < new_burst then
        new_burst := b;
      endif;
    endfor;
    ar_valid := true;
    ar_burst := new_burst;
    burst[new_burst].arrived := true;
    burst[new_burst].use := sb[burst_slot[new_burst]].use;
  endif;
end;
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
    burst[b].arrived := false;
    undefine burst[b].use;
    burst[b].timedout := false;
    burst[b].resume := 0;
    burst[b].received := 0;
  endfor;
  ar_valid := false;
  undefine ar_burst;
  undefine queue;
  queue_count := 0;
  head_busy := false;
  head_wait := false;
  for e : EntryT do
    undefine entry[e];
    entry[e].valid := false;
  endfor;
  undefine cur;
  cur.valid := false;
  undefine p1;
  p1.valid := false;
  clear_beat(p2);
  clear_beat(p3);
  for i : FifoT do
    clear_beat(fifo[i]);
  endfor;
  fifo_count := 0;
  clear_beat(out);
  for s : SlotT do
    sb[s].state := FREE;
    sb[s].even := 0;
    sb[s].odd := 0;
    sb[s].known := false;
    sb[s].final := 0;
    sb[s].use := 0;
    slot_event[s] := false;
    walk[s].active := false;
    walk[s].lines := 0;
    walk[s].ended := false;
  endfor;
  for g : GroupT do
    for k : BankT do
      mem[g][k].slot := 0;
      mem[g][k].line := 0;
      mem[g][k].gen := 0;
    endfor;
    undefine wq[g];
    wq_count[g] := 0;
  endfor;
  for g : GroupT do
    undefine line_event[g];
    line_event[g].valid := false;
  endfor;
  opens := 0;
  finished := false;
end;
end;

-- ---------------------------------------------------------------- wake-up
-- A waiting burst that its next check would let go has a wake event in this
-- cycle, so it is never left waiting on a line that has been written.
invariant "held burst left waiting on a written line"
  forall e : EntryT do
    (entry[e].valid & !entry[e].streaming & !entry[e].recheck & entry[e].older = 0 &
     !burst[entry[e].burst].timedout)
    ->
    (check(entry[e].burst, burst[entry[e].burst].resume) = R_HOLD |
     wakes(burst_slot[entry[e].burst], burst_line[entry[e].burst] + burst[entry[e].burst].resume))
  endforall;

-- ---------------------------------------------------------------- completion
-- Once every burst has been served the model keeps toggling this flag, so a
-- state from which no edge makes progress is reported as a deadlock only when
-- a burst is still outstanding.
rule "all bursts served"
  forall b : BurstT do burst[b].arrived & burst[b].received = burst_len[b] endforall
==>
begin
  finished := !finished;
end;
