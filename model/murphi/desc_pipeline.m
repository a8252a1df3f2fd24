-- ============================================================================
-- desc_pipeline.m : descriptor SRAM access plan, cycle by cycle
-- ============================================================================

-- One frame ID of one descriptor SRAM. Every rule is one core_clk cycle, and
-- its parameters are the inputs of that cycle. Frame locations are named by
-- their start slot, and a location is in use while a descriptor, a
-- relocation entry, a read or the horizon protects it.

const
  LOCATIONS          : 3;
  QUEUE_DEPTH        : 2;
  NUM_READS          : 2;

  -- cycles of the access plan (cycle of eight)
  RMW_READ           : 3;
  RMW_WRITE          : 7;

  -- Edges from the SRAM read of a lookup to its obstacle at the distributor
  -- (SRAM data, read unit register, distributor register).
  LOOKUP_TO_OBSTACLE : 3;

  -- Cycles from a switch write until the relocation entry stops being an
  -- obstacle at the distributor.
  SWITCH_TAIL        : 16;

  -- Cycles from the scan read after a descriptor change until the horizon
  -- that no longer protects the old location is used by the commit point.
  SCAN_TO_HORIZON    : 2;

  -- progress (liveness) check, run with NUM_READS 1 to stay small
  CHECK_PROGRESS     : false;

type
  location_t : 0..LOCATIONS-1;
  phase_t    : 0..7;
  qindex_t   : 0..QUEUE_DEPTH-1;
  qcount_t   : 0..QUEUE_DEPTH;
  read_t     : scalarset(NUM_READS);

  desc_t : record
    valid  : boolean;
    moving : boolean;
    start  : location_t;
  end;

  op_t     : enum { OP_COMMIT, OP_RELEASE, OP_SET_MOVING, OP_SWITCH };
  source_t : enum { FROM_WRITE, FROM_READ, FROM_RELOC };

  update_t : record
    op        : op_t;
    source    : source_t;
    start     : location_t;
    new_start : location_t;
  end;

  rmw_t : record
    busy     : boolean;
    update   : update_t;
    captured : desc_t;
  end;

  read_state_t : enum { READ_IDLE, READ_TAKEN, READ_PIPE, READ_HOLDING };

  read_rec_t : record
    state     : read_state_t;
    release   : boolean;
    release_pending : boolean;
    found     : boolean;
    start     : location_t;
    age       : 0..LOOKUP_TO_OBSTACLE;
  end;

  entry_state_t : enum { ENTRY_FREE, ENTRY_SETTING, ENTRY_MOVING, ENTRY_SWITCHING,
                         ENTRY_TAIL };

  entry_t : record
    state     : entry_state_t;
    start     : location_t;
    new_start : location_t;
    tail      : 0..SWITCH_TAIL;
  end;

  -- horizon protection of a location that the descriptor no longer names
  guard_state_t : enum { GUARD_OFF, GUARD_WAIT_SCAN, GUARD_COUNT };

  guard_t : record
    state : guard_state_t;
    count : 0..SCAN_TO_HORIZON;
  end;

var
  phase    : phase_t;
  desc     : desc_t;
  queue    : array [qindex_t] of update_t;
  count    : qcount_t;
  rmw      : rmw_t;
  reads    : array [read_t] of read_rec_t;
  entry    : entry_t;
  guard    : array [location_t] of guard_t;
  released : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure enqueue(op : op_t; source : source_t; start : location_t; new_start : location_t);
begin
  assert count < QUEUE_DEPTH "update queue overflow";
  queue[count].op := op;
  queue[count].source := source;
  queue[count].start := start;
  undefine queue[count].new_start;
  if op = OP_SWITCH then
    queue[count].new_start := new_start;
  endif;
  count := count + 1;
end;

procedure dequeue();
begin
  for q : qindex_t do
    if q + 1 < count then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  count := count - 1;
  undefine queue[count];
end;

function read_holds(l : location_t) : boolean;
begin
  return exists r : read_t do reads[r].state = READ_HOLDING & reads[r].start = l end;
end;

function entry_holds(l : location_t) : boolean;
begin
  return entry.state != ENTRY_FREE & entry.start = l;
end;

function in_use(l : location_t) : boolean;
begin
  return (desc.valid & desc.start = l) | entry_holds(l) | read_holds(l) |
         guard[l].state != GUARD_OFF |
         (entry.state = ENTRY_SWITCHING & entry.new_start = l) |
         exists q : qindex_t do
           q < count & queue[q].op = OP_COMMIT & queue[q].start = l
         end;
end;

-- The old location of a changed descriptor stays protected by the horizon
-- unless a relocation entry or a read already protects it.
procedure leave_location(l : location_t);
begin
  if !entry_holds(l) then
    guard[l].state := GUARD_WAIT_SCAN;
    undefine guard[l].count;
  endif;
end;

procedure write_desc(d : desc_t);
begin
  if desc.valid & (!d.valid | d.start != desc.start) then
    leave_location(desc.start);
  endif;
  desc := d;
  if !desc.valid then
    undefine desc.start;
  endif;
end;

-- ============================================================================
-- Results of updates, in order of the requesters
-- ============================================================================

procedure deliver(u : update_t; ok : boolean);
begin
  if u.source = FROM_RELOC then
    if u.op = OP_SET_MOVING then
      if entry.state != ENTRY_SETTING | entry.start != u.start then
        error "SET_MOVING result that the relocation unit does not expect";
      endif;
      if ok then
        entry.state := ENTRY_MOVING;
      else
        undefine entry;
        entry.state := ENTRY_FREE;
      endif;
    elsif u.op = OP_SWITCH then
      if entry.state != ENTRY_SWITCHING | entry.start != u.start then
        error "SWITCH result that the relocation unit does not expect";
      endif;
      if ok then
        entry.state := ENTRY_TAIL;
        entry.tail := SWITCH_TAIL;
      else
        -- the copy is dead and its slots are free
        undefine entry;
        entry.state := ENTRY_FREE;
      endif;
    else
      error "update result for the relocation unit of an op it never sends";
    endif;
  endif;
end;

procedure apply(u : update_t; d : desc_t);
var
  next : desc_t;
  ok   : boolean;
begin
  next := d;
  ok := false;
  if u.op = OP_COMMIT then
    next.valid := true;
    next.moving := false;
    next.start := u.start;
    ok := true;
    released := false;
  elsif u.op = OP_RELEASE then
    ok := d.valid & d.start = u.start;
    if ok then
      next.valid := false;
      next.moving := false;
      released := true;
    endif;
  elsif u.op = OP_SET_MOVING then
    ok := d.valid & !d.moving & d.start = u.start;
    if ok then next.moving := true; endif;
  else
    ok := d.valid & d.moving & d.start = u.start;
    if ok then
      next.start := u.new_start;
      next.moving := false;
    endif;
  endif;
  write_desc(next);
  deliver(u, ok);
end;

-- ============================================================================
-- One cycle
-- ============================================================================

function lookup_cycle(p : phase_t) : boolean;
begin
  return p = 0 | p = 2 | p = 4 | p = 6;
end;

function scan_cycle(p : phase_t) : boolean;
begin
  return p = 1 | p = 5;
end;

function free_location() : location_t;
var
  chosen : location_t;
  found  : boolean;
begin
  found := false;
  chosen := 0;
  for l : location_t do
    if !found & !in_use(l) then
      found := true;
      chosen := l;
    endif;
  endfor;
  return chosen;
end;

function any_free() : boolean;
begin
  return exists l : location_t do !in_use(l) end;
end;

-- The lookup input is 0 for none, 1 for a lookup and 2 for a lookup with
-- release. With finishing the read done lets go of its slots.
ruleset lookup : 0..2; write : boolean; copy_done : boolean; scanned : boolean;
        done : read_t; finishing : boolean do
  rule "cycle"
    -- inputs that the cycle cannot take
    (lookup = 0 | (lookup_cycle((phase + 1) % 8) &
                   exists r : read_t do reads[r].state = READ_IDLE end)) &
    -- completions and copies arrive in even cycles, which still puts them
    -- on both sides of every release and moving mark in the queue
    (!write | (phase % 2 = 0 & any_free())) &
    (!copy_done | (phase % 2 = 0 & entry.state = ENTRY_MOVING & any_free())) &
    (!scanned | scan_cycle(phase)) &
    (!finishing | (reads[done].state = READ_HOLDING & !reads[done].release_pending))
  ==>
  var
    u : update_t;
    d : desc_t;
    taken : boolean;
  begin
    -- SRAM access of this cycle
    if lookup_cycle(phase) then
      for r : read_t do
        if reads[r].state = READ_TAKEN then
          reads[r].state := READ_PIPE;
          reads[r].age := 0;
          reads[r].found := desc.valid;
          if desc.valid then
            reads[r].start := desc.start;
          endif;
        endif;
      endfor;
    endif;

    if phase = RMW_READ & count > 0 then
      rmw.busy := true;
      rmw.update := queue[0];
      rmw.captured := desc;
      dequeue();
    endif;

    if phase = RMW_WRITE & rmw.busy then
      if desc != rmw.captured then
        error "descriptor written between the read and the write of an update";
      endif;
      u := rmw.update;
      d := rmw.captured;
      undefine rmw;
      rmw.busy := false;
      apply(u, d);
    endif;

    if scan_cycle(phase) & scanned then
      -- the horizon moves past locations that the descriptor left before
      for l : location_t do
        if guard[l].state = GUARD_WAIT_SCAN then
          guard[l].state := GUARD_COUNT;
          guard[l].count := SCAN_TO_HORIZON;
        endif;
      endfor;
      if desc.valid & !desc.moving & entry.state = ENTRY_FREE & count < QUEUE_DEPTH then
        entry.state := ENTRY_SETTING;
        entry.start := desc.start;
        enqueue(OP_SET_MOVING, FROM_RELOC, desc.start, 0);
      endif;
    endif;

    -- read unit pipeline
    for r : read_t do
      if reads[r].state = READ_PIPE then
        if reads[r].age + 1 = LOOKUP_TO_OBSTACLE then
          if reads[r].found then
            reads[r].state := READ_HOLDING;
          else
            undefine reads[r];
            reads[r].state := READ_IDLE;
          endif;
        else
          reads[r].age := reads[r].age + 1;
          -- look_desc, release to the queue
          if reads[r].age = 2 & reads[r].found & reads[r].release then
            reads[r].release_pending := true;
          endif;
        endif;
      endif;
    endfor;

    -- The read unit holds a release until the queue has room.
    for r : read_t do
      if reads[r].state != READ_IDLE & reads[r].release_pending & count < QUEUE_DEPTH then
        enqueue(OP_RELEASE, FROM_READ, reads[r].start, 0);
        reads[r].release_pending := false;
      endif;
    endfor;

    if finishing then
      undefine reads[done];
      reads[done].state := READ_IDLE;
    endif;

    -- lookup transfer, address taken in the next cycle
    if lookup > 0 then
      taken := false;
      for r : read_t do
        if !taken & reads[r].state = READ_IDLE then
          taken := true;
          reads[r].state := READ_TAKEN;
          reads[r].release := lookup = 2;
          reads[r].release_pending := false;
          reads[r].age := 0;
        endif;
      endfor;
    endif;

    -- completions and relocation
    if write & count < QUEUE_DEPTH & any_free() then
      enqueue(OP_COMMIT, FROM_WRITE, free_location(), 0);
    endif;

    if entry.state = ENTRY_TAIL then
      if entry.tail <= 1 then
        undefine entry;
        entry.state := ENTRY_FREE;
      else
        entry.tail := entry.tail - 1;
      endif;
    endif;

    if copy_done & count < QUEUE_DEPTH & any_free() then
      entry.new_start := free_location();
      entry.state := ENTRY_SWITCHING;
      enqueue(OP_SWITCH, FROM_RELOC, entry.start, entry.new_start);
    endif;

    for l : location_t do
      if guard[l].state = GUARD_COUNT then
        if guard[l].count <= 1 then
          guard[l].state := GUARD_OFF;
          undefine guard[l].count;
        else
          guard[l].count := guard[l].count - 1;
        endif;
      endif;
    endfor;

    phase := (phase + 1) % 8;

    -- the commit point may now use every location that nothing protects
    for r : read_t do
      if reads[r].state = READ_PIPE then
        if reads[r].found then
          if !in_use(reads[r].start) then
            error "a lookup in the pipeline has lost its slots to the commit point";
          endif;
        endif;
      endif;
    endfor;
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "table cleared"
begin
  phase := 0;
  undefine desc;
  desc.valid := false;
  desc.moving := false;
  undefine queue;
  count := 0;
  undefine rmw;
  rmw.busy := false;
  for r : read_t do
    undefine reads[r];
    reads[r].state := READ_IDLE;
  endfor;
  undefine entry;
  entry.state := ENTRY_FREE;
  for l : location_t do
    undefine guard[l];
    guard[l].state := GUARD_OFF;
  endfor;
  released := false;
end;

invariant "a released frame stays released until the next commit"
  released -> !desc.valid;

invariant "a moving frame has its relocation entry"
  desc.moving -> (entry.state != ENTRY_FREE & entry.start = desc.start);

liveness "the update queue drains"
  !CHECK_PROGRESS | (count = 0 & !rmw.busy);

cover "a lookup reads the old start in the cycle before a switch is written"
  phase = RMW_WRITE & rmw.busy & rmw.update.op = OP_SWITCH & rmw.captured.valid &
  exists r : read_t do
    reads[r].state = READ_PIPE & reads[r].found & reads[r].start = rmw.captured.start
  end;

cover "a switch reads a released descriptor"
  rmw.busy & rmw.update.op = OP_SWITCH & !rmw.captured.valid;

cover "a switch reads a replaced descriptor"
  rmw.busy & rmw.update.op = OP_SWITCH & rmw.captured.valid & !rmw.captured.moving;

cover "a released location waits for the horizon under a read"
  exists l : location_t do guard[l].state != GUARD_OFF & read_holds(l) end;

cover "a relocation tail with a read holding the old location"
  entry.state = ENTRY_TAIL & read_holds(entry.start);
