-- ============================================================================
-- read_order.m
-- Read ordering, landing credits and read port model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  -- The Makefile's read_ports run sets three slices, a ring of two, writes
  -- that land at once and at most three reads outstanding.
  SLICES       : 1;
  BANKS        : 2;
  POINTERS     : 4;
  QUEUE_DEPTH  : 2;
  WBUF_SLOTS   : 1;
  ROB_SLOTS    : 2;
  READ_RING    : 4;
  READ_QUEUE   : 1;
  BEATS        : 2;
  LAND_DEPTH   : 1;
  BATCH        : 1;
  WRITES       : true;
  OUTSTANDING  : POINTERS;

  -- Set to false to let beat 0 of a write reach the slice before its
  -- request, which is an unexpected message.
  REQUEST_BEFORE_DATA : true;

  -- Set to false to let the read queue head enter the slice ahead of a
  -- posted write, which returns stale data.
  POSTED_WRITE_FIRST : true;

  -- Set to false to activate a read whenever one reorder slot is free,
  -- which deadlocks the drain of the head cell.
  READ_RESERVE : true;

  -- Set to true to let a read pass an older write to the same cell, which
  -- returns stale data.
  READ_PASSES_WRITE : false;

  -- Set to true to compare only the low row bits, as the bank queue does.
  PARTIAL_ROW_MATCH : false;

  -- Set to false to let the slice send any activated cell whose data has
  -- arrived, which delivers a cell under another request's tag.
  HEAD_ONLY : true;

  -- Set to false to let the younger cell of a port start before all its
  -- beats have arrived, which holds an older cell behind the PHY.
  YOUNGER_COMPLETE : true;

  -- Set to false to let the younger cell of a port start while the older
  -- cell's data is due, which takes a port reserved for the older cell.
  YOUNGER_WAITS_DUE : true;

  -- Set to false to start cells in the block's request order across both
  -- ports, so that a stalled port stops the other one (read_ports run).
  PORTS_INDEPENDENT : true;

type
  SliceId   : 0..SLICES-1;
  SliceOpt  : 0..3;
  BankId    : 0..BANKS-1;
  Pointer   : 0..POINTERS-1;
  OrderSize : 0..POINTERS;
  Data      : boolean;
  PortId    : 0..1;
  WbufId    : 0..WBUF_SLOTS-1;
  RobId     : 0..ROB_SLOTS-1;
  RingId    : 0..READ_RING-1;
  EntryId   : 0..QUEUE_DEPTH-1;
  BeatCount : 0..BEATS;
  BeatId    : 0..BEATS-1;
  LandId    : 0..LAND_DEPTH-1;
  LandCount : 0..LAND_DEPTH;

  OwnerState : enum { TM_OWNED, TM_FREE, TM_WRITTEN, TM_READING };
  TmPolicy   : enum { PORTS_FREE, PORT0_STALLED, PORT1_STALLED };
  RingState  : enum { RING_FREE, RING_WAIT, RING_ACTIVE, RING_DONE };
  WbufState  : enum { WBUF_FREE, WBUF_WAIT, WBUF_FULL };

  PointerReg : record
    valid : boolean;
    ptr   : Pointer;
  end;

  -- tag is the write-buffer slot of a write or the ring index of a read
  QueueEntry : record
    write : boolean;
    ptr   : Pointer;
    tag   : RingId;
  end;

  BankQueue : record
    count   : 0..QUEUE_DEPTH;
    entries : array [EntryId] of QueueEntry;
  end;

  ReadQueue : record
    count : 0..READ_QUEUE;
    ptrs  : array [0..READ_QUEUE-1] of Pointer;
  end;

  WbufSlot : record
    state : WbufState;
  end;

  RingEntry : record
    state : RingState;
    ptr   : Pointer;
    slot  : RobId;
  end;

  RobSlot : record
    busy    : boolean;
    data    : Data;
    due     : boolean;
    arrived : BeatCount;
    sent    : BeatCount;
  end;

  LandEntry : record
    ptr  : Pointer;
    beat : BeatId;
    data : Data;
  end;

  Landing : record
    count   : LandCount;
    entries : array [LandId] of LandEntry;
  end;

  -- Accepted reads not yet started on a port, oldest first. Each slice's
  -- tag FIFO is its own entries of this list, in the same order.
  AgeList : record
    count   : OrderSize;
    entries : array [Pointer] of Pointer;
  end;

  PortOut : record
    valid : boolean;
    ptr   : Pointer;
    last  : boolean;
  end;

  ReadPort : record
    active : boolean;
    slice  : SliceId;
    ptr    : Pointer;
    taken  : BeatCount;
    out    : PortOut;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- traffic manager
  policy       : TmPolicy;
  owner        : array [Pointer] of OwnerState;

  -- top
  bank_credit  : array [SliceId] of array [BankId] of 0..QUEUE_DEPTH;
  wbuf_credit  : array [SliceId] of 0..WBUF_SLOTS;
  read_credit  : array [SliceId] of 0..READ_RING;
  holding      : PointerReg;
  read_queue   : array [SliceId] of ReadQueue;
  posted_write : array [SliceId] of PointerReg;
  write_flight : array [SliceId] of boolean;
  ages         : AgeList;
  next_odd     : array [SliceId] of boolean;
  landing      : array [SliceId] of Landing;
  port         : array [PortId] of ReadPort;

  -- slices
  bank_queue   : array [SliceId] of array [BankId] of BankQueue;
  wbuf         : array [SliceId] of array [WbufId] of WbufSlot;
  ring         : array [SliceId] of array [RingId] of RingEntry;
  ring_head    : array [SliceId] of RingId;
  ring_alloc   : array [SliceId] of RingId;
  rob          : array [SliceId] of array [RobId] of RobSlot;
  land_credit  : array [SliceId] of LandCount;
  batch_write  : array [SliceId] of boolean;
  batch_count  : array [SliceId] of 0..BATCH;

  -- Data is true when it is the last write allocated to its pointer. A
  -- pointer's old data is never read after its next allocation, so this
  -- stands for the data value itself.
  memory       : array [Pointer] of Data;

-- ----------------------------------------------------------------------------
-- Pointer map
-- ----------------------------------------------------------------------------

-- With one slice, pointers 0 and 1 share bank 0 and pointers 2 and 3 share
-- bank 1, so that two reads can be activated ahead of the two oldest. With
-- three slices, P0 and P1 are in banks 0 and 1 of slice 0, P2 is in slice
-- 1 (port 0) and P3 in slice 2 (port 1).
function slice_of(p : Pointer) : SliceId;
begin
  if SLICES = 1 | p < 2 then
    return 0;
  end;
  return p - 1;
end;

function bank_of(p : Pointer) : BankId;
begin
  if SLICES = 1 then
    return (p % 4) / 2;
  end;
  if p = 1 then
    return 1;
  end;
  return 0;
end;

-- Pointer 1 lies in row 16, with the same cell index as pointer 0 in row 0.
function row_of(p : Pointer) : 0..16;
begin
  if SLICES = 1 & p % 4 = 1 then
    return 16;
  end;
  return 0;
end;

function cell_of(p : Pointer) : 0..1;
begin
  if SLICES = 1 & p % 4 = 3 then
    return 1;
  end;
  return 0;
end;

function same_cell(a : Pointer; b : Pointer) : boolean;
begin
  if slice_of(a) != slice_of(b) | bank_of(a) != bank_of(b) | cell_of(a) != cell_of(b) then
    return false;
  end;
  if PARTIAL_ROW_MATCH then
    return row_of(a) % 16 = row_of(b) % 16;
  end;
  return row_of(a) = row_of(b);
end;

function port_of(s : SliceId) : PortId;
begin
  return s / 2;
end;

function stalled(q : PortId) : boolean;
begin
  return (policy = PORT0_STALLED & q = 0) | (policy = PORT1_STALLED & q = 1);
end;

function reads_out() : OrderSize;
var n : OrderSize;
begin
  n := 0;
  for p : Pointer do
    if owner[p] = TM_READING then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function can_allocate(p : Pointer) : boolean;
begin
  return owner[p] = TM_FREE
       & bank_credit[slice_of(p)][bank_of(p)] > 0
       & wbuf_credit[slice_of(p)] > 0
       & !write_flight[slice_of(p)]
       & !posted_write[slice_of(p)].valid;
end;

-- ----------------------------------------------------------------------------
-- Queue operations
-- ----------------------------------------------------------------------------
procedure push_bank(s : SliceId; b : BankId; write : boolean; p : Pointer; tag : RingId);
var n : 0..QUEUE_DEPTH;
begin
  n := bank_queue[s][b].count;
  if n = QUEUE_DEPTH then
    error "bank queue entry with no credit";
  end;
  bank_queue[s][b].entries[n].write := write;
  bank_queue[s][b].entries[n].ptr := p;
  bank_queue[s][b].entries[n].tag := tag;
  bank_queue[s][b].count := n + 1;
end;

-- An entry leaves from any place and the younger ones move up.
procedure pop_bank(s : SliceId; b : BankId; i : EntryId);
begin
  for j : EntryId do
    if j >= i & j + 1 < QUEUE_DEPTH then
      bank_queue[s][b].entries[j] := bank_queue[s][b].entries[j + 1];
    end;
  endfor;
  bank_queue[s][b].count := bank_queue[s][b].count - 1;
  undefine bank_queue[s][b].entries[bank_queue[s][b].count];
end;

procedure pop_read_queue(s : SliceId);
begin
  for i := 0 to READ_QUEUE - 1 do
    if i + 1 < read_queue[s].count then
      read_queue[s].ptrs[i] := read_queue[s].ptrs[i + 1];
    end;
  endfor;
  read_queue[s].count := read_queue[s].count - 1;
  undefine read_queue[s].ptrs[read_queue[s].count];
end;

procedure pop_landing(s : SliceId);
begin
  for i : LandId do
    if i + 1 < landing[s].count then
      landing[s].entries[i] := landing[s].entries[i + 1];
    end;
  endfor;
  landing[s].count := landing[s].count - 1;
  undefine landing[s].entries[landing[s].count];
  if land_credit[s] = LAND_DEPTH then
    error "landing credit above its size";
  end;
  land_credit[s] := land_credit[s] + 1;
end;

procedure remove_age(k : Pointer);
begin
  for i : Pointer do
    if i >= k & i + 1 < ages.count then
      ages.entries[i] := ages.entries[i + 1];
    end;
  endfor;
  ages.count := ages.count - 1;
  undefine ages.entries[ages.count];
end;

-- ----------------------------------------------------------------------------
-- Scheduler eligibility
-- ----------------------------------------------------------------------------
function free_slots(s : SliceId) : 0..ROB_SLOTS;
var n : 0..ROB_SLOTS;
begin
  n := 0;
  for r : RobId do
    if !rob[s][r].busy then
      n := n + 1;
    end;
  endfor;
  return n;
end;

-- Ring index of the oldest read not yet activated, or READ_RING if none
function oldest_waiting(s : SliceId) : 0..READ_RING;
var i : RingId;
begin
  for k : RingId do
    i := (ring_head[s] + k) % READ_RING;
    if ring[s][i].state = RING_WAIT then
      return i;
    end;
  endfor;
  return READ_RING;
end;

function blocked(s : SliceId; b : BankId; i : EntryId) : boolean;
var e : QueueEntry;
begin
  e := bank_queue[s][b].entries[i];
  if READ_PASSES_WRITE & !e.write then
    return false;
  end;
  return exists j : EntryId do
    j < i & bank_queue[s][b].entries[j].write != e.write
    & same_cell(bank_queue[s][b].entries[j].ptr, e.ptr)
  endexists;
end;

-- The oldest entry of one direction in a bank, if it may be activated now,
-- else QUEUE_DEPTH.
function candidate(s : SliceId; b : BankId; write : boolean) : 0..QUEUE_DEPTH;
var e : QueueEntry;
    n : 0..ROB_SLOTS;
begin
  for i : EntryId do
    if i < bank_queue[s][b].count then
      e := bank_queue[s][b].entries[i];
      if e.write = write then
        if blocked(s, b, i) then
          return QUEUE_DEPTH;
        end;
        if write then
          if wbuf[s][e.tag].state != WBUF_FULL then
            return QUEUE_DEPTH;
          end;
          return i;
        end;
        n := free_slots(s);
        if n = 0 then
          return QUEUE_DEPTH;
        end;
        if READ_RESERVE & n = 1 & oldest_waiting(s) != e.tag then
          return QUEUE_DEPTH;
        end;
        return i;
      end;
    end;
  endfor;
  return QUEUE_DEPTH;
end;

function waiting(s : SliceId; write : boolean) : boolean;
begin
  return exists b : BankId do candidate(s, b, write) != QUEUE_DEPTH endexists;
end;

-- ----------------------------------------------------------------------------
-- Head status
-- ----------------------------------------------------------------------------
-- The model's status bits reach the top in the step in which they change.
-- Their two-cycle delay is part of DUE_LEAD and of the landing depth.
function head_active(s : SliceId) : boolean;
begin
  return ring[s][ring_head[s]].state = RING_ACTIVE;
end;

function head_odd(s : SliceId) : boolean;
begin
  return ring_head[s] % 2 = 1;
end;

function next_due(s : SliceId) : boolean;
begin
  if head_odd(s) != next_odd[s] then
    return true;
  end;
  return head_active(s) & rob[s][ring[s][ring_head[s]].slot].due;
end;

function next_complete(s : SliceId) : boolean;
begin
  if head_odd(s) != next_odd[s] then
    return true;
  end;
  return head_active(s) & rob[s][ring[s][ring_head[s]].slot].arrived = BEATS;
end;

-- ----------------------------------------------------------------------------
-- Port choice
-- ----------------------------------------------------------------------------
-- Place of a slice's oldest accepted cell in the age list, or POINTERS
function head_age(s : SliceOpt) : OrderSize;
begin
  if s >= SLICES then
    return POINTERS;
  end;
  for i : Pointer do
    if i < ages.count then
      if slice_of(ages.entries[i]) = s then
        return i;
      end;
    end;
  endfor;
  return POINTERS;
end;

function land_any(s : SliceOpt) : boolean;
begin
  if s >= SLICES then
    return false;
  end;
  return landing[s].count > 0;
end;

-- The older of the port's two next cells goes once its beat 0 has landed.
-- The younger may go first when it is complete and the older is not due.
-- Returns the slice to start, or SLICES.
function start_slice(q : PortId) : SliceOpt;
var older   : SliceOpt;
    younger : SliceOpt;
    ok      : boolean;
begin
  if head_age(2 * q) = POINTERS & head_age(2 * q + 1) = POINTERS then
    return SLICES;
  end;
  if head_age(2 * q) < head_age(2 * q + 1) then
    older := 2 * q;
    younger := 2 * q + 1;
  else
    older := 2 * q + 1;
    younger := 2 * q;
  end;

  if land_any(older) & (PORTS_INDEPENDENT | head_age(older) = 0) then
    return older;
  end;

  if head_age(younger) = POINTERS | !land_any(younger) then
    return SLICES;
  end;
  ok := PORTS_INDEPENDENT | head_age(younger) = 0;
  if YOUNGER_COMPLETE & !next_complete(younger) then
    ok := false;
  end;
  if YOUNGER_WAITS_DUE & next_due(older) then
    ok := false;
  end;
  if ok then
    return younger;
  end;
  return SLICES;
end;

-- Reorder slot of an activated read of p, or ROB_SLOTS
function slot_of(s : SliceId; p : Pointer) : 0..ROB_SLOTS;
begin
  for i : RingId do
    if ring[s][i].state = RING_ACTIVE & ring[s][i].ptr = p then
      return ring[s][i].slot;
    end;
  endfor;
  return ROB_SLOTS;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  policy := PORTS_FREE;

  for p : Pointer do
    owner[p] := TM_OWNED;
    memory[p] := true;
  endfor;

  undefine holding;
  holding.valid := false;
  undefine ages;
  ages.count := 0;

  for s : SliceId do
    for b : BankId do
      bank_credit[s][b] := QUEUE_DEPTH;
      undefine bank_queue[s][b];
      bank_queue[s][b].count := 0;
    endfor;
    wbuf_credit[s] := WBUF_SLOTS;
    read_credit[s] := READ_RING;
    undefine read_queue[s];
    read_queue[s].count := 0;
    undefine posted_write[s];
    posted_write[s].valid := false;
    write_flight[s] := false;
    next_odd[s] := false;
    undefine landing[s];
    landing[s].count := 0;
    land_credit[s] := LAND_DEPTH;
    for w : WbufId do
      undefine wbuf[s][w];
      wbuf[s][w].state := WBUF_FREE;
    endfor;
    for i : RingId do
      undefine ring[s][i];
      ring[s][i].state := RING_FREE;
    endfor;
    for r : RobId do
      undefine rob[s][r];
      rob[s][r].busy := false;
    endfor;
    ring_head[s] := 0;
    ring_alloc[s] := 0;
    batch_write[s] := false;
    batch_count[s] := 0;
  endfor;

  for q : PortId do
    undefine port[q];
    port[q].active := false;
    port[q].out.valid := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Traffic manager
-- ----------------------------------------------------------------------------
ruleset p : Pointer do

  rule "tm recycles pointer"
    WRITES & owner[p] = TM_OWNED
  ==>
  begin
    owner[p] := TM_FREE;
  end;

  rule "tm requests read"
    (owner[p] = TM_WRITTEN | !WRITES & owner[p] = TM_OWNED) & !holding.valid
    & reads_out() < OUTSTANDING
  ==>
  begin
    owner[p] := TM_READING;
    holding.valid := true;
    holding.ptr := p;
  end;

  -- Allocation of a write cell returns the pointer to the TM, posts the
  -- write request and starts the cell's beats through the crossbar.
  rule "write cell allocated"
    can_allocate(p)
  ==>
  var s : SliceId;
      b : BankId;
  begin
    s := slice_of(p);
    b := bank_of(p);
    if owner[p] != TM_FREE then
      error "allocated pointer is not free";
    end;
    owner[p] := TM_WRITTEN;
    memory[p] := false;

    bank_credit[s][b] := bank_credit[s][b] - 1;
    wbuf_credit[s] := wbuf_credit[s] - 1;
    posted_write[s].valid := true;
    posted_write[s].ptr := p;
    write_flight[s] := true;
  end;

endruleset;

-- The TM may hold either ready low for any time. Here it also stops one
-- port for good at any point. With one slice only port 0 carries cells.
ruleset q : PortId do
  rule "tm stops port for good"
    SLICES > 1 & policy = PORTS_FREE
  ==>
  begin
    if q = 0 then
      policy := PORT0_STALLED;
    else
      policy := PORT1_STALLED;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Read request holding register
-- ----------------------------------------------------------------------------
-- The request takes its age here and joins its slice's tag FIFO.
rule "read request accepted"
  holding.valid & read_queue[slice_of(holding.ptr)].count < READ_QUEUE
==>
var p : Pointer;
    s : SliceId;
begin
  p := holding.ptr;
  s := slice_of(p);
  read_queue[s].ptrs[read_queue[s].count] := p;
  read_queue[s].count := read_queue[s].count + 1;

  ages.entries[ages.count] := p;
  ages.count := ages.count + 1;

  undefine holding;
  holding.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Request channel to each slice
-- ----------------------------------------------------------------------------
ruleset s : SliceId do

  rule "write request enters slice"
    posted_write[s].valid
  ==>
  var p : Pointer;
      w : WbufId;
      found : boolean;
  begin
    p := posted_write[s].ptr;
    found := false;
    for i : WbufId do
      if !found & wbuf[s][i].state = WBUF_FREE then
        w := i;
        found := true;
      end;
    endfor;
    if !found then
      error "write request with no free write-buffer slot";
    end;
    wbuf[s][w].state := WBUF_WAIT;
    push_bank(s, bank_of(p), true, p, w);
    undefine posted_write[s];
    posted_write[s].valid := false;
  end;

  -- A read takes a ring entry in request order and carries its index in
  -- the bank queue. Its reorder slot comes later, at activation.
  rule "read request enters slice"
    (!POSTED_WRITE_FIRST | !posted_write[s].valid)
    & read_queue[s].count > 0
    & bank_credit[s][bank_of(read_queue[s].ptrs[0])] > 0
    & read_credit[s] > 0
  ==>
  var p : Pointer;
      i : RingId;
  begin
    p := read_queue[s].ptrs[0];
    bank_credit[s][bank_of(p)] := bank_credit[s][bank_of(p)] - 1;
    read_credit[s] := read_credit[s] - 1;
    pop_read_queue(s);

    i := ring_alloc[s];
    if ring[s][i].state != RING_FREE then
      error "ring entry given out while in use";
    end;
    ring[s][i].state := RING_WAIT;
    ring[s][i].ptr := p;
    ring_alloc[s] := (i + 1) % READ_RING;
    push_bank(s, bank_of(p), false, p, i);
  end;

  rule "write data reaches slice"
    write_flight[s]
    & (!REQUEST_BEFORE_DATA | !posted_write[s].valid)
  ==>
  var found : boolean;
  begin
    found := false;
    for w : WbufId do
      if !found & wbuf[s][w].state = WBUF_WAIT then
        wbuf[s][w].state := WBUF_FULL;
        found := true;
      end;
    endfor;
    if !found then
      error "write data with no write request in the slice";
    end;
    write_flight[s] := false;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Slice scheduler
-- ----------------------------------------------------------------------------

-- An activation stands for the ACT and all columns of the cell, because a
-- bank holds one open cell and its next cell waits for the precharge. The
-- read data comes later, one beat at a time.
ruleset s : SliceId; b : BankId; write : boolean do
  rule "cell activated"
    batch_write[s] = write
    & candidate(s, b, write) != QUEUE_DEPTH
    & !(batch_count[s] = BATCH & waiting(s, !write))
  ==>
  var i : EntryId;
      e : QueueEntry;
      r : RobId;
      found : boolean;
  begin
    i := candidate(s, b, write);
    e := bank_queue[s][b].entries[i];
    pop_bank(s, b, i);
    if bank_credit[s][b] = QUEUE_DEPTH then
      error "bank credit above its size";
    end;
    bank_credit[s][b] := bank_credit[s][b] + 1;
    if batch_count[s] < BATCH then
      batch_count[s] := batch_count[s] + 1;
    end;

    if write then
      memory[e.ptr] := true;
      undefine wbuf[s][e.tag];
      wbuf[s][e.tag].state := WBUF_FREE;
      wbuf_credit[s] := wbuf_credit[s] + 1;
    else
      if ring[s][e.tag].state != RING_WAIT | ring[s][e.tag].ptr != e.ptr then
        error "read activated for a ring entry that does not expect it";
      end;
      found := false;
      for k : RobId do
        if !found & !rob[s][k].busy then
          r := k;
          found := true;
        end;
      endfor;
      if !found then
        error "read activated with no free reorder slot";
      end;
      rob[s][r].busy := true;
      rob[s][r].data := memory[e.ptr];
      rob[s][r].due := false;
      rob[s][r].arrived := 0;
      rob[s][r].sent := 0;
      ring[s][e.tag].state := RING_ACTIVE;
      ring[s][e.tag].slot := r;
    end;
  end;

  rule "batch switches"
    batch_write[s] != write
    & waiting(s, write)
    & (!waiting(s, !write) | batch_count[s] = BATCH)
  ==>
  begin
    batch_write[s] := write;
    batch_count[s] := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- PHY read data
-- ----------------------------------------------------------------------------

-- A cell's data falls due some time after its RD and at the latest with
-- its first beat. The beats arrive in order. With one slice nothing reads
-- the due bit before beat 0 arrives, so only the beat sets it.
ruleset s : SliceId; r : RobId do
  rule "read data due"
    SLICES > 1 & rob[s][r].busy & !rob[s][r].due
  ==>
  begin
    rob[s][r].due := true;
  end;

  rule "read beat arrives"
    rob[s][r].busy & rob[s][r].arrived < BEATS
  ==>
  begin
    rob[s][r].arrived := rob[s][r].arrived + 1;
    rob[s][r].due := true;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reorder drain into the landing buffer
-- ----------------------------------------------------------------------------

-- The slice sends its head cell, one beat per landing credit. A beat
-- reaches the landing buffer in the step in which it is sent. The last
-- beat frees the reorder slot and returns the read credit. A cell sent
-- ahead of the head (HEAD_ONLY false) stays RING_DONE until the head
-- passes it.
ruleset s : SliceId; i : RingId do
  rule "reorder beat sent"
    (!HEAD_ONLY | i = ring_head[s])
    & ring[s][i].state = RING_ACTIVE
    & rob[s][ring[s][i].slot].sent < rob[s][ring[s][i].slot].arrived
    & land_credit[s] > 0
  ==>
  var r : RobId;
      n : LandCount;
  begin
    r := ring[s][i].slot;
    land_credit[s] := land_credit[s] - 1;

    n := landing[s].count;
    if n = LAND_DEPTH then
      error "beat sent with no free landing entry";
    end;
    landing[s].entries[n].ptr := ring[s][i].ptr;
    landing[s].entries[n].beat := rob[s][r].sent;
    landing[s].entries[n].data := rob[s][r].data;
    landing[s].count := n + 1;
    rob[s][r].sent := rob[s][r].sent + 1;

    if rob[s][r].sent = BEATS then
      undefine rob[s][r];
      rob[s][r].busy := false;
      undefine ring[s][i];
      ring[s][i].state := RING_DONE;
      if read_credit[s] = READ_RING then
        error "read credit above its size";
      end;
      read_credit[s] := read_credit[s] + 1;
      while ring[s][ring_head[s]].state = RING_DONE do
        ring[s][ring_head[s]].state := RING_FREE;
        ring_head[s] := (ring_head[s] + 1) % READ_RING;
      endwhile;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- TM read ports
-- ----------------------------------------------------------------------------
-- Port q serves slices 2q and 2q+1. A landed beat moves to the port's
-- output register, which the TM empties when its ready is high. A stalled
-- port's ready stays low.
ruleset q : PortId do
  rule "port starts cell"
    !port[q].active & !port[q].out.valid & start_slice(q) != SLICES
  ==>
  var s : SliceId;
      k : OrderSize;
      p : Pointer;
      o : SliceOpt;
      r : 0..ROB_SLOTS;
  begin
    s := start_slice(q);
    k := head_age(s);
    p := ages.entries[k];

    -- Reservation, from the slices' own state
    o := 4 * q + 1 - s;
    if head_age(o) < k then
      r := slot_of(o, ages.entries[head_age(o)]);
      if r != ROB_SLOTS then
        if rob[o][r].due then
          error "younger cell took a port reserved for a due older cell";
        end;
      end;
      r := slot_of(s, p);
      if r != ROB_SLOTS then
        if rob[s][r].arrived != BEATS then
          error "younger cell took the port before all its beats arrived";
        end;
      end;
    end;

    if landing[s].entries[0].ptr != p then
      error "cell delivered under another request's tag";
    end;
    if landing[s].entries[0].beat != 0 then
      error "cell started without its beat 0";
    end;
    if !landing[s].entries[0].data then
      error "read returned data other than the last write";
    end;
    pop_landing(s);
    remove_age(k);
    next_odd[s] := !next_odd[s];

    port[q].active := true;
    port[q].slice := s;
    port[q].ptr := p;
    port[q].taken := 1;
    port[q].out.valid := true;
    port[q].out.ptr := p;
    port[q].out.last := BEATS = 1;
  end;

  rule "port takes beat"
    port[q].active & !port[q].out.valid
    & landing[port[q].slice].count > 0
  ==>
  var s : SliceId;
      p : Pointer;
  begin
    s := port[q].slice;
    p := port[q].ptr;
    if landing[s].entries[0].ptr != p then
      error "beat of another cell inside a cell on the port";
    end;
    if landing[s].entries[0].beat != port[q].taken then
      error "beat lost, repeated or out of order";
    end;
    if !landing[s].entries[0].data then
      error "read returned data other than the last write";
    end;
    pop_landing(s);
    port[q].taken := port[q].taken + 1;
    port[q].out.valid := true;
    port[q].out.ptr := p;
    port[q].out.last := port[q].taken = BEATS;
    if port[q].taken = BEATS then
      undefine port[q].slice;
      undefine port[q].ptr;
      undefine port[q].taken;
      port[q].active := false;
    end;
  end;

  rule "tm accepts beat"
    port[q].out.valid & !stalled(q)
  ==>
  var p : Pointer;
  begin
    p := port[q].out.ptr;
    if port[q].out.last then
      if owner[p] != TM_READING then
        error "delivered pointer was not being read";
      end;
      owner[p] := TM_OWNED;
    end;
    undefine port[q].out;
    port[q].out.valid := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------
invariant "reorder slot held by exactly one active read"
  forall s : SliceId do forall r : RobId do
    (rob[s][r].busy ? 1 : 0)
      = (exists i : RingId do
           ring[s][i].state = RING_ACTIVE & ring[s][i].slot = r
         endexists ? 1 : 0)
    & forall i : RingId do forall j : RingId do
        (i != j & ring[s][i].state = RING_ACTIVE & ring[s][j].state = RING_ACTIVE)
          -> ring[s][i].slot != ring[s][j].slot
      endforall endforall
  endforall endforall;

invariant "port holds only its own slices' cells"
  forall q : PortId do
    port[q].active -> port_of(port[q].slice) = q
  endforall;

invariant "slice order and top order agree"
  forall s : SliceId do
    head_odd(s) = next_odd[s]
    | (port[port_of(s)].active & port[port_of(s)].slice = s)
  endforall;

-- ----------------------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------------------
function bank_use(s : SliceId; b : BankId) : 0..POINTERS;
var n : 0..POINTERS;
begin
  n := bank_queue[s][b].count;
  if posted_write[s].valid then
    if bank_of(posted_write[s].ptr) = b then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "bank credits conserved"
  forall s : SliceId do forall b : BankId do
    bank_credit[s][b] + bank_use(s, b) = QUEUE_DEPTH
  endforall endforall;

function wbuf_use(s : SliceId) : 0..WBUF_SLOTS;
var n : 0..WBUF_SLOTS;
begin
  n := 0;
  for w : WbufId do
    if wbuf[s][w].state != WBUF_FREE then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function ring_use(s : SliceId) : 0..READ_RING;
var n : 0..READ_RING;
begin
  n := 0;
  for i : RingId do
    if ring[s][i].state = RING_WAIT | ring[s][i].state = RING_ACTIVE then
      n := n + 1;
    end;
  endfor;
  return n;
end;

invariant "write-buffer credits conserved"
  forall s : SliceId do
    wbuf_credit[s] + wbuf_use(s)
      + (posted_write[s].valid ? 1 : 0) = WBUF_SLOTS
  endforall;

invariant "read credits conserved"
  forall s : SliceId do
    read_credit[s] + ring_use(s) = READ_RING
  endforall;

invariant "landing credits conserved"
  forall s : SliceId do
    land_credit[s] + landing[s].count = LAND_DEPTH
  endforall;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
-- Each read and each slice's writes have their own property, because a
-- state in which one of them is done is found far more often than one in
-- which all are, and the verifier proves liveness mostly while exploring.
-- A stalled port's slices are left out.
function running(s : SliceId) : boolean;
begin
  return !stalled(port_of(s));
end;

ruleset p : Pointer do
  liveness "every read of a running port is delivered"
    owner[p] != TM_READING | !running(slice_of(p));
endruleset;

ruleset s : SliceId do
  liveness "every write to a running port's slice lands"
    !running(s)
    | (!posted_write[s].valid & !write_flight[s]
       & forall b : BankId do
           !exists i : EntryId do
             i < bank_queue[s][b].count & bank_queue[s][b].entries[i].write
           endexists
         endforall);
endruleset;
