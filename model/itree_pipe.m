-- SIZES
const
  ENTRIES: 2;
  LINES: 2;           -- both lines sit in leaf N, words 0 and 1 of way 0
  MAXC: 2;            -- counters saturate here
  CREDITS: 2;         -- write-queue entries and router credits of N's bank
  DEPTH: 7;           -- transport, B0, B1, B2, B3, result register, return to the scheduler
  EVICTS: 1;          -- foreign fills that evict N
  FOREIGN: MAXC + 1;  -- data word of the node that replaced N

  -- RTL rules, each false only to show its finding
  FIRST_REPLAY: true; -- a first issue rejected CLEAN or UPWAIT replays once (finding 2)
  LEAF_ORDER: true;   -- a replay waits for every older entry of its leaf that it must follow (finding 4)

  -- the fetch unit as built answers a walk step for a node it keeps after its fill with outcome 1,
  -- true: with outcome 3 once the fill's wakes are sent (finding 7)
  RECENT_FILL: true;
  KEPT: 18;           -- cycles a buffer keeps its node after the FILL issues
  SENT: 3;            -- cycles after the FILL by which its wakes are sent

type
  Line: 0..LINES-1;
  Count: 0..MAXC;
  Data: 0..FOREIGN;
  Entry: 0..ENTRIES-1;
  Stage: 0..DEPTH-1;
  Later: 0..3;        -- wake slots, 0 arrives at the scheduler in the current cycle

  Op: enum { READ, INC, PROBE, DIRTY, FILL, FFILL, HCLR };
  Who: enum { W_ENTRY, W_ENGINE, W_FETCH, W_SCHED, W_FOREIGN };
  Kind: enum { K_GRANT, K_REJECT, K_DONE, K_MISSOP, K_HIT };
  Reason: enum { R_MISS, R_UPWAIT, R_HELD, R_CLEAN };
  Resv: enum { V_NEW, V_WAIT, V_RECENT };
  State: enum { FREE, FLIGHT, READY, WAIT, CLEARING };
  Action: enum { REPLAY, WALK, UNHOLD };
  WaitKind: enum { ON_FILL, ON_DIRTY, ON_UPGRADE };
  Phase: enum { IDLE, HOLD, AWAY, DIRTYREQ, DIRTYWAIT, FETCHREQ, FETCHWAIT, FETCHHOLD, FINISH };
  Buffer: enum { B_FREE, B_RESV, B_FETCH, B_READY, B_KEPT };
  Words: array[Line] of Data;

  Slot: record
    valid: boolean;
    op: Op;
    who: Who;
    entry: Entry;
    replay: boolean;
    line: Line;
    kind: Kind;          -- decided in B1
    reason: Reason;
    resv: Resv;          -- decided two cycles after issue
    victim: boolean;     -- FILL or FFILL evicts a dirty N
    value: Data;         -- word read in B2, result of B3
    saturated: boolean;
    words: Words;        -- FILL data
    install: boolean;    -- FILL installs N dirty
    credit: boolean;     -- holds a write-queue reservation
  end;

  Check: enum { C_READ, C_INC };

  Seen: record
    present: boolean;
    dirty: boolean;
  end;

  Pending: record
    st: State;
    action: Action;
    wait: WaitKind;
    op: Check;
    line: Line;
    age: Entry;
    flagged: boolean;
    replayed: boolean;
    seen: Seen;
    expect: Count;
    saturate: boolean;
    rejected: 0..2;      -- cycles left in which a replay waits after a reject
    behind: boolean;     -- the leaf order, a cycle late
    fresh: 0..2;         -- cycles left before an allocation shows to the retire check
  end;

  QueueEntry: record
    valid: boolean;
    mask: array[Line] of boolean;
    words: Words;
    credits: 0..CREDITS;  -- reservations held until the drain
  end;

  WakeSlot: record
    fill: boolean;
    dirty: boolean;
  end;

var
  pipe: array[Stage] of Slot;

  -- bank of N: control flops read and written in B1, data read in B2 and written in B3
  present: boolean;
  dirty: boolean;
  hold: boolean;
  upwait: boolean;
  sram: Words;
  queue: QueueEntry;
  credits: 0..CREDITS;
  mem: array[Line] of Count;

  -- intake and router
  intake: record valid: boolean; op: Check; line: Line; end;
  block: boolean;      -- registered chk_block
  follow: boolean;     -- the router issued a new INC in the previous cycle

  -- scheduler
  pend: array[Entry] of Pending;
  offer: record valid: boolean; engine: boolean; entry: Entry; end;
  stage: record valid: boolean; engine: boolean; entry: Entry; end;
  engStart: boolean;   -- the engine starts a cycle after its pick
  engStartOwner: Entry;
  wakes: array[Later] of WakeSlot;   -- wakes of N on their way to the scheduler

  -- fetch unit and upgrade engine
  buf: Buffer;
  bufAge: 0..KEPT;     -- cycles since the FILL of a buffer that keeps its node
  bufDirty: boolean;   -- the fill installs N dirty (own fetch of the engine)
  eng: Phase;
  engOwner: Entry;
  engOwned: boolean;
  engSeen: Seen;
  engHoldQ: boolean;   -- the fetch unit's registered copies of the engine state
  engDirtyQ: boolean;

  ghost: array[Line] of Count;
  evicts: 0..EVICTS;

-- HELPERS
function Valid(e: Entry): boolean;
begin
  return pend[e].st != FREE;
end;

function Flagged(): boolean;
begin
  return exists e: Entry do Valid(e) & pend[e].flagged endexists;
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do !Valid(e) endexists;
end;

function Behind(e: Entry): boolean;
begin
  return exists f: Entry do
    f != e & Valid(f) & pend[f].age < pend[e].age & (pend[f].op = C_INC | pend[e].op = C_INC)
  endexists;
end;

function Incremented(): boolean;
begin
  return eng = DIRTYREQ | eng = DIRTYWAIT | eng = FETCHREQ | eng = FETCHWAIT | eng = FETCHHOLD;
end;

function HoldsN(): boolean;
begin
  return eng = HOLD | eng = FINISH;
end;

procedure Bubble(s: Stage);
begin
  undefine pipe[s];
  pipe[s].valid := false;
end;

procedure Forget(var s: Seen);
begin
  s.present := false;
  s.dirty := false;
end;

procedure FreePending(e: Entry);
begin
  for f: Entry do
    if Valid(f) & pend[f].age > pend[e].age then
      pend[f].age := pend[f].age - 1;
    endif;
  endfor;
  undefine pend[e];
  pend[e].st := FREE;
end;

-- a flagged entry that retires alone keeps its slot for the hold clear
procedure Retire(e: Entry);
begin
  if pend[e].flagged & !(exists f: Entry do f != e & Valid(f) & pend[f].fresh = 0 & pend[f].action != UNHOLD endexists) then
    pend[e].st := CLEARING;
    pend[e].action := UNHOLD;
    undefine pend[e].wait;
  else
    FreePending(e);
  endif;
end;

-- one wake a cycle: the result unit lets the fetch unit's wakes pass and queues a made-dirty wake
procedure Schedule(k: Later; fill: boolean; dirtyWake: boolean);
var i: Later; moved: boolean;
begin
  moved := false;
  if fill then
    if wakes[k].dirty & !wakes[k].fill then
      moved := true;
      wakes[k].dirty := false;
    endif;
    wakes[k].fill := true;
    wakes[k].dirty := dirtyWake;
  endif;
  if moved | !fill then
    i := k;
    while wakes[i].fill | wakes[i].dirty do
      i := i + 1;
    endwhile;
    wakes[i].dirty := true;
  endif;
end;

-- UPGRADE ENGINE
procedure EngineIdle();
begin
  eng := IDLE;
  undefine engOwner;
  engOwned := false;
  Forget(engSeen);
end;

procedure EngineEnter(p: Phase);
var dirtyWake: boolean;
begin
  -- the made-dirty wake of N is kept from the DIRTY step on
  if p != eng then
    dirtyWake := engSeen.dirty;
    Forget(engSeen);
    if p != DIRTYREQ then
      engSeen.dirty := dirtyWake;
    endif;
  endif;
  eng := p;
end;

procedure EngineAdvance();
begin
  if engSeen.dirty then
    EngineIdle();
  else
    eng := FINISH;
  endif;
end;

-- WAKES
procedure WakeEntries(fill: boolean; dirtyWake: boolean);
begin
  for e: Entry do
    if pend[e].st = FLIGHT then
      if fill | dirtyWake then
        pend[e].seen.present := true;
      endif;
      if dirtyWake then
        pend[e].seen.dirty := true;
      endif;
    endif;
    if Valid(e) then
      switch pend[e].st
      case WAIT:
        if pend[e].wait = ON_FILL then
          if fill | dirtyWake then
            pend[e].st := READY;
            pend[e].action := REPLAY;
          endif;
        elsif dirtyWake then
          pend[e].st := READY;
          pend[e].action := REPLAY;
        endif;
      case READY:
        if pend[e].action = WALK & (fill | dirtyWake) then
          pend[e].action := REPLAY;
        endif;
      else
      endswitch;
    endif;
  endfor;

  if eng != IDLE then
    if fill | dirtyWake then
      engSeen.present := true;
    endif;
    if dirtyWake then
      engSeen.dirty := true;
    endif;
    if eng = FETCHHOLD & engSeen.present then
      EngineAdvance();
    elsif eng = FETCHREQ & engSeen.present then
      EngineAdvance();
    elsif eng = FINISH & engSeen.dirty then
      EngineIdle();
    endif;
  endif;
end;

-- RESULT TO SCHEDULER, FETCH UNIT AND ENGINE
procedure Deliver(r: Slot);
var e: Entry; s: Seen;
begin
  if r.who = W_ENTRY then
    e := r.entry;
    s := pend[e].seen;
    switch r.op
    case READ, INC:
      if r.kind = K_GRANT then
        assert r.value = pend[e].expect "grant counter differs from the reference";
        assert r.saturated = pend[e].saturate "saturation differs from the reference";
        Retire(e);
      else
        pend[e].flagged := true;
        pend[e].rejected := 2;
        -- a reject for N cancels a hold clear still waiting
        for f: Entry do
          if Valid(f) & pend[f].action = UNHOLD & pend[f].st != FLIGHT then
            FreePending(f);
          endif;
        endfor;
        pend[e].st := READY;
        switch r.reason
        case R_HELD:
        case R_MISS:
          if !s.present then
            pend[e].action := WALK;
          endif;
        case R_CLEAN, R_UPWAIT:
          if !s.dirty & (pend[e].replayed | !FIRST_REPLAY) then
            pend[e].st := WAIT;
            pend[e].wait := ON_UPGRADE;
          endif;
        endswitch;
      endif;
    case PROBE:
      -- the walk step always hits, the fetch unit then fetches N
      pend[e].st := READY;
      if r.resv = V_NEW then
        pend[e].st := WAIT;
        pend[e].wait := ON_FILL;
        buf := B_FETCH;
      elsif s.present | r.resv = V_RECENT then
        pend[e].action := REPLAY;
      else
        pend[e].st := WAIT;
        pend[e].wait := ON_FILL;
      endif;
    endswitch;
    Forget(pend[e].seen);

  elsif r.who = W_ENGINE then
    if r.op = DIRTY then
      if r.kind = K_DONE | engSeen.dirty then
        EngineAdvance();
      else
        EngineEnter(FETCHREQ);
      endif;
      if r.kind = K_DONE then
        Schedule(0, false, true);
      endif;
    elsif r.op = PROBE then
      if r.resv = V_NEW then
        buf := B_FETCH;
      endif;
      if engSeen.present then
        EngineAdvance();
      elsif r.resv = V_RECENT then
        EngineEnter(FETCHREQ);
      else
        eng := FETCHHOLD;
      endif;
    endif;
  endif;
end;

-- B3: increment, write queue, result register
procedure StageB3(var s: Slot);
begin
  if !s.valid then return; endif;

  if s.kind = K_GRANT then
    s.saturated := false;
    if s.op = INC then
      if s.value = MAXC then
        s.saturated := true;
      elsif s.value < MAXC then
        s.value := s.value + 1;
      endif;
    endif;
  endif;

  -- write-queue update; a reservation that writes nothing or merges is returned at once
  if (s.op = INC & s.kind = K_GRANT) | s.op = FILL | s.op = FFILL then
    if queue.valid then
      if s.credit then
        credits := credits + 1;
      endif;
    else
      queue.valid := true;
      for l: Line do
        queue.mask[l] := false;
      endfor;
      queue.credits := 0;
      if s.credit then
        queue.credits := 1;
      endif;
    endif;
    if s.op = INC then
      queue.mask[s.line] := true;
      queue.words[s.line] := s.value;
    else
      for l: Line do
        queue.mask[l] := true;
        queue.words[l] := s.words[l];
      endfor;
    endif;
  elsif s.credit then
    credits := credits + 1;
  endif;
  s.credit := false;
end;

-- B2: data word from B3 bypass, write queue or SRAM; returns whether the SRAM was read
function ReadWord(b3: Slot; l: Line; var used: boolean): Data;
begin
  if b3.valid & ((b3.op = INC & b3.kind = K_GRANT & b3.line = l) | b3.op = FILL | b3.op = FFILL) then
    if b3.op = INC then
      return b3.value;
    else
      return b3.words[l];
    endif;
  elsif queue.valid & queue.mask[l] then
    return queue.words[l];
  else
    used := true;
    return sram[l];
  endif;
end;

procedure StageB2(var s: Slot; b3: Slot; var used: boolean);
begin
  if !s.valid then return; endif;
  if (s.op = READ | s.op = INC) & s.kind = K_GRANT then
    s.value := ReadWord(b3, s.line, used);
  elsif s.victim then
    -- dirty victim goes to the write-back buffer, modelled as reaching memory at once
    for l: Line do
      s.value := ReadWord(b3, l, used);
      assert s.value != FOREIGN "victim word taken from another node";
      mem[l] := s.value;
    endfor;
    undefine s.value;
  endif;
end;

-- B1: tag compare, hold, upgrade-wait and dirty flops
procedure StageB1(var s: Slot);
begin
  if !s.valid then return; endif;
  switch s.op
  case READ, INC:
    s.kind := K_REJECT;
    if !present then
      s.reason := R_MISS;
    elsif upwait then
      s.reason := R_UPWAIT;
    elsif hold & !s.replay then
      s.reason := R_HELD;
    elsif s.op = INC & !dirty then
      s.reason := R_CLEAN;
      if s.replay then
        upwait := true;
      endif;
    else
      s.kind := K_GRANT;
    endif;
    -- every reject of a present line sets its hold, a replay's too
    if s.kind = K_REJECT & present then
      hold := true;
    endif;
  case DIRTY:
    if present then
      dirty := true;
      upwait := false;
      s.kind := K_DONE;
    else
      s.kind := K_MISSOP;
    endif;
  case FILL:
    s.kind := K_DONE;
    hold := true;
    if present then
      -- dropped, data must not reach the queue
      s.op := PROBE;
    else
      present := true;
      dirty := s.install;
      upwait := false;
    endif;
  case FFILL:
    s.kind := K_DONE;
    s.victim := present & dirty;
    present := false;
    undefine dirty;
    hold := false;
    upwait := false;
  case HCLR:
    s.kind := K_DONE;
    hold := false;
    upwait := false;
  case PROBE:
    s.kind := K_HIT;
  endswitch;
end;

-- the fetch unit settles a walk step's reservation three cycles after the router issued it
procedure Reserve(var s: Slot);
begin
  if !s.valid then return; endif;
  if s.op = PROBE then
    if RECENT_FILL & buf = B_KEPT & bufAge >= SENT then
      s.resv := V_RECENT;
    elsif buf != B_FREE then
      s.resv := V_WAIT;
    else
      s.resv := V_NEW;
      buf := B_RESV;
      bufDirty := s.who = W_ENGINE;
    endif;
  endif;
end;

-- drain the queue when the data SRAM port is free this cycle
procedure Drain(used: boolean);
begin
  if queue.valid & !used then
    for l: Line do
      if queue.mask[l] then
        sram[l] := queue.words[l];
      endif;
    endfor;
    credits := credits + queue.credits;
    undefine queue;
    queue.valid := false;
  endif;
end;

-- ROUTER
-- Only writers spend a write-queue credit. A new INC right behind a new INC of the same node merges
-- into that one's queue entry, or is rejected like it, so it spends none.
procedure Issue(var s: Slot; o: Op; w: Who; spend: boolean);
begin
  undefine s;
  s.valid := true;
  s.op := o;
  s.who := w;
  s.replay := false;
  s.victim := false;
  s.install := false;
  s.credit := false;
  if spend then
    assert credits > 0 "router issued without a write-queue credit";
    credits := credits - 1;
    s.credit := true;
  endif;
end;

function NeedsCredit(): boolean;
begin
  if offer.engine then
    return eng = DIRTYWAIT;
  else
    return pend[offer.entry].action = REPLAY & pend[offer.entry].op = C_INC;
  endif;
end;

-- RELEASE LOOP
function Requests(e: Entry): boolean;
begin
  return (pend[e].st = READY &
          !(LEAF_ORDER & pend[e].action = REPLAY & (pend[e].behind | pend[e].rejected > 0))) |
    (pend[e].st = WAIT & pend[e].wait = ON_UPGRADE & eng = IDLE & !engStart);
end;

function Oldest(e: Entry): boolean;
begin
  return forall f: Entry do (f != e & Requests(f)) -> pend[f].age > pend[e].age endforall;
end;

-- the hold clear window is left open: any length from zero up covers the RTL's countdown
ruleset e: Entry do
  rule "hold clear window ends"
    pend[e].st = CLEARING
  ==>
  begin
    pend[e].st := READY;
  endrule;
endruleset;

-- CYCLE
ruleset arrive: 0..4; link: boolean; foreign: boolean; step: 0..2 do
  rule "cycle"
    (foreign -> evicts > 0) & (link -> buf = B_FETCH) & (arrive > 0 -> !intake.valid) &
    (step = 1 -> (eng = HOLD | eng = AWAY)) & (step = 2 -> eng = HOLD)
  ==>
  var r: Slot; used: boolean; n: 0..ENTRIES; e: Entry; taken: boolean; fillWake: boolean;
      dirtyWake: boolean; install: boolean; picked: boolean; engReq: boolean; holdNow: boolean;
      dirtyNow: boolean; spend: boolean; late: array[Entry] of boolean;
  begin
    used := false;
    holdNow := HoldsN();
    for f: Entry do
      if Valid(f) then
        late[f] := Behind(f);
      endif;
    endfor;
    dirtyNow := Incremented();

    -- wakes and the result that reach the scheduler in this cycle
    fillWake := wakes[0].fill;
    dirtyWake := wakes[0].dirty;
    for i: Later do
      if i < 3 then
        wakes[i] := wakes[i + 1];
      endif;
    endfor;
    wakes[3].fill := false;
    wakes[3].dirty := false;
    if fillWake | dirtyWake then
      WakeEntries(fillWake, dirtyWake);
    endif;
    r := pipe[DEPTH - 1];
    if r.valid then
      Deliver(r);
    endif;

    -- bank stages, B3 first so that B2 sees its bypass
    StageB3(pipe[4]);
    StageB2(pipe[3], pipe[4], used);
    StageB1(pipe[2]);
    Drain(used);

    -- fetch unit: walk steps three cycles old are settled
    Reserve(pipe[2]);

    for i: Stage do
      if i > 0 then
        pipe[DEPTH - i] := pipe[DEPTH - i - 1];
      endif;
    endfor;
    Bubble(0);

    -- router: fills, the scheduler's offer, new checks
    taken := false;
    if buf = B_READY & credits > 0 & !engHoldQ then
      Issue(pipe[0], FILL, W_FETCH, true);
      install := bufDirty | engDirtyQ;
      pipe[0].install := install;
      for l: Line do
        pipe[0].words[l] := mem[l];
      endfor;
      -- the scheduler sees the FILL wake three cycles on, and the buffer keeps the node until the
      -- FILL's DONE is back and 12 cycles more
      buf := B_KEPT;
      bufAge := 0;
      Schedule(2, true, false);
      if install then
        Schedule(3, true, true);
      endif;
      taken := true;
    elsif foreign & credits > 0 then
      Issue(pipe[0], FFILL, W_FOREIGN, true);
      for l: Line do
        pipe[0].words[l] := FOREIGN;
      endfor;
      evicts := evicts - 1;
      taken := true;
    elsif offer.valid & (!NeedsCredit() | credits > 0) then
      if offer.engine then
        if eng = DIRTYWAIT then
          Issue(pipe[0], DIRTY, W_ENGINE, true);
        else
          Issue(pipe[0], PROBE, W_ENGINE, false);
        endif;
      else
        e := offer.entry;
        r.line := pend[e].line;
        switch pend[e].action
        case REPLAY:
          Issue(pipe[0], (pend[e].op = C_INC ? INC : READ), W_ENTRY, pend[e].op = C_INC);
          pipe[0].replay := true;
        case WALK:
          Issue(pipe[0], PROBE, W_ENTRY, false);
        case UNHOLD:
          Issue(pipe[0], HCLR, W_SCHED, false);
          FreePending(e);
        endswitch;
        pipe[0].entry := e;
        pipe[0].line := r.line;
      endif;
      undefine offer;
      offer.valid := false;
      taken := true;
    endif;

    -- new check
    spend := false;
    if intake.valid then
      spend := intake.op = C_INC & !follow;
    endif;
    follow := false;
    if !taken & intake.valid & !block & (!spend | credits > 0) & FreeEntry() then
      e := 0;
      n := 0;
      for f: Entry do
        if Valid(f) then
          n := n + 1;
        elsif f < e | Valid(e) then
          e := f;
        endif;
      endfor;
      undefine pend[e];
      pend[e].st := FLIGHT;
      pend[e].action := REPLAY;
      pend[e].op := intake.op;
      pend[e].line := intake.line;
      pend[e].age := n;
      pend[e].flagged := false;
      pend[e].replayed := false;
      Forget(pend[e].seen);
      pend[e].saturate := false;
      pend[e].rejected := 0;
      pend[e].behind := false;
      pend[e].fresh := 2;
      if intake.op = C_INC then
        if ghost[intake.line] = MAXC then
          pend[e].saturate := true;
        else
          ghost[intake.line] := ghost[intake.line] + 1;
        endif;
      endif;
      pend[e].expect := ghost[intake.line];

      Issue(pipe[0], (intake.op = C_INC ? INC : READ), W_ENTRY, spend);
      follow := intake.op = C_INC;
      pipe[0].entry := e;
      pipe[0].line := intake.line;
      undefine intake;
      intake.valid := false;
    endif;

    -- fetch unit
    if link then
      buf := B_READY;
    endif;
    if buf = B_KEPT then
      if bufAge = KEPT then
        buf := B_FREE;
        bufAge := 0;
      else
        bufAge := bufAge + 1;
      endif;
    endif;

    -- upgrade engine: step 1 climbs away from N or comes back, step 2 is its PINC of N's parent
    if step = 1 then
      eng := (eng = HOLD ? AWAY : HOLD);
    elsif step = 2 then
      EngineEnter(DIRTYREQ);
    endif;
    if engOwned & pend[engOwner].st != WAIT then
      engOwned := false;
    endif;

    -- the fetch unit samples the engine a cycle late
    engHoldQ := holdNow;
    engDirtyQ := dirtyNow;

    -- release loop: the engine's request goes first, else the oldest requesting entry is picked
    if engStart then
      eng := HOLD;
      engOwner := engStartOwner;
      engOwned := true;
      Forget(engSeen);
      engStart := false;
      undefine engStartOwner;
    endif;
    if !offer.valid & stage.valid then
      offer := stage;
      undefine stage;
      stage.valid := false;
    endif;
    engReq := eng = DIRTYREQ | eng = FETCHREQ;
    if !stage.valid & engReq then
      stage.valid := true;
      stage.engine := true;
      if eng = DIRTYREQ then
        eng := DIRTYWAIT;
      else
        eng := FETCHWAIT;
      endif;
    elsif !stage.valid then
      picked := false;
      for f: Entry do
        if !picked & Requests(f) & Oldest(f) then
          picked := true;
          if pend[f].st = WAIT then
            engStart := true;
            engStartOwner := f;
            pend[f].wait := ON_DIRTY;
          else
            pend[f].st := FLIGHT;
            pend[f].replayed := pend[f].action = REPLAY;
            Forget(pend[f].seen);
            stage.valid := true;
            stage.engine := false;
            stage.entry := f;
          endif;
        endif;
      endfor;
    endif;

    -- fields that no longer matter are reset, so that equal states compare equal
    if eng = HOLD | eng = AWAY then
      Forget(engSeen);
    endif;
    if buf = B_FREE | buf = B_KEPT then
      bufDirty := false;
    endif;

    -- the leaf order as the entries see it in the next cycle
    for f: Entry do
      if Valid(f) then
        if pend[f].fresh > 0 then
          pend[f].fresh := pend[f].fresh - 1;
        endif;
        if pend[f].rejected > 0 then
          pend[f].rejected := pend[f].rejected - 1;
        endif;
        if !isundefined(late[f]) then
          pend[f].behind := late[f];
        else
          pend[f].behind := false;
        endif;
      endif;
    endfor;

    -- chk_block for the next cycle
    block := Flagged();

    -- intake register
    if arrive > 0 then
      intake.valid := true;
      intake.op := (arrive > 2 ? C_INC : C_READ);
      intake.line := (arrive % 2 = 1 ? 0 : 1);
    endif;
  endrule;
endruleset;

-- START
startstate
begin
  for i: Stage do
    Bubble(i);
  endfor;
  present := false;
  undefine dirty;
  hold := false;
  upwait := false;
  for l: Line do
    sram[l] := FOREIGN;
    mem[l] := 0;
    ghost[l] := 0;
  endfor;
  undefine queue;
  queue.valid := false;
  credits := CREDITS;
  undefine intake;
  intake.valid := false;
  block := false;
  follow := false;
  for e: Entry do
    undefine pend[e];
    pend[e].st := FREE;
  endfor;
  undefine offer;
  offer.valid := false;
  undefine stage;
  stage.valid := false;
  engStart := false;
  for i: Later do
    wakes[i].fill := false;
    wakes[i].dirty := false;
  endfor;
  buf := B_FREE;
  bufAge := 0;
  bufDirty := false;
  EngineIdle();
  engHoldQ := false;
  engDirtyQ := false;
  evicts := EVICTS;
end;

-- PROPERTIES
function Reserved(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: Stage do
    if pipe[i].valid then
      if pipe[i].credit then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "every write-queue reservation is accounted for"
  credits + (queue.valid ? queue.credits : 0) + Reserved() = CREDITS;

function FillComing(): boolean;
begin
  return buf = B_RESV | buf = B_FETCH | buf = B_READY | exists i: Later do wakes[i].fill endexists;
end;

invariant "a fill waiter has a fetch to wait for"
  (forall e: Entry do
    pend[e].st = WAIT & pend[e].wait = ON_FILL -> FillComing()
  endforall) &
  (eng = FETCHHOLD -> FillComing());

invariant "an upgrade waiter has an upgrade to wait for"
  forall e: Entry do
    pend[e].st = WAIT & pend[e].wait = ON_DIRTY -> (eng != IDLE & engOwner = e & engOwned) | (engStart & engStartOwner = e)
  endforall;

liveness "every check can still retire"
  forall e: Entry do pend[e].st = FREE endforall;
