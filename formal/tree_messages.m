-- ============================================================================
-- tree_messages.m
-- Tree update protocol, message level
-- ============================================================================

-- Two banks hold one page each (page b in bank b). Both leaves share the L1
-- node, whose parent is root counter 0, and every tree line maps to the one
-- node-cache set of two ways.

const
  BANKS   : 2;
  WAYS    : 2;
  BUFFERS : 2;
  TOP     : 2;                 -- writes per page, so also write-backs per leaf
  ROOTTOP : 4;                 -- BANKS * TOP
  ENGINE  : 2;                 -- requester number of the write-back engine

type
  Bank      : 0..BANKS-1;
  Way       : 0..WAYS-1;
  Buffer    : 0..BUFFERS-1;
  Requester : 0..ENGINE;
  Value     : 0..TOP;
  Counter   : 0..TOP;
  Root      : 0..ROOTTOP;
  Stored    : -1..ROOTTOP;     -- -1 marks a line that was never written
  StoredLeaf : -1..TOP;

  Line : enum { LINE_LEAF0, LINE_LEAF1, LINE_NODE, LINE_MACS };

  Mac : record
    value   : StoredLeaf;
    counter : StoredLeaf;
  end;

  -- node cache
  TagState : enum { INVALID, PENDING, VALID, LOCKED };
  Entry : record
    state  : TagState;
    line   : Line;
    owner  : Requester;        -- PENDING only
    landed : boolean;          -- PENDING only: read data arrived
    count  : array [Bank] of Counter;
    signed : Stored;
    mac    : array [Bank] of Mac;
    value  : StoredLeaf;
  end;

  -- metadata port contents
  Memory : record
    leaf   : array [Bank] of StoredLeaf;
    count  : array [Bank] of Counter;
    signed : Stored;
    mac    : array [Bank] of Mac;
  end;

  -- bank side
  CacheState : enum { LINE_ABSENT, LINE_CLEAN, LINE_DIRTY };
  MissState  : enum { MISS_IDLE, MISS_WAIT, MISS_BEAT };
  EvictState : enum { EVICT_IDLE, EVICT_REQ, EVICT_BEAT0, EVICT_BEAT1 };
  Op         : enum { OP_READ, OP_WRITE };
  BankState : record
    cache : CacheState;
    value : Value;
    miss  : MissState;
    op    : Op;
    fill  : Value;             -- beat 0 seen
    evict : EvictState;
    data  : Value;             -- dropped line
  end;

  -- bank to top and back, one register each way
  Beat : record
    full  : boolean;
    beat  : 0..1;
    value : Value;
  end;

  -- write-back buffers
  BufferState : enum { BUFFER_FREE, BUFFER_FILLING, BUFFER_FULL, BUFFER_ACTIVE };
  WriteBuffer : record
    state : BufferState;
    page  : Bank;
    beats : 0..2;
    value : Value;
  end;

  WalkPhase : enum {
    WALK_IDLE, WALK_START, WALK_NODE, WALK_NODE_READ, WALK_NODE_LANDED,
    WALK_NODE_VERIFY, WALK_MACS, WALK_MACS_READ, WALK_LEAF, WALK_LEAF_READ,
    WALK_LEAF_LANDED, WALK_LEAF_VERIFY, WALK_FILL0, WALK_FILL1
  };
  Walk : record
    phase  : WalkPhase;
    parent : Root;
    mac    : Mac;
    way    : Way;
    value  : Value;
  end;

  EnginePhase : enum {
    ENGINE_IDLE, ENGINE_NODE, ENGINE_NODE_READ, ENGINE_NODE_LANDED,
    ENGINE_NODE_VERIFY, ENGINE_MACS, ENGINE_MACS_READ, ENGINE_BUMP,
    ENGINE_SIGN_LEAF, ENGINE_WRITE_LEAF, ENGINE_SIGN_NODE, ENGINE_WRITE_NODE
  };
  Engine : record
    phase        : EnginePhase;
    buffer       : Buffer;
    parent       : Root;
    leaf_written : boolean;
    macs_written : boolean;
  end;

  -- one outstanding read and one outstanding verify or sign per requester
  Reply : record
    busy : boolean;
    way  : Way;
    pass : boolean;
  end;

var
  bank     : array [Bank] of BankState;
  miss     : array [Bank] of boolean;
  grant    : array [Bank] of boolean;
  fill     : array [Bank] of Beat;
  writeback : array [Bank] of Beat;

  walk     : array [Bank] of Walk;
  engine   : Engine;
  buffer   : array [Buffer] of WriteBuffer;
  cache    : array [Way] of Entry;
  root     : Root;
  memory   : Memory;
  read     : array [Requester] of Reply;
  verify   : array [Requester] of Reply;

  -- reference values for the checks
  latest   : array [Bank] of Value;
  handed   : array [Bank] of Value;
  true_count : array [Bank] of Counter;
  unwritten : array [Line] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function leaf_line(b : Bank) : Line;
begin
  if b = 0 then return LINE_LEAF0; else return LINE_LEAF1; endif;
end;

function held(l : Line) : boolean;
begin
  return exists w : Way do
    (cache[w].state = VALID | cache[w].state = LOCKED) & cache[w].line = l
  endexists;
end;

function arriving(l : Line) : boolean;
begin
  return exists w : Way do cache[w].state = PENDING & cache[w].line = l endexists;
end;

function way_of(l : Line) : Way;
begin
  for w : Way do
    if cache[w].state != INVALID & cache[w].line = l then return w; endif;
  endfor;
  error "way_of: line not held";
end;

function count_locked(b : Bank) : boolean;
begin
  return (engine.phase = ENGINE_SIGN_LEAF | engine.phase = ENGINE_WRITE_LEAF)
         & !engine.leaf_written & buffer[engine.buffer].page = b;
end;

function root_locked() : boolean;
begin
  return engine.phase = ENGINE_SIGN_NODE | engine.phase = ENGINE_WRITE_NODE;
end;

function buffered(b : Bank) : boolean;
begin
  return exists i : Buffer do
    buffer[i].state != BUFFER_FREE & buffer[i].page = b
  endexists;
end;

-- A victim is any way that is neither pending nor locked, so every
-- replacement order is covered.
function victim_ok(w : Way; r : Requester) : boolean;
begin
  return cache[w].state = INVALID
         | (cache[w].state = VALID & !(r = ENGINE & cache[w].line = LINE_NODE));
end;

function written(l : Line) : boolean;
begin
  switch l
  case LINE_LEAF0: return memory.leaf[0] != -1;
  case LINE_LEAF1: return memory.leaf[1] != -1;
  case LINE_NODE:  return memory.signed != -1;
  else             return exists b : Bank do memory.mac[b].counter != -1 endexists;
  endswitch;
end;

procedure clear_way(w : Way);
begin
  undefine cache[w];
  cache[w].state := INVALID;
end;

procedure reserve(w : Way; l : Line; r : Requester);
begin
  undefine cache[w];
  cache[w].state := PENDING;
  cache[w].line := l;
  cache[w].owner := r;
  cache[w].landed := false;
end;

-- The scheduler returns in every read each write it took before, so a
-- read is modelled by copying memory into the reserved way when it is taken.
procedure issue_read(w : Way; l : Line; r : Requester);
begin
  if unwritten[l] then error "read issued ahead of a write-back of the same line"; endif;
  if !written(l) then error "read of a line never written"; endif;
  assert !read[r].busy "second read from one requester";
  read[r].busy := true;
  read[r].way := w;
  switch l
  case LINE_LEAF0:
    cache[w].value := memory.leaf[0];
  case LINE_LEAF1:
    cache[w].value := memory.leaf[1];
  case LINE_NODE:
    for b : Bank do cache[w].count[b] := memory.count[b]; endfor;
    cache[w].signed := memory.signed;
  case LINE_MACS:
    for b : Bank do cache[w].mac[b] := memory.mac[b]; endfor;
  endswitch;
end;

procedure send_verify(r : Requester; w : Way; pass : boolean);
begin
  assert !verify[r].busy "second verify from one requester";
  verify[r].busy := true;
  verify[r].way := w;
  verify[r].pass := pass;
end;

procedure free_buffer(i : Buffer);
begin
  undefine buffer[i];
  buffer[i].state := BUFFER_FREE;
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

ruleset b : Bank do

  rule "bank read hit"
    bank[b].cache != LINE_ABSENT & bank[b].miss = MISS_IDLE
  ==>
  begin
    if bank[b].value != latest[b] then error "read hit returns a stale counter"; endif;
  end;

  rule "bank write hit"
    bank[b].cache != LINE_ABSENT & bank[b].miss = MISS_IDLE & bank[b].value < TOP
  ==>
  begin
    bank[b].value := bank[b].value + 1;
    bank[b].cache := LINE_DIRTY;
    if bank[b].value <= handed[b] then error "counter handed out twice"; endif;
    handed[b] := bank[b].value;
    latest[b] := bank[b].value;
  end;

  -- A miss can be sent once the line has left the cache, which for a dirty
  -- line is only after the grant.
  ruleset o : Op do
    rule "bank miss"
      bank[b].cache = LINE_ABSENT & bank[b].miss = MISS_IDLE & !miss[b]
    ==>
    begin
      bank[b].miss := MISS_WAIT;
      bank[b].op := o;
      miss[b] := true;
    end;
  endruleset;

  rule "bank drops clean line"
    bank[b].cache = LINE_CLEAN
  ==>
  begin
    bank[b].cache := LINE_ABSENT;
    undefine bank[b].value;
  end;

  rule "bank requests write-back"
    bank[b].cache = LINE_DIRTY & bank[b].evict = EVICT_IDLE
  ==>
  begin
    bank[b].evict := EVICT_REQ;
  end;

  rule "bank takes grant"
    grant[b]
  ==>
  begin
    grant[b] := false;
    if bank[b].evict != EVICT_REQ | bank[b].cache != LINE_DIRTY then
      error "grant without a write-back request";
    endif;
    bank[b].evict := EVICT_BEAT0;
    bank[b].data := bank[b].value;
    bank[b].cache := LINE_ABSENT;
    undefine bank[b].value;
  end;

  rule "bank sends write-back beat"
    (bank[b].evict = EVICT_BEAT0 | bank[b].evict = EVICT_BEAT1) & !writeback[b].full
  ==>
  begin
    writeback[b].full := true;
    writeback[b].value := bank[b].data;
    if bank[b].evict = EVICT_BEAT0 then
      writeback[b].beat := 0;
      bank[b].evict := EVICT_BEAT1;
    else
      writeback[b].beat := 1;
      bank[b].evict := EVICT_IDLE;
      undefine bank[b].data;
    endif;
  end;

  rule "bank takes fill beat"
    fill[b].full
  ==>
  begin
    fill[b].full := false;
    if fill[b].beat = 0 then
      if bank[b].miss != MISS_WAIT then error "fill beat 0 without a miss"; endif;
      bank[b].miss := MISS_BEAT;
      bank[b].fill := fill[b].value;
    else
      if bank[b].miss != MISS_BEAT then error "fill beat 1 without beat 0"; endif;
      if bank[b].fill != fill[b].value then error "fill beats of two lines"; endif;
      if bank[b].cache != LINE_ABSENT then error "fill of a line already held"; endif;
      if fill[b].value != latest[b] then error "stale leaf delivered to the bank"; endif;
      bank[b].cache := LINE_CLEAN;
      bank[b].value := fill[b].value;
      if bank[b].op = OP_WRITE & bank[b].value < TOP then
        bank[b].value := bank[b].value + 1;
        bank[b].cache := LINE_DIRTY;
        if bank[b].value <= handed[b] then error "counter handed out twice"; endif;
        handed[b] := bank[b].value;
        latest[b] := bank[b].value;
      endif;
      bank[b].miss := MISS_IDLE;
      undefine bank[b].op;
      undefine bank[b].fill;
    endif;
    undefine fill[b].beat;
    undefine fill[b].value;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Write-back buffers
-- ----------------------------------------------------------------------------

-- The grant records the page in a free buffer, so that a fetch of the page
-- sees it before the bank has dropped the line.
ruleset b : Bank; i : Buffer do
  rule "top grants write-back"
    bank[b].evict = EVICT_REQ & !grant[b] & buffer[i].state = BUFFER_FREE
  ==>
  begin
    if walk[b].phase != WALK_IDLE then error "write-back request during a walk"; endif;
    grant[b] := true;
    buffer[i].state := BUFFER_FILLING;
    buffer[i].page := b;
    buffer[i].beats := 0;
    unwritten[leaf_line(b)] := true;
  end;
endruleset;

ruleset b : Bank do
  rule "top takes write-back beat"
    writeback[b].full
  ==>
  var found : boolean;
  begin
    found := false;
    for i : Buffer do
      if buffer[i].state = BUFFER_FILLING & buffer[i].page = b & !found then
        found := true;
        if buffer[i].beats != writeback[b].beat then error "write-back beat out of order"; endif;
        buffer[i].beats := buffer[i].beats + 1;
        buffer[i].value := writeback[b].value;
        if buffer[i].beats = 2 then buffer[i].state := BUFFER_FULL; endif;
      endif;
    endfor;
    if !found then error "write-back beat without a grant"; endif;
    writeback[b].full := false;
    undefine writeback[b].beat;
    undefine writeback[b].value;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Walks
-- ----------------------------------------------------------------------------

ruleset b : Bank do

  rule "walk takes miss"
    miss[b]
  ==>
  begin
    miss[b] := false;
    if walk[b].phase != WALK_IDLE then error "miss while the walk of the bank is busy"; endif;
    walk[b].phase := WALK_START;
  end;

  -- Lowest ancestor held: the L1 node if cached, else the root counter
  rule "walk finds ancestor"
    walk[b].phase = WALK_START & !buffered(b)
    & ((held(LINE_NODE) & !count_locked(b))
       | (!held(LINE_NODE) & !arriving(LINE_NODE) & !root_locked()))
  ==>
  begin
    if held(LINE_NODE) then
      walk[b].parent := cache[way_of(LINE_NODE)].count[b];
      walk[b].phase := WALK_MACS;
    else
      walk[b].parent := root;
      walk[b].phase := WALK_NODE;
    endif;
  end;

  rule "walk takes node as zeros"
    walk[b].phase = WALK_NODE & walk[b].parent = 0
  ==>
  begin
    walk[b].value := 0;
    walk[b].phase := WALK_FILL0;
  end;

  -- The cache is searched again when the way is reserved, so a node that
  -- arrived in the meantime is used and never fetched twice.
  ruleset w : Way do
    rule "walk reserves way for node"
      walk[b].phase = WALK_NODE & walk[b].parent != 0 & !arriving(LINE_NODE)
      & ((held(LINE_NODE) & !count_locked(b)) | (!held(LINE_NODE) & victim_ok(w, b)))
    ==>
    begin
      if held(LINE_NODE) then
        walk[b].parent := cache[way_of(LINE_NODE)].count[b];
        walk[b].phase := WALK_MACS;
      else
        reserve(w, LINE_NODE, b);
        issue_read(w, LINE_NODE, b);
        walk[b].way := w;
        walk[b].phase := WALK_NODE_READ;
      endif;
    end;
  endruleset;

  rule "walk sends node verify"
    walk[b].phase = WALK_NODE_LANDED & !root_locked()
  ==>
  begin
    if walk[b].parent != root then error "node verify with a stale root counter"; endif;
    send_verify(b, walk[b].way, cache[walk[b].way].signed = walk[b].parent);
    walk[b].phase := WALK_NODE_VERIFY;
  end;

  rule "walk uses MAC line"
    walk[b].phase = WALK_MACS & (walk[b].parent = 0 | held(LINE_MACS))
  ==>
  begin
    if walk[b].parent = 0 then
      walk[b].value := 0;
      walk[b].phase := WALK_FILL0;
    elsif held(LINE_MACS) then
      walk[b].mac := cache[way_of(LINE_MACS)].mac[b];
      walk[b].phase := WALK_LEAF;
    endif;
  end;

  ruleset w : Way do
    rule "walk reserves way for MAC line"
      walk[b].phase = WALK_MACS & walk[b].parent != 0
      & !held(LINE_MACS) & !arriving(LINE_MACS) & victim_ok(w, b)
    ==>
    begin
      reserve(w, LINE_MACS, b);
      issue_read(w, LINE_MACS, b);
      walk[b].way := w;
      walk[b].phase := WALK_MACS_READ;
    end;
  endruleset;

  ruleset w : Way do
    rule "walk reserves way for leaf"
      walk[b].phase = WALK_LEAF & victim_ok(w, b)
    ==>
    begin
      reserve(w, leaf_line(b), b);
      issue_read(w, leaf_line(b), b);
      walk[b].way := w;
      walk[b].phase := WALK_LEAF_READ;
    end;
  endruleset;

  rule "walk sends leaf verify"
    walk[b].phase = WALK_LEAF_LANDED & !count_locked(b)
  ==>
  var w : Way;
  begin
    w := walk[b].way;
    if walk[b].parent != true_count[b] then error "leaf verify with a stale L1 counter"; endif;
    send_verify(b, w, walk[b].mac.counter = walk[b].parent
                      & walk[b].mac.value = cache[w].value);
    walk[b].phase := WALK_LEAF_VERIFY;
  end;

  rule "walk sends fill beat"
    (walk[b].phase = WALK_FILL0 | walk[b].phase = WALK_FILL1) & !fill[b].full
  ==>
  begin
    fill[b].full := true;
    fill[b].value := walk[b].value;
    if walk[b].phase = WALK_FILL0 then
      fill[b].beat := 0;
      walk[b].phase := WALK_FILL1;
    else
      fill[b].beat := 1;
      undefine walk[b];
      walk[b].phase := WALK_IDLE;
    endif;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Write-back engine
-- ----------------------------------------------------------------------------

-- A zero root counter means that the node and its leaf-MAC line were never
-- written, so both are taken as zeros instead of being read.

ruleset i : Buffer do
  rule "engine starts write-back"
    engine.phase = ENGINE_IDLE & buffer[i].state = BUFFER_FULL
  ==>
  begin
    buffer[i].state := BUFFER_ACTIVE;
    engine.buffer := i;
    engine.leaf_written := false;
    engine.macs_written := false;
    engine.phase := ENGINE_NODE;
  end;
endruleset;

rule "engine finds node held"
  engine.phase = ENGINE_NODE & held(LINE_NODE)
==>
begin
  engine.phase := ENGINE_MACS;
end;

ruleset w : Way do
  rule "engine reserves way for node"
    engine.phase = ENGINE_NODE & !held(LINE_NODE) & !arriving(LINE_NODE)
    & victim_ok(w, ENGINE)
  ==>
  begin
    if root = 0 then
      undefine cache[w];
      cache[w].state := VALID;
      cache[w].line := LINE_NODE;
      for b : Bank do cache[w].count[b] := 0; endfor;
      cache[w].signed := 0;
      engine.phase := ENGINE_MACS;
    else
      reserve(w, LINE_NODE, ENGINE);
      engine.parent := root;
      issue_read(w, LINE_NODE, ENGINE);
      engine.phase := ENGINE_NODE_READ;
    endif;
  end;
endruleset;

rule "engine sends node verify"
  engine.phase = ENGINE_NODE_LANDED
==>
begin
  send_verify(ENGINE, way_of(LINE_NODE), cache[way_of(LINE_NODE)].signed = engine.parent);
  engine.phase := ENGINE_NODE_VERIFY;
end;

rule "engine finds MAC line held"
  engine.phase = ENGINE_MACS & held(LINE_MACS)
==>
begin
  engine.phase := ENGINE_BUMP;
end;

ruleset w : Way do
  rule "engine reserves way for MAC line"
    engine.phase = ENGINE_MACS & !held(LINE_MACS) & !arriving(LINE_MACS)
    & victim_ok(w, ENGINE)
  ==>
  begin
    if root = 0 then
      undefine cache[w];
      cache[w].state := VALID;
      cache[w].line := LINE_MACS;
      for b : Bank do
        cache[w].mac[b].value := 0;
        cache[w].mac[b].counter := 0;
      endfor;
      engine.phase := ENGINE_BUMP;
    else
      reserve(w, LINE_MACS, ENGINE);
      issue_read(w, LINE_MACS, ENGINE);
      engine.phase := ENGINE_MACS_READ;
    endif;
  end;
endruleset;

-- The node may have been replaced while the MAC line was fetched.
rule "engine bumps L1 counter"
  engine.phase = ENGINE_BUMP
==>
var page : Bank;
var node : Way;
begin
  if !held(LINE_NODE) then
    engine.phase := ENGINE_NODE;
  elsif !held(LINE_MACS) then
    engine.phase := ENGINE_MACS;
  else
    page := buffer[engine.buffer].page;
    node := way_of(LINE_NODE);
    cache[node].count[page] := cache[node].count[page] + 1;
    cache[node].state := LOCKED;
    cache[way_of(LINE_MACS)].state := LOCKED;
    true_count[page] := cache[node].count[page];
    unwritten[LINE_NODE] := true;
    unwritten[LINE_MACS] := true;
    send_verify(ENGINE, way_of(LINE_MACS), true);
    engine.phase := ENGINE_SIGN_LEAF;
  endif;
end;

rule "engine writes leaf"
  engine.phase = ENGINE_WRITE_LEAF & !engine.leaf_written
==>
var page : Bank;
begin
  page := buffer[engine.buffer].page;
  if arriving(leaf_line(page)) then error "write issued while a read of the line is out"; endif;
  memory.leaf[page] := buffer[engine.buffer].value;
  unwritten[leaf_line(page)] := false;
  free_buffer(engine.buffer);
  engine.leaf_written := true;
end;

rule "engine writes MAC line"
  engine.phase = ENGINE_WRITE_LEAF & !engine.macs_written
==>
var w : Way;
begin
  w := way_of(LINE_MACS);
  if arriving(LINE_MACS) then error "write issued while a read of the line is out"; endif;
  for b : Bank do memory.mac[b] := cache[w].mac[b]; endfor;
  cache[w].state := VALID;
  unwritten[LINE_MACS] := false;
  engine.macs_written := true;
end;

rule "engine bumps root counter"
  engine.phase = ENGINE_WRITE_LEAF & engine.leaf_written & engine.macs_written
==>
begin
  root := root + 1;
  for b : Bank do
    if walk[b].phase = WALK_NODE | walk[b].phase = WALK_NODE_READ
       | walk[b].phase = WALK_NODE_LANDED then
      walk[b].parent := root;
    endif;
  endfor;
  send_verify(ENGINE, way_of(LINE_NODE), true);
  engine.phase := ENGINE_SIGN_NODE;
end;

rule "engine writes node"
  engine.phase = ENGINE_WRITE_NODE
==>
var w : Way;
begin
  w := way_of(LINE_NODE);
  if arriving(LINE_NODE) then error "write issued while a read of the line is out"; endif;
  for b : Bank do memory.count[b] := cache[w].count[b]; endfor;
  memory.signed := cache[w].signed;
  cache[w].state := VALID;
  unwritten[LINE_NODE] := false;
  undefine engine;
  engine.phase := ENGINE_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Metadata port responses
-- ----------------------------------------------------------------------------

ruleset r : Requester do
  rule "metadata read response"
    read[r].busy
  ==>
  var w : Way;
  begin
    w := read[r].way;
    read[r].busy := false;
    undefine read[r].way;
    if cache[w].state != PENDING | cache[w].owner != r | cache[w].landed then
      error "read response for a way not waiting";
    endif;
    cache[w].landed := true;
    if r = ENGINE then
      switch engine.phase
      case ENGINE_NODE_READ:
        engine.phase := ENGINE_NODE_LANDED;
      case ENGINE_MACS_READ:
        cache[w].state := VALID;
        undefine cache[w].owner;
        undefine cache[w].landed;
        engine.phase := ENGINE_BUMP;
      else
        error "engine read response in wrong phase";
      endswitch;
    else
      switch walk[r].phase
      case WALK_NODE_READ:
        walk[r].phase := WALK_NODE_LANDED;
      case WALK_MACS_READ:
        cache[w].state := VALID;
        undefine cache[w].owner;
        undefine cache[w].landed;
        walk[r].mac := cache[w].mac[r];
        undefine walk[r].way;
        walk[r].phase := WALK_LEAF;
      case WALK_LEAF_READ:
        walk[r].phase := WALK_LEAF_LANDED;
      else
        error "walk read response in wrong phase";
      endswitch;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Verify port responses
-- ----------------------------------------------------------------------------

-- Every line of this model is read from a faithful memory, so a failed
-- verification is an integrity error on clean traffic.
ruleset r : Requester do
  rule "verify response"
    verify[r].busy
  ==>
  var w : Way;
  var page : Bank;
  begin
    w := verify[r].way;
    if !verify[r].pass then error "integrity error on clean traffic"; endif;
    verify[r].busy := false;
    undefine verify[r].way;
    undefine verify[r].pass;
    if r = ENGINE then
      switch engine.phase
      case ENGINE_NODE_VERIFY:
        cache[w].state := VALID;
        undefine cache[w].owner;
        undefine cache[w].landed;
        undefine engine.parent;
        engine.phase := ENGINE_MACS;
      case ENGINE_SIGN_LEAF:
        page := buffer[engine.buffer].page;
        cache[w].mac[page].value := buffer[engine.buffer].value;
        cache[w].mac[page].counter := true_count[page];
        engine.phase := ENGINE_WRITE_LEAF;
      case ENGINE_SIGN_NODE:
        cache[w].signed := root;
        engine.phase := ENGINE_WRITE_NODE;
      else
        error "engine verify response in wrong phase";
      endswitch;
    else
      switch walk[r].phase
      case WALK_NODE_VERIFY:
        cache[w].state := VALID;
        undefine cache[w].owner;
        undefine cache[w].landed;
        walk[r].parent := cache[w].count[r];
        undefine walk[r].way;
        walk[r].phase := WALK_MACS;
      case WALK_LEAF_VERIFY:
        walk[r].value := cache[w].value;
        clear_way(w);
        walk[r].phase := WALK_FILL0;
      else
        error "walk verify response in wrong phase";
      endswitch;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for b : Bank do
    undefine bank[b];
    bank[b].cache := LINE_ABSENT;
    bank[b].miss := MISS_IDLE;
    bank[b].evict := EVICT_IDLE;
    miss[b] := false;
    grant[b] := false;
    undefine fill[b];
    fill[b].full := false;
    undefine writeback[b];
    writeback[b].full := false;
    undefine walk[b];
    walk[b].phase := WALK_IDLE;
    latest[b] := 0;
    handed[b] := 0;
    true_count[b] := 0;
  endfor;
  undefine engine;
  engine.phase := ENGINE_IDLE;
  for i : Buffer do free_buffer(i); endfor;
  for w : Way do clear_way(w); endfor;
  root := 0;
  for b : Bank do
    memory.leaf[b] := -1;
    memory.count[b] := 0;
    memory.mac[b].value := -1;
    memory.mac[b].counter := -1;
  endfor;
  memory.signed := -1;
  for r : Requester do
    undefine read[r];
    read[r].busy := false;
    undefine verify[r];
    verify[r].busy := false;
  endfor;
  for l : Line do unwritten[l] := false; endfor;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "one way per line"
  forall v : Way do forall w : Way do
    (v != w & cache[v].state != INVALID & cache[w].state != INVALID)
      -> cache[v].line != cache[w].line
  endforall endforall;

invariant "pending way has a waiting owner"
  forall w : Way do
    cache[w].state = PENDING ->
      (cache[w].owner = ENGINE
         -> (engine.phase = ENGINE_NODE_READ | engine.phase = ENGINE_NODE_LANDED
             | engine.phase = ENGINE_NODE_VERIFY | engine.phase = ENGINE_MACS_READ))
      & (cache[w].owner != ENGINE
         -> walk[cache[w].owner].way = w
            & (walk[cache[w].owner].phase = WALK_NODE_READ
               | walk[cache[w].owner].phase = WALK_NODE_LANDED
               | walk[cache[w].owner].phase = WALK_NODE_VERIFY
               | walk[cache[w].owner].phase = WALK_MACS_READ
               | walk[cache[w].owner].phase = WALK_LEAF_READ
               | walk[cache[w].owner].phase = WALK_LEAF_LANDED
               | walk[cache[w].owner].phase = WALK_LEAF_VERIFY))
  endforall;

invariant "leaf landing only in pending way"
  forall w : Way do
    (cache[w].state = VALID | cache[w].state = LOCKED)
      -> (cache[w].line = LINE_NODE | cache[w].line = LINE_MACS)
  endforall;

invariant "one copy of each page"
  forall b : Bank do
    !(bank[b].cache != LINE_ABSENT & buffered(b) & !grant[b])
  endforall;

-- ----------------------------------------------------------------------------
-- Data and order
-- ----------------------------------------------------------------------------

-- Write-through: outside an update every held node matches memory
invariant "held node matches memory"
  forall w : Way do
    (cache[w].state = VALID & cache[w].line = LINE_NODE & engine.phase = ENGINE_IDLE)
      -> forall b : Bank do cache[w].count[b] = memory.count[b] endforall
  endforall;

invariant "held node counts are current"
  forall w : Way do
    (cache[w].state = VALID | cache[w].state = LOCKED) & cache[w].line = LINE_NODE
      -> forall b : Bank do cache[w].count[b] = true_count[b] endforall
  endforall;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every miss is answered"
  forall b : Bank do bank[b].miss = MISS_IDLE endforall;

liveness "every write-back finishes"
  engine.phase = ENGINE_IDLE & forall i : Buffer do buffer[i].state = BUFFER_FREE endforall;

-- ----------------------------------------------------------------------------
-- Reached situations
-- ----------------------------------------------------------------------------

cover "leaf verified after a read"
  exists b : Bank do walk[b].phase = WALK_LEAF_VERIFY endexists;

cover "node read by a walk"
  exists b : Bank do walk[b].phase = WALK_NODE_VERIFY endexists;

cover "walk waits for the shared node"
  exists b : Bank do walk[b].phase = WALK_START & arriving(LINE_NODE)
    & cache[way_of(LINE_NODE)].owner != b endexists;

cover "miss waits for its write-back"
  exists b : Bank do walk[b].phase = WALK_START & buffered(b) endexists;

cover "both buffers taken"
  forall i : Buffer do buffer[i].state != BUFFER_FREE endforall;

cover "walk reads while the L1 counter is locked"
  exists b : Bank do walk[b].phase = WALK_LEAF_READ & count_locked(1 - b) endexists;

cover "root counter at its bound"
  root = ROOTTOP;
