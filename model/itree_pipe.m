-- SIZES
const
  ENTRIES: 2;
  LINES: 2;           -- both lines sit in leaf N, words 0 and 1 of way 0
  MAXC: 2;            -- counters saturate here
  CREDITS: 2;         -- write-queue entries and router credits of N's bank
  DEPTH: 6;           -- transport, B0, B1, B2, B3, result register
  HISTORY: 7;         -- wake history length, longer than issue to result
  WINDOW: 7;          -- hold clear window, longer than issue to reject
  EVICTS: 1;          -- foreign fills that evict N
  FOREIGN: MAXC + 1;  -- data word of the node that replaced N
  CLEAN_UPWAIT: false; -- true: every CLEAN reject sets upgrade-wait, not only a replay's
  ASK_ALWAYS: false;  -- true: an UPWAIT reject asks for the engine like CLEAN
  LINE_ORDER: false;  -- true: a replay waits for every older parked entry of its line

type
  Line: 0..LINES-1;
  Count: 0..MAXC;
  Data: 0..FOREIGN;
  Entry: 0..ENTRIES-1;
  Stage: 0..DEPTH-1;
  Age: 0..HISTORY;    -- HISTORY means expired
  Window: 0..WINDOW;

  Op: enum { READ, INC, PROBE, DIRTY, FILL, FFILL, HCLR };
  Who: enum { W_ENTRY, W_ENGINE, W_FETCH, W_SCHED, W_FOREIGN };
  Kind: enum { K_GRANT, K_REJECT, K_DONE, K_MISSOP, K_HIT };
  Reason: enum { R_MISS, R_UPWAIT, R_HELD, R_CLEAN };
  Resv: enum { V_NEW, V_WAIT };
  State: enum { FREE, FLIGHT, OFFER, REPLAY, WALK, WFILL, WDIRTY };
  Engine: enum { E_IDLE, E_ASKED, E_OFFER, E_FLIGHT, E_WALK, E_WFILL };
  Buffer: enum { B_FREE, B_RESV, B_FETCH, B_READY };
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
    resv: Resv;
    victim: boolean;     -- FILL or FFILL evicts a dirty N
    value: Data;         -- word read in B2, result of B3
    saturated: boolean;
    words: Words;        -- FILL data, or victim words read in B2
    install: boolean;    -- FILL installs N dirty
    credit: boolean;     -- holds a write-queue reservation
  end;

  Check: enum { C_READ, C_INC };

  Pending: record
    st: State;
    op: Check;
    line: Line;
    age: Entry;
    parked: boolean;
    walk: boolean;       -- the offered op is a walk step
    expect: Count;
    saturate: boolean;
  end;

  QueueEntry: record
    valid: boolean;
    mask: array[Line] of boolean;
    words: Words;
    credits: 0..CREDITS;  -- reservations held until the drain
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

  -- scheduler
  pend: array[Entry] of Pending;
  fillSeen: Age;       -- cycles since N's last FILL wake
  dirtySeen: Age;      -- cycles since N's last made-dirty wake
  hclrWait: boolean;   -- hold clear armed
  hclrTimer: Window;
  hclrOffer: boolean;
  rejected: boolean;

  -- fetch unit and upgrade engine
  buf: Buffer;
  bufDirty: boolean;   -- install dirty: the engine has incremented N's parent
  eng: Engine;
  engIncremented: boolean;

  ghost: array[Line] of Count;
  evicts: 0..EVICTS;

-- HELPERS
function Valid(e: Entry): boolean;
begin
  return pend[e].st != FREE;
end;

function Parked(): boolean;
begin
  return exists e: Entry do Valid(e) & pend[e].parked endexists;
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do !Valid(e) endexists;
end;

function Behind(e: Entry): boolean;
begin
  return exists f: Entry do
    f != e & Valid(f) & pend[f].age < pend[e].age & pend[f].line = pend[e].line & pend[f].parked
  endexists;
end;

function Ready(e: Entry): boolean;
begin
  return (pend[e].st = REPLAY & !(LINE_ORDER & Behind(e))) | pend[e].st = WALK;
end;

procedure Bubble(s: Stage);
begin
  undefine pipe[s];
  pipe[s].valid := false;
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

  if rejected & !(exists f: Entry do Valid(f) endexists) then
    rejected := false;
    hclrWait := true;
    hclrTimer := WINDOW;
  endif;
end;

-- WAKES
procedure WakeFill();
begin
  fillSeen := 0;
  for e: Entry do
    if pend[e].st = WFILL | pend[e].st = WALK then
      pend[e].st := REPLAY;
    elsif pend[e].st = OFFER then
      pend[e].walk := false;
    endif;
  endfor;
  if eng = E_WFILL | eng = E_WALK then
    eng := E_IDLE;
    engIncremented := false;
  endif;
end;

procedure WakeDirty();
begin
  dirtySeen := 0;
  for e: Entry do
    if pend[e].st = WDIRTY then
      pend[e].st := REPLAY;
    endif;
  endfor;
end;

-- RESULT REGISTER TO SCHEDULER, FETCH UNIT AND ENGINE
procedure Deliver(r: Slot);
var e: Entry;
begin
  if r.who = W_ENTRY then
    e := r.entry;
    switch r.op
    case READ, INC:
      if r.kind = K_GRANT then
        assert r.value = pend[e].expect "grant counter differs from the reference";
        assert r.saturated = pend[e].saturate "saturation differs from the reference";
        FreePending(e);
      else
        pend[e].parked := true;
        rejected := true;
        if hclrWait then
          hclrTimer := WINDOW;
        endif;
        switch r.reason
        case R_HELD:
          pend[e].st := REPLAY;
        case R_MISS:
          if fillSeen < HISTORY then
            pend[e].st := REPLAY;
          else
            pend[e].st := WALK;
          endif;
        case R_CLEAN, R_UPWAIT:
          if dirtySeen < HISTORY then
            pend[e].st := REPLAY;
          else
            pend[e].st := WDIRTY;
            if (r.reason = R_CLEAN | ASK_ALWAYS) & eng = E_IDLE then
              eng := E_ASKED;
            endif;
          endif;
        endswitch;
      endif;
    case PROBE:
      if fillSeen < HISTORY then
        pend[e].st := REPLAY;
      else
        pend[e].st := WFILL;
      endif;
      if r.resv = V_NEW then
        buf := B_FETCH;
      endif;
    endswitch;

  elsif r.who = W_ENGINE then
    if r.op = DIRTY then
      if r.kind = K_DONE then
        eng := E_IDLE;
        engIncremented := false;
        WakeDirty();
      else
        eng := E_WALK;
      endif;
    elsif r.op = PROBE then
      if r.resv = V_NEW then
        buf := B_FETCH;
      endif;
      if fillSeen < HISTORY then
        eng := E_IDLE;
        engIncremented := false;
      else
        eng := E_WFILL;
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
      if s.replay | CLEAN_UPWAIT then
        upwait := true;
      endif;
    else
      s.kind := K_GRANT;
    endif;
    if s.kind = K_REJECT & present & !s.replay then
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
    if present then
      -- dropped, data must not reach the queue
      s.op := PROBE;
    else
      present := true;
      dirty := s.install;
      hold := true;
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
procedure Issue(var s: Slot; o: Op; w: Who);
begin
  undefine s;
  s.valid := true;
  s.op := o;
  s.who := w;
  s.replay := false;
  s.victim := false;
  s.install := false;
  s.credit := false;
  if o = READ | o = INC | o = DIRTY | o = FILL | o = FFILL then
    assert credits > 0 "router issued without a write-queue credit";
    credits := credits - 1;
    s.credit := true;
  endif;
end;

function Oldest(e: Entry): boolean;
begin
  return forall f: Entry do (f != e & Ready(f)) -> pend[f].age > pend[e].age endforall;
end;

-- CYCLE
ruleset arrive: 0..4; link: boolean; foreign: boolean; go: boolean do
  rule "cycle"
    (foreign -> evicts > 0) & (link -> buf = B_FETCH) & (go -> eng = E_ASKED) &
    (arrive > 0 -> !intake.valid)
  ==>
  var r: Slot; used: boolean; n: 0..ENTRIES; e: Entry; taken: boolean; fillWake: boolean; dirtyWake: boolean;
  begin
    used := false;
    fillWake := false;
    dirtyWake := false;

    -- result register
    r := pipe[DEPTH - 1];
    if r.valid then
      Deliver(r);
    endif;

    -- bank stages, B3 first so that B2 sees its bypass
    StageB3(pipe[4]);
    StageB2(pipe[3], pipe[4], used);
    StageB1(pipe[2]);
    Drain(used);

    for i: Stage do
      if i > 0 then
        pipe[DEPTH - i] := pipe[DEPTH - i - 1];
      endif;
    endfor;
    Bubble(0);

    -- router: fills, scheduler ops, new checks
    taken := false;
    if buf = B_READY & credits > 0 then
      Issue(pipe[0], FILL, W_FETCH);
      pipe[0].install := bufDirty | engIncremented;
      for l: Line do
        pipe[0].words[l] := mem[l];
      endfor;
      buf := B_FREE;
      fillWake := true;
      dirtyWake := pipe[0].install & !present;
      taken := true;
    elsif foreign & credits > 0 then
      Issue(pipe[0], FFILL, W_FOREIGN);
      for l: Line do
        pipe[0].words[l] := FOREIGN;
      endfor;
      evicts := evicts - 1;
      taken := true;
    elsif hclrOffer then
      Issue(pipe[0], HCLR, W_SCHED);
      hclrOffer := false;
      hclrWait := false;
      taken := true;
    elsif eng = E_OFFER & credits > 0 then
      Issue(pipe[0], DIRTY, W_ENGINE);
      eng := E_FLIGHT;
      taken := true;
    elsif eng = E_WALK then
      Issue(pipe[0], PROBE, W_ENGINE);
      if buf = B_FREE then
        pipe[0].resv := V_NEW;
        buf := B_RESV;
        bufDirty := true;
      else
        pipe[0].resv := V_WAIT;
      endif;
      eng := E_FLIGHT;
      taken := true;
    endif;

    -- replay or walk step picked last cycle
    for f: Entry do
      if !taken & pend[f].st = OFFER then
        if pend[f].walk then
          Issue(pipe[0], PROBE, W_ENTRY);
          if buf = B_FREE then
            pipe[0].resv := V_NEW;
            buf := B_RESV;
            bufDirty := false;
          else
            pipe[0].resv := V_WAIT;
          endif;
          pipe[0].entry := f;
          pipe[0].line := pend[f].line;
          pend[f].st := FLIGHT;
          taken := true;
        elsif credits > 0 then
          Issue(pipe[0], (pend[f].op = C_INC ? INC : READ), W_ENTRY);
          pipe[0].entry := f;
          pipe[0].replay := true;
          pipe[0].line := pend[f].line;
          pend[f].st := FLIGHT;
          taken := true;
        endif;
      endif;
    endfor;

    -- new check
    if !taken & intake.valid & !block & credits > 0 & FreeEntry() then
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
      pend[e].op := intake.op;
      pend[e].line := intake.line;
      pend[e].age := n;
      pend[e].parked := false;
      pend[e].saturate := false;
      if intake.op = C_INC then
        if ghost[intake.line] = MAXC then
          pend[e].saturate := true;
        else
          ghost[intake.line] := ghost[intake.line] + 1;
        endif;
      endif;
      pend[e].expect := ghost[intake.line];

      Issue(pipe[0], (intake.op = C_INC ? INC : READ), W_ENTRY);
      pipe[0].entry := e;
      pipe[0].line := intake.line;
      hclrWait := false;
      undefine intake;
      intake.valid := false;
      taken := true;
    endif;

    -- wake history ages, then this cycle's wakes
    if fillSeen < HISTORY then fillSeen := fillSeen + 1; endif;
    if dirtySeen < HISTORY then dirtySeen := dirtySeen + 1; endif;
    if fillWake then WakeFill(); endif;
    if dirtyWake then WakeDirty(); endif;

    -- fetch unit
    if link then
      buf := B_READY;
    endif;

    -- upgrade engine: go stands for the PINC of N's parent
    if go then
      engIncremented := true;
      eng := E_OFFER;
    endif;

    -- hold clear window
    if hclrWait & !hclrOffer then
      if hclrTimer = 0 then
        hclrOffer := true;
      else
        hclrTimer := hclrTimer - 1;
      endif;
    endif;

    -- release loop pick, the op leaves a cycle later
    if !(exists f: Entry do pend[f].st = OFFER endexists) then
      for f: Entry do
        if Ready(f) & Oldest(f) then
          pend[f].walk := pend[f].st = WALK;
          pend[f].st := OFFER;
        endif;
      endfor;
    endif;

    -- chk_block for the next cycle
    block := Parked() | hclrWait | hclrOffer;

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
  for e: Entry do
    undefine pend[e];
    pend[e].st := FREE;
  endfor;
  fillSeen := HISTORY;
  dirtySeen := HISTORY;
  hclrWait := false;
  hclrTimer := 0;
  hclrOffer := false;
  rejected := false;
  buf := B_FREE;
  bufDirty := false;
  eng := E_IDLE;
  engIncremented := false;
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

liveness "every check can still retire"
  forall e: Entry do pend[e].st = FREE endforall;
