-- ============================================================================
-- sve_messages.m
-- Message model of one slice, its DRAM and the host
-- ============================================================================
--
-- Size: two lines of one region in one index set (one way) and one bucket
-- of one entry, two tracker entries, a one-entry victim buffer, one
-- line-buffer line for old lines, two log segments of one slot, and epochs
-- 0 to 2, so that the third open wraps and scrubs.
--
-- The memory performs each request when it issues. Because the memory keeps
-- issue order for one address, a read returns the last write to its address
-- issued before it, whatever it does to other addresses, so this is exact.
-- Read responses to the slice return in any order. Host reads are checked
-- when they issue, because their responses go to the host unchanged.
--
-- Left out: core reset and initialization, MBIST, dram_req_ready and the
-- write-data lines of the line buffer, and the response path toward the
-- host, which always accepts. The top reopens the host port only after the
-- slice has taken ctl_open, which the pipeline depth guarantees.
--
-- Deadlock: the host may stop at any time. From then on, every state in
-- which no rule can fire must be the drained state (stuck detection).

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LINES:        2;
  ENTRIES:      2;
  EPOCHS:       3;
  SEGMENTS:     2;
  SLOTS:        1;
  BUCKET_WAYS:  1;
  OLD_LINES:    1;
  POOL_DEPTH:   3;

type
  Line:         scalarset(LINES);
  EntryId:      scalarset(ENTRIES);
  Segment:      scalarset(SEGMENTS);
  Position:     0..ENTRIES-1;
  OrderCount:   0..ENTRIES;
  Epoch:        0..EPOCHS-1;
  Value:        0..1;
  Slot:         0..SLOTS-1;
  BucketWay:    0..BUCKET_WAYS-1;
  OldLine:      0..OLD_LINES-1;
  PoolIndex:    0..POOL_DEPTH-1;
  PoolCount:    0..POOL_DEPTH;

  Kind:         enum { LIVE_READ, WRITE, SNAP_READ };
  Phase:        enum { LOOKUP, MISS, APPEND };
  FetchState:   enum { FETCH_NEED, FETCH_OUT, FETCH_DONE };
  Tag:          enum { OLD_DATA, SNAP_LIVE, ENTRY_FETCH, WRITEBACK_FETCH, SCRUB_FETCH };
  LockOwner:    enum { UNLOCKED, LOCK_ENTRY, LOCK_WRITEBACK, LOCK_SCRUB };
  BufferUse:    enum { FREE, OLD_COPY, SNAP_COPY };
  WritebackState: enum { WB_IDLE, WB_FETCH, WB_MERGE };
  ScrubState:   enum { SCRUB_IDLE, SCRUB_START, SCRUB_MERGE, SCRUB_DONE };
  Command:      enum { CMD_IDLE, CMD_DRAIN, CMD_SCRUB, CMD_OPEN_SENT };
  Operation:    enum { OP_OPEN, OP_CLOSE };

  IndexEntry: record
    valid: boolean;
    line:  Line;
    epoch: Epoch;
    seg:   Segment;
    slot:  Slot;
    dirty: boolean;
  end;

  Bucket: array[BucketWay] of IndexEntry;

  TrackerEntry: record
    valid:      boolean;
    kind:       Kind;
    line:       Line;
    value:      Value;
    epoch:      Epoch;
    enabled:    boolean;
    lost:       boolean;
    tail:       boolean;
    linked:     boolean;
    link:       EntryId;
    phase:      Phase;
    fetch:      FetchState;
    found:      boolean;
    found_seg:  Segment;
    found_slot: Slot;
    buffer:     OldLine;
    seg:        Segment;
    slot:       Slot;
    expect:     Value;
  end;

  BufferLine: record
    use:     BufferUse;
    present: boolean;
    data:    Value;
    drop:    boolean;
    expect:  Value;
  end;

  DramResponse: record
    tag:    Tag;
    entry:  EntryId;
    buffer: OldLine;
    data:   Value;
    image:  Bucket;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- top
  top_epoch:      Epoch;
  top_enabled:    boolean;
  top_lost:       boolean;
  command:        Command;
  command_op:     Operation;
  segment_free:   array[Segment] of boolean;
  segment_held:   array[Segment] of boolean;

  -- messages between top and slice
  seg_req_sent:   boolean;
  seg_rsp_sent:   boolean;
  seg_rsp_empty:  boolean;
  seg_rsp_seg:    Segment;
  ctl_open_sent:  boolean;
  ctl_scrub_sent: boolean;

  -- slice
  tracker:        array[EntryId] of TrackerEntry;
  way:            IndexEntry;
  victim:         IndexEntry;
  writeback:      WritebackState;
  writeback_image: Bucket;
  scrub:          ScrubState;
  scrub_image:    Bucket;
  lock:           LockOwner;
  lock_entry:     EntryId;
  buffer:         array[OldLine] of BufferLine;
  log_valid:      boolean;
  log_seg:        Segment;
  log_slot:       Slot;
  seg_waiting:    boolean;
  slice_lost:     boolean;

  -- DRAM
  live:           array[Line] of Value;
  log:            array[Segment] of array[Slot] of Value;
  bucket:         Bucket;
  pool:           array[PoolIndex] of DramResponse;
  pool_count:     PoolCount;

  -- host and checker
  host_stopped:   boolean;
  latest:         array[Line] of Value;
  snap:           array[Line] of Value;
  logged:         array[Line] of boolean;
  order:          array[Line] of array[Position] of EntryId;
  order_count:    array[Line] of OrderCount;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_index_entry(var e: IndexEntry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_entry(e: EntryId);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure clear_buffer(b: OldLine);
begin
  undefine buffer[b];
  buffer[b].use := FREE;
end;

function free_buffer(): boolean;
begin
  return exists b: OldLine do buffer[b].use = FREE endexists;
end;

function first_free_buffer(): OldLine;
begin
  for b: OldLine do
    if buffer[b].use = FREE then
      return b;
    endif;
  endfor;
  error "no free line-buffer line";
end;

procedure reserve_buffer(e: EntryId; u: BufferUse);
var b: OldLine;
begin
  b := first_free_buffer();
  buffer[b].use := u;
  buffer[b].present := false;
  buffer[b].drop := false;
  tracker[e].buffer := b;
end;

-- line no longer wanted: free it now, or when its read returns
procedure drop_buffer(b: OldLine);
begin
  if buffer[b].present then
    clear_buffer(b);
  else
    buffer[b].drop := true;
  endif;
end;

-- DRAM requests
function pool_space(n: PoolCount): boolean;
begin
  return pool_count + n <= POOL_DEPTH;
end;

procedure add_response(r: DramResponse);
begin
  assert pool_count < POOL_DEPTH "response pool overflow";
  pool[pool_count] := r;
  pool_count := pool_count + 1;
end;

procedure issue_line_read(e: EntryId; t: Tag);
var r: DramResponse;
begin
  undefine r;
  r.tag := t;
  r.entry := e;
  r.buffer := tracker[e].buffer;
  r.data := live[tracker[e].line];
  add_response(r);
end;

procedure issue_bucket_fetch(t: Tag);
var r: DramResponse;
begin
  undefine r;
  r.tag := t;
  r.image := bucket;
  add_response(r);
end;

-- host responses
procedure host_data(data: Value; expect: Value);
begin
  assert data = expect "read returned the wrong line value";
end;

procedure host_error(e: EntryId);
begin
  assert tracker[e].kind = SNAP_READ "error response to a live request";
  assert !tracker[e].enabled | top_lost | slice_lost "snapshot read refused in a region that lost nothing";
end;

-- tracker
procedure release(e: EntryId);
var l: Line;
begin
  l := tracker[e].line;
  assert order_count[l] > 0 & order[l][0] = e "same-line requests released out of arrival order";
  for i: Position do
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
    endif;
  endfor;
  clear_entry(e);
end;

function ready(e: EntryId; k: Kind; p: Phase): boolean;
begin
  return tracker[e].valid & tracker[e].kind = k & !tracker[e].linked & tracker[e].phase = p;
end;

function way_current(e: EntryId): boolean;
begin
  return way.valid & way.line = tracker[e].line & way.epoch = tracker[e].epoch;
end;

function victim_hit(e: EntryId): boolean;
begin
  return victim.valid & victim.line = tracker[e].line;
end;

function hit_current(e: EntryId): boolean;
begin
  return way_current(e) | victim_hit(e);
end;

function hit_older(e: EntryId): boolean;
begin
  return way.valid & way.line = tracker[e].line & way.epoch != tracker[e].epoch;
end;

function lookup_miss(e: EntryId): boolean;
begin
  return !hit_current(e) & !hit_older(e);
end;

function logging(e: EntryId): boolean;
begin
  return tracker[e].enabled & !tracker[e].lost & !slice_lost;
end;

-- index
function can_fill(epoch: Epoch): boolean;
begin
  return !(way.valid & way.dirty & way.epoch = epoch) | !victim.valid;
end;

procedure fill(n: IndexEntry);
begin
  if way.valid & way.dirty & way.epoch = n.epoch then
    assert !victim.valid "victim buffer overrun";
    victim := way;
    writeback := WB_IDLE;
  endif;
  way := n;
end;

procedure make_entry(var n: IndexEntry; e: EntryId; s: Segment; t: Slot; d: boolean);
begin
  n.valid := true;
  n.line := tracker[e].line;
  n.epoch := tracker[e].epoch;
  n.seg := s;
  n.slot := t;
  n.dirty := d;
end;

-- log writer
procedure take_slot(e: EntryId);
begin
  tracker[e].seg := log_seg;
  tracker[e].slot := log_slot;
  if log_slot = SLOTS - 1 then
    log_valid := false;
    undefine log_seg;
    undefine log_slot;
  else
    log_slot := log_slot + 1;
  endif;
end;

-- ctl_idle
function slice_idle(): boolean;
begin
  return (forall e: EntryId do !tracker[e].valid endforall)
       & (forall b: OldLine do buffer[b].use = FREE endforall)
       & !victim.valid & lock = UNLOCKED & !seg_waiting & pool_count = 0
       & (scrub = SCRUB_IDLE | scrub = SCRUB_DONE);
end;

function drained(): boolean;
begin
  return slice_idle() & command = CMD_IDLE & !seg_req_sent & !seg_rsp_sent;
end;

-- ============================================================================
-- State after initialization
-- ============================================================================

startstate "initialized"
begin
  top_epoch := 0;
  top_enabled := false;
  top_lost := false;
  command := CMD_IDLE;
  undefine command_op;
  for s: Segment do
    segment_free[s] := true;
    segment_held[s] := false;
    for t: Slot do
      undefine log[s][t];
    endfor;
  endfor;
  seg_req_sent := false;
  seg_rsp_sent := false;
  undefine seg_rsp_empty;
  undefine seg_rsp_seg;
  ctl_open_sent := false;
  ctl_scrub_sent := false;

  for e: EntryId do
    clear_entry(e);
  endfor;
  clear_index_entry(way);
  clear_index_entry(victim);
  writeback := WB_IDLE;
  undefine writeback_image;
  scrub := SCRUB_IDLE;
  undefine scrub_image;
  lock := UNLOCKED;
  undefine lock_entry;
  for b: OldLine do
    clear_buffer(b);
  endfor;
  log_valid := false;
  undefine log_seg;
  undefine log_slot;
  seg_waiting := false;
  slice_lost := false;

  for l: Line do
    live[l] := 0;
    latest[l] := 0;
    snap[l] := 0;
    logged[l] := false;
    order_count[l] := 0;
    for i: Position do
      undefine order[l][i];
    endfor;
  endfor;
  for w: BucketWay do
    clear_index_entry(bucket[w]);
  endfor;
  for p: PoolIndex do
    undefine pool[p];
  endfor;
  pool_count := 0;
  host_stopped := false;
endstartstate;

-- ============================================================================
-- Host requests, stamped at ingress
-- ============================================================================

ruleset k: Kind; l: Line; v: Value; e: EntryId do
  rule "host request"
    !host_stopped & command = CMD_IDLE & (k = WRITE | v = 0) & !tracker[e].valid
  ==>
  begin
    undefine tracker[e];
    tracker[e].valid := true;
    tracker[e].kind := k;
    tracker[e].line := l;
    tracker[e].epoch := top_epoch;
    tracker[e].enabled := top_enabled;
    tracker[e].lost := top_lost;
    tracker[e].phase := LOOKUP;
    tracker[e].linked := false;
    tracker[e].tail := true;

    -- order link to the youngest entry of the line
    for f: EntryId do
      if f != e & tracker[f].valid & tracker[f].line = l & tracker[f].tail then
        tracker[f].tail := false;
        tracker[e].linked := true;
        tracker[e].link := f;
      endif;
    endfor;

    cover "request ordered behind the same line" tracker[e].linked;

    if k = WRITE then
      tracker[e].value := v;
      latest[l] := v;
    elsif k = LIVE_READ then
      tracker[e].expect := latest[l];
    else
      tracker[e].expect := snap[l];
    endif;

    order[l][order_count[l]] := e;
    order_count[l] := order_count[l] + 1;
  endrule;
endruleset;

rule "host stops"
  !host_stopped
==>
begin
  host_stopped := true;
endrule;

rule "drained"
  host_stopped & drained()
==>
begin
endrule;

-- ============================================================================
-- Lookup in the index way and the victim buffer, and the decision
-- ============================================================================

ruleset e: EntryId do

  rule "live read"
    ready(e, LIVE_READ, LOOKUP)
  ==>
  begin
    host_data(live[tracker[e].line], tracker[e].expect);
    release(e);
  endrule;

  rule "write, plain or already logged"
    ready(e, WRITE, LOOKUP) & (!logging(e) | hit_current(e))
  ==>
  begin
    cover "write hits the victim buffer" logging(e) & victim_hit(e);
    live[tracker[e].line] := tracker[e].value;
    release(e);
  endrule;

  rule "write, first in epoch, index hit"
    ready(e, WRITE, LOOKUP) & logging(e) & hit_older(e) & log_valid & free_buffer() & pool_space(1)
  ==>
  var n: IndexEntry;
  begin
    reserve_buffer(e, OLD_COPY);
    take_slot(e);
    issue_line_read(e, OLD_DATA);
    live[tracker[e].line] := tracker[e].value;
    make_entry(n, e, tracker[e].seg, tracker[e].slot, true);
    way := n;
    tracker[e].phase := APPEND;
  endrule;

  rule "write, index miss"
    ready(e, WRITE, LOOKUP) & logging(e) & lookup_miss(e) & free_buffer() & pool_space(1)
  ==>
  begin
    reserve_buffer(e, OLD_COPY);
    issue_line_read(e, OLD_DATA);
    live[tracker[e].line] := tracker[e].value;
    tracker[e].phase := MISS;
    tracker[e].fetch := FETCH_NEED;
  endrule;

  rule "snapshot read, refused"
    ready(e, SNAP_READ, LOOKUP) & !logging(e)
  ==>
  begin
    cover "snapshot read refused in a lost region" tracker[e].enabled;
    host_error(e);
    release(e);
  endrule;

  rule "snapshot read, index hit"
    ready(e, SNAP_READ, LOOKUP) & logging(e) & !lookup_miss(e)
  ==>
  begin
    if way_current(e) then
      host_data(log[way.seg][way.slot], tracker[e].expect);
    elsif victim_hit(e) then
      cover "snapshot read hits the victim buffer" true;
      host_data(log[victim.seg][victim.slot], tracker[e].expect);
    else
      host_data(live[tracker[e].line], tracker[e].expect);
    endif;
    release(e);
  endrule;

  rule "snapshot read, index miss"
    ready(e, SNAP_READ, LOOKUP) & logging(e) & lookup_miss(e) & free_buffer() & pool_space(1)
  ==>
  begin
    reserve_buffer(e, SNAP_COPY);
    buffer[tracker[e].buffer].expect := tracker[e].expect;
    issue_line_read(e, SNAP_LIVE);
    tracker[e].phase := MISS;
    tracker[e].fetch := FETCH_NEED;
  endrule;

  -- ==========================================================================
  -- Segment request, a first write stalls until the grant
  -- ==========================================================================

  rule "segment request"
    tracker[e].valid & tracker[e].kind = WRITE & !tracker[e].linked & logging(e) & !log_valid & !seg_waiting
    & ((tracker[e].phase = LOOKUP & hit_older(e))
     | (tracker[e].phase = MISS & tracker[e].fetch = FETCH_DONE & !tracker[e].found))
  ==>
  begin
    seg_waiting := true;
    seg_req_sent := true;
  endrule;

  -- ==========================================================================
  -- Miss handling
  -- ==========================================================================

  rule "bucket fetch"
    tracker[e].valid & tracker[e].phase = MISS & tracker[e].fetch = FETCH_NEED & lock = UNLOCKED & pool_space(1)
  ==>
  begin
    lock := LOCK_ENTRY;
    lock_entry := e;
    issue_bucket_fetch(ENTRY_FETCH);
    pool[pool_count - 1].entry := e;
    tracker[e].fetch := FETCH_OUT;
  endrule;

  rule "write miss, logged copy in bucket"
    ready(e, WRITE, MISS) & tracker[e].fetch = FETCH_DONE
    & (tracker[e].found | !logging(e)) & can_fill(tracker[e].epoch)
  ==>
  var n: IndexEntry;
  begin
    drop_buffer(tracker[e].buffer);
    cover "write miss finds its logged copy" tracker[e].found;
    if tracker[e].found then
      make_entry(n, e, tracker[e].found_seg, tracker[e].found_slot, false);
      fill(n);
    endif;
    release(e);
  endrule;

  rule "write miss, first in epoch"
    ready(e, WRITE, MISS) & tracker[e].fetch = FETCH_DONE
    & !tracker[e].found & logging(e) & log_valid & can_fill(tracker[e].epoch)
  ==>
  var n: IndexEntry;
  begin
    take_slot(e);
    make_entry(n, e, tracker[e].seg, tracker[e].slot, true);
    fill(n);
    tracker[e].phase := APPEND;
  endrule;

  rule "snapshot read miss, resolved"
    ready(e, SNAP_READ, MISS) & tracker[e].fetch = FETCH_DONE
    & (!logging(e) | tracker[e].found | buffer[tracker[e].buffer].present)
  ==>
  var b: OldLine;
  begin
    b := tracker[e].buffer;
    if !logging(e) then
      host_error(e);
      drop_buffer(b);
    elsif tracker[e].found then
      cover "snapshot read miss finds the logged copy" true;
      host_data(log[tracker[e].found_seg][tracker[e].found_slot], tracker[e].expect);
      drop_buffer(b);
    else
      host_data(buffer[b].data, buffer[b].expect);
      clear_buffer(b);
    endif;
    release(e);
  endrule;

  -- ==========================================================================
  -- Log append of the old line
  -- ==========================================================================

  rule "log append"
    ready(e, WRITE, APPEND) & buffer[tracker[e].buffer].present
  ==>
  var b: OldLine;
  var l: Line;
  begin
    b := tracker[e].buffer;
    l := tracker[e].line;
    assert buffer[b].data = snap[l] "logged copy differs from the line at snapshot open";
    assert !logged[l] "line logged twice in one epoch";
    logged[l] := true;
    log[tracker[e].seg][tracker[e].slot] := buffer[b].data;
    clear_buffer(b);
    release(e);
  endrule;

endruleset;

-- ============================================================================
-- Victim write-back, fetch, merge and write with the bucket locked
-- ============================================================================

rule "write-back fetch"
  victim.valid & writeback = WB_IDLE & lock = UNLOCKED & pool_space(1)
==>
begin
  lock := LOCK_WRITEBACK;
  issue_bucket_fetch(WRITEBACK_FETCH);
  writeback := WB_FETCH;
endrule;

rule "write-back merge"
  victim.valid & writeback = WB_MERGE
==>
var placed: boolean;
var image: Bucket;
var entry: IndexEntry;
begin
  image := writeback_image;
  entry := victim;
  entry.dirty := false;
  placed := false;

  -- same line first, then a free or stale entry
  for w: BucketWay do
    if !placed & image[w].valid & image[w].line = victim.line then
      image[w] := entry;
      placed := true;
    endif;
  endfor;
  for w: BucketWay do
    if !placed & (!image[w].valid | image[w].epoch != victim.epoch) then
      image[w] := entry;
      placed := true;
    endif;
  endfor;

  if placed then
    cover "victim written back" true;
    bucket := image;
  else
    cover "bucket full" true;
    -- bucket full: the copy is dropped and the region is lost
    slice_lost := true;
    top_lost := true;
  endif;
  clear_index_entry(victim);
  writeback := WB_IDLE;
  undefine writeback_image;
  lock := UNLOCKED;
endrule;

-- ============================================================================
-- Scrub before an epoch wraps
-- ============================================================================

rule "scrub fetch"
  scrub = SCRUB_START & lock = UNLOCKED & pool_space(1)
==>
begin
  lock := LOCK_SCRUB;
  issue_bucket_fetch(SCRUB_FETCH);
  scrub := SCRUB_MERGE;
endrule;

rule "scrub write"
  scrub = SCRUB_MERGE & !isundefined(scrub_image[0].valid)
==>
begin
  for w: BucketWay do
    clear_index_entry(scrub_image[w]);
  endfor;
  cover "scrub" true;
  bucket := scrub_image;
  undefine scrub_image;
  lock := UNLOCKED;
  scrub := SCRUB_DONE;
endrule;

-- ============================================================================
-- DRAM read responses, in any order
-- ============================================================================

ruleset p: PoolIndex do
  rule "DRAM response"
    p < pool_count
  ==>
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
      case OLD_DATA, SNAP_LIVE:
        b := r.buffer;
        assert buffer[b].use != FREE & !buffer[b].present "unexpected line response";
        if buffer[b].drop then
          clear_buffer(b);
        else
          buffer[b].present := true;
          buffer[b].data := r.data;
        endif;

      case ENTRY_FETCH:
        e := r.entry;
        assert tracker[e].valid & tracker[e].phase = MISS & tracker[e].fetch = FETCH_OUT
               & lock = LOCK_ENTRY & lock_entry = e "unexpected bucket response";
        lock := UNLOCKED;
        undefine lock_entry;
        tracker[e].fetch := FETCH_DONE;
        tracker[e].found := false;
        for w: BucketWay do
          if r.image[w].valid & r.image[w].line = tracker[e].line & r.image[w].epoch = tracker[e].epoch then
            tracker[e].found := true;
            tracker[e].found_seg := r.image[w].seg;
            tracker[e].found_slot := r.image[w].slot;
          endif;
        endfor;

      case WRITEBACK_FETCH:
        assert victim.valid & writeback = WB_FETCH & lock = LOCK_WRITEBACK "unexpected write-back response";
        writeback_image := r.image;
        writeback := WB_MERGE;

      case SCRUB_FETCH:
        assert scrub = SCRUB_MERGE & lock = LOCK_SCRUB "unexpected scrub response";
        scrub_image := r.image;
    endswitch;
  endrule;
endruleset;

-- ============================================================================
-- Segment grants from the free list
-- ============================================================================

ruleset s: Segment do
  rule "segment grant"
    seg_req_sent & segment_free[s]
  ==>
  begin
    seg_req_sent := false;
    segment_free[s] := false;
    segment_held[s] := true;
    seg_rsp_sent := true;
    seg_rsp_empty := false;
    seg_rsp_seg := s;
  endrule;
endruleset;

-- The free list is shared by four slices and 16 regions, so it can be
-- empty whatever this slice holds.
rule "segment grant, free list empty"
  seg_req_sent
==>
begin
  seg_req_sent := false;
  top_lost := true;
  seg_rsp_sent := true;
  seg_rsp_empty := true;
endrule;

rule "slice takes segment response"
  seg_rsp_sent
==>
begin
  assert seg_waiting & !log_valid "unexpected segment response";
  seg_waiting := false;
  if seg_rsp_empty then
    cover "free list empty" true;
    slice_lost := true;
  else
    log_valid := true;
    log_seg := seg_rsp_seg;
    log_slot := 0;
  endif;
  seg_rsp_sent := false;
  undefine seg_rsp_empty;
  undefine seg_rsp_seg;
endrule;

-- ============================================================================
-- Snapshot open and close
-- ============================================================================

ruleset o: Operation do
  rule "APB command"
    !host_stopped & command = CMD_IDLE & (o = OP_OPEN | top_enabled)
  ==>
  begin
    command := CMD_DRAIN;
    command_op := o;
  endrule;
endruleset;

rule "drained, scrub before the epoch wraps"
  command = CMD_DRAIN & slice_idle() & !seg_req_sent & !seg_rsp_sent & top_epoch = EPOCHS - 1
==>
begin
  ctl_scrub_sent := true;
  command := CMD_SCRUB;
endrule;

rule "slice takes scrub command"
  ctl_scrub_sent
==>
begin
  assert slice_idle() & scrub = SCRUB_IDLE "scrub command while the slice is busy";
  ctl_scrub_sent := false;
  clear_index_entry(way);
  scrub := SCRUB_START;
endrule;

rule "drained, open or close"
  (command = CMD_DRAIN & slice_idle() & !seg_req_sent & !seg_rsp_sent & top_epoch != EPOCHS - 1)
  | (command = CMD_SCRUB & scrub = SCRUB_DONE)
==>
begin
  scrub := SCRUB_IDLE;
  for s: Segment do
    if segment_held[s] then
      segment_held[s] := false;
      segment_free[s] := true;
    endif;
  endfor;
  top_epoch := (top_epoch + 1) % EPOCHS;
  top_enabled := command_op = OP_OPEN;
  top_lost := false;
  for l: Line do
    snap[l] := latest[l];
    logged[l] := false;
  endfor;
  ctl_open_sent := true;
  command := CMD_OPEN_SENT;
endrule;

rule "slice takes open command"
  ctl_open_sent
==>
begin
  assert slice_idle() "snapshot open while the slice is busy";
  ctl_open_sent := false;
  log_valid := false;
  undefine log_seg;
  undefine log_slot;
  slice_lost := false;
  command := CMD_IDLE;
  undefine command_op;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one owner per line"
  forall e: EntryId do forall f: EntryId do
    (e != f & tracker[e].valid & tracker[f].valid & tracker[e].line = tracker[f].line)
      -> (tracker[e].linked | tracker[f].linked)
  endforall endforall;

invariant "one index copy per line"
  !(way.valid & victim.valid & way.line = victim.line);

invariant "cached entry is the newest"
  forall w: BucketWay do
    (bucket[w].valid & way.valid & bucket[w].line = way.line & bucket[w].epoch = way.epoch
       -> bucket[w].seg = way.seg & bucket[w].slot = way.slot)
    & (bucket[w].valid & victim.valid & bucket[w].line = victim.line & bucket[w].epoch = victim.epoch
       -> bucket[w].seg = victim.seg & bucket[w].slot = victim.slot)
  endforall;

invariant "bucket lock held by its owner"
  (lock = LOCK_ENTRY -> tracker[lock_entry].valid & tracker[lock_entry].fetch = FETCH_OUT)
  & (lock = LOCK_WRITEBACK -> victim.valid)
  & (lock = LOCK_SCRUB -> scrub = SCRUB_MERGE);

invariant "live lines hold the latest writes"
  (forall e: EntryId do !tracker[e].valid endforall)
    -> forall l: Line do live[l] = latest[l] endforall;

cover "write stalls for a line-buffer line"
  exists e: EntryId do
    ready(e, WRITE, LOOKUP) & logging(e) & lookup_miss(e) & !free_buffer()
  endexists;
