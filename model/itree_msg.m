-- SIZES
const
  LEAVES: 1;          -- 1: both lines in one leaf, 2: lines in sibling leaves
  LINES: 2;
  ENTRIES: 2;
  WAYS: 2;
  MAXC: 3;            -- counter ceiling, leaf counters saturate here
  EVICTS: 2;          -- foreign fills that evict one of our nodes
  TAMPERS: 0;         -- memory nodes overwritten by an attacker
  ECCS: 0;            -- leaf fills written with an uncorrectable word
  START: 0;           -- every counter in memory and the root start at this value

  -- RTL rules, each false only to show its finding
  FREED_SEEN: true;   -- buf_free enters the wake record (finding 1)
  FIRST_REPLAY: true; -- a first issue rejected CLEAN or UPWAIT replays once (finding 2)
  ASK_ALWAYS: true;   -- an entry waiting for an upgrade asks for the engine whenever it is idle (finding 3)
  LEAF_ORDER: true;   -- a replay waits for every older entry of its leaf that it must follow (finding 4)
  PINC_CLIMBS: true;  -- a PINC answered MISS_OP sends the engine back to its climb (finding 5)
  ENTRY_RECORD: true; -- the engine's wake record restarts when it enters a step, not when the op is loaded
  DIRTY_SEEN: true;   -- a made-dirty wake since the PINC ends the DIRTY step, also when DIRTY misses (finding 6)
  FETCH_CLIMBS: true; -- the engine's own fetch walks for a missing parent first (finding 8)

  -- the fetch unit as built answers a walk step for a node it keeps after its fill with outcome 1,
  -- true: with outcome 3 (finding 7)
  RECENT_FILL: true;

  NODES: LEAVES + 1;
  TOP: LEAVES;        -- the level-1 node, child of the root counter
  ENGINE: ENTRIES;    -- result owner and offer slot of the upgrade engine

type
  Node: 0..NODES-1;
  Line: 0..LINES-1;
  Slot: 0..1;
  Count: 0..MAXC;
  Entry: 0..ENTRIES-1;
  Agent: 0..ENTRIES;
  Level: 0..1;

  Check: enum { READ, INC };
  Code: enum { C_CHECK, C_PROBE, C_PINC, C_DIRTY };
  Kind: enum { K_GRANT, K_REJECT, K_HIT, K_MISS, K_DONE, K_MISSOP };
  Reason: enum { R_MISS, R_UPWAIT, R_HELD, R_CLEAN };
  Resv: enum { V_NEW, V_WAIT, V_NOBUF, V_RECENT };
  WakeKind: enum { W_FILL, W_DIRTY, W_RELEASED, W_ERROR };
  State: enum { FREE, FLIGHT, READY, WAIT, CLEARING };
  Action: enum { REPLAY, WALK, RETIRE, HCLR };
  WaitKind: enum { ON_FILL, ON_BUFFER, ON_DIRTY, ON_UPGRADE, ON_WAKE };
  Phase: enum { IDLE, CLIMB, CLIMB_WAIT, PINC, PINC_WAIT, DIRTY, DIRTY_WAIT,
                FETCH, FETCH_WAIT, FETCH_HOLD, FINISH };
  BufState: enum { B_FREE, B_RESV, B_READ, B_VERIFY, B_FILL, B_LINGER };

  Counters: array[Slot] of Count;

  -- wakes since the record restarted
  Seen: record
    present: boolean;   -- FILL or made-dirty wake of the awaited node
    parent: boolean;    -- FILL or made-dirty wake of its parent
    dirty: boolean;
    released: boolean;
    failed: boolean;
    freed: boolean;     -- buf_free
  end;

  Pending: record
    st: State;
    action: Action;
    wait: WaitKind;
    level: Level;       -- walk level, the awaited node is the leaf's ancestor there
    direct: boolean;    -- replay on the awaited node's fill instead of descending
    replayed: boolean;  -- the check on the bus is a replay
    flagged: boolean;   -- rejected at least once
    issued: boolean;    -- the picked op has left the router
    op: Check;
    line: Line;
    age: Entry;         -- 0 is the oldest
    expect: Count;      -- reference counter for the grant
    saturate: boolean;
    seen: Seen;
  end;

  Result: record
    who: Agent;
    code: Code;
    node: Node;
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
    pc: Count;          -- probed parent counter
    minus: boolean;     -- the engine's own fetch
    value: Count;       -- its new parent counter
    failed: boolean;    -- the MAC check failed, the FILL goes out as a failed FILL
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
    owned: boolean;     -- the owner still waits for this upgrade
    leaf: Node;
    node: Node;
    subject: Node;      -- node its own fetch walks for, the node or one of its ancestors
    incremented: boolean;
    value: Count;
    bufwait: boolean;   -- its own walk step found no buffer
    seen: Seen;
  end;

var
  ag: array[Entry] of Pending;
  offer: record valid: boolean; who: Agent; end;
  fifo: array[Agent] of Result;
  depth: 0..ENTRIES+1;
  cache: array[Node] of CacheLine;
  root: Count;
  mem: array[Node] of MemNode;
  buf: FillBuffer;
  wb: WriteBuffer;
  eng: Upgrade;
  bumped: boolean;    -- the engine's PINC has taken effect and its node is not dirty yet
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

function NodeAt(e: Entry; k: Level): Node;
begin
  if k = 0 then
    return LeafOf(ag[e].line);
  else
    return TOP;
  endif;
end;

function Valid(e: Entry): boolean;
begin
  return ag[e].st != FREE;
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

-- FETCH UNIT VIEW OF THE ENGINE
function UpgOn(x: Node): boolean;
begin
  return eng.phase != IDLE & eng.incremented & eng.node = x;
end;

function UpgHold(x: Node): boolean;
begin
  return eng.phase != IDLE & !eng.incremented & eng.node = x;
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
  return MemPc(x) = ParentCount(x) |
    (bumped & eng.node = x & MemPc(x) + 1 = ParentCount(x));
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

procedure Forget(var s: Seen);
begin
  s.present := false;
  s.parent := false;
  s.dirty := false;
  s.released := false;
  s.failed := false;
  s.freed := false;
end;

-- wake of node x seen from a walker awaiting node y
procedure Note(var s: Seen; y: Node; x: Node; k: WakeKind);
begin
  if x = y then
    switch k
    case W_FILL:
      s.present := true;
    case W_DIRTY:
      s.present := true;
      s.dirty := true;
    case W_RELEASED:
      s.released := true;
    case W_ERROR:
      s.failed := true;
    endswitch;
  elsif y != TOP & x = TOP & (k = W_FILL | k = W_DIRTY) then
    s.parent := true;
  endif;
end;

-- fields that no longer matter are reset, so that equal states compare equal
procedure Canon();
begin
  for e: Entry do
    if Valid(e) then
      if ag[e].st != FLIGHT then
        Forget(ag[e].seen);
        ag[e].issued := true;
      endif;
      if ag[e].st != WAIT then
        undefine ag[e].wait;
      endif;
    endif;
  endfor;
  if eng.phase != IDLE & eng.phase != FETCH_HOLD then
    eng.bufwait := false;
  endif;
end;

-- ENTRY RETIRE
-- alone: no other entry of the leaf, apart from one that is clearing, is pending
function Alone(e: Entry): boolean;
begin
  return !(exists f: Entry do
    f != e & Valid(f) & ag[f].action != HCLR & LeafOf(ag[f].line) = LeafOf(ag[e].line) endexists);
end;

procedure Free(e: Entry);
begin
  for f: Entry do
    if Valid(f) & ag[f].age > ag[e].age then
      ag[f].age := ag[f].age - 1;
    endif;
  endfor;
  undefine ag[e];
  ag[e].st := FREE;
end;

-- a flagged entry that retires alone keeps its slot for the hold clear
procedure Retire(e: Entry);
begin
  if ag[e].flagged & Alone(e) then
    ag[e].st := CLEARING;
    ag[e].action := HCLR;
    undefine ag[e].wait;
    ag[e].direct := false;
    ag[e].level := 0;
    Forget(ag[e].seen);
  else
    Free(e);
  endif;
end;

-- a reject of a leaf check cancels a hold clear still waiting for that leaf
procedure Cancel(x: Node);
begin
  for f: Entry do
    if Valid(f) & ag[f].action = HCLR & ag[f].st != FLIGHT & LeafOf(ag[f].line) = x then
      Free(f);
    endif;
  endfor;
end;

procedure Descend(e: Entry);
begin
  ag[e].st := READY;
  if ag[e].level = 0 | ag[e].direct then
    ag[e].action := REPLAY;
    ag[e].level := 0;
  else
    ag[e].action := WALK;
    ag[e].level := ag[e].level - 1;
  endif;
  ag[e].direct := false;
end;

-- UPGRADE ENGINE
-- The made-dirty wake of the node itself is kept from the DIRTY step until the node changes, because a
-- fill by another walker can make the node dirty while the engine's own fetch walks for an ancestor.
procedure Restart();
var dirty: boolean;
begin
  dirty := eng.seen.dirty;
  Forget(eng.seen);
  if ENTRY_RECORD then
    eng.seen.dirty := dirty;
  endif;
end;

procedure EngineIdle();
begin
  undefine eng;
  eng.phase := IDLE;
  bumped := false;
end;

procedure OwnerWaiting();
begin
  if eng.phase != IDLE & eng.owned then
    if ag[eng.owner].st != WAIT then
      eng.owned := false;
    endif;
  endif;
end;

-- the engine stops: its owner walks for the missing node, or retires with INTEGRITY
procedure Stop(walk: boolean);
var e: Entry; owned: boolean;
begin
  owned := eng.owned;
  e := eng.owner;
  EngineIdle();
  if owned then
    ag[e].st := READY;
    if walk then
      ag[e].action := WALK;
      ag[e].level := 1;
      ag[e].direct := true;
    else
      ag[e].action := RETIRE;
    endif;
  endif;
end;

-- the record restarts when the engine enters a step (before the fix, when the step's op was loaded)
procedure Enter(p: Phase);
begin
  if ENTRY_RECORD & p != eng.phase then
    Restart();
    if p = DIRTY then
      eng.seen.dirty := false;
    endif;
  endif;
  eng.phase := p;
end;

-- the engine's node is dirty: go down towards the leaf or finish there
procedure Advance();
begin
  eng.incremented := false;
  undefine eng.value;
  bumped := false;
  if eng.node != eng.leaf then
    eng.node := eng.leaf;
    eng.subject := eng.leaf;
    eng.seen.dirty := false;
    Enter(PINC);
  elsif eng.seen.dirty then
    EngineIdle();
  else
    eng.phase := FINISH;
  endif;
end;

-- the node its own fetch walked for is present: its node is dirty, or walk one level down
procedure Fetched();
begin
  if eng.subject = eng.node then
    Advance();
  else
    eng.subject := eng.node;
    Restart();
    eng.phase := FETCH;
  endif;
end;

-- conditions the engine watches while it waits for a wake
procedure EngineWatch(freed: boolean);
begin
  if eng.phase = FETCH then
    if FETCH_CLIMBS & eng.seen.dirty then
      Advance();
    elsif eng.seen.failed then
      Stop(false);
    elsif eng.seen.present then
      Fetched();
    endif;
  elsif eng.phase = FETCH_HOLD then
    if FETCH_CLIMBS & eng.seen.dirty then
      Advance();
    elsif eng.seen.failed then
      Stop(false);
    elsif eng.seen.present then
      Fetched();
    elsif eng.seen.released | (eng.bufwait & freed) then
      Enter(FETCH);
    endif;
  elsif eng.phase = FINISH then
    if eng.seen.dirty then
      EngineIdle();
    endif;
  endif;
end;

-- WAKES
procedure React(e: Entry; x: Node; k: WakeKind);
var y: Node;
begin
  y := NodeAt(e, ag[e].level);
  switch ag[e].st
  case WAIT:
    if x = y & k = W_ERROR then
      ag[e].st := READY;
      ag[e].action := RETIRE;
    elsif ag[e].wait = ON_FILL | ag[e].wait = ON_BUFFER then
      if x = y & (k = W_FILL | k = W_DIRTY) then
        Descend(e);
      elsif x = y & k = W_RELEASED then
        ag[e].st := READY;
        ag[e].action := WALK;
      endif;
    elsif x = y & k = W_DIRTY then
      ag[e].st := READY;
      ag[e].action := REPLAY;
    endif;
  case READY:
    if ag[e].action = WALK & x = y then
      if k = W_ERROR then
        ag[e].action := RETIRE;
      elsif k = W_FILL | k = W_DIRTY then
        Descend(e);
      endif;
    endif;
  else
  endswitch;
end;

procedure Wake(x: Node; k: WakeKind);
var dirty: boolean;
begin
  for e: Entry do
    if Valid(e) then
      if ag[e].st = FLIGHT then
        Note(ag[e].seen, NodeAt(e, ag[e].level), x, k);
      else
        React(e, x, k);
      endif;
    endif;
  endfor;
  if eng.phase != IDLE then
    dirty := eng.seen.dirty;
    Note(eng.seen, eng.subject, x, k);
    eng.seen.dirty := dirty | (x = eng.node & k = W_DIRTY);
    EngineWatch(false);
  endif;
end;

procedure BufFree();
begin
  for e: Entry do
    if Valid(e) then
      if ag[e].st = FLIGHT then
        ag[e].seen.freed := true;
      elsif ag[e].st = WAIT & ag[e].wait = ON_BUFFER then
        ag[e].st := READY;
        ag[e].action := WALK;
      endif;
    endif;
  endfor;
  if eng.phase != IDLE then
    eng.seen.freed := true;
    EngineWatch(true);
  endif;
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

procedure BankCheck(e: Entry; replay: boolean);
var x: Node; s: Slot; r: Result;
begin
  x := LeafOf(ag[e].line);
  s := SlotOf(ag[e].line);
  undefine r;
  r.who := e;
  r.code := C_CHECK;
  r.kind := K_REJECT;
  if !cache[x].valid then
    r.reason := R_MISS;
  elsif cache[x].upwait then
    r.reason := R_UPWAIT;
  elsif cache[x].hold & !replay then
    r.reason := R_HELD;
  elsif ag[e].op = INC & !cache[x].dirty then
    r.reason := R_CLEAN;
    if replay then
      cache[x].upwait := true;
    endif;
  else
    r.kind := K_GRANT;
    r.failed := cache[x].bad;
    r.saturated := false;
    if ag[e].op = INC & !cache[x].bad then
      if cache[x].ctr[s] = MAXC then
        r.saturated := true;
      else
        cache[x].ctr[s] := cache[x].ctr[s] + 1;
      endif;
    endif;
    r.value := cache[x].ctr[s];
  endif;
  -- every reject of a present line sets its hold, a replay's too
  if r.kind = K_REJECT & cache[x].valid then
    cache[x].hold := true;
  endif;
  Push(r);
end;

-- PROBE of the parent of x, in the bank or the root unit
procedure BankProbe(a: Agent; x: Node; resv: Resv);
var r: Result;
begin
  undefine r;
  r.who := a;
  r.code := C_PROBE;
  r.resv := resv;
  r.failed := false;
  if x = TOP then
    r.kind := K_HIT;
    r.value := root;
    r.dirty := true;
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
end;

-- reservation, decided as the router issues the walk step
procedure Reserve(x: Node; minus: boolean; var resv: Resv);
begin
  if RECENT_FILL & buf.st = B_LINGER & buf.node = x then
    resv := V_RECENT;
  elsif buf.st != B_FREE & buf.node = x then
    resv := V_WAIT;
  elsif buf.st = B_FREE then
    resv := V_NEW;
    buf.st := B_RESV;
    buf.node := x;
    buf.minus := minus;
    buf.failed := false;
    if minus then
      buf.value := eng.value;
    endif;
  else
    resv := V_NOBUF;
  endif;
end;

-- parent counter a fetch of the buffer's node checks the MAC against
function Expected(): Count;
begin
  if buf.minus then
    return buf.value - 1;
  elsif UpgOn(buf.node) then
    return eng.value - 1;
  else
    return buf.pc;
  endif;
end;

procedure ZeroFill();
begin
  buf.data.pc := 0;
  buf.data.ctr[0] := 0;
  buf.data.ctr[1] := 0;
  buf.data.tamper := false;
  buf.data.poison := false;
  buf.st := B_FILL;
end;

-- a walk-step result as the fetch unit sees it
procedure FetchProbe(r: Result);
var x: Node;
begin
  x := buf.node;
  if r.kind = K_MISS then
    BufRelease();
    Wake(x, W_RELEASED);
    BufFree();
  elsif r.failed then
    BufRelease();
    Wake(x, W_ERROR);
    BufFree();
  else
    buf.pc := r.value;
    if Expected() = 0 then
      ZeroFill();
    else
      buf.st := B_READ;
    endif;
  endif;
end;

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
  expected := Expected();
  if expected = 0 then
    ZeroFill();
  else
    buf.failed := buf.data.tamper | buf.data.poison | buf.data.pc != expected;
    buf.st := B_FILL;
  endif;
end;

-- FILL through the router; victim is any present way when the set is full. A fill of the engine's
-- node waits while the engine holds it without having incremented its parent. A failed FILL is dropped
-- by a present node and refused by an absent one, which wakes the waiters with an error.
ruleset v: Node; inject: boolean do
  rule "fill"
    buf.st = B_FILL & !wb.busy & !UpgHold(buf.node) &
    (inject -> (eccs > 0 & IsLeaf(buf.node) & !cache[buf.node].valid & !buf.failed)) &
    (cache[buf.node].valid | Present() < WAYS | buf.failed -> v = buf.node) &
    (!cache[buf.node].valid & Present() = WAYS & !buf.failed -> (v != buf.node & cache[v].valid))
  ==>
  var x: Node; dirty: boolean;
  begin
    x := buf.node;
    dirty := buf.minus | UpgOn(x);
    if cache[x].valid then
      cache[x].hold := true;
      dirty := false;
    elsif buf.failed then
      assert buf.data.tamper | buf.data.poison "honest node failed verification";
      buf.st := B_LINGER;
      Wake(x, W_ERROR);
      OwnerWaiting();
      Canon();
      return;
    else
      if v != x then
        Evict(v);
      endif;
      cache[x].valid := true;
      cache[x].dirty := dirty;
      cache[x].hold := true;
      cache[x].upwait := false;
      cache[x].bad := inject;
      cache[x].ctr := buf.data.ctr;
      if dirty then
        if buf.minus then
          cache[x].mpc := buf.value;
        else
          cache[x].mpc := eng.value;
        endif;
        if eng.phase != IDLE & eng.node = x then
          bumped := false;
        endif;
      endif;
      if inject then
        eccs := eccs - 1;
      endif;
    endif;
    buf.st := B_LINGER;
    Wake(x, W_FILL);
    if dirty then
      Wake(x, W_DIRTY);
    endif;
    OwnerWaiting();
    Canon();
  endrule;
endruleset;

-- A buffer keeps its node for some cycles after the FILL. They cover every walk step picked before the
-- scheduler saw the fill's wake: such a step has the wake in its record while it waits for the router.
rule "linger ends"
  buf.st = B_LINGER &
  !(offer.valid & offer.who != ENGINE & ag[offer.who].action = WALK &
    NodeAt(offer.who, ag[offer.who].level) = buf.node & ag[offer.who].seen.present) &
  !(offer.valid & offer.who = ENGINE & eng.phase = FETCH_WAIT & eng.subject = buf.node & eng.seen.present)
==>
begin
  BufRelease();
  BufFree();
  Canon();
end;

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
  return exists e: Entry do Valid(e) & ag[e].flagged & LeafOf(ag[e].line) = leaf endexists;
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
    ag[e].st := FLIGHT;
    ag[e].action := REPLAY;
    ag[e].level := 0;
    ag[e].direct := false;
    ag[e].replayed := false;
    ag[e].flagged := false;
    ag[e].issued := true;
    ag[e].op := op;
    ag[e].line := l;
    ag[e].age := n;
    ag[e].saturate := false;
    Forget(ag[e].seen);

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

    BankCheck(e, false);
  endrule;
endruleset;

-- RELEASE LOOP
-- a replay waits for every older entry of its leaf when either of the two is an INC
function Behind(e: Entry): boolean;
begin
  return exists f: Entry do
    f != e & Valid(f) & ag[f].age < ag[e].age & LeafOf(ag[f].line) = LeafOf(ag[e].line) &
    (ag[f].op = INC | ag[e].op = INC)
  endexists;
end;

function EngineRequest(): boolean;
begin
  return eng.phase = CLIMB | eng.phase = PINC | eng.phase = DIRTY | eng.phase = FETCH;
end;

function Requests(e: Entry): boolean;
begin
  return ((ag[e].st = READY | ag[e].st = CLEARING) & !(LEAF_ORDER & ag[e].action = REPLAY & Behind(e))) |
    (ag[e].st = WAIT & ag[e].wait = ON_UPGRADE & eng.phase = IDLE);
end;

function Oldest(e: Entry): boolean;
begin
  return forall f: Entry do (f != e & Requests(f)) -> ag[f].age > ag[e].age endforall;
end;

ruleset e: Entry do
  rule "pick"
    !offer.valid & !EngineRequest() & Requests(e) & Oldest(e)
  ==>
  begin
    if ag[e].st = WAIT then
      -- the oldest upgrade waiter starts the engine and waits for its leaf
      eng.phase := CLIMB;
      eng.owner := e;
      eng.owned := true;
      eng.leaf := LeafOf(ag[e].line);
      eng.node := eng.leaf;
      eng.subject := eng.leaf;
      eng.incremented := false;
      eng.bufwait := false;
      undefine eng.value;
      Forget(eng.seen);
      ag[e].wait := ON_DIRTY;
    else
      ag[e].st := FLIGHT;
      ag[e].issued := false;
      ag[e].replayed := ag[e].action = REPLAY;
      Forget(ag[e].seen);
      offer.valid := true;
      offer.who := e;
    endif;
    Canon();
  endrule;
endruleset;

rule "engine load"
  !offer.valid & EngineRequest()
==>
begin
  switch eng.phase
  case CLIMB: eng.phase := CLIMB_WAIT;
  case PINC: eng.phase := PINC_WAIT;
  case DIRTY: eng.phase := DIRTY_WAIT;
  case FETCH: eng.phase := FETCH_WAIT;
  endswitch;
  if !ENTRY_RECORD then
    Restart();
  endif;
  offer.valid := true;
  offer.who := ENGINE;
end;

procedure IssueEntry(e: Entry);
var x: Node; resv: Resv;
begin
  switch ag[e].action
  case REPLAY:
    ag[e].issued := true;
    BankCheck(e, true);
  case WALK:
    ag[e].issued := true;
    x := NodeAt(e, ag[e].level);
    Reserve(x, false, resv);
    BankProbe(e, x, resv);
  case RETIRE:
    broken[ag[e].line] := true;
    ghost[ag[e].line] := 0;
    Retire(e);
  case HCLR:
    x := LeafOf(ag[e].line);
    if cache[x].valid then
      cache[x].hold := false;
      cache[x].upwait := false;
    endif;
    Free(e);
  endswitch;
end;

procedure IssueEngine();
var r: Result; x: Node; resv: Resv;
begin
  x := eng.node;
  undefine r;
  r.who := ENGINE;
  switch eng.phase
  case CLIMB_WAIT:
    BankProbe(ENGINE, x, V_WAIT);
  case PINC_WAIT:
    r.code := C_PINC;
    if x = TOP then
      assert root < MAXC "model counter ceiling reached (root)";
      root := root + 1;
      r.kind := K_DONE;
      r.value := root;
      bumped := true;
    elsif cache[TOP].valid & cache[TOP].dirty then
      assert cache[TOP].ctr[x] < MAXC "model counter ceiling reached (parent)";
      cache[TOP].ctr[x] := cache[TOP].ctr[x] + 1;
      r.kind := K_DONE;
      r.value := cache[TOP].ctr[x];
      bumped := true;
    else
      r.kind := K_MISSOP;
    endif;
    Push(r);
  case DIRTY_WAIT:
    r.code := C_DIRTY;
    r.node := x;
    if cache[x].valid then
      cache[x].dirty := true;
      cache[x].mpc := eng.value;
      cache[x].upwait := false;
      bumped := false;
      r.kind := K_DONE;
    else
      r.kind := K_MISSOP;
    endif;
    Push(r);
  case FETCH_WAIT:
    Reserve(eng.subject, eng.subject = x, resv);
    BankProbe(ENGINE, eng.subject, resv);
  endswitch;
end;

rule "issue"
  offer.valid
==>
begin
  if offer.who = ENGINE then
    IssueEngine();
  else
    IssueEntry(offer.who);
  endif;
  undefine offer;
  offer.valid := false;
  OwnerWaiting();
  Canon();
end;

-- RESULT BUS
procedure CheckResult(e: Entry; r: Result; s: Seen);
var leaf: Node;
begin
  leaf := LeafOf(ag[e].line);
  if r.kind = K_GRANT then
    if r.failed then
      broken[ag[e].line] := true;
      ghost[ag[e].line] := 0;
    elsif !broken[ag[e].line] then
      assert r.value = ag[e].expect "grant counter differs from the reference";
      assert r.saturated = ag[e].saturate "saturation differs from the reference";
    endif;
    Retire(e);
    return;
  endif;

  ag[e].flagged := true;
  Cancel(leaf);
  ag[e].st := READY;
  switch r.reason
  case R_HELD:
  case R_MISS:
    if s.failed then
      ag[e].action := RETIRE;
    elsif !s.present then
      ag[e].action := WALK;
    endif;
  case R_CLEAN, R_UPWAIT:
    -- a first issue replays once, so that its replay sets the upgrade-wait flag
    if !s.dirty & (ag[e].replayed | !FIRST_REPLAY) then
      ag[e].st := WAIT;
      if ASK_ALWAYS | r.reason = R_CLEAN then
        ag[e].wait := ON_UPGRADE;
      else
        ag[e].wait := ON_WAKE;
      endif;
    endif;
  endswitch;
end;

procedure WalkResult(e: Entry; r: Result; s: Seen);
begin
  ag[e].st := READY;
  if r.failed then
    ag[e].action := RETIRE;
  elsif r.resv = V_NEW then
    if r.kind = K_MISS & !s.parent then
      ag[e].level := ag[e].level + 1;
      ag[e].direct := false;
    elsif r.kind = K_HIT then
      ag[e].st := WAIT;
      ag[e].wait := ON_FILL;
    endif;
  elsif s.failed then
    ag[e].action := RETIRE;
  elsif s.present | r.resv = V_RECENT then
    Descend(e);
  elsif s.released then
  elsif r.resv = V_WAIT then
    ag[e].st := WAIT;
    ag[e].wait := ON_FILL;
  elsif !(FREED_SEEN & s.freed) then
    ag[e].st := WAIT;
    ag[e].wait := ON_BUFFER;
  endif;
end;

procedure EntryResult(r: Result);
var e: Entry; s: Seen;
begin
  e := r.who;
  s := ag[e].seen;
  if r.code = C_CHECK then
    CheckResult(e, r, s);
  else
    WalkResult(e, r, s);
    if r.resv = V_NEW then
      FetchProbe(r);
    endif;
  endif;
end;

procedure EngineResult(r: Result);
var s: Seen;
begin
  s := eng.seen;
  switch eng.phase
  case CLIMB_WAIT:
    if r.failed then
      Stop(false);
    elsif r.kind = K_MISS & s.parent then
      Enter(CLIMB);
    elsif r.kind = K_MISS then
      Stop(true);
    elsif r.dirty then
      Enter(PINC);
    else
      -- the parent of TOP is a root counter, which needs no probe
      eng.node := TOP;
      eng.subject := TOP;
      eng.seen.dirty := false;
      Enter(PINC);
    endif;

  case PINC_WAIT:
    if r.kind = K_MISSOP & (PINC_CLIMBS | s.parent) then
      Enter(CLIMB);
    elsif r.kind = K_MISSOP then
      Stop(true);
    else
      eng.incremented := true;
      eng.value := r.value;
      Enter(DIRTY);
    endif;

  case DIRTY_WAIT:
    if r.kind = K_MISSOP & !(DIRTY_SEEN & s.dirty) then
      Enter(FETCH);
    else
      Advance();
    endif;

  case FETCH_WAIT:
    eng.bufwait := r.resv = V_NOBUF;
    if FETCH_CLIMBS & s.dirty then
      Advance();
    elsif s.failed then
      Stop(false);
    elsif s.present then
      Fetched();
    elsif r.resv = V_RECENT & eng.subject != eng.node then
      Fetched();
    elsif FETCH_CLIMBS & r.resv = V_NEW & r.kind = K_MISS & !s.parent then
      eng.subject := TOP;
      Restart();
      eng.phase := FETCH;
    elsif s.released | (r.resv = V_NOBUF & FREED_SEEN & s.freed) | r.resv = V_RECENT then
      Enter(FETCH);
    else
      eng.phase := FETCH_HOLD;
    endif;
    if r.resv = V_NEW then
      FetchProbe(r);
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
  if r.who = ENGINE then
    EngineResult(r);
    -- the result unit turns a finished DIRTY into a made-dirty wake
    if r.code = C_DIRTY & r.kind = K_DONE then
      Wake(r.node, W_DIRTY);
    endif;
  else
    EntryResult(r);
  endif;
  OwnerWaiting();
  Canon();
end;

-- START
startstate
begin
  undefine ag;
  for e: Entry do
    ag[e].st := FREE;
  endfor;
  undefine offer;
  offer.valid := false;
  undefine fifo;
  depth := 0;
  undefine cache;
  for x: Node do
    cache[x].valid := false;
    mem[x].pc := START;
    mem[x].ctr[0] := START;
    mem[x].ctr[1] := START;
    mem[x].tamper := false;
    mem[x].poison := false;
  endfor;
  root := START;
  undefine buf;
  buf.st := B_FREE;
  undefine wb;
  wb.busy := false;
  undefine eng;
  eng.phase := IDLE;
  bumped := false;
  for l: Line do
    ghost[l] := START;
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

-- A buffer that lingers has sent its wakes already.
invariant "a fill waiter has a fetch to wait for"
  (forall e: Entry do
    (ag[e].st = WAIT & ag[e].wait = ON_FILL ->
       buf.st != B_FREE & buf.st != B_LINGER & buf.node = NodeAt(e, ag[e].level)) &
    (ag[e].st = WAIT & ag[e].wait = ON_BUFFER -> buf.st != B_FREE)
  endforall) &
  (eng.phase = FETCH_HOLD ->
     buf.st != B_FREE & (!eng.bufwait -> buf.st != B_LINGER & buf.node = eng.subject));

-- An owner waits for its own upgrade. An entry that does not ask needs the engine at work on its leaf,
-- or another entry of the leaf that asks or may still ask.
invariant "an upgrade waiter has an upgrade to wait for"
  forall e: Entry do
    (ag[e].st = WAIT & ag[e].wait = ON_DIRTY ->
       eng.phase != IDLE & eng.owner = e & eng.owned) &
    (ag[e].st = WAIT & ag[e].wait = ON_WAKE ->
       (eng.phase != IDLE & eng.leaf = LeafOf(ag[e].line)) |
       exists f: Entry do
         f != e & Valid(f) & LeafOf(ag[f].line) = LeafOf(ag[e].line) &
         ((ag[f].st = WAIT & ag[f].wait = ON_UPGRADE) |
          ((ag[f].st = FLIGHT | ag[f].st = READY) & ag[f].op = INC))
       endexists)
  endforall;

liveness "every check can still retire"
  forall e: Entry do ag[e].st = FREE endforall;
