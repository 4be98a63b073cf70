const
  WAYS: 2;
  LINES: 2;
  ADDRESSES: 3;
  UTAGS: 2;
  ENTRIES: 2;
  SLOTS: 1;                  -- loads the load-store unit keeps outstanding
  PARITY_ERRORS: 1;          -- tag parity errors injected per run

  -- Design rules. Each one is switched off in turn by run.sh to show that a check fails.
  STORE_HOLDS_SET: true;
  HOLD_MISS_BEHIND_EVICTION: true;
  PROBE_WAITS_FOR_EVICTION: true;
  PROBE_WAITS_FOR_STARTED_FILL: true;
  REPLAY_MISS_AT_COMPLETION: true;
  CLEAR_EQUAL_MICROTAG: true;
  SAME_LINE_VICTIM_FIRST: true;
  STORE_MISS_WAITS_FOR_ENTRY: true;
  EXCLUDE_RESERVED_WAYS: true;
  CREDIT_ONLY_AFTER_FILL: true;

type
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Address: 0..ADDRESSES-1;
  UTag: 0..UTAGS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  LoadInput: 0..ADDRESSES;   -- 0 = no load, else address + 1
  StoreInput: 0..LINES;      -- 0 = no store, else line + 1
  QueueCount: 0..2;
  QueueIndex: 0..1;

  Mesi: enum {I, S, E, M};
  Verdict: enum {HIT, MISS, REPLAY};
  Request: enum {GETS, GETM, UPGRADE};
  Probe: enum {INVALIDATE, DOWNGRADE};
  Holder: enum {NONE, SHARED, OWNER};
  EntryStatus: enum {LOOKUP, HELD, REQUEST, WAITING, FILLING, WRITE};
  StoreStage: enum {ST_IDLE, ST_LOOKUP, ST_READ, ST_WRITE, ST_MISS};
  SlotStatus: enum {FREE, ISSUED, WAIT_WAKE};

  WayState: record
    state: Mesi;
    tag: Line;
    fresh: boolean;                          -- data holds the latest value of the line
    uvalid: boolean;
    utag: UTag;
    bad: boolean;                            -- tag parity error
  end;

  Load: record
    valid: boolean;
    slot: Slot;
    address: Address;
    verdict: Verdict;
    way: Way;
    fresh: boolean;
    fbid: Entry;
  end;

  FillEntry: record
    busy: boolean;
    line: Line;
    has_utag: boolean;
    utag: UTag;
    store: boolean;
    request: Request;
    status: EntryStatus;
    way: Way;
    last: boolean;                           -- last beat arrived
    state: Mesi;
    fresh: boolean;
  end;

  EvictEntry: record
    busy: boolean;
    line: Line;
    fresh: boolean;
    first_sent: boolean;
  end;

  ProbeEntry: record
    busy: boolean;
    line: Line;
    probe: Probe;
    answered: boolean;
    hit: boolean;
    dirty: boolean;
    fresh: boolean;
    first_sent: boolean;
  end;

  Grant: record
    valid: boolean;
    line: Line;
    state: Mesi;
    started: boolean;
    fresh: boolean;
  end;

  LsuSlot: record
    status: SlotStatus;
    fbid: Entry;
    check: boolean;
  end;

var
  -- SET
  ways: array[Way] of WayState;

  -- LOAD PIPE
  u_stage: Load;
  m_stage: Load;
  r_stage: Load;
  queue: array[QueueIndex] of Load;          -- entry 0 is the output register
  queue_count: QueueCount;

  -- STORE PIPE
  store_stage: StoreStage;
  store_line: Line;
  store_way: Way;

  -- FILL, EVICTION, PROBE
  fill_buffer: array[Entry] of FillEntry;
  evict_buffer: EvictEntry;
  probe_buffer: ProbeEntry;

  -- PORT REGISTERS
  request_valid: boolean;
  request_entry: Entry;
  fill_in_valid: boolean;
  fill_in_entry: Entry;
  fill_in_last: boolean;
  probe_in_valid: boolean;
  probe_in_line: Line;
  probe_in_probe: Probe;
  wake_valid: boolean;
  wake_fbid: Entry;
  credit_pulse: boolean;
  st_done: boolean;

  -- LOAD-STORE UNIT
  slots: array[Slot] of LsuSlot;
  lsu_store_pending: boolean;
  lsu_store_line: Line;
  parity_errors: 0..PARITY_ERRORS;

  -- L2
  directory: array[Line] of Holder;
  memory_fresh: array[Line] of boolean;
  grants: array[Entry] of Grant;
  fill_active: boolean;
  fill_entry: Entry;
  credits: 0..ENTRIES;
  probe_outstanding: boolean;
  probe_line: Line;

-- ADDRESS MAP
-- Address 0 and 1 are two lines under one microtag, address 2 reaches line 0 under the other.

function line_of(a: Address): Line;
begin
  if a = 1 then return 1; else return 0; end;
end;

function utag_of(a: Address): UTag;
begin
  if a = 2 then return 1; else return 0; end;
end;

-- HELPERS

function entry_for(l: Line): boolean;
begin
  return exists e: Entry do fill_buffer[e].busy & fill_buffer[e].line = l end;
end;

function reserved(w: Way): boolean;
begin
  return exists e: Entry do
    fill_buffer[e].busy & fill_buffer[e].status != LOOKUP & fill_buffer[e].way = w
  end;
end;

function store_holds_set(): boolean;
begin
  return STORE_HOLDS_SET & (store_stage = ST_READ | store_stage = ST_WRITE);
end;

function matches(w: Way; l: Line): boolean;
begin
  return !ways[w].bad & ways[w].state != I & ways[w].tag = l;
end;

-- A write makes every other copy of the line stale.
procedure make_stale(l: Line);
begin
  for w: Way do
    if ways[w].state != I then
      if ways[w].tag = l then ways[w].fresh := false; end;
    end;
  end;
  for e: Entry do
    if fill_buffer[e].busy & fill_buffer[e].line = l
       & (fill_buffer[e].status = FILLING | fill_buffer[e].status = WRITE) then
      fill_buffer[e].fresh := false;
    end;
    if grants[e].valid & grants[e].line = l then grants[e].fresh := false; end;
  end;
  if evict_buffer.busy & evict_buffer.line = l then evict_buffer.fresh := false; end;
  if probe_buffer.busy & probe_buffer.line = l & probe_buffer.answered & probe_buffer.dirty then
    probe_buffer.fresh := false;
  end;
  memory_fresh[l] := false;
end;

procedure invalidate(w: Way);
begin
  undefine ways[w];
  ways[w].state := I;
  ways[w].uvalid := false;
  ways[w].bad := false;
end;

-- Every all-way tag read fixes a way with bad parity by writing it to I.
procedure fix_parity();
begin
  for w: Way do
    if ways[w].bad then
      cover "bad tag found by an all-way lookup" true;
      invalidate(w);
    end;
  end;
end;

procedure write_utag(w: Way; t: UTag);
begin
  if CLEAR_EQUAL_MICROTAG then
    for v: Way do
      if v != w & ways[v].uvalid then
        if ways[v].utag = t then
          ways[v].uvalid := false;
          undefine ways[v].utag;
        end;
      end;
    end;
  end;
  ways[w].uvalid := true;
  ways[w].utag := t;
end;

procedure replay_misses(e: Entry);
begin
  if REPLAY_MISS_AT_COMPLETION then
    for q: QueueIndex do
      if q < queue_count then
        if queue[q].verdict = MISS then
          if queue[q].fbid = e then
            cover "miss response turned into replay at completion" true;
            queue[q].verdict := REPLAY;
            undefine queue[q].fbid;
          end;
        end;
      end;
    end;
  end;
end;

-- Returns ENTRIES when no entry is free.
function free_entry(): 0..ENTRIES;
begin
  for e: Entry do
    if !fill_buffer[e].busy then return e; end;
  end;
  return ENTRIES;
end;

function line_entry(l: Line): 0..ENTRIES;
begin
  for e: Entry do
    if fill_buffer[e].busy & fill_buffer[e].line = l then return e; end;
  end;
  return ENTRIES;
end;

procedure allocate(e: Entry; l: Line);
begin
  fill_buffer[e].busy := true;
  fill_buffer[e].line := l;
  fill_buffer[e].has_utag := false;
  fill_buffer[e].store := false;
  fill_buffer[e].status := LOOKUP;
  fill_buffer[e].last := false;
end;

-- CLOCK

ruleset load_in: LoadInput; store_in: StoreInput; rsp_ready: boolean; pick: Way do
rule "clock"
  (load_in != 0 -> exists s: Slot do slots[s].status = FREE end)
  & (store_in != 0 -> !lsu_store_pending)
  & (rsp_ready | queue_count > 0)
  & (pick = 0 | exists e: Entry do fill_buffer[e].busy & fill_buffer[e].status = LOOKUP end)
==>
var
  tags_taken: boolean;                       -- all eight tag macros read this cycle
  way_taken: array[Way] of boolean;
  completed: boolean;
  e: 0..ENTRIES;
  l: Line;
  w: Way;
  found: boolean;
  victim: Way;
  slot: Slot;
  next_u: Load;
  hit_way: Way;
  before: array[Way] of WayState;
  wake_busy: boolean;
  credit_busy: boolean;
  done_busy: boolean;
begin
  before := ways;
  tags_taken := false;
  for v: Way do way_taken[v] := false; end;

  -- LOAD-STORE UNIT SEES OUTPUTS
  if wake_valid then
    for s: Slot do
      if slots[s].status = WAIT_WAKE then
        if slots[s].fbid = wake_fbid then
          undefine slots[s];
          slots[s].status := FREE;
        end;
      end;
    end;
  end;
  if queue_count > 0 & rsp_ready then
    slot := queue[0].slot;
    assert slots[slot].status = ISSUED "response for a load that is not outstanding";
    if queue[0].verdict = HIT then
      if slots[slot].check then
        assert queue[0].fresh "load hit returns a stale value";
      end;
      undefine slots[slot];
      slots[slot].status := FREE;
    elsif queue[0].verdict = REPLAY then
      undefine slots[slot];
      slots[slot].status := FREE;
    else
      assert fill_buffer[queue[0].fbid].busy "miss response leaves after the wake of its entry";
      slots[slot].status := WAIT_WAKE;
      slots[slot].fbid := queue[0].fbid;
      undefine slots[slot].check;
    end;
    if queue_count = 2 then
      queue[0] := queue[1];
    else
      undefine queue[0];
      queue[0].valid := false;
    end;
    undefine queue[1];
    queue[1].valid := false;
    queue_count := queue_count - 1;
  end;
  if st_done then
    lsu_store_pending := false;
    undefine lsu_store_line;
  end;

  -- L2 COUNTS THE CREDIT PULSE
  if credit_pulse then
    assert credits < ENTRIES "more credits than fill buffer entries";
    credits := credits + 1;
  end;
  wake_busy := false;
  undefine wake_fbid;
  wake_valid := false;
  credit_busy := false;
  credit_pulse := false;
  done_busy := false;
  st_done := false;

  -- PROBE LOOKUP (highest priority)
  if probe_buffer.busy & !probe_buffer.answered & !store_holds_set() then
    l := probe_buffer.line;
    if !(PROBE_WAITS_FOR_EVICTION & evict_buffer.busy & evict_buffer.line = l)
       & !(PROBE_WAITS_FOR_STARTED_FILL & exists f: Entry do
            fill_buffer[f].busy & fill_buffer[f].line = l
            & (fill_buffer[f].status = FILLING | fill_buffer[f].status = WRITE) end)
    then
      tags_taken := true;
      fix_parity();
      probe_buffer.answered := true;
      probe_buffer.first_sent := false;
      probe_buffer.hit := false;
      probe_buffer.dirty := false;
      for v: Way do
        if matches(v, l) then
          probe_buffer.hit := true;
          if ways[v].state = M then
            probe_buffer.dirty := true;
            probe_buffer.fresh := ways[v].fresh;
            way_taken[v] := true;
          end;
          if probe_buffer.probe = INVALIDATE then
            invalidate(v);
          else
            ways[v].state := S;
          end;
        end;
      end;
    end;
  end;

  -- PROBE ACCEPT
  if probe_in_valid & !probe_buffer.busy then
    probe_buffer.busy := true;
    probe_buffer.line := probe_in_line;
    probe_buffer.probe := probe_in_probe;
    probe_buffer.answered := false;
    probe_in_valid := false;
    undefine probe_in_line;
    undefine probe_in_probe;
  end;

  -- FILL WRITE
  completed := false;
  for f: Entry do
    if !completed & !tags_taken & !store_holds_set()
       & fill_buffer[f].busy & fill_buffer[f].status = WRITE then
      completed := true;
      w := fill_buffer[f].way;
      l := fill_buffer[f].line;
      way_taken[w] := true;
      tags_taken := true;
      assert ways[w].state = I "fill writes a way that is not invalid";
      assert !exists v: Way do matches(v, l) end "fill duplicates a line in the set";
      ways[w].state := fill_buffer[f].state;
      ways[w].tag := l;
      ways[w].fresh := fill_buffer[f].fresh;
      ways[w].bad := false;
      if fill_buffer[f].store then
        assert fill_buffer[f].state = M "store miss filled without ownership";
        assert fill_buffer[f].fresh "store merges into a stale fill";
        make_stale(l);
        ways[w].fresh := true;
        st_done := true;
        done_busy := true;
        store_stage := ST_IDLE;
        undefine store_line;
        undefine store_way;
      end;
      if fill_buffer[f].has_utag then
        write_utag(w, fill_buffer[f].utag);
      end;
      wake_valid := true;
      wake_fbid := f;
      wake_busy := true;
      credit_pulse := true;
      credit_busy := true;
      replay_misses(f);
      undefine fill_buffer[f];
      fill_buffer[f].busy := false;
    end;
  end;

  -- FILL BEATS
  if fill_in_valid then
    e := fill_in_entry;
    assert fill_buffer[e].busy & (fill_buffer[e].status = WAITING | fill_buffer[e].status = FILLING)
      "fill beat for an entry that is not waiting";
    if fill_in_last then
      fill_buffer[e].status := WRITE;
    else
      fill_buffer[e].status := FILLING;
      fill_buffer[e].state := grants[e].state;
      fill_buffer[e].fresh := grants[e].fresh;
    end;
    fill_in_valid := false;
    undefine fill_in_entry;
    undefine fill_in_last;
  end;

  -- REQUEST REGISTER
  if !request_valid then
    for f: Entry do
      if !request_valid & fill_buffer[f].busy & fill_buffer[f].status = REQUEST then
        request_valid := true;
        request_entry := f;
        fill_buffer[f].status := WAITING;
      end;
    end;
  end;

  -- HELD MISSES
  for f: Entry do
    if fill_buffer[f].busy & fill_buffer[f].status = HELD then
      if !(evict_buffer.busy & evict_buffer.line = fill_buffer[f].line) then
        fill_buffer[f].status := REQUEST;
      end;
    end;
  end;

  -- VICTIM CHOICE
  -- The tag read, the victim's invalidation and its capture into the eviction buffer are one
  -- step, because no other tag access to the set may come between them.
  completed := false;
  for f: Entry do
    if !completed & !tags_taken & !store_holds_set()
       & fill_buffer[f].busy & fill_buffer[f].status = LOOKUP then
      completed := true;
      tags_taken := true;
      fix_parity();
      l := fill_buffer[f].line;
      found := false;

      -- same line in the set
      if SAME_LINE_VICTIM_FIRST then
        for v: Way do
          if !found & matches(v, l) then
            found := true;
            victim := v;
          end;
        end;
      end;
      if found & !fill_buffer[f].store then
        -- alias: rewrite the microtag only, complete at once unless the wake port is taken
        if !wake_busy then
          cover "alias completes without L2" true;
          if fill_buffer[f].has_utag then
            write_utag(victim, fill_buffer[f].utag);
          end;
          wake_valid := true;
          wake_fbid := f;
          wake_busy := true;
          if !CREDIT_ONLY_AFTER_FILL then
            credit_pulse := true;
          end;
          replay_misses(f);
          undefine fill_buffer[f];
          fill_buffer[f].busy := false;
        end;
      else
        if found then
          assert ways[victim].state = S "store miss meets its line owned";
          cover "upgrade" true;
          fill_buffer[f].request := UPGRADE;
        else
          if fill_buffer[f].store then fill_buffer[f].request := GETM; end;
          -- equal microtag
          if fill_buffer[f].has_utag then
            for v: Way do
              if !found & ways[v].uvalid & !(EXCLUDE_RESERVED_WAYS & reserved(v)) then
                if ways[v].utag = fill_buffer[f].utag then
                  found := true;
                  victim := v;
                end;
              end;
            end;
          end;
          -- invalid way
          for v: Way do
            if !found & ways[v].state = I & !(EXCLUDE_RESERVED_WAYS & reserved(v)) then
              found := true;
              victim := v;
            end;
          end;
          -- pseudo-LRU, any way that is not reserved
          if !found & !(EXCLUDE_RESERVED_WAYS & reserved(pick)) then
            found := true;
            victim := pick;
          end;
        end;

        if found & ways[victim].state = M & evict_buffer.busy then
          found := false;                -- waits for the eviction buffer
        end;
        if found then
          fill_buffer[f].way := victim;
          cover "store to a clean victim after reservation"
            (ways[victim].state = S | ways[victim].state = E) & store_stage = ST_LOOKUP & store_line = ways[victim].tag;
          if ways[victim].state = M then
            evict_buffer.busy := true;
            evict_buffer.line := ways[victim].tag;
            evict_buffer.fresh := ways[victim].fresh;
            evict_buffer.first_sent := false;
            way_taken[victim] := true;
          end;
          invalidate(victim);
          if HOLD_MISS_BEHIND_EVICTION & evict_buffer.busy & evict_buffer.line = l then
            cover "miss held behind the eviction of its line" true;
            fill_buffer[f].status := HELD;
          else
            fill_buffer[f].status := REQUEST;
          end;
        end;
      end;
    end;
  end;

  -- STORE PIPE
  if store_stage = ST_WRITE then
    w := store_way;
    assert ways[w].state = E | ways[w].state = M "store writes a way it no longer owns";
    assert ways[w].tag = store_line "store writes another line";
    way_taken[w] := true;
    assert ways[w].fresh "store merges into a stale line";
    make_stale(store_line);
    ways[w].state := M;
    ways[w].bad := false;
    ways[w].fresh := true;
    assert !done_busy "two st_done pulses in one cycle";
    st_done := true;
    store_stage := ST_IDLE;
    undefine store_line;
    undefine store_way;
  elsif store_stage = ST_READ then
    way_taken[store_way] := true;
    store_stage := ST_WRITE;
  elsif store_stage = ST_LOOKUP & !tags_taken then
    l := store_line;
    cover "store miss waits for a pending load fill"
      exists f: Entry do fill_buffer[f].busy & fill_buffer[f].line = l & !fill_buffer[f].store end;
    if !(STORE_MISS_WAITS_FOR_ENTRY & entry_for(l)) then
      tags_taken := true;
      fix_parity();
      found := false;
      for v: Way do
        if !found & matches(v, l) then
          found := true;
          hit_way := v;
        end;
      end;
      if found & (ways[hit_way].state = E | ways[hit_way].state = M) then
        store_way := hit_way;
        store_stage := ST_READ;
      else
        e := free_entry();
        if e != ENTRIES then
          allocate(e, l);
          fill_buffer[e].store := true;
          store_stage := ST_MISS;
        end;
      end;
    end;
  end;

  -- LOAD R STAGE: merge or allocate
  if r_stage.valid & r_stage.verdict = MISS then
    l := line_of(r_stage.address);
    e := line_entry(l);
    if e != ENTRIES then
      if fill_buffer[e].status = WRITE then
        r_stage.verdict := REPLAY;
      else
        r_stage.fbid := e;
      end;
    else
      e := free_entry();
      if e = ENTRIES then
        r_stage.verdict := REPLAY;
      else
        allocate(e, l);
        fill_buffer[e].has_utag := true;
        fill_buffer[e].utag := utag_of(r_stage.address);
        fill_buffer[e].request := GETS;
        r_stage.fbid := e;
      end;
    end;
  end;

  -- LOAD QUEUE
  if r_stage.valid then
    queue[queue_count] := r_stage;
    queue_count := queue_count + 1;
  end;

  -- LOAD M STAGE
  r_stage := m_stage;

  -- LOAD U STAGE: microtag, arbitration, macro read
  m_stage := u_stage;
  if u_stage.valid then
    found := false;
    for v: Way do
      if !found & before[v].uvalid then
        if before[v].utag = utag_of(u_stage.address) then
          found := true;
          m_stage.way := v;
        end;
      end;
    end;
    if found & (tags_taken | way_taken[m_stage.way]) then
      m_stage.verdict := REPLAY;
      undefine m_stage.way;
    elsif found & before[m_stage.way].bad then
      cover "load predicts a way with a bad tag" true;
      m_stage.verdict := MISS;
      undefine m_stage.way;
    elsif found & before[m_stage.way].state != I
          & before[m_stage.way].tag = line_of(u_stage.address) then
      m_stage.verdict := HIT;
      m_stage.fresh := before[m_stage.way].fresh;
    else
      m_stage.verdict := MISS;
      undefine m_stage.way;
    end;
  end;

  -- LOAD ACCEPT
  undefine u_stage;
  u_stage.valid := false;
  if load_in != 0 then
    found := false;
    for s: Slot do
      if !found & slots[s].status = FREE then
        found := true;
        slot := s;
      end;
    end;
    l := line_of(load_in - 1);
    slots[slot].status := ISSUED;
    slots[slot].check := !(lsu_store_pending & lsu_store_line = l);
    u_stage.valid := true;
    u_stage.slot := slot;
    u_stage.address := load_in - 1;
  end;

  -- STORE ACCEPT
  if store_in != 0 & store_stage = ST_IDLE then
    store_stage := ST_LOOKUP;
    store_line := store_in - 1;
    lsu_store_pending := true;
    lsu_store_line := store_in - 1;
  end;
end;
end;

-- L2

ruleset exclusive: boolean do
  rule "L2 accepts request"
    request_valid & !(probe_outstanding & probe_line = fill_buffer[request_entry].line)
    & (exclusive -> fill_buffer[request_entry].request = GETS)
  ==>
  var e: Entry; l: Line; state: Mesi;
  begin
    e := request_entry;
    l := fill_buffer[e].line;
    assert !grants[e].valid "request id still outstanding";
    assert !(evict_buffer.busy & evict_buffer.line = l) "request overtook the eviction of its line";
    assert !(fill_buffer[e].request = UPGRADE & directory[l] = OWNER) "upgrade from an owner";
    if fill_buffer[e].request != GETS then
      state := M;
    elsif exclusive then
      state := E;
    else
      state := S;
    end;
    if state = S then directory[l] := SHARED; else directory[l] := OWNER; end;
    grants[e].valid := true;
    grants[e].line := l;
    grants[e].state := state;
    grants[e].started := false;
    grants[e].fresh := memory_fresh[l];
    request_valid := false;
    undefine request_entry;
  end;
end;

ruleset e: Entry do
  rule "L2 sends first fill beat"
    grants[e].valid & !grants[e].started & !fill_active & credits > 0 & !fill_in_valid
  ==>
  begin
    credits := credits - 1;
    grants[e].started := true;
    fill_active := true;
    fill_entry := e;
    fill_in_valid := true;
    fill_in_entry := e;
    fill_in_last := false;
  end;
end;

rule "L2 sends last fill beat"
  fill_active & !fill_in_valid
==>
begin
  fill_in_valid := true;
  fill_in_entry := fill_entry;
  fill_in_last := true;
  undefine grants[fill_entry];
  grants[fill_entry].valid := false;
  fill_active := false;
  undefine fill_entry;
end;

rule "L2 accepts eviction beat"
  evict_buffer.busy
==>
var l: Line;
begin
  l := evict_buffer.line;
  if !evict_buffer.first_sent then
    evict_buffer.first_sent := true;
  else
    assert directory[l] = OWNER "eviction from a cache that does not own the line";
    memory_fresh[l] := evict_buffer.fresh;
    directory[l] := NONE;
    undefine evict_buffer;
    evict_buffer.busy := false;
  end;
end;

ruleset l: Line; p: Probe do
  rule "L2 sends probe"
    !probe_outstanding & !probe_in_valid
    & (p = INVALIDATE -> directory[l] != NONE)
    & (p = DOWNGRADE -> directory[l] = OWNER)
    & !(exists f: Entry do grants[f].valid & grants[f].line = l & !grants[f].started end)
  ==>
  begin
    probe_outstanding := true;
    probe_line := l;
    probe_in_valid := true;
    probe_in_line := l;
    probe_in_probe := p;
  end;
end;

rule "L2 accepts probe response beat"
  probe_buffer.busy & probe_buffer.answered
==>
var l: Line;
begin
  l := probe_buffer.line;
  assert probe_outstanding & probe_line = l "probe response without a probe";
  if probe_buffer.dirty & !probe_buffer.first_sent then
    probe_buffer.first_sent := true;
  else
    if probe_buffer.dirty then
      assert directory[l] = OWNER "dirty probe response from a cache that does not own the line";
      memory_fresh[l] := probe_buffer.fresh;
    end;
    if probe_buffer.probe = INVALIDATE | !probe_buffer.hit then
      directory[l] := NONE;
    else
      directory[l] := SHARED;
    end;
    probe_outstanding := false;
    undefine probe_line;
    undefine probe_buffer;
    probe_buffer.busy := false;
  end;
end;

-- TAG PARITY ERROR
-- Only clean or invalid ways are hit, because a dirty way with a bad tag loses its data by
-- design (the error log marks it uncorrectable).
ruleset w: Way do
  rule "tag parity error"
    !ways[w].bad & ways[w].state != M & !reserved(w) & parity_errors < PARITY_ERRORS
  ==>
  begin
    ways[w].bad := true;
    parity_errors := parity_errors + 1;
  end;
end;

-- RESET

startstate
begin
  for w: Way do
    ways[w].state := I;
    ways[w].uvalid := false;
    ways[w].bad := false;
  end;
  u_stage.valid := false;
  m_stage.valid := false;
  r_stage.valid := false;
  for q: QueueIndex do queue[q].valid := false; end;
  queue_count := 0;
  store_stage := ST_IDLE;
  for e: Entry do
    fill_buffer[e].busy := false;
    grants[e].valid := false;
  end;
  evict_buffer.busy := false;
  probe_buffer.busy := false;
  request_valid := false;
  fill_in_valid := false;
  probe_in_valid := false;
  wake_valid := false;
  credit_pulse := false;
  st_done := false;
  for s: Slot do slots[s].status := FREE; end;
  lsu_store_pending := false;
  parity_errors := 0;
  for l: Line do
    memory_fresh[l] := true;
    directory[l] := NONE;
  end;
  fill_active := false;
  credits := ENTRIES;
  probe_outstanding := false;
end;

-- OWNERSHIP

invariant "owner known to L2"
  forall w: Way do
    (ways[w].state = E | ways[w].state = M) -> directory[ways[w].tag] = OWNER
  end;

invariant "shared copy known to L2"
  forall w: Way do
    ways[w].state = S -> directory[ways[w].tag] != NONE
  end;

invariant "one copy of a line per set"
  forall v: Way do forall w: Way do
    (v != w & ways[v].state != I & ways[w].state != I) -> ways[v].tag != ways[w].tag
  end end;

invariant "one valid way per microtag"
  forall v: Way do forall w: Way do
    (v != w & ways[v].uvalid & ways[w].uvalid) -> ways[v].utag != ways[w].utag
  end end;

-- DATA

invariant "cached data is latest"
  forall w: Way do ways[w].state != I -> ways[w].fresh end;

invariant "fill data is latest"
  forall e: Entry do
    (fill_buffer[e].busy & (fill_buffer[e].status = FILLING | fill_buffer[e].status = WRITE))
    -> fill_buffer[e].fresh
  end;

invariant "eviction data is latest"
  evict_buffer.busy -> evict_buffer.fresh;

invariant "probe response data is latest"
  (probe_buffer.busy & probe_buffer.answered & probe_buffer.dirty) -> probe_buffer.fresh;

invariant "memory is latest without a dirty copy"
  forall l: Line do
    memory_fresh[l]
    | (exists w: Way do ways[w].state = M & ways[w].tag = l end)
    | (evict_buffer.busy & evict_buffer.line = l)
    | (probe_buffer.busy & probe_buffer.line = l & probe_buffer.answered & probe_buffer.dirty)
  end;

-- SCENARIOS

cover "victim choice waits for a store holding the set"
  store_holds_set() & exists e: Entry do fill_buffer[e].busy & fill_buffer[e].status = LOOKUP end;

cover "probe waits for the eviction of its line"
  probe_buffer.busy & !probe_buffer.answered & evict_buffer.busy & evict_buffer.line = probe_buffer.line;

cover "probe waits for a started fill"
  probe_buffer.busy & !probe_buffer.answered
  & exists e: Entry do fill_buffer[e].busy & fill_buffer[e].line = probe_buffer.line
                       & fill_buffer[e].status = FILLING end;

cover "dirty probe response"
  probe_buffer.busy & probe_buffer.answered & probe_buffer.dirty;

cover "two fill buffer entries busy"
  forall e: Entry do fill_buffer[e].busy end;

-- DEADLOCK

liveness "every miss, store and probe completes"
  !u_stage.valid & !m_stage.valid & !r_stage.valid & queue_count = 0
  & (forall s: Slot do slots[s].status = FREE end)
  & store_stage = ST_IDLE & !lsu_store_pending
  & (forall e: Entry do !fill_buffer[e].busy end)
  & !evict_buffer.busy & !probe_buffer.busy & !probe_in_valid & !probe_outstanding
  & !request_valid & !fill_active & credits = ENTRIES;
