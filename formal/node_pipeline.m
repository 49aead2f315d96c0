-- ============================================================================
-- node_pipeline.m
-- Node-cache update pipeline, cycle by cycle
-- ============================================================================

-- Every rule is one clock edge, and the node cache takes one operation a
-- cycle. An operation reads the SRAMs in its issue cycle and decides and
-- writes in the next.

const
  BANKS   : 2;
  WAYS    : 2;
  TOP     : 2;
  ROOTTOP : 4;
  ENGINE  : 2;
  IDLE_SLOT : 3;

type
  Bank      : 0..BANKS-1;
  Way       : 0..WAYS-1;
  Requester : 0..ENGINE;
  Slot      : 0..IDLE_SLOT;
  Value     : 0..TOP;
  Counter   : 0..TOP;
  Root      : 0..ROOTTOP;
  Stored    : -1..ROOTTOP;
  StoredLeaf : -1..TOP;

  Line : enum { LINE_LEAF0, LINE_LEAF1, LINE_NODE, LINE_MACS };

  Mac : record
    value   : StoredLeaf;
    counter : StoredLeaf;
  end;

  -- tag and data of one way
  TagState : enum { INVALID, PENDING, VALID, LOCKED };
  Entry : record
    state  : TagState;
    line   : Line;
    owner  : Requester;
    count  : array [Bank] of Counter;
    signed : Stored;
    mac    : array [Bank] of Mac;
    value  : StoredLeaf;
  end;
  View : array [Way] of Entry;

  Memory : record
    leaf   : array [Bank] of StoredLeaf;
    count  : array [Bank] of Counter;
    signed : Stored;
    mac    : array [Bank] of Mac;
  end;

  OpKind : enum {
    OP_LOOKUP,                 -- find a line, else reserve a victim way
    OP_LAND,                   -- write read data into the reserved way
    OP_CHECK,                  -- read a landed line for its verify request
    OP_PASS,                   -- passed: node valid, leaf way freed
    OP_BUMP,                   -- increment an L1 counter, lock node and MAC line
    OP_MAC,                    -- merge a leaf MAC, write the MAC line out
    OP_SIGN,                   -- read the node for its sign request
    OP_SEAL                    -- merge the node MAC, write the node out
  };
  Stage : record
    full  : boolean;
    kind  : OpKind;
    owner : Requester;
    line  : Line;
    view  : View;
  end;

  -- read response register of a requester
  Read : record
    busy    : boolean;
    arrived : boolean;
    data    : Entry;
  end;
  Check : record
    busy : boolean;
    pass : boolean;
  end;

  WalkPhase : enum {
    WALK_IDLE, WALK_START, WALK_NODE_READ, WALK_NODE_LAND, WALK_NODE_CHECK,
    WALK_NODE_VERIFY, WALK_NODE_PASS, WALK_MACS, WALK_MACS_READ, WALK_MACS_LAND,
    WALK_LEAF, WALK_LEAF_READ, WALK_LEAF_LAND, WALK_LEAF_CHECK, WALK_LEAF_VERIFY,
    WALK_LEAF_PASS
  };
  Walk : record
    phase  : WalkPhase;
    busy   : boolean;          -- operation in the pipeline
    parent : Root;
    mac    : Mac;
    way    : Way;
  end;

  EnginePhase : enum {
    ENGINE_IDLE, ENGINE_NODE, ENGINE_NODE_READ, ENGINE_NODE_LAND,
    ENGINE_NODE_CHECK, ENGINE_NODE_VERIFY, ENGINE_NODE_PASS, ENGINE_MACS,
    ENGINE_MACS_READ, ENGINE_MACS_LAND, ENGINE_BUMP, ENGINE_SIGN_LEAF,
    ENGINE_MAC, ENGINE_LEAF_OUT, ENGINE_ROOT, ENGINE_SIGN, ENGINE_SIGN_NODE,
    ENGINE_SEAL
  };
  Engine : record
    phase  : EnginePhase;
    busy   : boolean;
    parent : Root;
    way    : Way;
    page   : Bank;
    mac    : Mac;
    sealed : Stored;
  end;

  CacheState  : enum { LINE_ABSENT, LINE_CLEAN, LINE_DIRTY };
  BufferState : enum { BUFFER_FREE, BUFFER_FILLING, BUFFER_FULL, BUFFER_ACTIVE };
  BankState : record
    cache : CacheState;
    value : Value;
    miss  : boolean;
  end;
  WriteBuffer : record
    state : BufferState;
    page  : Bank;
    value : Value;
  end;

  -- at most one outside event a cycle
  Event : enum {
    EVENT_NONE, EVENT_READ, EVENT_VERIFY, EVENT_WRITE, EVENT_MISS, EVENT_EVICT,
    EVENT_BEATS
  };

var
  tags     : View;
  stage    : Stage;
  walk     : array [Bank] of Walk;
  engine   : Engine;
  read     : array [Requester] of Read;
  check    : array [Requester] of Check;
  root     : Root;
  memory   : Memory;
  bank     : array [Bank] of BankState;
  buffer   : WriteBuffer;

  latest   : array [Bank] of Value;
  true_count : array [Bank] of Counter;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function leaf_line(b : Bank) : Line;
begin
  if b = 0 then return LINE_LEAF0; else return LINE_LEAF1; endif;
end;

function holds(v : View; l : Line) : boolean;
begin
  return exists w : Way do
    (v[w].state = VALID | v[w].state = LOCKED) & v[w].line = l
  endexists;
end;

function awaits(v : View; l : Line) : boolean;
begin
  return exists w : Way do v[w].state = PENDING & v[w].line = l endexists;
end;

function way_in(v : View; l : Line) : Way;
begin
  for w : Way do
    if v[w].state != INVALID & v[w].line = l then return w; endif;
  endfor;
  error "line not in view";
end;

function count_locked(b : Bank) : boolean;
begin
  return (engine.phase = ENGINE_SIGN_LEAF | engine.phase = ENGINE_MAC
          | engine.phase = ENGINE_LEAF_OUT) & engine.page = b;
end;

function root_locked() : boolean;
begin
  return engine.phase = ENGINE_SIGN | engine.phase = ENGINE_SIGN_NODE
         | engine.phase = ENGINE_SEAL;
end;

function buffered(b : Bank) : boolean;
begin
  return buffer.state != BUFFER_FREE & buffer.page = b;
end;

function victim_ok(v : View; w : Way; r : Requester) : boolean;
begin
  return v[w].state = INVALID
         | (v[w].state = VALID & !(r = ENGINE & v[w].line = LINE_NODE));
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.state := INVALID;
end;

-- The operation that a requester issues next, if any
function wants(r : Requester) : boolean;
begin
  if r = ENGINE then
    if engine.busy then return false; endif;
    switch engine.phase
    case ENGINE_NODE, ENGINE_NODE_LAND, ENGINE_NODE_CHECK, ENGINE_NODE_PASS,
         ENGINE_MACS, ENGINE_MACS_LAND, ENGINE_BUMP, ENGINE_MAC, ENGINE_SIGN,
         ENGINE_SEAL:
      return true;
    else
      return false;
    endswitch;
  else
    if walk[r].busy then return false; endif;
    switch walk[r].phase
    case WALK_START:
      return !buffered(r);
    case WALK_NODE_CHECK:
      return !root_locked();
    case WALK_LEAF_CHECK:
      return !count_locked(r);
    case WALK_NODE_LAND, WALK_NODE_PASS, WALK_MACS, WALK_MACS_LAND, WALK_LEAF,
         WALK_LEAF_LAND, WALK_LEAF_PASS:
      return true;
    else
      return false;
    endswitch;
  endif;
end;

function kind_of(r : Requester) : OpKind;
begin
  if r = ENGINE then
    switch engine.phase
    case ENGINE_NODE, ENGINE_MACS:         return OP_LOOKUP;
    case ENGINE_NODE_LAND, ENGINE_MACS_LAND: return OP_LAND;
    case ENGINE_NODE_CHECK:                return OP_CHECK;
    case ENGINE_NODE_PASS:                 return OP_PASS;
    case ENGINE_BUMP:                      return OP_BUMP;
    case ENGINE_MAC:                       return OP_MAC;
    case ENGINE_SIGN:                      return OP_SIGN;
    else                                   return OP_SEAL;
    endswitch;
  else
    switch walk[r].phase
    case WALK_START, WALK_MACS, WALK_LEAF:                 return OP_LOOKUP;
    case WALK_NODE_LAND, WALK_MACS_LAND, WALK_LEAF_LAND:   return OP_LAND;
    case WALK_NODE_CHECK, WALK_LEAF_CHECK:                 return OP_CHECK;
    else                                                   return OP_PASS;
    endswitch;
  endif;
end;

function line_of(r : Requester) : Line;
begin
  if r = ENGINE then
    switch engine.phase
    case ENGINE_MACS, ENGINE_MACS_LAND, ENGINE_MAC: return LINE_MACS;
    else                                           return LINE_NODE;
    endswitch;
  else
    switch walk[r].phase
    case WALK_MACS, WALK_MACS_LAND: return LINE_MACS;
    case WALK_LEAF, WALK_LEAF_LAND, WALK_LEAF_CHECK, WALK_LEAF_PASS:
      return leaf_line(r);
    else
      return LINE_NODE;
    endswitch;
  endif;
end;

-- Reads copy memory into the requester's response register when they are
-- taken, since the scheduler returns every write taken before the read.
procedure issue_read(r : Requester; l : Line);
var never : boolean;
begin
  if buffered(0) & l = LINE_LEAF0 | buffered(1) & l = LINE_LEAF1 then
    error "read issued ahead of a write-back of the same line";
  endif;
  switch l
  case LINE_LEAF0: never := memory.leaf[0] = -1;
  case LINE_LEAF1: never := memory.leaf[1] = -1;
  case LINE_NODE:  never := memory.signed = -1;
  else             never := forall b : Bank do memory.mac[b].counter = -1 endforall;
  endswitch;
  if never then error "read of a line never written"; endif;
  assert !read[r].busy "second read from one requester";
  read[r].busy := true;
  read[r].arrived := false;
  undefine read[r].data;
  switch l
  case LINE_LEAF0: read[r].data.value := memory.leaf[0];
  case LINE_LEAF1: read[r].data.value := memory.leaf[1];
  case LINE_NODE:
    for b : Bank do read[r].data.count[b] := memory.count[b]; endfor;
    read[r].data.signed := memory.signed;
  case LINE_MACS:
    for b : Bank do read[r].data.mac[b] := memory.mac[b]; endfor;
  endswitch;
end;

procedure send_check(r : Requester; pass : boolean);
begin
  assert !check[r].busy "second verify from one requester";
  check[r].busy := true;
  check[r].pass := pass;
end;

procedure set_walk(b : Bank; p : WalkPhase);
begin
  walk[b].busy := false;
  walk[b].phase := p;
end;

procedure set_engine(p : EnginePhase);
begin
  engine.busy := false;
  engine.phase := p;
end;

procedure finish_walk(b : Bank; value : Value);
begin
  if value != latest[b] then error "stale leaf delivered to the bank"; endif;
  if bank[b].cache != LINE_ABSENT | !bank[b].miss then error "fill without a miss"; endif;
  bank[b].cache := LINE_CLEAN;
  bank[b].value := value;
  bank[b].miss := false;
  undefine walk[b];
  walk[b].phase := WALK_IDLE;
  walk[b].busy := false;
end;

-- A zero L1 counter means the leaf was never written.
procedure to_macs(b : Bank; parent : Counter);
begin
  if parent = 0 then
    finish_walk(b, 0);
  else
    walk[b].parent := parent;
    set_walk(b, WALK_MACS);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Second cycle of an operation: decide from the words read, write
-- ----------------------------------------------------------------------------

procedure lookup(r : Requester; l : Line; v : View; victim : Way);
begin
  if holds(v, l) then
    if r = ENGINE then
      if l = LINE_NODE then set_engine(ENGINE_MACS); else set_engine(ENGINE_BUMP); endif;
    else
      switch l
      case LINE_NODE:
        if count_locked(r) then
          walk[r].busy := false;
        else
          to_macs(r, v[way_in(v, l)].count[r]);
        endif;
      case LINE_MACS:
        walk[r].mac := v[way_in(v, l)].mac[r];
        set_walk(r, WALK_LEAF);
      else
        error "leaf found as a cached line";
      endswitch;
    endif;
  elsif awaits(v, l) | !victim_ok(v, victim, r) then
    -- try again
    if r = ENGINE then engine.busy := false; else walk[r].busy := false; endif;
  elsif root = 0 then
    -- zero root counter: node and leaf-MAC line were never written
    if r = ENGINE then
      clear_entry(tags[victim]);
      tags[victim].state := VALID;
      tags[victim].line := l;
      if l = LINE_NODE then
        for b : Bank do tags[victim].count[b] := 0; endfor;
        tags[victim].signed := 0;
        set_engine(ENGINE_MACS);
      else
        for b : Bank do
          tags[victim].mac[b].value := 0;
          tags[victim].mac[b].counter := 0;
        endfor;
        set_engine(ENGINE_BUMP);
      endif;
    elsif l = LINE_NODE then
      finish_walk(r, 0);
    else
      error "MAC line wanted under a zero root counter";
    endif;
  else
    clear_entry(tags[victim]);
    tags[victim].state := PENDING;
    tags[victim].line := l;
    tags[victim].owner := r;
    issue_read(r, l);
    if r = ENGINE then
      engine.way := victim;
      if l = LINE_NODE then
        engine.parent := root;
        set_engine(ENGINE_NODE_READ);
      else
        set_engine(ENGINE_MACS_READ);
      endif;
    else
      walk[r].way := victim;
      switch l
      case LINE_NODE:
        walk[r].parent := root;
        set_walk(r, WALK_NODE_READ);
      case LINE_MACS:
        set_walk(r, WALK_MACS_READ);
      else
        set_walk(r, WALK_LEAF_READ);
      endswitch;
    endif;
  endif;
end;

procedure own_way(r : Requester; l : Line; v : View; w : Way);
begin
  if v[w].state != PENDING | v[w].owner != r | v[w].line != l then
    error "reserved way taken by another operation";
  endif;
end;

procedure complete(victim : Way);
var r : Requester;
var l : Line;
var w : Way;
var m : Way;
var p : Bank;
begin
  r := stage.owner;
  l := stage.line;
  alias v : stage.view do
  switch stage.kind
  case OP_LOOKUP:
    lookup(r, l, v, victim);

  case OP_LAND:
    if r = ENGINE then w := engine.way; else w := walk[r].way; endif;
    own_way(r, l, v, w);
    tags[w] := v[w];
    switch l
    case LINE_NODE:
      tags[w].count := read[r].data.count;
      tags[w].signed := read[r].data.signed;
    case LINE_MACS:
      tags[w].mac := read[r].data.mac;
    else
      tags[w].value := read[r].data.value;
    endswitch;
    undefine read[r];
    read[r].busy := false;
    read[r].arrived := false;
    if l = LINE_MACS then
      tags[w].state := VALID;
      undefine tags[w].owner;
      if r = ENGINE then
        undefine engine.way;
        set_engine(ENGINE_BUMP);
      else
        walk[r].mac := tags[w].mac[r];
        undefine walk[r].way;
        set_walk(r, WALK_LEAF);
      endif;
    elsif r = ENGINE then
      set_engine(ENGINE_NODE_CHECK);
    elsif l = LINE_NODE then
      set_walk(r, WALK_NODE_CHECK);
    else
      set_walk(r, WALK_LEAF_CHECK);
    endif;

  case OP_CHECK:
    if r = ENGINE then w := engine.way; else w := walk[r].way; endif;
    own_way(r, l, v, w);
    if r = ENGINE then
      send_check(r, v[w].signed = engine.parent);
      set_engine(ENGINE_NODE_VERIFY);
    elsif l = LINE_NODE then
      if root_locked() | walk[r].parent != root then
        error "node verify with a root counter under update";
      endif;
      send_check(r, v[w].signed = walk[r].parent);
      set_walk(r, WALK_NODE_VERIFY);
    else
      if count_locked(r) | walk[r].parent != true_count[r] then
        error "leaf verify with an L1 counter under update";
      endif;
      send_check(r, walk[r].mac.counter = walk[r].parent & walk[r].mac.value = v[w].value);
      set_walk(r, WALK_LEAF_VERIFY);
    endif;

  case OP_PASS:
    if r = ENGINE then w := engine.way; else w := walk[r].way; endif;
    own_way(r, l, v, w);
    if l = LINE_NODE then
      tags[w] := v[w];
      tags[w].state := VALID;
      undefine tags[w].owner;
      if r = ENGINE then
        undefine engine.way;
        undefine engine.parent;
        set_engine(ENGINE_MACS);
      else
        undefine walk[r].way;
        to_macs(r, v[w].count[r]);
      endif;
    else
      finish_walk(r, v[w].value);
      clear_entry(tags[w]);
    endif;

  case OP_BUMP:
    if !(holds(v, LINE_NODE) & holds(v, LINE_MACS)) then
      set_engine(ENGINE_NODE);
    else
      w := way_in(v, LINE_NODE);
      m := way_in(v, LINE_MACS);
      p := engine.page;
      tags[w] := v[w];
      tags[m] := v[m];
      tags[w].count[p] := v[w].count[p] + 1;
      tags[w].state := LOCKED;
      tags[m].state := LOCKED;
      true_count[p] := tags[w].count[p];
      undefine engine.way;
      send_check(ENGINE, true);
      set_engine(ENGINE_SIGN_LEAF);
    endif;

  case OP_MAC:
    m := way_in(v, LINE_MACS);
    if v[m].state != LOCKED then error "MAC line left its way during its update"; endif;
    tags[m] := v[m];
    tags[m].mac[engine.page] := engine.mac;
    tags[m].state := VALID;
    memory.mac := tags[m].mac;
    set_engine(ENGINE_LEAF_OUT);

  case OP_SIGN:
    w := way_in(v, LINE_NODE);
    if v[w].state != LOCKED then error "node left its way during its update"; endif;
    send_check(ENGINE, true);
    set_engine(ENGINE_SIGN_NODE);

  case OP_SEAL:
    w := way_in(v, LINE_NODE);
    if v[w].state != LOCKED then error "node left its way during its update"; endif;
    tags[w] := v[w];
    tags[w].signed := engine.sealed;
    tags[w].state := VALID;
    memory.count := tags[w].count;
    memory.signed := tags[w].signed;
    undefine engine;
    engine.phase := ENGINE_IDLE;
    engine.busy := false;
  endswitch;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Outside events
-- ----------------------------------------------------------------------------

procedure outside(e : Event; r : Requester);
var b : Bank;
begin
  if r != ENGINE then b := r; endif;
  switch e
  case EVENT_NONE:

  case EVENT_READ:
    read[r].arrived := true;
    if r = ENGINE then
      switch engine.phase
      case ENGINE_NODE_READ: engine.phase := ENGINE_NODE_LAND;
      case ENGINE_MACS_READ: engine.phase := ENGINE_MACS_LAND;
      else error "engine read response in wrong phase";
      endswitch;
    else
      switch walk[r].phase
      case WALK_NODE_READ: walk[r].phase := WALK_NODE_LAND;
      case WALK_MACS_READ: walk[r].phase := WALK_MACS_LAND;
      case WALK_LEAF_READ: walk[r].phase := WALK_LEAF_LAND;
      else error "walk read response in wrong phase";
      endswitch;
    endif;

  case EVENT_VERIFY:
    if !check[r].pass then error "integrity error on clean traffic"; endif;
    check[r].busy := false;
    undefine check[r].pass;
    if r = ENGINE then
      switch engine.phase
      case ENGINE_NODE_VERIFY:
        engine.phase := ENGINE_NODE_PASS;
      case ENGINE_SIGN_LEAF:
        engine.mac.value := buffer.value;
        engine.mac.counter := true_count[engine.page];
        engine.phase := ENGINE_MAC;
      case ENGINE_SIGN_NODE:
        engine.sealed := root;
        engine.phase := ENGINE_SEAL;
      else
        error "engine verify response in wrong phase";
      endswitch;
    else
      switch walk[r].phase
      case WALK_NODE_VERIFY: walk[r].phase := WALK_NODE_PASS;
      case WALK_LEAF_VERIFY: walk[r].phase := WALK_LEAF_PASS;
      else error "walk verify response in wrong phase";
      endswitch;
    endif;

  case EVENT_WRITE:
    bank[b].value := bank[b].value + 1;
    bank[b].cache := LINE_DIRTY;
    latest[b] := bank[b].value;

  case EVENT_MISS:
    if walk[b].phase != WALK_IDLE then error "miss while the walk of the bank is busy"; endif;
    bank[b].miss := true;
    walk[b].phase := WALK_START;
    walk[b].busy := false;

  case EVENT_EVICT:
    if bank[b].cache = LINE_DIRTY then
      buffer.state := BUFFER_FILLING;
      buffer.page := b;
      buffer.value := bank[b].value;
    endif;
    bank[b].cache := LINE_ABSENT;
    undefine bank[b].value;

  case EVENT_BEATS:
    buffer.state := BUFFER_FULL;
  endswitch;
end;

function event_ok(e : Event; r : Requester) : boolean;
begin
  switch e
  case EVENT_NONE:   return r = 0;
  case EVENT_READ:   return read[r].busy & !read[r].arrived;
  case EVENT_VERIFY: return check[r].busy;
  case EVENT_WRITE:  return r != ENGINE & bank[r].cache != LINE_ABSENT & bank[r].value < TOP;
  case EVENT_MISS:   return r != ENGINE & bank[r].cache = LINE_ABSENT & !bank[r].miss
                            & walk[r].phase = WALK_IDLE;
  case EVENT_EVICT:  return r != ENGINE & bank[r].cache != LINE_ABSENT
                            & (bank[r].cache = LINE_CLEAN | buffer.state = BUFFER_FREE);
  case EVENT_BEATS:  return r = ENGINE & buffer.state = BUFFER_FILLING;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- Any way that may be replaced can be the victim, so every replacement order
-- is covered.
function victim_fit(victim : Way) : boolean;
begin
  if stage.full & stage.kind = OP_LOOKUP
     & exists w : Way do victim_ok(stage.view, w, stage.owner) endexists then
    return victim_ok(stage.view, victim, stage.owner);
  endif;
  return victim = 0;
end;

-- An operation that can write its set blocks the next issue to that set,
-- because the SRAMs would return the word from before its write. Every tree
-- line of this model is in the one set.
function stalled() : boolean;
begin
  return stage.full & stage.kind != OP_CHECK & stage.kind != OP_SIGN;
end;

-- The arbiter issues exactly one operation whenever a requester has one and
-- the set is not stalled.
ruleset s : Slot; victim : Way; e : Event; r : Requester do
  rule "clock"
    event_ok(e, r) & victim_fit(victim)
    & ((s = IDLE_SLOT & (stalled() | forall q : Requester do !wants(q) endforall))
       | (s != IDLE_SLOT & !stalled() & wants(s)))
  ==>
  var issued : Stage;
  begin
    -- issue: read the SRAMs before this cycle's write
    undefine issued;
    issued.full := false;
    if s != IDLE_SLOT then
      issued.full := true;
      issued.kind := kind_of(s);
      issued.owner := s;
      issued.line := line_of(s);
      issued.view := tags;
      if s = ENGINE then engine.busy := true; else walk[s].busy := true; endif;
      if issued.kind = OP_LOOKUP & issued.line = LINE_NODE & s != ENGINE then
        if walk[s].phase != WALK_START then error "node lookup out of phase"; endif;
      endif;
    endif;

    -- engine steps that use no SRAM
    switch engine.phase
    case ENGINE_IDLE:
      if buffer.state = BUFFER_FULL then
        buffer.state := BUFFER_ACTIVE;
        engine.page := buffer.page;
        engine.busy := false;
        engine.phase := ENGINE_NODE;
      endif;
    case ENGINE_LEAF_OUT:
      memory.leaf[engine.page] := buffer.value;
      undefine buffer;
      buffer.state := BUFFER_FREE;
      engine.phase := ENGINE_ROOT;
    case ENGINE_ROOT:
      root := root + 1;
      for b : Bank do
        if walk[b].phase = WALK_NODE_READ | walk[b].phase = WALK_NODE_LAND
           | walk[b].phase = WALK_NODE_CHECK then
          walk[b].parent := root;
        endif;
      endfor;
      engine.phase := ENGINE_SIGN;
    else
    endswitch;

    -- second cycle of the earlier operation
    if stage.full then complete(victim); endif;

    outside(e, r);
    stage := issued;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for w : Way do clear_entry(tags[w]); endfor;
  undefine stage;
  stage.full := false;
  for b : Bank do
    undefine walk[b];
    walk[b].phase := WALK_IDLE;
    walk[b].busy := false;
    undefine bank[b];
    bank[b].cache := LINE_ABSENT;
    bank[b].miss := false;
    latest[b] := 0;
    true_count[b] := 0;
    memory.leaf[b] := -1;
    memory.count[b] := 0;
    memory.mac[b].value := -1;
    memory.mac[b].counter := -1;
  endfor;
  memory.signed := -1;
  undefine engine;
  engine.phase := ENGINE_IDLE;
  engine.busy := false;
  for r : Requester do
    undefine read[r];
    read[r].busy := false;
    read[r].arrived := false;
    undefine check[r];
    check[r].busy := false;
  endfor;
  root := 0;
  undefine buffer;
  buffer.state := BUFFER_FREE;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "one way per line"
  forall v : Way do forall w : Way do
    (v != w & tags[v].state != INVALID & tags[w].state != INVALID)
      -> tags[v].line != tags[w].line
  endforall endforall;

invariant "leaf only in a pending way"
  forall w : Way do
    (tags[w].state = VALID | tags[w].state = LOCKED)
      -> (tags[w].line = LINE_NODE | tags[w].line = LINE_MACS)
  endforall;

invariant "locked only during an update"
  forall w : Way do
    tags[w].state = LOCKED -> engine.phase != ENGINE_IDLE
  endforall;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

invariant "held node counts are current"
  forall w : Way do
    (tags[w].state = VALID | tags[w].state = LOCKED) & tags[w].line = LINE_NODE
      -> forall b : Bank do tags[w].count[b] = true_count[b] endforall
  endforall;

invariant "idle tree matches memory"
  engine.phase = ENGINE_IDLE ->
    forall w : Way do
      (tags[w].state = VALID & tags[w].line = LINE_NODE)
        -> forall b : Bank do tags[w].count[b] = memory.count[b] endforall
    endforall;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every miss is answered"
  forall b : Bank do !bank[b].miss endforall;

liveness "every write-back finishes"
  engine.phase = ENGINE_IDLE & buffer.state = BUFFER_FREE;

cover "leaf verified after a read"
  exists b : Bank do walk[b].phase = WALK_LEAF_VERIFY endexists;

cover "node read by a walk"
  exists b : Bank do walk[b].phase = WALK_NODE_VERIFY endexists;

cover "root counter at its bound"
  root = ROOTTOP;
