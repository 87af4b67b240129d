-- SIZES
const
  LEAVES: 1;          -- 1: both lines in one leaf, 2: lines in sibling leaves
  LINES: 2;
  ENTRIES: 2;
  WAYS: 2;
  MAXC: 3;            -- counter ceiling, leaf counters saturate here
  EVICTS: 2;          -- foreign fills that evict one of our nodes
  TAMPERS: 1;         -- memory nodes overwritten by an attacker
  ECCS: 1;            -- leaf fills written with an uncorrectable word
  FREED_SEEN: true;   -- false: buf_free stays out of the wake history
  CLEAN_UPWAIT: false; -- true: every CLEAN reject sets upgrade-wait, not only a replay's
  ASK_ALWAYS: false;  -- true: every entry waiting for a made-dirty wake keeps asking for the engine
  LINE_ORDER: false;  -- true: a replay waits for every older parked entry of its line
  INSTALL_ENDS_DIRTY: true; -- the engine takes a dirty install of cur as its DIRTY step
  PINC_CLEAN_CLIMBS: true;  -- PINC on a clean parent is refused and the engine climbs again from cur
  MINUS_LATCHED: true;      -- verify-minus-one is latched when the probe result starts the fetch

  NODES: LEAVES + 1;
  TOP: LEAVES;        -- the level-1 node, child of the root counter
  ENGINE: ENTRIES;    -- walker slot of the upgrade engine

type
  Node: 0..NODES-1;
  Line: 0..LINES-1;
  Slot: 0..1;
  Count: 0..MAXC;
  Entry: 0..ENTRIES-1;
  Agent: 0..ENTRIES;

  Check: enum { READ, INC };
  Code: enum { C_CHECK, C_PROBE, C_PINC, C_DIRTY, C_ERR };
  Kind: enum { K_GRANT, K_REJECT, K_HIT, K_MISS, K_DONE, K_MISSOP, K_RETIRE };
  Reason: enum { R_MISS, R_UPWAIT, R_HELD, R_CLEAN };
  Resv: enum { V_NEW, V_WAIT, V_NOBUF };
  WakeKind: enum { W_FILL, W_DIRTY, W_RELEASED, W_ERROR };
  State: enum { FREE, FLIGHT, REPLAY, WALK, WFILL, WBUF, WDIRTY, RETIRE };
  Phase: enum { IDLE, CLIMB, PINC, DIRTY, FETCH };
  BufState: enum { B_FREE, B_RESV, B_READ, B_VERIFY, B_FILL };

  Counters: array[Slot] of Count;

  Wakes: record
    fill: boolean;
    dirty: boolean;
    released: boolean;
    failed: boolean;
  end;
  Seen: array[Node] of Wakes;

  Walker: record
    st: State;
    op: Check;
    line: Line;
    node: Node;         -- walk node
    direct: boolean;    -- replay on the walk node's fill instead of descending
    ask: boolean;       -- wants the upgrade engine
    parked: boolean;    -- rejected at least once
    expect: Count;      -- reference counter for the grant
    saturate: boolean;
    age: Entry;         -- 0 is the oldest
    seen: Seen;         -- wakes since the op in flight was issued
    freed: boolean;     -- a fill buffer was freed since then
  end;

  Result: record
    agent: Agent;
    code: Code;
    kind: Kind;
    reason: Reason;
    value: Count;
    dirty: boolean;
    failed: boolean;
    saturated: boolean;
    resv: Resv;
  end;

  CacheLine: record
    valid: boolean;
    dirty: boolean;
    hold: boolean;
    upwait: boolean;
    bad: boolean;       -- uncorrectable word
    ctr: Counters;
    mpc: Count;         -- stored parent counter while dirty
  end;

  MemNode: record
    pc: Count;          -- parent counter the MAC was signed with
    ctr: Counters;
    tamper: boolean;
    poison: boolean;
  end;

  FillBuffer: record
    st: BufState;
    node: Node;
    pc: Count;
    minus: boolean;     -- verify against pc - 1
    data: MemNode;
  end;

  WriteBuffer: record
    busy: boolean;
    node: Node;
    pc: Count;
    ctr: Counters;
    poison: boolean;
  end;

  Upgrade: record
    phase: Phase;
    owner: Entry;
    orphan: boolean;    -- owner retired
    leaf: Node;
    cur: Node;
    incremented: boolean;
    value: Count;
  end;

var
  ag: array[Agent] of Walker;
  fifo: array[Agent] of Result;
  depth: 0..ENTRIES+1;
  cache: array[Node] of CacheLine;
  root: Count;
  mem: array[Node] of MemNode;
  buf: FillBuffer;
  wb: WriteBuffer;
  eng: Upgrade;
  rejected: array[Node] of boolean;   -- a check on the leaf was rejected since its last hold clear
  hclr: array[Node] of boolean;       -- hold clear pending
  ghost: array[Line] of Count;
  broken: array[Line] of boolean;     -- line saw an INTEGRITY grant, values no longer checked
  evicts: 0..EVICTS;
  tampers: 0..TAMPERS;
  eccs: 0..ECCS;

-- TREE SHAPE
function IsLeaf(x: Node): boolean;
begin
  return x < LEAVES;
end;

function LeafOf(l: Line): Node;
begin
  return l % LEAVES;
end;

function SlotOf(l: Line): Slot;
begin
  return l / LEAVES;
end;

function Valid(e: Entry): boolean;
begin
  return ag[e].st != FREE;
end;

function Walking(a: Agent): boolean;
begin
  return ag[a].st = WALK | ag[a].st = WFILL | ag[a].st = WBUF;
end;

function Ready(e: Entry): boolean;
begin
  return ag[e].st = REPLAY | ag[e].st = WALK | ag[e].st = RETIRE;
end;

-- an older parked entry of the same line, even one whose replay is in flight, because that
-- replay can still miss
function Behind(e: Entry): boolean;
begin
  return exists f: Entry do
    f != e & Valid(f) & ag[f].age < ag[e].age & ag[f].line = ag[e].line & ag[f].parked &
    ag[f].st != RETIRE
  endexists;
end;

function Oldest(e: Entry): boolean;
begin
  return forall f: Entry do (f != e & Ready(f)) -> ag[f].age > ag[e].age endforall;
end;

function Present(): 0..NODES;
var n: 0..NODES;
begin
  n := 0;
  for x: Node do
    if cache[x].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- UPGRADE STATE SEEN BY THE FETCH UNIT
function UpgOn(x: Node): boolean;
begin
  return eng.phase != IDLE & eng.incremented & eng.cur = x;
end;

-- the engine's PINC has reached the parent and its DIRTY has not reached cur, results may still be on the bus
function Bumped(x: Node): boolean;
begin
  if exists i: Agent do i < depth & fifo[i].agent = ENGINE & fifo[i].code = C_DIRTY & fifo[i].kind = K_DONE endexists then
    return false;
  endif;
  return UpgOn(x) |
    (eng.phase = PINC & eng.cur = x &
     exists i: Agent do i < depth & fifo[i].agent = ENGINE & fifo[i].code = C_PINC & fifo[i].kind = K_DONE endexists);
end;

-- counter of x held by its parent, wherever the parent currently lives
function ParentCount(x: Node): Count;
begin
  if x = TOP then
    return root;
  elsif cache[TOP].valid then
    return cache[TOP].ctr[x];
  elsif wb.busy & wb.node = TOP then
    return wb.ctr[x];
  else
    return mem[TOP].ctr[x];
  endif;
end;

function MemPc(x: Node): Count;
begin
  if wb.busy & wb.node = x then
    return wb.pc;
  else
    return mem[x].pc;
  endif;
end;

function Signed(x: Node): boolean;
begin
  return MemPc(x) = ParentCount(x) | (Bumped(x) & MemPc(x) + 1 = ParentCount(x));
end;

-- RESULT FIFO
procedure Push(r: Result);
begin
  fifo[depth] := r;
  depth := depth + 1;
end;

procedure Pop();
begin
  for i: Agent do
    if i + 1 < depth then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  depth := depth - 1;
  undefine fifo[depth];
end;

procedure Launch(a: Agent);
begin
  ag[a].st := FLIGHT;
  ag[a].freed := false;
  for x: Node do
    ag[a].seen[x].fill := false;
    ag[a].seen[x].dirty := false;
    ag[a].seen[x].released := false;
    ag[a].seen[x].failed := false;
  endfor;
end;

-- ENTRY RETIRE
procedure Retire(e: Entry);
begin
  ag[e].st := RETIRE;
  ag[e].ask := false;
  ag[e].direct := false;
  undefine ag[e].node;
end;

procedure Free(e: Entry);
var leaf: Node;
begin
  leaf := LeafOf(ag[e].line);
  for f: Entry do
    if Valid(f) & ag[f].age > ag[e].age then
      ag[f].age := ag[f].age - 1;
    endif;
  endfor;
  undefine ag[e];
  ag[e].st := FREE;

  if eng.phase != IDLE & !eng.orphan then
    if eng.owner = e then
      eng.orphan := true;
      undefine eng.owner;
    endif;
  endif;

  -- last entry of a leaf that saw a reject arms the hold clear
  if rejected[leaf] & !(exists f: Entry do Valid(f) & LeafOf(ag[f].line) = leaf endexists) then
    rejected[leaf] := false;
    hclr[leaf] := true;
  endif;
end;

-- UPGRADE ENGINE
procedure EngineIdle();
begin
  undefine eng;
  eng.phase := IDLE;
  undefine ag[ENGINE];
  ag[ENGINE].st := FREE;
end;

-- cur is in the bank and dirty (own fetch installed it dirty)
procedure EngineFilled();
begin
  undefine ag[ENGINE];
  ag[ENGINE].st := FREE;
  if eng.cur = eng.leaf then
    EngineIdle();
  else
    eng.cur := eng.leaf;
    eng.incremented := false;
    undefine eng.value;
    eng.phase := PINC;
  endif;
end;

-- own fetch failed: the owner and every entry waiting for the leaf to turn dirty retire
procedure EngineFail();
var leaf: Node;
begin
  leaf := eng.leaf;
  EngineIdle();
  for e: Entry do
    if Valid(e) then
      if LeafOf(ag[e].line) = leaf then
        if ag[e].st = FLIGHT then
          ag[e].seen[leaf].failed := true;
        elsif ag[e].st = WDIRTY then
          Retire(e);
        endif;
      endif;
    endif;
  endfor;
end;

-- WAKES
procedure React(a: Agent; x: Node; k: WakeKind);
begin
  if Walking(a) then
    if ag[a].node = x then
      switch k
      case W_FILL:
        if a = ENGINE then
          if x = eng.cur then
            EngineFilled();
          else
            ag[a].node := eng.cur;
            ag[a].st := WALK;
          endif;
        elsif IsLeaf(x) | ag[a].direct then
          ag[a].st := REPLAY;
          ag[a].direct := false;
          undefine ag[a].node;
        else
          ag[a].node := LeafOf(ag[a].line);
          ag[a].st := WALK;
        endif;
      case W_RELEASED:
        ag[a].st := WALK;
      case W_ERROR:
        if a = ENGINE then
          EngineFail();
        else
          Retire(a);
        endif;
      else
      endswitch;
    endif;
  elsif a = ENGINE then
    if INSTALL_ENDS_DIRTY & k = W_DIRTY & eng.phase = DIRTY & eng.cur = x then
      EngineFilled();
    endif;
  elsif ag[a].st = WDIRTY then
    if LeafOf(ag[a].line) = x then
      if k = W_DIRTY then
        ag[a].st := REPLAY;
        ag[a].ask := false;
      elsif k = W_ERROR then
        Retire(a);
      endif;
    endif;
  endif;
end;

procedure Wake(x: Node; k: WakeKind);
begin
  for a: Agent do
    if ag[a].st = FLIGHT then
      switch k
      case W_FILL: ag[a].seen[x].fill := true;
      case W_DIRTY: ag[a].seen[x].dirty := true;
      case W_RELEASED: ag[a].seen[x].released := true;
      case W_ERROR: ag[a].seen[x].failed := true;
      endswitch;
    else
      React(a, x, k);
    endif;
  endfor;
end;

procedure BufFree();
begin
  for a: Agent do
    if ag[a].st = WBUF then
      ag[a].st := WALK;
    elsif ag[a].st = FLIGHT then
      ag[a].freed := true;
    endif;
  endfor;
end;

-- an agent that stops waiting on the result bus replays the history it missed
procedure Settle(a: Agent; s: Seen);
var x: Node;
begin
  for i: 0..1 do
    if Walking(a) then
      x := ag[a].node;
      if s[x].fill then
        React(a, x, W_FILL);
      elsif s[x].failed then
        React(a, x, W_ERROR);
      elsif s[x].released & ag[a].st != WALK then
        React(a, x, W_RELEASED);
      endif;
    elsif a != ENGINE & ag[a].st = WDIRTY then
      x := LeafOf(ag[a].line);
      if s[x].dirty then
        React(a, x, W_DIRTY);
      elsif s[x].failed then
        React(a, x, W_ERROR);
      endif;
    endif;
  endfor;
end;

-- BANK
procedure Evict(v: Node);
begin
  if cache[v].dirty then
    assert !wb.busy "write-back buffer overrun";
    wb.busy := true;
    wb.node := v;
    wb.pc := cache[v].mpc;
    wb.ctr := cache[v].ctr;
    wb.poison := cache[v].bad;
  endif;
  undefine cache[v];
  cache[v].valid := false;
end;

procedure BankCheck(a: Agent; replay: boolean);
var x: Node; s: Slot; r: Result;
begin
  x := LeafOf(ag[a].line);
  s := SlotOf(ag[a].line);
  undefine r;
  r.agent := a;
  r.code := C_CHECK;
  r.kind := K_REJECT;
  if !cache[x].valid then
    r.reason := R_MISS;
  elsif cache[x].upwait then
    r.reason := R_UPWAIT;
  elsif cache[x].hold & !replay then
    r.reason := R_HELD;
  elsif ag[a].op = INC & !cache[x].dirty then
    r.reason := R_CLEAN;
    if replay | CLEAN_UPWAIT then
      cache[x].upwait := true;
    endif;
  else
    r.kind := K_GRANT;
    r.failed := cache[x].bad;
    r.saturated := false;
    if ag[a].op = INC & !cache[x].bad then
      if cache[x].ctr[s] = MAXC then
        r.saturated := true;
      else
        cache[x].ctr[s] := cache[x].ctr[s] + 1;
      endif;
    endif;
    r.value := cache[x].ctr[s];
  endif;
  if r.kind = K_REJECT & cache[x].valid & !replay then
    cache[x].hold := true;
  endif;
  Push(r);
end;

-- PROBE of the parent of x, in the bank or the root unit
procedure BankProbe(a: Agent; x: Node; resv: Resv);
var r: Result;
begin
  undefine r;
  r.agent := a;
  r.code := C_PROBE;
  r.resv := resv;
  if x = TOP then
    r.kind := K_HIT;
    r.value := root;
    r.dirty := true;
    r.failed := false;
  elsif cache[TOP].valid then
    r.kind := K_HIT;
    r.value := cache[TOP].ctr[x];
    r.dirty := cache[TOP].dirty;
    r.failed := cache[TOP].bad;
  else
    r.kind := K_MISS;
  endif;
  Push(r);
end;

-- FETCH UNIT
procedure BufRelease();
begin
  undefine buf;
  buf.st := B_FREE;
  BufFree();
end;

-- walk step: the fetch unit decides the reservation as the router issues the PROBE
ruleset a: Agent do
  rule "walk step"
    ag[a].st = WALK & (a = ENGINE | Oldest(a))
  ==>
  var x: Node; resv: Resv;
  begin
    x := ag[a].node;
    if buf.st != B_FREE & buf.node = x then
      resv := V_WAIT;
    elsif buf.st = B_FREE then
      resv := V_NEW;
      buf.st := B_RESV;
      buf.node := x;
    else
      resv := V_NOBUF;
    endif;
    Launch(a);
    BankProbe(a, x, resv);
  endrule;
endruleset;

rule "link read"
  buf.st = B_READ & !(wb.busy & wb.node = buf.node)
==>
begin
  buf.data := mem[buf.node];
  buf.st := B_VERIFY;
end;

rule "mac compare"
  buf.st = B_VERIFY
==>
var expected: Count; x: Node;
begin
  x := buf.node;
  if MINUS_LATCHED & buf.minus then
    expected := buf.pc - 1;
  elsif !MINUS_LATCHED & UpgOn(x) then
    expected := eng.value - 1;
  else
    expected := buf.pc;
  endif;
  if !buf.data.tamper & !buf.data.poison & buf.data.pc = expected then
    buf.st := B_FILL;
  else
    assert buf.data.tamper | buf.data.poison "honest node failed verification";
    BufRelease();
    Wake(x, W_ERROR);
  endif;
end;

-- FILL through the router; victim is any present way when the set is full
ruleset v: Node; inject: boolean do
  rule "fill"
    buf.st = B_FILL & !wb.busy &
    (inject -> (eccs > 0 & IsLeaf(buf.node) & !cache[buf.node].valid)) &
    (cache[buf.node].valid | Present() < WAYS -> v = buf.node) &
    (!cache[buf.node].valid & Present() = WAYS -> (v != buf.node & cache[v].valid))
  ==>
  var x: Node; dirty: boolean;
  begin
    x := buf.node;
    dirty := false;
    if !cache[x].valid then
      if v != x then
        Evict(v);
      endif;
      dirty := UpgOn(x);
      cache[x].valid := true;
      cache[x].dirty := dirty;
      cache[x].hold := true;
      cache[x].upwait := false;
      cache[x].bad := inject;
      cache[x].ctr := buf.data.ctr;
      if dirty then
        cache[x].mpc := eng.value;
      endif;
      if inject then
        eccs := eccs - 1;
      endif;
    endif;
    BufRelease();
    Wake(x, W_FILL);
    if dirty then
      Wake(x, W_DIRTY);
    endif;
  endrule;
endruleset;

-- WRITE-BACK UNIT
rule "write back"
  wb.busy
==>
begin
  mem[wb.node].pc := wb.pc;
  mem[wb.node].ctr := wb.ctr;
  mem[wb.node].tamper := false;
  mem[wb.node].poison := wb.poison;
  undefine wb;
  wb.busy := false;
end;

-- ENVIRONMENT
ruleset v: Node do
  rule "foreign fill evicts"
    evicts > 0 & cache[v].valid & (cache[v].dirty -> !wb.busy)
  ==>
  begin
    evicts := evicts - 1;
    Evict(v);
  endrule;

  rule "tamper memory"
    tampers > 0 & !mem[v].tamper
  ==>
  begin
    tampers := tampers - 1;
    mem[v].tamper := true;
  endrule;
endruleset;

-- NEW CHECKS
function Blocked(leaf: Node): boolean;
begin
  return hclr[leaf] |
    exists e: Entry do Valid(e) & ag[e].parked & LeafOf(ag[e].line) = leaf endexists;
end;

ruleset op: Check; l: Line; e: Entry do
  rule "new check"
    !Valid(e) & (forall f: Entry do f < e -> Valid(f) endforall) & !Blocked(LeafOf(l))
  ==>
  var n: 0..ENTRIES;
  begin
    n := 0;
    for f: Entry do
      if Valid(f) then n := n + 1; endif;
    endfor;
    undefine ag[e];
    ag[e].op := op;
    ag[e].line := l;
    ag[e].direct := false;
    ag[e].ask := false;
    ag[e].parked := false;
    ag[e].age := n;
    ag[e].saturate := false;

    -- reference counter in arrival order
    if broken[l] then
      ag[e].expect := 0;
    elsif op = INC then
      if ghost[l] = MAXC then
        ag[e].saturate := true;
      else
        ghost[l] := ghost[l] + 1;
      endif;
      ag[e].expect := ghost[l];
    else
      ag[e].expect := ghost[l];
    endif;

    Launch(e);
    BankCheck(e, false);
  endrule;
endruleset;

-- SCHEDULER OPS
ruleset e: Entry do
  rule "replay"
    ag[e].st = REPLAY & Oldest(e) & !(LINE_ORDER & Behind(e))
  ==>
  begin
    Launch(e);
    BankCheck(e, true);
  endrule;

  rule "error retire"
    ag[e].st = RETIRE & Oldest(e)
  ==>
  var r: Result;
  begin
    Launch(e);
    undefine r;
    r.agent := e;
    r.code := C_ERR;
    r.kind := K_RETIRE;
    Push(r);
  endrule;

  rule "upgrade start"
    eng.phase = IDLE & ag[e].st = WDIRTY & ag[e].ask &
    (forall f: Entry do (f != e & ag[f].st = WDIRTY & ag[f].ask) -> ag[f].age > ag[e].age endforall)
  ==>
  var leaf: Node;
  begin
    leaf := LeafOf(ag[e].line);
    eng.phase := CLIMB;
    eng.owner := e;
    eng.orphan := false;
    eng.leaf := leaf;
    eng.cur := leaf;
    eng.incremented := false;
    ag[e].ask := false;
    for f: Entry do
      if ag[f].st = WDIRTY & !ASK_ALWAYS then
        if LeafOf(ag[f].line) = leaf then
          ag[f].ask := false;
        endif;
      endif;
    endfor;
  endrule;
endruleset;

ruleset n: Node do
  rule "hold clear"
    hclr[n] &
    !(exists i: Agent do i < depth & fifo[i].code = C_CHECK & LeafOf(ag[fifo[i].agent].line) = n endexists)
  ==>
  begin
    hclr[n] := false;
    if cache[n].valid then
      cache[n].hold := false;
      cache[n].upwait := false;
    endif;
  endrule;
endruleset;

rule "upgrade climb"
  eng.phase = CLIMB & ag[ENGINE].st = FREE
==>
begin
  Launch(ENGINE);
  BankProbe(ENGINE, eng.cur, V_WAIT);
end;

rule "upgrade pinc"
  eng.phase = PINC & ag[ENGINE].st = FREE
==>
var r: Result;
begin
  Launch(ENGINE);
  undefine r;
  r.agent := ENGINE;
  r.code := C_PINC;
  if eng.cur = TOP then
    assert root < MAXC "model counter ceiling reached (root)";
    root := root + 1;
    r.kind := K_DONE;
    r.value := root;
  elsif cache[TOP].valid & (cache[TOP].dirty | !PINC_CLEAN_CLIMBS) then
    assert cache[TOP].ctr[eng.cur] < MAXC "model counter ceiling reached (parent)";
    cache[TOP].ctr[eng.cur] := cache[TOP].ctr[eng.cur] + 1;
    r.kind := K_DONE;
    r.value := cache[TOP].ctr[eng.cur];
  elsif cache[TOP].valid then
    r.kind := K_MISSOP;
    r.reason := R_CLEAN;
  else
    r.kind := K_MISSOP;
  endif;
  Push(r);
end;

rule "upgrade dirty"
  eng.phase = DIRTY & ag[ENGINE].st = FREE
==>
var r: Result; x: Node;
begin
  Launch(ENGINE);
  undefine r;
  r.agent := ENGINE;
  r.code := C_DIRTY;
  x := eng.cur;
  if cache[x].valid then
    cache[x].dirty := true;
    cache[x].mpc := eng.value;
    cache[x].upwait := false;
    r.kind := K_DONE;
  else
    r.kind := K_MISSOP;
  endif;
  Push(r);
end;

-- RESULT BUS
procedure EntryResult(r: Result);
var e: Entry; s: Seen; freed: boolean; leaf: Node; x: Node;
begin
  e := r.agent;
  s := ag[e].seen;
  freed := ag[e].freed;
  undefine ag[e].seen;
  undefine ag[e].freed;
  leaf := LeafOf(ag[e].line);

  switch r.code
  case C_CHECK:
    if r.kind = K_GRANT then
      if r.failed then
        broken[ag[e].line] := true;
        ghost[ag[e].line] := 0;
      elsif !broken[ag[e].line] then
        assert r.value = ag[e].expect "grant counter differs from the reference";
        assert r.saturated = ag[e].saturate "saturation differs from the reference";
      endif;
      Free(e);
      return;
    endif;

    ag[e].parked := true;
    rejected[leaf] := true;
    switch r.reason
    case R_HELD:
      ag[e].st := REPLAY;
    case R_MISS:
      ag[e].st := WALK;
      ag[e].node := leaf;
    case R_CLEAN:
      ag[e].st := WDIRTY;
      ag[e].ask := ASK_ALWAYS | !(eng.phase != IDLE & eng.leaf = leaf);
    case R_UPWAIT:
      ag[e].st := WDIRTY;
      ag[e].ask := ASK_ALWAYS;
    endswitch;

  case C_PROBE:
    x := ag[e].node;
    if r.resv = V_NEW then
      if r.kind = K_MISS then
        ag[e].node := TOP;
        ag[e].st := WALK;
        BufRelease();
        Wake(x, W_RELEASED);
      elsif r.failed then
        ag[e].st := WFILL;
        BufRelease();
        Wake(x, W_ERROR);
      else
        ag[e].st := WFILL;
        buf.pc := r.value;
        buf.minus := UpgOn(x);
        if (UpgOn(x) & r.value = 1) | (!UpgOn(x) & r.value = 0) then
          buf.data.pc := 0;
          buf.data.ctr[0] := 0;
          buf.data.ctr[1] := 0;
          buf.data.tamper := false;
          buf.data.poison := false;
          buf.st := B_FILL;
        else
          buf.st := B_READ;
        endif;
      endif;
    elsif r.resv = V_WAIT then
      ag[e].st := WFILL;
    elsif freed & FREED_SEEN then
      ag[e].st := WALK;
    else
      ag[e].st := WBUF;
    endif;

  case C_ERR:
    broken[ag[e].line] := true;
    ghost[ag[e].line] := 0;
    Free(e);
    return;
  endswitch;

  Settle(e, s);
end;

procedure EngineStop(s: Seen);
var e: Entry;
begin
  if eng.orphan then
    EngineIdle();
  else
    e := eng.owner;
    EngineIdle();
    ag[e].st := WALK;
    ag[e].node := TOP;
    ag[e].direct := true;
    ag[e].ask := false;
    Settle(e, s);
  endif;
end;

procedure EngineResult(r: Result);
var s: Seen; freed: boolean; x: Node; walked: Node;
begin
  s := ag[ENGINE].seen;
  freed := ag[ENGINE].freed;
  if eng.phase = FETCH then
    walked := ag[ENGINE].node;
  endif;
  undefine ag[ENGINE];
  ag[ENGINE].st := FREE;

  switch r.code
  case C_PROBE:
    if eng.phase = CLIMB then
      if r.kind = K_MISS then
        EngineStop(s);
      elsif r.dirty then
        eng.phase := PINC;
      else
        -- parent of TOP is the root, so the climb ends here
        eng.cur := TOP;
        eng.phase := PINC;
      endif;
    else
      -- own fetch walk step
      x := walked;
      ag[ENGINE].node := x;
      if r.resv = V_NEW then
        if r.kind = K_MISS then
          ag[ENGINE].node := TOP;
          ag[ENGINE].st := WALK;
          BufRelease();
          Wake(x, W_RELEASED);
        else
          ag[ENGINE].st := WFILL;
          buf.pc := r.value;
          buf.minus := UpgOn(x);
          if (UpgOn(x) & r.value = 1) | (!UpgOn(x) & r.value = 0) then
            buf.data.pc := 0;
            buf.data.ctr[0] := 0;
            buf.data.ctr[1] := 0;
            buf.data.tamper := false;
            buf.data.poison := false;
            buf.st := B_FILL;
          else
            buf.st := B_READ;
          endif;
        endif;
      elsif r.resv = V_WAIT then
        ag[ENGINE].st := WFILL;
      elsif freed & FREED_SEEN then
        ag[ENGINE].st := WALK;
      else
        ag[ENGINE].st := WBUF;
      endif;
      if eng.phase != IDLE then
        Settle(ENGINE, s);
      endif;
    endif;

  case C_PINC:
    if r.kind = K_MISSOP & !isundefined(r.reason) then
      eng.phase := CLIMB;
    elsif r.kind = K_MISSOP then
      EngineStop(s);
    else
      eng.incremented := true;
      eng.value := r.value;
      eng.phase := DIRTY;
    endif;

  case C_DIRTY:
    if r.kind = K_DONE then
      x := eng.cur;
      if eng.cur = eng.leaf then
        EngineIdle();
      else
        eng.cur := eng.leaf;
        eng.incremented := false;
        undefine eng.value;
        eng.phase := PINC;
      endif;
      Wake(x, W_DIRTY);
    else
      eng.phase := FETCH;
      ag[ENGINE].st := WALK;
      ag[ENGINE].node := eng.cur;
      Settle(ENGINE, s);
    endif;
  endswitch;
end;

rule "result"
  depth > 0
==>
var r: Result;
begin
  r := fifo[0];
  Pop();
  if r.agent = ENGINE then
    EngineResult(r);
  else
    EntryResult(r);
  endif;
end;

-- START
startstate
begin
  undefine ag;
  for a: Agent do
    ag[a].st := FREE;
  endfor;
  undefine fifo;
  depth := 0;
  undefine cache;
  for x: Node do
    cache[x].valid := false;
    mem[x].pc := 0;
    mem[x].ctr[0] := 0;
    mem[x].ctr[1] := 0;
    mem[x].tamper := false;
    mem[x].poison := false;
    rejected[x] := false;
    hclr[x] := false;
  endfor;
  root := 0;
  undefine buf;
  buf.st := B_FREE;
  undefine wb;
  wb.busy := false;
  undefine eng;
  eng.phase := IDLE;
  for l: Line do
    ghost[l] := 0;
    broken[l] := false;
  endfor;
  evicts := EVICTS;
  tampers := TAMPERS;
  eccs := ECCS;
end;

-- PROPERTIES
invariant "set holds at most WAYS nodes"
  Present() <= WAYS;

-- every node's stored parent counter matches its parent, except the one the engine has incremented
-- and nodes reachable only through tampered memory
invariant "tree consistent"
  forall x: Node do
    mem[x].tamper |
    (x != TOP & !cache[TOP].valid & !(wb.busy & wb.node = TOP) & mem[TOP].tamper) |
    (cache[x].valid & cache[x].dirty & cache[x].mpc = ParentCount(x)) |
    (cache[x].valid & !cache[x].dirty &
       Signed(x) &
       (wb.busy & wb.node = x -> wb.ctr = cache[x].ctr) &
       (!(wb.busy & wb.node = x) -> mem[x].ctr = cache[x].ctr)) |
    (!cache[x].valid & Signed(x))
  endforall;

invariant "a fill waiter has a fetch to wait for"
  forall a: Agent do
    (ag[a].st = WFILL -> buf.st != B_FREE & buf.node = ag[a].node) &
    (ag[a].st = WBUF -> buf.st != B_FREE)
  endforall;

invariant "an upgrade waiter has an upgrade to wait for"
  forall e: Entry do
    ag[e].st = WDIRTY ->
      (eng.phase != IDLE & eng.leaf = LeafOf(ag[e].line)) |
      (exists f: Entry do
         ag[f].st != FREE & ag[f].st != WDIRTY & ag[f].st != RETIRE &
         LeafOf(ag[f].line) = LeafOf(ag[e].line) & (ag[f].op = INC | ASK_ALWAYS) endexists) |
      (exists f: Entry do ag[f].st = WDIRTY & ag[f].ask & LeafOf(ag[f].line) = LeafOf(ag[e].line) endexists)
  endforall;

liveness "every check can still retire"
  forall e: Entry do ag[e].st = FREE endforall;
