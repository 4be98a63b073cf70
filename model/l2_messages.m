const
  LINES: 2;
  ENTRIES: 2;                -- fill buffer entries, also the fill credits after reset
  BEATS: 4;

  -- Design rules. Each one is switched off in turn by run.sh to show that a check fails.
  HOLD_MISS_BEHIND_EVICTION: true;
  PROBE_WAITS_FOR_STARTED_FILL: true;
  PROBE_WAITS_FOR_EVICTION: true;
  L2_NO_PROBE_BEFORE_FIRST_BEAT: true;
  L2_NO_REQUEST_WHILE_PROBING: true;

type
  Line: 0..LINES-1;
  Entry: 0..ENTRIES-1;
  BeatCount: 0..BEATS;
  Credit: 0..ENTRIES;

  Mesi: enum {I, S, E, M};
  Request: enum {GETS, GETM, UPGRADE};
  Probe: enum {INVALIDATE, DOWNGRADE};
  EntryStatus: enum {HELD, READY, ISSUED, WAITING, FILLING};
  Holder: enum {NONE, SHARED, OWNER};        -- L2 view of this cache and of the other one

  -- data is tracked as "holds the latest value" per copy
  CacheLine: record
    state: Mesi;
    latest: boolean;
  end;

  FillEntry: record
    busy: boolean;
    line: Line;
    request: Request;
    store: boolean;                          -- a store waits in the store miss buffer
    status: EntryStatus;
    beats: BeatCount;
    state: Mesi;
    latest: boolean;
  end;

  EvictEntry: record
    busy: boolean;
    line: Line;
    beats: BeatCount;                        -- beats accepted by L2
    latest: boolean;
  end;

  ProbeEntry: record
    busy: boolean;
    line: Line;
    probe: Probe;
    answered: boolean;                       -- tags looked up, response being sent
    hit: boolean;
    dirty: boolean;
    beats: BeatCount;
    latest: boolean;
  end;

  ProbeMessage: record
    valid: boolean;
    line: Line;
    probe: Probe;
  end;

  Grant: record
    valid: boolean;
    line: Line;
    state: Mesi;
    started: boolean;
    latest: boolean;
  end;

var
  -- THIS CACHE
  cache: array[Line] of CacheLine;
  fill_buffer: array[Entry] of FillEntry;
  request_valid: boolean;                    -- l2_req output register
  request_entry: Entry;
  evict_buffer: EvictEntry;
  probe_buffer: ProbeEntry;
  store_miss: boolean;

  -- CHANNELS
  probe_channel: ProbeMessage;
  credit_pulses: Credit;                     -- l2_fill_credit pulses not yet counted by L2

  -- L2 AND THE OTHER CACHE
  directory: array[Line] of Holder;
  other: array[Line] of Holder;
  other_latest: array[Line] of boolean;
  memory_latest: array[Line] of boolean;
  grants: array[Entry] of Grant;
  fill_active: boolean;
  fill_entry: Entry;
  fill_beats: BeatCount;
  credits: Credit;
  probe_outstanding: ProbeMessage;

-- HELPERS

function entry_for(l: Line): boolean;
begin
  return exists e: Entry do fill_buffer[e].busy & fill_buffer[e].line = l end;
end;

function free_entry(): boolean;
begin
  return exists e: Entry do !fill_buffer[e].busy end;
end;

function evicting(l: Line): boolean;
begin
  return evict_buffer.busy & evict_buffer.line = l;
end;

function fill_started(l: Line): boolean;
begin
  return exists e: Entry do
    fill_buffer[e].busy & fill_buffer[e].line = l & fill_buffer[e].status = FILLING
  end;
end;

function l2_line_busy(l: Line): boolean;
begin
  return (probe_outstanding.valid & probe_outstanding.line = l)
       | (exists e: Entry do grants[e].valid & grants[e].line = l & !grants[e].started end);
end;

-- A write makes every other copy of the line stale.
procedure make_stale(l: Line);
begin
  if cache[l].state != I then cache[l].latest := false; end;
  for e: Entry do
    if fill_buffer[e].busy & fill_buffer[e].line = l & fill_buffer[e].status = FILLING then
      fill_buffer[e].latest := false;
    end;
    if grants[e].valid & grants[e].line = l then grants[e].latest := false; end;
  end;
  if evicting(l) then evict_buffer.latest := false; end;
  if probe_buffer.busy & probe_buffer.line = l & probe_buffer.answered & probe_buffer.dirty then
    probe_buffer.latest := false;
  end;
  if other[l] != NONE then other_latest[l] := false; end;
  memory_latest[l] := false;
end;

procedure allocate(l: Line; r: Request; st: boolean);
var done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & !fill_buffer[e].busy then
      done := true;
      fill_buffer[e].busy := true;
      fill_buffer[e].line := l;
      fill_buffer[e].request := r;
      fill_buffer[e].store := st;
      if HOLD_MISS_BEHIND_EVICTION & evicting(l) then
        cover "miss held behind the eviction of its line" true;
        fill_buffer[e].status := HELD;
      else
        fill_buffer[e].status := READY;
      end;
    end;
  end;
end;

procedure free_fill(e: Entry);
begin
  undefine fill_buffer[e];
  fill_buffer[e].busy := false;
  credit_pulses := credit_pulses + 1;
end;

-- THIS CACHE: LOADS AND STORES

ruleset l: Line do
  rule "load miss"
    cache[l].state = I & !entry_for(l) & free_entry()
  ==>
  begin
    allocate(l, GETS, false);
  end;

  rule "store hit"
    (cache[l].state = E | cache[l].state = M) & !store_miss
  ==>
  begin
    assert cache[l].latest "store merges into a stale line";
    make_stale(l);
    cache[l].state := M;
    cache[l].latest := true;
  end;

  -- The way that holds the line in S is the victim, so it is invalidated at reservation.
  rule "store miss"
    (cache[l].state = I | cache[l].state = S) & !store_miss & !entry_for(l) & free_entry()
  ==>
  begin
    store_miss := true;
    if cache[l].state = S then
      allocate(l, UPGRADE, true);
    else
      allocate(l, GETM, true);
    end;
    undefine cache[l];
    cache[l].state := I;
  end;

  rule "drop clean line"
    (cache[l].state = S | cache[l].state = E)
  ==>
  begin
    undefine cache[l];
    cache[l].state := I;
  end;

  rule "evict dirty line"
    cache[l].state = M & !evict_buffer.busy
  ==>
  begin
    evict_buffer.busy := true;
    evict_buffer.line := l;
    evict_buffer.beats := 0;
    evict_buffer.latest := cache[l].latest;
    undefine cache[l];
    cache[l].state := I;
  end;
end;

-- THIS CACHE: FILL BUFFER

ruleset e: Entry do
  rule "send request"
    fill_buffer[e].busy & fill_buffer[e].status = READY & !request_valid
  ==>
  begin
    request_valid := true;
    request_entry := e;
    fill_buffer[e].status := ISSUED;
  end;

  rule "write line"
    fill_buffer[e].busy & fill_buffer[e].status = FILLING & fill_buffer[e].beats = BEATS
  ==>
  var l: Line;
  begin
    l := fill_buffer[e].line;
    assert cache[l].state = I "fill writes a line that is already present";
    cache[l].state := fill_buffer[e].state;
    cache[l].latest := fill_buffer[e].latest;
    if fill_buffer[e].store then
      assert fill_buffer[e].state = M "store miss filled without ownership";
      assert cache[l].latest "store merges into a stale fill";
      make_stale(l);
      cache[l].latest := true;
      store_miss := false;
    end;
    free_fill(e);
  end;
end;

-- THIS CACHE: PROBES

rule "accept probe"
  probe_channel.valid & !probe_buffer.busy
==>
begin
  probe_buffer.busy := true;
  probe_buffer.line := probe_channel.line;
  probe_buffer.probe := probe_channel.probe;
  probe_buffer.answered := false;
  undefine probe_channel;
  probe_channel.valid := false;
end;

rule "probe lookup"
  probe_buffer.busy & !probe_buffer.answered
  & !(PROBE_WAITS_FOR_EVICTION & evicting(probe_buffer.line))
  & !(PROBE_WAITS_FOR_STARTED_FILL & fill_started(probe_buffer.line))
==>
var l: Line;
begin
  l := probe_buffer.line;
  probe_buffer.answered := true;
  probe_buffer.beats := 0;
  probe_buffer.hit := cache[l].state != I;
  probe_buffer.dirty := cache[l].state = M;
  if cache[l].state = M then
    probe_buffer.latest := cache[l].latest;
  end;
  if cache[l].state != I then
    if probe_buffer.probe = INVALIDATE then
      undefine cache[l];
      cache[l].state := I;
    else
      cache[l].state := S;
    end;
  end;
end;

-- L2: REQUESTS AND FILLS

ruleset exclusive: boolean do
  rule "L2 accepts request"
    request_valid
    & !(L2_NO_REQUEST_WHILE_PROBING & l2_line_busy(fill_buffer[request_entry].line))
    & (exclusive -> fill_buffer[request_entry].request = GETS)
  ==>
  var e: Entry; l: Line; r: Request; state: Mesi;
  begin
    e := request_entry;
    l := fill_buffer[e].line;
    r := fill_buffer[e].request;
    assert !grants[e].valid "request id still outstanding";
    assert !evicting(l) "request overtook the eviction of its line";
    assert !(r = UPGRADE & directory[l] = OWNER) "upgrade from an owner";
    cover "upgrade after the shared copy was probed away" r = UPGRADE & directory[l] = NONE;

    -- recall from the other cache
    if other[l] = OWNER then
      memory_latest[l] := other_latest[l];
    end;
    if other[l] != NONE & (r != GETS | other[l] = OWNER) then
      if r = GETS then
        other[l] := SHARED;
      else
        undefine other_latest[l];
        other[l] := NONE;
      end;
    end;

    if r != GETS then
      state := M;
    elsif exclusive & other[l] = NONE then
      state := E;
    else
      state := S;
    end;
    if state = S then directory[l] := SHARED; else directory[l] := OWNER; end;

    grants[e].valid := true;
    grants[e].line := l;
    grants[e].state := state;
    grants[e].started := false;
    grants[e].latest := memory_latest[l];
    fill_buffer[e].status := WAITING;
    request_valid := false;
    undefine request_entry;
  end;
end;

ruleset e: Entry do
  rule "L2 sends first fill beat"
    grants[e].valid & !grants[e].started & !fill_active & credits > 0
  ==>
  begin
    assert fill_buffer[e].busy & fill_buffer[e].status = WAITING "fill for an entry that is not waiting";
    if fill_buffer[e].request = GETS then
      assert grants[e].state != M & grants[e].state != I "load miss filled in M";
    else
      assert grants[e].state = M "store miss filled without ownership";
    end;
    credits := credits - 1;
    grants[e].started := true;
    fill_active := true;
    fill_entry := e;
    fill_beats := 1;
    fill_buffer[e].status := FILLING;
    fill_buffer[e].beats := 1;
    fill_buffer[e].state := grants[e].state;
    fill_buffer[e].latest := grants[e].latest;
  end;
end;

rule "L2 sends next fill beat"
  fill_active
==>
var e: Entry;
begin
  e := fill_entry;
  assert fill_buffer[e].busy & fill_buffer[e].status = FILLING "fill beat for an idle entry";
  fill_beats := fill_beats + 1;
  fill_buffer[e].beats := fill_beats;
  if fill_beats = BEATS then
    fill_active := false;
    undefine fill_entry;
    undefine fill_beats;
    undefine grants[e];
    grants[e].valid := false;
  end;
end;

rule "L2 counts credit"
  credit_pulses > 0
==>
begin
  assert credits < ENTRIES "more credits than fill buffer entries";
  credits := credits + 1;
  credit_pulses := credit_pulses - 1;
end;

-- L2: EVICTIONS

-- Acceptance never depends on a probe response.
rule "L2 accepts eviction beat"
  evict_buffer.busy
==>
var l: Line;
begin
  l := evict_buffer.line;
  evict_buffer.beats := evict_buffer.beats + 1;
  if evict_buffer.beats = BEATS then
    assert directory[l] = OWNER "eviction from a cache that does not own the line";
    memory_latest[l] := evict_buffer.latest;
    directory[l] := NONE;
    undefine evict_buffer;
    evict_buffer.busy := false;
    for e: Entry do
      if fill_buffer[e].busy & fill_buffer[e].line = l & fill_buffer[e].status = HELD then
        fill_buffer[e].status := READY;
      end;
    end;
  end;
end;

-- L2: PROBES FOR THE OTHER CACHE

ruleset l: Line; p: Probe do
  rule "other cache requests line"
    !probe_outstanding.valid & !probe_channel.valid
    & (p = INVALIDATE -> other[l] != OWNER)
    & (p = DOWNGRADE -> other[l] = NONE)
    & !(L2_NO_PROBE_BEFORE_FIRST_BEAT & l2_line_busy(l))
    & !(probe_outstanding.valid & probe_outstanding.line = l)
  ==>
  begin
    if directory[l] = OWNER | (p = INVALIDATE & directory[l] = SHARED) then
      probe_outstanding.valid := true;
      probe_outstanding.line := l;
      probe_outstanding.probe := p;
      probe_channel.valid := true;
      probe_channel.line := l;
      probe_channel.probe := p;
    else
      if p = INVALIDATE then
        directory[l] := NONE;
        other[l] := OWNER;
      else
        other[l] := SHARED;
      end;
      other_latest[l] := memory_latest[l];
    end;
  end;
end;

rule "L2 accepts probe response beat"
  probe_buffer.busy & probe_buffer.answered
==>
var l: Line;
begin
  l := probe_buffer.line;
  assert probe_outstanding.valid & probe_outstanding.line = l "probe response without a probe";
  probe_buffer.beats := probe_buffer.beats + 1;
  if !probe_buffer.dirty | probe_buffer.beats = BEATS then
    if probe_buffer.dirty then
      assert directory[l] = OWNER "dirty probe response from a cache that does not own the line";
      memory_latest[l] := probe_buffer.latest;
    end;
    if probe_buffer.probe = INVALIDATE then
      directory[l] := NONE;
      other[l] := OWNER;
    else
      if probe_buffer.hit then directory[l] := SHARED; else directory[l] := NONE; end;
      other[l] := SHARED;
    end;
    other_latest[l] := memory_latest[l];
    undefine probe_outstanding;
    probe_outstanding.valid := false;
    undefine probe_buffer;
    probe_buffer.busy := false;
  end;
end;

-- OTHER CACHE

ruleset l: Line do
  rule "other cache writes"
    other[l] = OWNER
  ==>
  begin
    assert other_latest[l] "other cache merges into a stale line";
    make_stale(l);
    other_latest[l] := true;
  end;

  rule "other cache drops line"
    other[l] != NONE & !(probe_outstanding.valid & probe_outstanding.line = l)
  ==>
  begin
    if other[l] = OWNER then
      memory_latest[l] := other_latest[l];
    end;
    undefine other_latest[l];
    other[l] := NONE;
  end;
end;

-- RESET

startstate
begin
  for l: Line do
    cache[l].state := I;
    directory[l] := NONE;
    other[l] := NONE;
    memory_latest[l] := true;
  end;
  for e: Entry do
    fill_buffer[e].busy := false;
    grants[e].valid := false;
  end;
  request_valid := false;
  evict_buffer.busy := false;
  probe_buffer.busy := false;
  store_miss := false;
  probe_channel.valid := false;
  credit_pulses := 0;
  fill_active := false;
  credits := ENTRIES;
  probe_outstanding.valid := false;
end;

-- OWNERSHIP

invariant "one owner"
  forall l: Line do
    (cache[l].state = E | cache[l].state = M) -> (directory[l] = OWNER & other[l] = NONE)
  end;

invariant "shared copy never beside an owner"
  forall l: Line do
    cache[l].state = S -> (directory[l] != NONE & other[l] != OWNER)
  end;

invariant "eviction owns its line"
  evict_buffer.busy -> (directory[evict_buffer.line] = OWNER & other[evict_buffer.line] = NONE);

invariant "owned fill"
  forall e: Entry do
    (fill_buffer[e].busy & fill_buffer[e].status = FILLING)
    -> (fill_buffer[e].state = S | (directory[fill_buffer[e].line] = OWNER & other[fill_buffer[e].line] = NONE))
  end;

-- DATA

invariant "cached data is latest"
  forall l: Line do cache[l].state != I -> cache[l].latest end;

invariant "fill data is latest"
  forall e: Entry do
    (fill_buffer[e].busy & fill_buffer[e].status = FILLING) -> fill_buffer[e].latest
  end;

invariant "eviction data is latest"
  evict_buffer.busy -> evict_buffer.latest;

invariant "probe response data is latest"
  (probe_buffer.busy & probe_buffer.answered & probe_buffer.dirty) -> probe_buffer.latest;

invariant "granted data is latest"
  forall e: Entry do (grants[e].valid & !grants[e].started) -> grants[e].latest end;

invariant "memory is latest without a dirty copy"
  forall l: Line do
    memory_latest[l] | cache[l].state = M | evicting(l) | other[l] = OWNER
    | (probe_buffer.busy & probe_buffer.line = l & probe_buffer.answered & probe_buffer.dirty)
  end;

invariant "other cache data is latest"
  forall l: Line do other[l] != NONE -> other_latest[l] end;

-- SCENARIOS

cover "probe waits for the eviction of its line"
  probe_buffer.busy & !probe_buffer.answered & evicting(probe_buffer.line);

cover "probe waits for a started fill"
  probe_buffer.busy & !probe_buffer.answered & fill_started(probe_buffer.line);

cover "probe meets a fill that has not started"
  probe_buffer.busy & !probe_buffer.answered & entry_for(probe_buffer.line)
  & !fill_started(probe_buffer.line);

cover "dirty probe response"
  probe_buffer.busy & probe_buffer.answered & probe_buffer.dirty;

cover "fill waits for a credit"
  credits = 0 & exists e: Entry do grants[e].valid & !grants[e].started end;

-- DEADLOCK

liveness "every transaction drains"
  !request_valid & !evict_buffer.busy & !probe_buffer.busy & !probe_channel.valid
  & !probe_outstanding.valid & !fill_active & credits = ENTRIES
  & (forall e: Entry do !fill_buffer[e].busy end);
