-- ============================================================================
-- desc_protocol.m : descriptor and relocation protocol, message level
-- ============================================================================

-- Slot numbers are kept relative to the write pointer. Slot 0 is the next
-- write slot to be decided, and every slot field moves down by one when it is
-- decided, which folds the rotations of the region into one state.

const
  NUM_IDS            : 1;
  REGION             : 5;
  MAX_BURSTS         : 2;
  WINDOW             : 2;
  JIT_FAR            : 2;
  NUM_TAGS           : 4;
  NUM_READS          : 1;
  QUEUE_DEPTH        : 2;

  -- With HORIZON_CHECK true the scan notes C0 and the nearest start it could
  -- not enter, and the horizon of each scan bounds the commit point. With it
  -- false a commit never overlaps a stored frame, which is the guarantee that
  -- the horizon is meant to give. The horizon runs set REGION 14, WINDOW 3
  -- and a walk of one slot a scan, so that half the region exceeds both the
  -- window and the farthest the walk can push C past the horizon, and they
  -- leave out reads to stay small.
  HORIZON_CHECK      : false;
  WALK_PER_SCAN      : 2;
  READS              : true;

  -- progress (liveness) check, run with NUM_TAGS 3 to stay small
  CHECK_PROGRESS     : false;

  -- The horizon compare is signed, and a frame that reaches past C is in
  -- the window. False in both reproduces finding S2, and HORIZON_FROM_BASE
  -- takes the distances from the scan's C0 instead of signing them.
  HORIZON_SIGNED     : true;
  WINDOW_COVERS_TAIL : true;
  HORIZON_FROM_BASE  : false;

  -- A passed-over entry keeps its job and ends with its switch. With
  -- PASSOVER_DROPS it gives up its copy instead, and clears its mark with an
  -- update of its own only if MARK_CLEAR is true (finding S3 when false).
  PASSOVER_DROPS     : false;
  MARK_CLEAR         : true;

type
  id_t      : 0..NUM_IDS-1;
  slot_t    : 0..REGION-1;
  bursts_t  : 1..MAX_BURSTS;
  burst_t   : 0..MAX_BURSTS-1;
  count_t   : 0..MAX_BURSTS;
  tag_t     : scalarset(NUM_TAGS);
  read_t    : 0..NUM_READS-1;
  qindex_t  : 0..QUEUE_DEPTH-1;
  qcount_t  : 0..QUEUE_DEPTH;

  word_t : record
    full  : boolean;
    tag   : tag_t;
    burst : burst_t;
  end;

  desc_t : record
    valid  : boolean;
    moving : boolean;
    start  : slot_t;
    bursts : bursts_t;
    tag    : tag_t;
  end;

  op_t : enum { OP_COMMIT, OP_RELEASE, OP_SET_MOVING, OP_SWITCH, OP_CLEAR };

  update_t : record
    op        : op_t;
    id        : id_t;
    start     : slot_t;
    new_start : slot_t;
    bursts    : bursts_t;
    tag       : tag_t;
    aged      : boolean;
  end;

  read_state_t : enum { READ_IDLE, READ_LOOKUP, READ_LOOKED, READ_ACTIVE };

  read_rec_t : record
    state        : read_state_t;
    id           : id_t;
    release      : boolean;
    release_sent : boolean;
    start        : slot_t;
    bursts       : bursts_t;
    tag          : tag_t;
    next         : count_t;
    updates_seen : 0..1;
  end;

  entry_state_t : enum { ENTRY_FREE, ENTRY_SETTING, ENTRY_MOVING, ENTRY_READY,
                         ENTRY_COMMITTED, ENTRY_SWITCHING, ENTRY_TAIL,
                         ENTRY_CLEARING };

  entry_t : record
    state     : entry_state_t;
    id        : id_t;
    start     : slot_t;
    bursts    : bursts_t;
    tag       : tag_t;
    fetched   : count_t;
    copy      : array [burst_t] of word_t;
    new_start : slot_t;
    written   : count_t;
    passed    : boolean;
  end;

  writer_state_t : enum { WRITER_IDLE, WRITER_WAITING, WRITER_COMMITTED };

  writer_t : record
    state   : writer_state_t;
    id      : id_t;
    bursts  : bursts_t;
    tag     : tag_t;
    start   : slot_t;
    written : count_t;
  end;

  item_t : enum { ITEM_FRAME, ITEM_COPY };

  -- the last frame of each ID whose completion was reported
  completed_t : record
    stored : boolean;
    tag    : tag_t;
  end;

var
  mem           : array [slot_t] of word_t;
  desc          : array [id_t] of desc_t;
  commit_point  : slot_t;
  horizon_valid : boolean;
  horizon       : slot_t;
  horizon_base  : slot_t;
  scan_base     : slot_t;
  scan_next     : 0..NUM_IDS;
  noted_valid   : boolean;
  noted         : slot_t;
  walk_budget   : 0..WALK_PER_SCAN;
  queue         : array [qindex_t] of update_t;
  queue_count   : qcount_t;
  reads         : array [read_t] of read_rec_t;
  entry         : entry_t;
  writer        : writer_t;
  pending       : array [0..1] of item_t;
  pending_count : 0..2;
  completed     : array [id_t] of completed_t;

-- ============================================================================
-- Slot arithmetic
-- ============================================================================

function ahead(a : slot_t; b : slot_t) : slot_t;
begin
  return (a + REGION - b) % REGION;
end;

function plus(a : slot_t; d : 0..REGION) : slot_t;
begin
  return (a + d) % REGION;
end;

function inside(s : slot_t; start : slot_t; bursts : count_t) : boolean;
begin
  return ahead(s, start) < bursts;
end;

function overlaps(a : slot_t; la : count_t; b : slot_t; lb : count_t) : boolean;
begin
  return la > 0 & lb > 0 & (ahead(b, a) < la | ahead(a, b) < lb);
end;

-- ============================================================================
-- Obstacles, waiting items and the horizon
-- ============================================================================

function entry_is_obstacle() : boolean;
begin
  return entry.state = ENTRY_SETTING | entry.state = ENTRY_MOVING |
         entry.state = ENTRY_READY | entry.state = ENTRY_COMMITTED |
         entry.state = ENTRY_SWITCHING | entry.state = ENTRY_TAIL;
end;

function read_is_obstacle(r : read_t) : boolean;
begin
  return reads[r].state = READ_ACTIVE;
end;

function copy_waiting() : boolean;
begin
  return entry.state = ENTRY_READY & !(PASSOVER_DROPS & entry.passed);
end;

function waiting_bursts() : count_t;
begin
  if copy_waiting() then
    return entry.bursts;
  elsif writer.state = WRITER_WAITING then
    return writer.bursts;
  else
    return 0;
  endif;
end;

function blocked(at : slot_t; bursts : count_t) : boolean;
begin
  if entry_is_obstacle() & overlaps(at, bursts, entry.start, entry.bursts) then
    return true;
  endif;
  for r : read_t do
    if read_is_obstacle(r) & overlaps(at, bursts, reads[r].start, reads[r].bursts) then
      return true;
    endif;
  endfor;
  return false;
end;

function within_horizon(bursts : count_t) : boolean;
begin
  if !HORIZON_CHECK then
    -- stored frames, frames whose commit is queued and copies being written
    for id : id_t do
      if desc[id].valid & overlaps(commit_point, bursts, desc[id].start, desc[id].bursts) then
        return false;
      endif;
    endfor;
    for q : qindex_t do
      if q < queue_count & queue[q].op = OP_COMMIT &
         overlaps(commit_point, bursts, queue[q].start, queue[q].bursts) then
        return false;
      endif;
    endfor;
    if (entry.state = ENTRY_COMMITTED | entry.state = ENTRY_SWITCHING) &
       overlaps(commit_point, bursts, entry.new_start, entry.bursts) then
      return false;
    endif;
    return true;
  elsif !horizon_valid then
    return bursts <= WINDOW;
  elsif HORIZON_FROM_BASE then
    return ahead(commit_point, horizon_base) + bursts <= ahead(horizon, horizon_base);
  elsif HORIZON_SIGNED then
    return ahead(horizon, plus(commit_point, bursts)) < REGION / 2;
  else
    return bursts <= ahead(horizon, commit_point);
  endif;
end;

function just_in_time(bursts : count_t) : boolean;
begin
  return commit_point >= 1 & commit_point + bursts - 1 <= JIT_FAR;
end;

function lookups_unregistered() : boolean;
begin
  return exists r : read_t do reads[r].state = READ_LOOKED end;
end;

-- ============================================================================
-- Tags
-- ============================================================================

-- A tag names the data of one written frame. A slot that no stored frame,
-- read, relocation entry or pending commit needs is turned into garbage, and
-- a tag is reused only when nothing refers to it any more.

function tag_in_use(t : tag_t) : boolean;
begin
  for s : slot_t do
    if mem[s].full & mem[s].tag = t then return true; endif;
  endfor;
  for id : id_t do
    if desc[id].valid & desc[id].tag = t then return true; endif;
    if completed[id].stored & completed[id].tag = t then return true; endif;
  endfor;
  for r : read_t do
    if (reads[r].state = READ_LOOKED | reads[r].state = READ_ACTIVE) & reads[r].tag = t then
      return true;
    endif;
  endfor;
  if entry.state != ENTRY_FREE then
    if entry.tag = t then return true; endif;
    for j : burst_t do
      if j < entry.fetched & entry.copy[j].full & entry.copy[j].tag = t then return true; endif;
    endfor;
  endif;
  if writer.state != WRITER_IDLE & writer.tag = t then return true; endif;
  for q : qindex_t do
    if q < queue_count & queue[q].tag = t then return true; endif;
  endfor;
  return false;
end;

function slot_needed(s : slot_t) : boolean;
begin
  for id : id_t do
    if desc[id].valid & inside(s, desc[id].start, desc[id].bursts) then return true; endif;
  endfor;
  for r : read_t do
    if (reads[r].state = READ_LOOKED | reads[r].state = READ_ACTIVE) &
       inside(s, reads[r].start, reads[r].bursts) then
      return true;
    endif;
  endfor;
  if entry.state != ENTRY_FREE & inside(s, entry.start, entry.bursts) then
    return true;
  endif;
  if (entry.state = ENTRY_COMMITTED | entry.state = ENTRY_SWITCHING) &
     inside(s, entry.new_start, entry.bursts) then
    return true;
  endif;
  if writer.state = WRITER_COMMITTED & inside(s, writer.start, writer.bursts) then
    return true;
  endif;
  for q : qindex_t do
    if q < queue_count & queue[q].op = OP_COMMIT & inside(s, queue[q].start, queue[q].bursts) then
      return true;
    endif;
  endfor;
  return false;
end;

procedure collect_garbage();
begin
  for s : slot_t do
    if mem[s].full & !slot_needed(s) then
      mem[s].full := false;
      undefine mem[s].tag;
      undefine mem[s].burst;
    endif;
  endfor;
end;

-- ============================================================================
-- Update queue
-- ============================================================================

procedure enqueue(op : op_t; id : id_t; start : slot_t; new_start : slot_t;
                  bursts : bursts_t; tag : tag_t);
begin
  assert queue_count < QUEUE_DEPTH "update queue overflow";
  queue[queue_count].op := op;
  queue[queue_count].id := id;
  queue[queue_count].start := start;
  queue[queue_count].aged := false;
  undefine queue[queue_count].new_start;
  undefine queue[queue_count].bursts;
  queue[queue_count].tag := tag;
  if op = OP_SWITCH then
    queue[queue_count].new_start := new_start;
  endif;
  if op = OP_COMMIT then
    queue[queue_count].bursts := bursts;
  endif;
  queue_count := queue_count + 1;
end;

procedure dequeue();
begin
  for q : qindex_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ============================================================================
-- Landing a committed burst
-- ============================================================================

procedure land(w : word_t);
begin
  for id : id_t do
    if desc[id].valid & inside(0, desc[id].start, desc[id].bursts) then
      error "committed write lands on a stored frame";
    endif;
  endfor;
  for r : read_t do
    if (reads[r].state = READ_LOOKED | reads[r].state = READ_ACTIVE) &
       inside(0, reads[r].start, reads[r].bursts) &
       ahead(0, reads[r].start) >= reads[r].next then
      error "committed write lands on a slot that a read in flight needs";
    endif;
  endfor;
  if entry.state = ENTRY_MOVING & inside(0, entry.start, entry.bursts) &
     ahead(0, entry.start) >= entry.fetched then
    error "committed write lands on a slot that a relocation read needs";
  endif;
  mem[0] := w;
end;

-- ============================================================================
-- Moving every slot field down by one
-- ============================================================================

function down(s : slot_t) : slot_t;
begin
  return (s + REGION - 1) % REGION;
end;

procedure rotate();
var
  first : word_t;
begin
  first := mem[0];
  for s : slot_t do
    if s + 1 < REGION then
      mem[s] := mem[s + 1];
    endif;
  endfor;
  mem[REGION - 1] := first;

  for id : id_t do
    if desc[id].valid then desc[id].start := down(desc[id].start); endif;
  endfor;
  for r : read_t do
    if reads[r].state = READ_LOOKED | reads[r].state = READ_ACTIVE then
      reads[r].start := down(reads[r].start);
    endif;
  endfor;
  if entry.state != ENTRY_FREE then
    entry.start := down(entry.start);
    if !isundefined(entry.new_start) then
      entry.new_start := down(entry.new_start);
    endif;
  endif;
  if writer.state = WRITER_COMMITTED then
    writer.start := down(writer.start);
  endif;
  for q : qindex_t do
    if q < queue_count then
      queue[q].start := down(queue[q].start);
      if queue[q].op = OP_SWITCH then
        queue[q].new_start := down(queue[q].new_start);
      endif;
    endif;
  endfor;
  commit_point := down(commit_point);
  if HORIZON_CHECK then
    horizon := down(horizon);
    horizon_base := down(horizon_base);
    scan_base := down(scan_base);
    if noted_valid then noted := down(noted); endif;
  endif;

  -- the commit point never falls behind the first just-in-time slot
  if commit_point = 0 then
    commit_point := 1;
  endif;
end;

-- ============================================================================
-- Walk
-- ============================================================================

function head_complete() : boolean;
begin
  if pending_count = 0 then
    return false;
  elsif pending[0] = ITEM_FRAME then
    return writer.written = writer.bursts;
  else
    return entry.written = entry.bursts;
  endif;
end;

-- Updates, completions, switch tails and obstacle registration take tens of
-- cycles, and the walk takes thousands of cycles to pass a frame, so none of
-- them waits across two decided slots.
function queue_aged() : boolean;
begin
  return exists q : qindex_t do q < queue_count & queue[q].aged end;
end;

rule "decide write slot"
  (walk_budget > 0 | !HORIZON_CHECK) & !queue_aged() & !head_complete() &
  entry.state != ENTRY_TAIL & !lookups_unregistered()
==>
var
  w : word_t;
begin
  if writer.state = WRITER_COMMITTED & ahead(0, writer.start) = writer.written &
     writer.written < writer.bursts then
    w.full := true;
    w.tag := writer.tag;
    w.burst := ahead(0, writer.start);
    land(w);
    writer.written := writer.written + 1;
  elsif entry.state = ENTRY_COMMITTED & ahead(0, entry.new_start) = entry.written &
        entry.written < entry.bursts then
    land(entry.copy[ahead(0, entry.new_start)]);
    entry.written := entry.written + 1;
  endif;
  rotate();
  for q : qindex_t do
    if q < queue_count then queue[q].aged := true; endif;
  endfor;
  if HORIZON_CHECK then
    walk_budget := walk_budget - 1;
  endif;
  collect_garbage();
end;

-- ============================================================================
-- New frames
-- ============================================================================

ruleset id : id_t; bursts : bursts_t; t : tag_t do
  rule "new frame verdict good"
    writer.state = WRITER_IDLE & !tag_in_use(t)
  ==>
  begin
    writer.state := WRITER_WAITING;
    writer.id := id;
    writer.bursts := bursts;
    writer.tag := t;
  end;
end;

-- ============================================================================
-- Commit point
-- ============================================================================

-- The search for a slot runs within the just-in-time window only, which
-- keeps the commit point within a few slots of the walk as in the region of
-- 2^14 slots or more.
function search_in_window() : boolean;
begin
  return waiting_bursts() > 0 & commit_point + waiting_bursts() - 1 <= JIT_FAR &
         !lookups_unregistered();
end;

rule "pass over relocation entry"
  search_in_window() & entry_is_obstacle() &
  overlaps(commit_point, waiting_bursts(), entry.start, entry.bursts)
==>
begin
  commit_point := plus(entry.start, entry.bursts);
  if commit_point = 0 then commit_point := 1; endif;
  if entry.state = ENTRY_SETTING | entry.state = ENTRY_MOVING | entry.state = ENTRY_READY then
    entry.passed := true;
  endif;
end;

ruleset r : read_t do
  rule "pass over read in flight"
    search_in_window() & read_is_obstacle(r) &
    overlaps(commit_point, waiting_bursts(), reads[r].start, reads[r].bursts)
  ==>
  begin
    commit_point := plus(reads[r].start, reads[r].bursts);
    if commit_point = 0 then commit_point := 1; endif;
  end;
end;

-- A read registers its obstacle three cycles after its lookup, before a
-- descriptor change made after the lookup can free a slot for the commit
-- point, so no commit is modelled between a lookup and its registration.
rule "commit copy"
  copy_waiting() & pending_count < 2 & !lookups_unregistered() &
  !blocked(commit_point, entry.bursts) &
  just_in_time(entry.bursts) & within_horizon(entry.bursts)
==>
begin
  entry.new_start := commit_point;
  entry.written := 0;
  entry.state := ENTRY_COMMITTED;
  pending[pending_count] := ITEM_COPY;
  pending_count := pending_count + 1;
  commit_point := plus(commit_point, entry.bursts);
end;

rule "commit new frame"
  writer.state = WRITER_WAITING & !copy_waiting() & pending_count < 2 &
  !lookups_unregistered() &
  !blocked(commit_point, writer.bursts) &
  just_in_time(writer.bursts) & within_horizon(writer.bursts)
==>
begin
  writer.start := commit_point;
  writer.written := 0;
  writer.state := WRITER_COMMITTED;
  pending[pending_count] := ITEM_FRAME;
  pending_count := pending_count + 1;
  commit_point := plus(commit_point, writer.bursts);
end;

-- ============================================================================
-- Completion in commit order
-- ============================================================================

procedure pop_pending();
begin
  if pending_count = 2 then
    pending[0] := pending[1];
  else
    undefine pending[0];
  endif;
  undefine pending[1];
  pending_count := pending_count - 1;
end;

rule "complete new frame"
  pending_count > 0 & pending[0] = ITEM_FRAME &
  writer.state = WRITER_COMMITTED & writer.written = writer.bursts &
  queue_count < QUEUE_DEPTH
==>
begin
  enqueue(OP_COMMIT, writer.id, writer.start, 0, writer.bursts, writer.tag);
  writer.state := WRITER_IDLE;
  undefine writer.id;
  undefine writer.bursts;
  undefine writer.tag;
  undefine writer.start;
  undefine writer.written;
  pop_pending();
end;

rule "complete copy"
  pending_count > 0 & pending[0] = ITEM_COPY &
  entry.state = ENTRY_COMMITTED & entry.written = entry.bursts &
  queue_count < QUEUE_DEPTH
==>
begin
  enqueue(OP_SWITCH, entry.id, entry.start, entry.new_start, entry.bursts, entry.tag);
  entry.state := ENTRY_SWITCHING;
  undefine entry.copy;
  entry.fetched := 0;
  undefine entry.written;
  pop_pending();
end;

-- ============================================================================
-- Scan and horizon
-- ============================================================================

function in_window(start : slot_t; bursts : bursts_t) : boolean;
begin
  if WINDOW_COVERS_TAIL then
    return ahead(start, commit_point) < WINDOW |
           ahead(commit_point, start) < bursts;
  else
    return ahead(start, commit_point) < WINDOW;
  endif;
end;

function scan_enters(id : id_t) : boolean;
begin
  return desc[id].valid & !desc[id].moving &
         in_window(desc[id].start, desc[id].bursts);
end;

rule "scan descriptor"
  scan_next < NUM_IDS &
  !(scan_enters(scan_next) & entry.state = ENTRY_FREE & queue_count = QUEUE_DEPTH)
==>
var
  id : id_t;
begin
  id := scan_next;
  if scan_enters(id) then
    if entry.state = ENTRY_FREE then
      entry.state := ENTRY_SETTING;
      entry.id := id;
      entry.start := desc[id].start;
      entry.bursts := desc[id].bursts;
      entry.tag := desc[id].tag;
      entry.fetched := 0;
      entry.passed := false;
      enqueue(OP_SET_MOVING, id, desc[id].start, 0, 1, desc[id].tag);
    elsif !HORIZON_CHECK then
      -- table full, the frame is left for a later scan
    elsif WINDOW_COVERS_TAIL & ahead(desc[id].start, commit_point) >= WINDOW then
      -- the frame reaches past the commit point, so there is no room
      noted_valid := true;
      noted := commit_point;
    elsif !noted_valid | ahead(desc[id].start, commit_point) < ahead(noted, commit_point) then
      noted_valid := true;
      noted := desc[id].start;
    endif;
  endif;
  -- without the horizon the end of a scan has nothing to do
  if HORIZON_CHECK then
    scan_next := scan_next + 1;
  else
    scan_next := (scan_next + 1) % NUM_IDS;
  endif;
end;

rule "end of scan"
  HORIZON_CHECK & scan_next = NUM_IDS & !lookups_unregistered()
==>
begin
  if HORIZON_CHECK then
    if noted_valid then
      horizon := noted;
    else
      horizon := plus(scan_base, WINDOW);
    endif;
    horizon_base := scan_base;
    horizon_valid := true;
    scan_base := commit_point;
    noted_valid := false;
    undefine noted;
    walk_budget := WALK_PER_SCAN;
  endif;
  scan_next := 0;
end;

-- ============================================================================
-- Relocation
-- ============================================================================

rule "relocation read"
  entry.state = ENTRY_MOVING & entry.fetched < entry.bursts
==>
begin
  entry.copy[entry.fetched] := mem[plus(entry.start, entry.fetched)];
  entry.fetched := entry.fetched + 1;
  if entry.fetched = entry.bursts & !(PASSOVER_DROPS & entry.passed) then
    entry.state := ENTRY_READY;
  endif;
end;

-- Only with PASSOVER_DROPS: a passed-over entry whose copy is not committed
-- gives up the copy once the job has left the relocation FIFOs.
procedure drop_entry();
begin
  if MARK_CLEAR then
    enqueue(OP_CLEAR, entry.id, entry.start, 0, 1, entry.tag);
    entry.state := ENTRY_CLEARING;
    undefine entry.copy;
    entry.fetched := 0;
  else
    undefine entry;
    entry.state := ENTRY_FREE;
  endif;
end;

rule "drop passed-over entry"
  PASSOVER_DROPS & queue_count < QUEUE_DEPTH &
  ((entry.state = ENTRY_MOVING & entry.fetched = entry.bursts) | entry.state = ENTRY_READY) &
  entry.passed
==>
begin
  drop_entry();
  collect_garbage();
end;

rule "end of switch tail"
  entry.state = ENTRY_TAIL & !lookups_unregistered()
==>
begin
  undefine entry;
  entry.state := ENTRY_FREE;
  collect_garbage();
end;

-- ============================================================================
-- Reads
-- ============================================================================

ruleset r : read_t; id : id_t; release : boolean do
  rule "read request"
    READS & reads[r].state = READ_IDLE
  ==>
  begin
    reads[r].state := READ_LOOKUP;
    reads[r].id := id;
    reads[r].release := release;
  end;
end;

ruleset r : read_t do
  rule "lookup"
    reads[r].state = READ_LOOKUP
  ==>
  var
    d : desc_t;
  begin
    d := desc[reads[r].id];
    if d.valid != completed[reads[r].id].stored then
      error "lookup disagrees with the completions and releases of the ID";
    endif;
    if d.valid & d.tag != completed[reads[r].id].tag then
      error "lookup finds a frame other than the last completed one";
    endif;
    if !d.valid then
      -- NOT_FOUND, one beat
      undefine reads[r];
      reads[r].state := READ_IDLE;
    else
      reads[r].state := READ_LOOKED;
      reads[r].start := d.start;
      reads[r].bursts := d.bursts;
      reads[r].tag := d.tag;
      reads[r].next := 0;
      reads[r].updates_seen := 0;
      reads[r].release_sent := false;
    endif;
  end;

  rule "queue release"
    (reads[r].state = READ_LOOKED | reads[r].state = READ_ACTIVE) &
    reads[r].release & !reads[r].release_sent & queue_count < QUEUE_DEPTH
  ==>
  begin
    enqueue(OP_RELEASE, reads[r].id, reads[r].start, 0, 1, reads[r].tag);
    reads[r].release_sent := true;
  end;

  rule "register read obstacle"
    reads[r].state = READ_LOOKED
  ==>
  begin
    reads[r].state := READ_ACTIVE;
    undefine reads[r].updates_seen;
  end;

  rule "read burst"
    reads[r].state = READ_ACTIVE & reads[r].next < reads[r].bursts
  ==>
  var
    w : word_t;
  begin
    w := mem[plus(reads[r].start, reads[r].next)];
    if !w.full | w.tag != reads[r].tag | w.burst != reads[r].next then
      error "read returns data of another frame";
    endif;
    reads[r].next := reads[r].next + 1;
  end;

  -- The read unit holds a release until the queue has room, and the last
  -- beat waits for it, so a release never trails its own read.
  rule "last response beat"
    reads[r].state = READ_ACTIVE & reads[r].next = reads[r].bursts &
    (!reads[r].release | reads[r].release_sent)
  ==>
  begin
    undefine reads[r];
    reads[r].state := READ_IDLE;
    collect_garbage();
  end;
end;

-- ============================================================================
-- Descriptor updates, one at a time in arrival order
-- ============================================================================

procedure result_set_moving(u : update_t; ok : boolean);
begin
  if entry.state != ENTRY_SETTING | entry.id != u.id | entry.start != u.start then
    error "SET_MOVING result that the relocation unit does not expect";
  endif;
  if !ok then
    undefine entry;
    entry.state := ENTRY_FREE;
  elsif PASSOVER_DROPS & entry.passed then
    drop_entry();
  else
    entry.state := ENTRY_MOVING;
  endif;
end;

procedure result_switch(u : update_t; ok : boolean);
begin
  if entry.state != ENTRY_SWITCHING | entry.id != u.id | entry.start != u.start then
    error "SWITCH result that the relocation unit does not expect";
  endif;
  if ok then
    entry.state := ENTRY_TAIL;
  else
    undefine entry;
    entry.state := ENTRY_FREE;
  endif;
end;

procedure result_clear(u : update_t);
begin
  if entry.state != ENTRY_CLEARING | entry.id != u.id | entry.start != u.start then
    error "mark clear result that the relocation unit does not expect";
  endif;
  undefine entry;
  entry.state := ENTRY_FREE;
end;

-- At most one update is written between a lookup and the registration of
-- its obstacle (registered at the third edge, updates written every eight
-- cycles).
rule "apply update"
  queue_count > 0 &
  !(exists r : read_t do reads[r].state = READ_LOOKED & reads[r].updates_seen = 1 end)
==>
var
  u  : update_t;
  d  : desc_t;
  ok : boolean;
begin
  u := queue[0];
  dequeue();
  d := desc[u.id];

  if u.op = OP_COMMIT then
    completed[u.id].stored := true;
    completed[u.id].tag := u.tag;
    d.valid := true;
    d.moving := false;
    d.start := u.start;
    d.bursts := u.bursts;
    d.tag := u.tag;
    desc[u.id] := d;

  elsif u.op = OP_RELEASE then
    if d.valid & d.start = u.start then
      if d.tag != u.tag then
        error "RELEASE frees another frame of the ID";
      endif;
      completed[u.id].stored := false;
      undefine completed[u.id].tag;
      undefine desc[u.id];
      desc[u.id].valid := false;
      desc[u.id].moving := false;
    endif;

  elsif u.op = OP_SET_MOVING then
    ok := d.valid & !d.moving & d.start = u.start;
    if ok & d.tag != u.tag then
      error "SET_MOVING marks another frame of the ID";
    endif;
    if ok then desc[u.id].moving := true; endif;
    result_set_moving(u, ok);

  elsif u.op = OP_SWITCH then
    ok := d.valid & d.moving & d.start = u.start;
    if ok & d.tag != u.tag then
      error "SWITCH moves another frame of the ID";
    endif;
    if ok then
      desc[u.id].start := u.new_start;
      desc[u.id].moving := false;
    endif;
    result_switch(u, ok);

  else
    if d.valid & d.moving & d.start = u.start then
      if d.tag != u.tag then
        error "mark clear acts on another frame of the ID";
      endif;
      desc[u.id].moving := false;
    endif;
    result_clear(u);
  endif;

  for r : read_t do
    if reads[r].state = READ_LOOKED then reads[r].updates_seen := 1; endif;
  endfor;
  collect_garbage();
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "empty buffer after reset"
begin
  for s : slot_t do
    undefine mem[s];
    mem[s].full := false;
  endfor;
  for id : id_t do
    undefine desc[id];
    desc[id].valid := false;
    desc[id].moving := false;
  endfor;
  commit_point := 1;
  horizon_valid := false;
  undefine horizon;
  undefine horizon_base;
  undefine scan_base;
  if HORIZON_CHECK then
    horizon := 0;
    horizon_base := 0;
    scan_base := 1;
  endif;
  scan_next := 0;
  noted_valid := false;
  undefine noted;
  walk_budget := WALK_PER_SCAN;
  if !HORIZON_CHECK then
    walk_budget := 0;
  endif;
  undefine queue;
  queue_count := 0;
  for r : read_t do
    undefine reads[r];
    reads[r].state := READ_IDLE;
  endfor;
  undefine entry;
  entry.state := ENTRY_FREE;
  undefine writer;
  writer.state := WRITER_IDLE;
  undefine pending;
  pending_count := 0;
  for id : id_t do
    undefine completed[id];
    completed[id].stored := false;
  endfor;
end;

invariant "a stored frame holds its own data"
  forall id : id_t do
    desc[id].valid ->
      forall j : burst_t do
        j < desc[id].bursts ->
          (mem[plus(desc[id].start, j)].full &
           mem[plus(desc[id].start, j)].tag = desc[id].tag &
           mem[plus(desc[id].start, j)].burst = j)
      end
  end;

invariant "stored frames do not share slots"
  forall a : id_t do forall b : id_t do
    (a < b & desc[a].valid & desc[b].valid) ->
      !overlaps(desc[a].start, desc[a].bursts, desc[b].start, desc[b].bursts)
  end end;

invariant "a moving frame has its relocation entry"
  forall id : id_t do
    desc[id].moving ->
      (entry.state != ENTRY_FREE & entry.id = id & entry.start = desc[id].start)
  end;

liveness "every read finishes"
  !CHECK_PROGRESS | forall r : read_t do reads[r].state = READ_IDLE end;

liveness "every relocation entry ends"
  !CHECK_PROGRESS | entry.state = ENTRY_FREE;

liveness "every commit completes and every update is applied"
  !CHECK_PROGRESS | (pending_count = 0 & queue_count = 0);

-- A run without reads takes the covers of reads as met.
cover "a read holds the old copy after the switch"
  !READS | exists r : read_t do
    reads[r].state = READ_ACTIVE & desc[reads[r].id].valid &
    desc[reads[r].id].tag = reads[r].tag & desc[reads[r].id].start != reads[r].start
  end;

cover "a read of a moving frame"
  !READS | exists r : read_t do reads[r].state = READ_ACTIVE & desc[reads[r].id].moving end;

cover "a switch queued behind a release"
  !READS | (queue_count = 2 & queue[0].op = OP_RELEASE & queue[1].op = OP_SWITCH);

cover "a switch queued behind a commit"
  queue_count = 2 & queue[0].op = OP_COMMIT & queue[1].op = OP_SWITCH;

cover "a moving mark queued behind a commit"
  queue_count = 2 & queue[0].op = OP_COMMIT & queue[1].op = OP_SET_MOVING;

cover "a passed-over entry commits its copy"
  entry.state = ENTRY_COMMITTED & entry.passed;

cover "a copy committed while the frame is read"
  !READS | (entry.state = ENTRY_COMMITTED & exists r : read_t do reads[r].state = READ_ACTIVE end);
