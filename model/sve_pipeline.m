-- ============================================================================
-- sve_pipeline.m
-- Cycle model of the slice tracker and index pipeline
-- ============================================================================
--
-- One transition is one core_clk cycle. Cycle 4 is the slice input register,
-- cycle 5 the tracker match against registered entries and the index read,
-- cycle 6 the allocation, the allocate and release bypasses, the way compare
-- with the same-set forwarding and the decision, cycle 7 the DRAM arbiter.
-- The index row is written back from an update register in a cycle in which
-- no lookup reads the macro. A woken entry, and a write miss whose bucket has
-- returned, pass through cycles 5 and 6 again in a cycle that the input
-- register leaves free.
--
-- Size: two lines of one region in one index set (one way, dirty bit in a
-- flop) and one bucket of two entries, two tracker entries, a one-entry
-- victim buffer, one line-buffer line for old lines and two log slots per
-- epoch. Epochs 0 to 2, and a snapshot open is taken only while the slice is
-- idle, with a scrub when the epoch wraps.
--
-- Data is a version label: 0 for the line as it was when the snapshot was
-- opened, 1 for any later write. A snapshot read and a log copy must carry
-- 0, a live read must carry 1 exactly when a write of its line was accepted
-- before it in the epoch. Which of several later writes a live read sees is
-- left to the order checks here and to the message model, which carries
-- values.
--
-- The memory performs each request when it issues, which is exact under
-- same-address issue order, and a read response returns after any number of
-- cycles, in any order. The arbiter grants any ready request, one per cycle,
-- and dram_req_ready is always high.
--
-- Left out: the top (requests arrive in cycle 4 with their stamps and the
-- tracker credit returns the cycle after a release), log segments and the
-- lost outcomes (the message model has them), write-data lines of the line
-- buffer, the response path toward the host, reset and MBIST.
--
-- Deadlock: the host may stop sending, and may start again only once the
-- slice is idle. A state whose only successor is itself is a deadlock
-- (stuttering detection).

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LINES:        2;
  ENTRIES:      2;
  EPOCHS:       3;
  SLOTS:        2;
  BUCKET_WAYS:  2;
  OLD_LINES:    1;
  POOL_DEPTH:   2;
  ENTRY_GRANTS: 6;
  GRANT_CHOICES: ENTRIES*ENTRY_GRANTS + 3;

type
  Line:         0..LINES-1;
  EntryId:      0..ENTRIES-1;
  Credits:      0..ENTRIES;
  OrderCount:   0..ENTRIES;
  Epoch:        0..EPOCHS-1;
  Value:        0..1;
  Slot:         0..SLOTS-1;
  SlotCount:    0..SLOTS;
  BucketWay:    0..BUCKET_WAYS-1;
  OldLine:      0..OLD_LINES-1;
  PoolIndex:    0..POOL_DEPTH-1;
  PoolCount:    0..POOL_DEPTH;
  PoolChoice:   0..POOL_DEPTH;
  HostChoice:   0..3*LINES;
  GrantChoice:  0..GRANT_CHOICES-1;

  Kind:         enum { LIVE_READ, WRITE, SNAP_READ };
  Phase:        enum { WAIT, LOOKUP, FILL, IN_PIPE, ACTIVE };
  StageOp:      enum { OP_NONE, OP_NEW, OP_REPLAY, OP_FILL };
  FetchState:   enum { F_NONE, F_NEED, F_OUT, F_DONE };
  Grant:        enum { G_OLD_READ, G_LIVE_WRITE, G_HOST_READ, G_SNAP_LIVE, G_FETCH, G_APPEND,
                       G_WB_FETCH, G_WB_WRITE, G_NONE };
  Tag:          enum { T_LINE, T_ENTRY_FETCH, T_WB_FETCH };
  LockOwner:    enum { UNLOCKED, LOCK_ENTRY, LOCK_WRITEBACK };
  WritebackState: enum { WB_IDLE, WB_FETCH, WB_MERGED };

  Request: record
    kind:   Kind;
    line:   Line;
    epoch:  Epoch;
    expect: Value;
  end;

  IndexEntry: record
    valid: boolean;
    line:  Line;
    epoch: Epoch;
    slot:  Slot;
  end;

  Bucket: array[BucketWay] of IndexEntry;

  Stage: record
    op:             StageOp;
    req:            Request;
    entry:          EntryId;
    match_valid:    boolean;
    match_entry:    EntryId;
    match_released: boolean;
    row:            IndexEntry;
  end;

  TrackerEntry: record
    valid:      boolean;
    req:        Request;
    tail:       boolean;
    linked:     boolean;
    link:       EntryId;
    phase:      Phase;
    old_read:   boolean;
    live_write: boolean;
    host_read:  boolean;
    host_log:   boolean;
    host_slot:  Slot;
    snap_live:  boolean;
    fetch:      FetchState;
    found:      boolean;
    found_slot: Slot;
    append:     boolean;
    slot:       Slot;
    buffered:   boolean;
    buffer:     OldLine;
  end;

  BufferLine: record
    used:    boolean;
    present: boolean;
    data:    Value;
    drop:    boolean;
  end;

  DramResponse: record
    tag:    Tag;
    buffer: OldLine;
    data:   Value;
    entry:  EntryId;
    image:  Bucket;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- pipeline registers
  stage4_valid:   boolean;
  stage4:         Request;
  stage5:         Stage;
  stage6:         Stage;
  free_valid:     boolean;
  free_entry:     EntryId;
  alloc_valid:    boolean;
  alloc_entry:    EntryId;
  alloc_line:     Line;

  -- tracker and line buffer
  tracker:        array[EntryId] of TrackerEntry;
  buffer:         array[OldLine] of BufferLine;

  -- index: macro row, update not yet written, dirty flop, victim buffer
  macro_row:      IndexEntry;
  update_valid:   boolean;
  update_row:     IndexEntry;
  way_dirty:      boolean;
  victim:         IndexEntry;
  writeback:      WritebackState;
  writeback_image: Bucket;
  lock:           LockOwner;
  lock_entry:     EntryId;

  -- log pointer and epoch
  epoch:          Epoch;
  next_slot:      SlotCount;

  -- DRAM
  live:           array[Line] of Value;
  log:            array[Slot] of Value;
  bucket:         Bucket;
  pool:           array[PoolIndex] of DramResponse;
  pool_count:     PoolCount;

  -- host and checker
  credits:        Credits;
  host_stopped:   boolean;
  latest:         array[Line] of Value;
  assigned:       array[Line] of boolean;
  order:          array[Line] of array[EntryId] of EntryId;
  order_count:    array[Line] of OrderCount;

  -- within one cycle
  released:       array[EntryId] of boolean;
  release_count:  Credits;
  updated:        boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_index_entry(var e: IndexEntry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.op := OP_NONE;
end;

procedure clear_entry(e: EntryId);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure clear_buffer(b: OldLine);
begin
  undefine buffer[b];
  buffer[b].used := false;
end;

function free_buffer(): boolean;
begin
  return exists b: OldLine do !buffer[b].used endexists;
end;

function first_free_buffer(): OldLine;
begin
  for b: OldLine do
    if !buffer[b].used then
      return b;
    endif;
  endfor;
  error "no free line-buffer line";
end;

procedure add_response(r: DramResponse);
begin
  assert pool_count < POOL_DEPTH "response pool overflow";
  pool[pool_count] := r;
  pool_count := pool_count + 1;
end;

-- one owner: only the oldest request of a line touches it
procedure owner_check(e: EntryId);
var l: Line;
begin
  l := tracker[e].req.line;
  assert order_count[l] > 0 & order[l][0] = e "line accessed by a request that is not its oldest";
end;

procedure host_data(data: Value; expect: Value);
begin
  assert data = expect "read returned the wrong line value";
end;

procedure take_slot(e: EntryId);
var l: Line;
begin
  l := tracker[e].req.line;
  assert !assigned[l] "line logged twice in one epoch";
  assert next_slot < SLOTS "log slots used up";
  assigned[l] := true;
  tracker[e].slot := next_slot;
  next_slot := next_slot + 1;
end;

procedure write_row(n: IndexEntry);
begin
  update_valid := true;
  update_row := n;
  updated := true;
end;

-- ============================================================================
-- Release and wake-up
-- ============================================================================

procedure release(e: EntryId);
var l: Line;
begin
  l := tracker[e].req.line;
  assert order_count[l] > 0 & order[l][0] = e "same-line requests released out of arrival order";
  for i: EntryId do
    if i + 1 < order_count[l] then
      order[l][i] := order[l][i + 1];
    endif;
  endfor;
  undefine order[l][order_count[l] - 1];
  order_count[l] := order_count[l] - 1;

  for f: EntryId do
    if tracker[f].valid & tracker[f].linked & tracker[f].link = e then
      tracker[f].linked := false;
      undefine tracker[f].link;
      if tracker[f].req.kind = LIVE_READ then
        tracker[f].phase := ACTIVE;
        tracker[f].host_read := true;
        tracker[f].host_log := false;
      else
        tracker[f].phase := LOOKUP;
      endif;
    endif;
  endfor;

  clear_entry(e);
  released[e] := true;
  release_count := release_count + 1;
end;

function finished(e: EntryId): boolean;
begin
  return tracker[e].valid & tracker[e].phase = ACTIVE
       & !tracker[e].old_read & !tracker[e].live_write & !tracker[e].host_read
       & !tracker[e].snap_live & !tracker[e].append & tracker[e].fetch = F_NONE;
end;

procedure try_release(e: EntryId);
begin
  if finished(e) then
    release(e);
  endif;
end;

-- ============================================================================
-- Cycle 6 decisions
-- ============================================================================

procedure decide(e: EntryId; row: IndexEntry);
var l: Line;
var current: boolean;
var older: boolean;
var n: IndexEntry;
begin
  l := tracker[e].req.line;
  current := (row.valid & row.line = l & row.epoch = tracker[e].req.epoch)
           | (victim.valid & victim.line = l);
  older := row.valid & row.line = l & row.epoch != tracker[e].req.epoch;
  tracker[e].phase := ACTIVE;
  tracker[e].old_read := false;
  tracker[e].live_write := false;
  tracker[e].host_read := false;
  tracker[e].snap_live := false;
  tracker[e].append := false;
  tracker[e].fetch := F_NONE;
  tracker[e].buffered := false;

  switch tracker[e].req.kind
    case LIVE_READ:
      tracker[e].host_read := true;
      tracker[e].host_log := false;

    case WRITE:
      tracker[e].live_write := true;
      if current then
        cover "write hits the victim buffer" victim.valid & victim.line = l;
      elsif older then
        take_slot(e);
        tracker[e].old_read := true;
        tracker[e].append := true;
        n.valid := true;
        n.line := l;
        n.epoch := tracker[e].req.epoch;
        n.slot := tracker[e].slot;
        write_row(n);
        way_dirty := true;
      else
        tracker[e].old_read := true;
        tracker[e].fetch := F_NEED;
      endif;

    case SNAP_READ:
      if victim.valid & victim.line = l then
        cover "snapshot read hits the victim buffer" true;
        tracker[e].host_read := true;
        tracker[e].host_log := true;
        tracker[e].host_slot := victim.slot;
      elsif current then
        tracker[e].host_read := true;
        tracker[e].host_log := true;
        tracker[e].host_slot := row.slot;
      elsif older then
        tracker[e].host_read := true;
        tracker[e].host_log := false;
      else
        tracker[e].snap_live := true;
        tracker[e].fetch := F_NEED;
      endif;
  endswitch;
end;

-- Fill of a write miss: a second pass through cycles 5 and 6, so the row it
-- merges into is the current one.
procedure fill(e: EntryId; row: IndexEntry);
var l: Line;
var n: IndexEntry;
var evict: boolean;
var b: OldLine;
begin
  l := tracker[e].req.line;
  assert !(row.valid & row.line = l) "line inserted twice";
  evict := row.valid & way_dirty & row.epoch = tracker[e].req.epoch;

  if evict & victim.valid then
    -- victim buffer full: the fill waits and passes again
    tracker[e].phase := FILL;
  else
    if evict then
      cover "fill evicts a dirty current entry" true;
      victim := row;
      writeback := WB_IDLE;
    endif;
    n.valid := true;
    n.line := l;
    n.epoch := tracker[e].req.epoch;
    if tracker[e].found then
      n.slot := tracker[e].found_slot;
      way_dirty := false;
      -- already logged: the old line is not needed
      if tracker[e].buffered then
        b := tracker[e].buffer;
        if buffer[b].present then
          clear_buffer(b);
        else
          buffer[b].drop := true;
        endif;
        tracker[e].buffered := false;
      endif;
      tracker[e].old_read := false;
    else
      take_slot(e);
      n.slot := tracker[e].slot;
      way_dirty := true;
      tracker[e].append := true;
    endif;
    write_row(n);
    tracker[e].fetch := F_NONE;
    tracker[e].phase := ACTIVE;
  endif;
end;

-- ============================================================================
-- Cycle 7 arbiter, one DRAM request per cycle
-- ============================================================================

function grant_ready(e: EntryId; g: Grant): boolean;
begin
  switch g
    case G_OLD_READ:
      return tracker[e].valid & tracker[e].old_read & free_buffer() & pool_count < POOL_DEPTH;
    case G_LIVE_WRITE:
      return tracker[e].valid & tracker[e].live_write & !tracker[e].old_read;
    case G_HOST_READ:
      return tracker[e].valid & tracker[e].host_read;
    case G_SNAP_LIVE:
      return tracker[e].valid & tracker[e].snap_live & free_buffer() & pool_count < POOL_DEPTH;
    case G_FETCH:
      return tracker[e].valid & tracker[e].fetch = F_NEED & lock = UNLOCKED & pool_count < POOL_DEPTH;
    case G_APPEND:
      return tracker[e].valid & tracker[e].append & tracker[e].buffered
           & buffer[tracker[e].buffer].present;
    case G_WB_FETCH:
      return e = 0 & victim.valid & writeback = WB_IDLE & lock = UNLOCKED & pool_count < POOL_DEPTH;
    case G_WB_WRITE:
      return e = 0 & writeback = WB_MERGED;
    case G_NONE:
      return false;
  endswitch;
end;

function grant_entry(c: GrantChoice): EntryId;
begin
  if c < ENTRIES * ENTRY_GRANTS then
    return c / ENTRY_GRANTS;
  else
    return 0;
  endif;
end;

function grant_kind(c: GrantChoice): Grant;
var i: 0..ENTRY_GRANTS-1;
begin
  if c = GRANT_CHOICES - 3 then
    return G_WB_FETCH;
  elsif c = GRANT_CHOICES - 2 then
    return G_WB_WRITE;
  elsif c = GRANT_CHOICES - 1 then
    return G_NONE;
  endif;
  i := c % ENTRY_GRANTS;
  switch i
    case 0: return G_OLD_READ;
    case 1: return G_LIVE_WRITE;
    case 2: return G_HOST_READ;
    case 3: return G_SNAP_LIVE;
    case 4: return G_FETCH;
    else return G_APPEND;
  endswitch;
end;

function nothing_ready(): boolean;
begin
  return !exists f: EntryId do exists h: Grant do
           h != G_NONE & grant_ready(f, h)
         endexists endexists;
end;

procedure issue_line_read(e: EntryId; t: Tag);
var r: DramResponse;
var b: OldLine;
begin
  b := first_free_buffer();
  buffer[b].used := true;
  buffer[b].present := false;
  buffer[b].drop := false;
  tracker[e].buffered := true;
  tracker[e].buffer := b;
  undefine r;
  r.tag := t;
  r.buffer := b;
  r.data := live[tracker[e].req.line];
  add_response(r);
end;

procedure issue(e: EntryId; g: Grant);
var r: DramResponse;
var l: Line;
var b: OldLine;
begin
  switch g
    case G_OLD_READ:
      owner_check(e);
      issue_line_read(e, T_LINE);
      tracker[e].old_read := false;

    case G_LIVE_WRITE:
      owner_check(e);
      l := tracker[e].req.line;
      live[l] := 1;
      tracker[e].live_write := false;
      try_release(e);

    case G_HOST_READ:
      owner_check(e);
      l := tracker[e].req.line;
      if tracker[e].host_log then
        host_data(log[tracker[e].host_slot], 0);
      elsif tracker[e].req.kind = SNAP_READ then
        host_data(live[l], 0);
      else
        host_data(live[l], tracker[e].req.expect);
      endif;
      tracker[e].host_read := false;
      try_release(e);

    case G_SNAP_LIVE:
      owner_check(e);
      issue_line_read(e, T_LINE);
      tracker[e].snap_live := false;

    case G_FETCH:
      lock := LOCK_ENTRY;
      lock_entry := e;
      undefine r;
      r.tag := T_ENTRY_FETCH;
      r.entry := e;
      r.image := bucket;
      add_response(r);
      tracker[e].fetch := F_OUT;

    case G_APPEND:
      l := tracker[e].req.line;
      b := tracker[e].buffer;
      assert buffer[b].data = 0 "logged copy differs from the line at snapshot open";
      log[tracker[e].slot] := buffer[b].data;
      clear_buffer(b);
      tracker[e].buffered := false;
      tracker[e].append := false;
      try_release(e);

    case G_WB_FETCH:
      lock := LOCK_WRITEBACK;
      undefine r;
      r.tag := T_WB_FETCH;
      r.image := bucket;
      add_response(r);
      writeback := WB_FETCH;

    case G_WB_WRITE:
      cover "victim written back" true;
      bucket := writeback_image;
      undefine writeback_image;
      clear_index_entry(victim);
      writeback := WB_IDLE;
      lock := UNLOCKED;

    case G_NONE:
  endswitch;
end;

-- merge of the victim into the fetched bucket
procedure merge(image: Bucket);
var placed: boolean;
var m: Bucket;
begin
  m := image;
  placed := false;
  for w: BucketWay do
    if !placed & m[w].valid & m[w].line = victim.line then
      m[w] := victim;
      placed := true;
    endif;
  endfor;
  for w: BucketWay do
    if !placed & !m[w].valid then
      m[w] := victim;
      placed := true;
    endif;
  endfor;
  for w: BucketWay do
    if !placed & m[w].epoch != victim.epoch then
      m[w] := victim;
      placed := true;
    endif;
  endfor;
  assert placed "bucket full";
  writeback_image := m;
  writeback := WB_MERGED;
end;

-- ============================================================================
-- DRAM response, taken at the end of the cycle
-- ============================================================================

procedure respond(p: PoolIndex);
var r: DramResponse;
var b: OldLine;
var e: EntryId;
begin
  r := pool[p];
  for i: PoolIndex do
    if i >= p & i + 1 < pool_count then
      pool[i] := pool[i + 1];
    endif;
  endfor;
  undefine pool[pool_count - 1];
  pool_count := pool_count - 1;

  switch r.tag
    case T_LINE:
      b := r.buffer;
      assert buffer[b].used & !buffer[b].present "unexpected line response";
      if buffer[b].drop then
        clear_buffer(b);
      else
        buffer[b].present := true;
        buffer[b].data := r.data;
      endif;

    case T_ENTRY_FETCH:
      e := r.entry;
      assert tracker[e].valid & tracker[e].fetch = F_OUT & lock = LOCK_ENTRY & lock_entry = e
             "unexpected bucket response";
      lock := UNLOCKED;
      undefine lock_entry;
      tracker[e].fetch := F_DONE;
      tracker[e].found := false;
      for w: BucketWay do
        if r.image[w].valid & r.image[w].line = tracker[e].req.line
           & r.image[w].epoch = tracker[e].req.epoch then
          tracker[e].found := true;
          tracker[e].found_slot := r.image[w].slot;
        endif;
      endfor;
      if tracker[e].req.kind = WRITE then
        tracker[e].phase := FILL;
      endif;

    case T_WB_FETCH:
      assert victim.valid & writeback = WB_FETCH & lock = LOCK_WRITEBACK "unexpected write-back response";
      merge(r.image);
  endswitch;
end;

-- snapshot read miss after its bucket has returned
procedure resolve(e: EntryId);
var b: OldLine;
begin
  if tracker[e].found then
    cover "snapshot read miss finds the logged copy" true;
    tracker[e].host_read := true;
    tracker[e].host_log := true;
    tracker[e].host_slot := tracker[e].found_slot;
    tracker[e].snap_live := false;
    tracker[e].fetch := F_NONE;
    if tracker[e].buffered then
      b := tracker[e].buffer;
      if buffer[b].present then
        clear_buffer(b);
      else
        buffer[b].drop := true;
      endif;
      tracker[e].buffered := false;
    endif;
  elsif tracker[e].buffered & buffer[tracker[e].buffer].present then
    b := tracker[e].buffer;
    host_data(buffer[b].data, 0);
    clear_buffer(b);
    tracker[e].buffered := false;
    tracker[e].fetch := F_NONE;
    try_release(e);
  endif;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(host_valid: boolean; k: Kind; l: Line; p: PoolChoice; ge: EntryId; g: Grant);
var s5: Stage;
var s6: Stage;
var row_read: IndexEntry;
var update_was_valid: boolean;
var update_was: IndexEntry;
var was_valid: array[EntryId] of boolean;
var match_valid: boolean;
var match_entry: EntryId;
var alloc_now: boolean;
var e: EntryId;
var link_valid: boolean;
var link: EntryId;
var row: IndexEntry;
var picked: boolean;
begin
  -- registered state at the start of the cycle
  s5 := stage5;
  s6 := stage6;
  row_read := macro_row;
  update_was_valid := update_valid;
  update_was := update_row;
  for f: EntryId do
    was_valid[f] := tracker[f].valid;
    released[f] := false;
  endfor;
  release_count := 0;
  updated := false;

  -- cycle 5: match against registered entries
  match_valid := false;
  if s5.op = OP_NEW then
    for f: EntryId do
      if tracker[f].valid & tracker[f].tail & tracker[f].req.line = s5.req.line then
        match_valid := true;
        match_entry := f;
      endif;
    endfor;
  endif;

  -- cycle 7: arbiter
  issue(ge, g);

  -- snapshot read misses whose bucket has returned
  for f: EntryId do
    if tracker[f].valid & tracker[f].req.kind = SNAP_READ & tracker[f].fetch = F_DONE then
      resolve(f);
    endif;
  endfor;

  -- cycle 6
  alloc_now := false;
  if s6.op = OP_NEW then
    assert free_valid & !tracker[free_entry].valid "allocation without a free entry";
    e := free_entry;
    alloc_now := true;

    -- allocate bypass, then release bypass for cycles 5 and 6
    link_valid := false;
    if alloc_valid & alloc_line = s6.req.line then
      cover "allocate bypass" true;
      link_valid := true;
      link := alloc_entry;
    elsif s6.match_valid & !s6.match_released then
      link_valid := true;
      link := s6.match_entry;
    endif;
    cover "release bypass in cycle 5" s6.match_valid & s6.match_released;
    if link_valid & released[link] then
      cover "release bypass in cycle 6" true;
      link_valid := false;
    endif;

    undefine tracker[e];
    tracker[e].valid := true;
    tracker[e].req := s6.req;
    tracker[e].old_read := false;
    tracker[e].live_write := false;
    tracker[e].host_read := false;
    tracker[e].snap_live := false;
    tracker[e].append := false;
    tracker[e].fetch := F_NONE;
    tracker[e].buffered := false;
    tracker[e].tail := true;
    tracker[e].linked := link_valid;
    if link_valid then
      tracker[e].link := link;
      tracker[link].tail := false;
      tracker[e].phase := WAIT;
    endif;
    order[s6.req.line][order_count[s6.req.line]] := e;
    order_count[s6.req.line] := order_count[s6.req.line] + 1;
  endif;

  if s6.op != OP_NONE then
    -- same-set forwarding of the update not yet written
    if update_was_valid then
      cover "row forwarded" s6.op = OP_NEW | s6.op = OP_REPLAY;
      row := update_was;
    else
      row := s6.row;
    endif;
    if s6.op = OP_NEW then
      if !tracker[e].linked then
        decide(e, row);
      endif;
    elsif s6.op = OP_REPLAY then
      decide(s6.entry, row);
    else
      fill(s6.entry, row);
    endif;
  endif;
  for f: EntryId do
    if !released[f] then
      try_release(f);
    endif;
  endfor;

  -- cycle 5 to cycle 6
  stage6 := s5;
  if s5.op != OP_NONE then
    stage6.match_valid := match_valid;
    if match_valid then
      stage6.match_entry := match_entry;
      stage6.match_released := released[match_entry];
    endif;
    stage6.row := row_read;
  endif;

  -- index macro written when no lookup reads it
  if s5.op = OP_NONE & update_was_valid then
    macro_row := update_was;
    if !updated then
      update_valid := false;
      clear_index_entry(update_row);
    endif;
  endif;

  -- cycle 4 to cycle 5, or a replay or fill in a free slot
  clear_stage(stage5);
  if stage4_valid then
    stage5.op := OP_NEW;
    stage5.req := stage4;
  else
    picked := false;
    for f: EntryId do
      if !picked & tracker[f].valid & (tracker[f].phase = LOOKUP | tracker[f].phase = FILL) then
        picked := true;
        if tracker[f].phase = LOOKUP then
          stage5.op := OP_REPLAY;
        else
          stage5.op := OP_FILL;
        endif;
        stage5.entry := f;
        tracker[f].phase := IN_PIPE;
      endif;
    endfor;
  endif;

  -- host request into cycle 4
  undefine stage4;
  stage4_valid := host_valid;
  if host_valid then
    stage4.kind := k;
    stage4.line := l;
    stage4.epoch := epoch;
    if k = WRITE then
      latest[l] := 1;
    elsif k = LIVE_READ then
      stage4.expect := latest[l];
    endif;
    credits := credits - 1;
  endif;

  -- free pointer, one cycle ahead
  free_valid := false;
  undefine free_entry;
  for f: EntryId do
    if !free_valid & !was_valid[f] & !(alloc_now & e = f) then
      free_valid := true;
      free_entry := f;
    endif;
  endfor;
  alloc_valid := alloc_now;
  if alloc_now then
    alloc_entry := e;
    alloc_line := s6.req.line;
  else
    undefine alloc_entry;
    undefine alloc_line;
  endif;

  -- DRAM response, seen from the next cycle
  if p < pool_count then
    respond(p);
  endif;

  credits := credits + release_count;
  for f: EntryId do
    released[f] := false;
  endfor;
  release_count := 0;
  updated := false;
end;

-- ============================================================================
-- Idle slice
-- ============================================================================

function idle(): boolean;
begin
  return !stage4_valid & stage5.op = OP_NONE & stage6.op = OP_NONE
       & (forall f: EntryId do !tracker[f].valid endforall)
       & (forall b: OldLine do !buffer[b].used endforall)
       & !victim.valid & lock = UNLOCKED & pool_count = 0 & !update_valid;
end;

-- ============================================================================
-- State after initialization
-- ============================================================================

startstate "initialized"
begin
  stage4_valid := false;
  undefine stage4;
  clear_stage(stage5);
  clear_stage(stage6);
  free_valid := true;
  free_entry := 0;
  alloc_valid := false;
  undefine alloc_entry;
  undefine alloc_line;
  for e: EntryId do
    clear_entry(e);
    released[e] := false;
  endfor;
  for b: OldLine do
    clear_buffer(b);
  endfor;
  clear_index_entry(macro_row);
  update_valid := false;
  clear_index_entry(update_row);
  way_dirty := false;
  clear_index_entry(victim);
  writeback := WB_IDLE;
  undefine writeback_image;
  lock := UNLOCKED;
  undefine lock_entry;
  epoch := 0;
  next_slot := 0;
  for l: Line do
    live[l] := 0;
    latest[l] := 0;
    assigned[l] := false;
    order_count[l] := 0;
    for i: EntryId do
      undefine order[l][i];
    endfor;
  endfor;
  for s: Slot do
    undefine log[s];
  endfor;
  for w: BucketWay do
    clear_index_entry(bucket[w]);
  endfor;
  for i: PoolIndex do
    undefine pool[i];
  endfor;
  pool_count := 0;
  credits := ENTRIES;
  host_stopped := false;
  release_count := 0;
  updated := false;
endstartstate;

-- ============================================================================
-- Rules
-- ============================================================================

-- Host choice h: 0 none, then live read, snapshot read and write of each
-- line. Grant choice c: every (entry, request) pair, then the write-back
-- requests, then none.
ruleset h: HostChoice; p: PoolChoice; c: GrantChoice do
  rule "cycle"
    (h = 0 | (!host_stopped & credits > 0))
    & (p = POOL_DEPTH | p < pool_count)
    & (c < GRANT_CHOICES - 1 -> grant_ready(grant_entry(c), grant_kind(c)))
    & (c = GRANT_CHOICES - 1 -> nothing_ready())
  ==>
  var k: Kind;
  var l: Line;
  begin
    l := 0;
    k := LIVE_READ;
    if h > 0 then
      l := (h - 1) % LINES;
      switch (h - 1) / LINES
        case 0: k := LIVE_READ;
        case 1: k := SNAP_READ;
        else
          k := WRITE;
      endswitch;
    endif;
    cycle(h > 0, k, l, p, grant_entry(c), grant_kind(c));
  endrule;
endruleset;

rule "snapshot open"
  !host_stopped & idle()
==>
begin
  if epoch = EPOCHS - 1 then
    cover "scrub" true;
    clear_index_entry(macro_row);
    way_dirty := false;
    for w: BucketWay do
      clear_index_entry(bucket[w]);
    endfor;
  endif;
  epoch := (epoch + 1) % EPOCHS;
  next_slot := 0;
  for s: Slot do
    undefine log[s];
  endfor;
  for l: Line do
    live[l] := 0;
    latest[l] := 0;
    assigned[l] := false;
  endfor;
endrule;

rule "host stops"
  !host_stopped
==>
begin
  host_stopped := true;
endrule;

rule "host resumes"
  host_stopped & idle()
==>
begin
  host_stopped := false;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one owner per line"
  forall e: EntryId do forall f: EntryId do
    (e != f & tracker[e].valid & tracker[f].valid & tracker[e].req.line = tracker[f].req.line)
      -> (tracker[e].linked | tracker[f].linked)
  endforall endforall;

function one_copy(r: IndexEntry): boolean;
begin
  return !(r.valid & victim.valid & r.line = victim.line);
end;

function newest(r: IndexEntry): boolean;
begin
  return forall w: BucketWay do
    (bucket[w].valid & r.valid & bucket[w].line = r.line & bucket[w].epoch = r.epoch
       -> bucket[w].slot = r.slot)
    & (bucket[w].valid & victim.valid & bucket[w].line = victim.line & bucket[w].epoch = victim.epoch
       -> bucket[w].slot = victim.slot)
  endforall;
end;

invariant "one index copy per line"
  (update_valid -> one_copy(update_row)) & (!update_valid -> one_copy(macro_row));

invariant "cached entry is the newest"
  (update_valid -> newest(update_row)) & (!update_valid -> newest(macro_row));

invariant "live lines hold the latest writes"
  idle() -> forall l: Line do live[l] = latest[l] endforall;

cover "write waits for a line-buffer line"
  exists e: EntryId do tracker[e].valid & tracker[e].old_read & !free_buffer() endexists;
