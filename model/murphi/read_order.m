-- ============================================================================
-- read_order.m
-- Read ordering, reorder slot and credit message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLICES       : 1;
  BANKS        : 2;
  POINTERS     : 4;
  QUEUE_DEPTH  : 2;
  WBUF_SLOTS   : 1;
  ROB_SLOTS    : 2;
  READ_RING    : 4;
  READ_QUEUE   : 1;
  BEATS        : 2;
  BATCH        : 1;

  -- Set to false to return the read credit as soon as a cell is sent, not
  -- in ring order, which gives out a ring entry still in use.
  ROB_FREE_IN_ORDER : true;

  -- Set to false to let beat 0 of a write reach the slice before its
  -- request, which is an unexpected message.
  REQUEST_BEFORE_DATA : true;

  -- Set to false to let the read queue head enter the slice ahead of a
  -- posted write, which returns stale data.
  POSTED_WRITE_FIRST : true;

  -- Set to false to activate a read whenever one reorder slot is free,
  -- which deadlocks the in-order drain.
  READ_RESERVE : true;

  -- Set to true to let a read pass an older write to the same cell, which
  -- returns stale data.
  READ_PASSES_WRITE : false;

  -- Set to true to compare only the low row bits, as the bank queue does.
  PARTIAL_ROW_MATCH : false;

type
  SliceId   : 0..SLICES-1;
  BankId    : 0..BANKS-1;
  Pointer   : 0..POINTERS-1;
  Data      : boolean;
  PortId    : 0..1;
  GatherId  : 0..1;
  WbufId    : 0..WBUF_SLOTS-1;
  RobId     : 0..ROB_SLOTS-1;
  RingId    : 0..READ_RING-1;
  EntryId   : 0..QUEUE_DEPTH-1;
  BeatCount : 0..BEATS;

  OwnerState : enum { TM_OWNED, TM_FREE, TM_WRITTEN, TM_READING };
  TmPolicy   : enum { PORTS_INDEPENDENT, PORT1_WAITS_PORT0 };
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
    state  : RingState;
    ptr    : Pointer;
    gather : GatherId;
    slot   : RobId;
  end;

  RobSlot : record
    busy  : boolean;
    data  : Data;
    sent  : BeatCount;
  end;

  GatherSlot : record
    beats : BeatCount;
    data  : Data;
    ptr   : Pointer;
  end;

  OrderEntry : record
    slice  : SliceId;
    gather : GatherId;
    ptr    : Pointer;
  end;

  OrderFifo : record
    count   : 0..POINTERS;
    entries : array [0..POINTERS-1] of OrderEntry;
  end;

  ReadPort : record
    active : boolean;
    slice  : SliceId;
    gather : GatherId;
    sent   : BeatCount;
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
  read_queue   : array [SliceId] of ReadQueue;
  posted_write : array [SliceId] of PointerReg;
  write_flight : array [SliceId] of boolean;
  order        : OrderFifo;
  order_gather : array [SliceId] of GatherId;
  next_port    : PortId;
  gather       : array [SliceId] of array [GatherId] of GatherSlot;
  port         : array [PortId] of ReadPort;

  -- cell credit returns in flight
  gather_free  : array [SliceId] of array [GatherId] of boolean;

  -- slices
  bank_queue   : array [SliceId] of array [BankId] of BankQueue;
  wbuf         : array [SliceId] of array [WbufId] of WbufSlot;
  ring         : array [SliceId] of array [RingId] of RingEntry;
  ring_head    : array [SliceId] of RingId;
  ring_alloc   : array [SliceId] of RingId;
  read_index   : array [SliceId] of GatherId;
  rob          : array [SliceId] of array [RobId] of RobSlot;
  cell_credit  : array [SliceId] of array [GatherId] of boolean;
  batch_write  : array [SliceId] of boolean;
  batch_count  : array [SliceId] of 0..BATCH;

  -- Data is true when it is the last write allocated to its pointer. A
  -- pointer's old data is never read after its next allocation, so this
  -- stands for the data value itself.
  memory       : array [Pointer] of Data;

-- ----------------------------------------------------------------------------
-- Pointer map
-- ----------------------------------------------------------------------------

-- Pointers 0 and 1 share bank 0 and pointers 2 and 3 share bank 1, so
-- that two reads can be activated ahead of the two oldest. Any further
-- pointer goes to slice 1.
function slice_of(p : Pointer) : SliceId;
begin
  if p >= 4 then
    return 1;
  end;
  return 0;
end;

function bank_of(p : Pointer) : BankId;
begin
  return (p % 4) / 2;
end;

-- Pointer 1 lies in row 16, with the same cell index as pointer 0 in row 0.
function row_of(p : Pointer) : 0..16;
begin
  if p % 4 = 1 then
    return 16;
  end;
  return 0;
end;

function cell_of(p : Pointer) : 0..1;
begin
  if p % 4 = 3 then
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
    if i + 1 < READ_QUEUE then
      read_queue[s].ptrs[i] := read_queue[s].ptrs[i + 1];
    end;
  endfor;
  read_queue[s].count := read_queue[s].count - 1;
  undefine read_queue[s].ptrs[read_queue[s].count];
end;

procedure pop_order();
begin
  for i := 0 to POINTERS - 1 do
    if i + 1 < POINTERS then
      order.entries[i] := order.entries[i + 1];
    end;
  endfor;
  order.count := order.count - 1;
  undefine order.entries[order.count];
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
-- Reset
-- ----------------------------------------------------------------------------
ruleset mode : TmPolicy do
startstate "reset"
begin
  undefine policy;
  policy := mode;

  for p : Pointer do
    owner[p] := TM_OWNED;
    memory[p] := true;
  endfor;

  undefine order;
  order.count := 0;
  next_port := 0;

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
    order_gather[s] := 0;
    for g : GatherId do
      undefine gather[s][g];
      gather[s][g].beats := 0;
      gather_free[s][g] := false;
      cell_credit[s][g] := true;
    endfor;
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
    read_index[s] := 0;
    batch_write[s] := false;
    batch_count[s] := 0;
  endfor;

  for q : PortId do
    undefine port[q];
    port[q].active := false;
  endfor;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Traffic manager
-- ----------------------------------------------------------------------------
ruleset p : Pointer do

  rule "tm recycles pointer"
    owner[p] = TM_OWNED
  ==>
  begin
    owner[p] := TM_FREE;
  end;

  rule "tm requests read"
    owner[p] = TM_WRITTEN & read_queue[slice_of(p)].count < READ_QUEUE
  ==>
  var s : SliceId;
      n : 0..POINTERS;
  begin
    s := slice_of(p);
    owner[p] := TM_READING;

    n := order.count;
    order.entries[n].slice := s;
    order.entries[n].gather := order_gather[s];
    order.entries[n].ptr := p;
    order.count := n + 1;
    order_gather[s] := 1 - order_gather[s];

    read_queue[s].ptrs[read_queue[s].count] := p;
    read_queue[s].count := read_queue[s].count + 1;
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
    ring[s][i].gather := read_index[s];
    ring_alloc[s] := (i + 1) % READ_RING;
    read_index[s] := 1 - read_index[s];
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
-- Slice scheduler and PHY
-- ----------------------------------------------------------------------------

-- An activation stands for the ACT and all columns of the cell, because a
-- bank holds one open cell and its next cell waits for the precharge.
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
-- Reorder drain into the gather
-- ----------------------------------------------------------------------------

-- The slice interleaves the two oldest ring entries. Beat 0 of a cell needs
-- the cell credit of its gather slot, the parity of its read order. The
-- parity is kept in the entry, so that the ring size need not be even.
ruleset s : SliceId; k : 0..1 do
  rule "reorder beat sent"
    ring[s][(ring_head[s] + k) % READ_RING].state = RING_ACTIVE
    & (rob[s][ring[s][(ring_head[s] + k) % READ_RING].slot].sent > 0
       | cell_credit[s][ring[s][(ring_head[s] + k) % READ_RING].gather])
  ==>
  var i : RingId;
      r : RobId;
      g : GatherId;
  begin
    i := (ring_head[s] + k) % READ_RING;
    r := ring[s][i].slot;
    g := ring[s][i].gather;

    if rob[s][r].sent = 0 then
      cell_credit[s][g] := false;
      if gather[s][g].beats != 0 then
        error "cell sent into a gather slot that is in use";
      end;
      gather[s][g].data := rob[s][r].data;
      gather[s][g].ptr := ring[s][i].ptr;
    end;
    if gather[s][g].ptr != ring[s][i].ptr then
      error "beat of another cell in a gather slot";
    end;
    gather[s][g].beats := gather[s][g].beats + 1;
    rob[s][r].sent := rob[s][r].sent + 1;

    -- last beat returns the reorder slot at once and the read credit in
    -- ring order
    if rob[s][r].sent = BEATS then
      undefine rob[s][r];
      rob[s][r].busy := false;
      if ROB_FREE_IN_ORDER then
        undefine ring[s][i];
        ring[s][i].state := RING_DONE;
        while ring[s][ring_head[s]].state = RING_DONE do
          ring[s][ring_head[s]].state := RING_FREE;
          read_credit[s] := read_credit[s] + 1;
          ring_head[s] := (ring_head[s] + 1) % READ_RING;
        endwhile;
      else
        undefine ring[s][i];
        ring[s][i].state := RING_FREE;
        read_credit[s] := read_credit[s] + 1;
        while ring[s][ring_head[s]].state = RING_FREE & ring_head[s] != ring_alloc[s] do
          ring_head[s] := (ring_head[s] + 1) % READ_RING;
        endwhile;
      end;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Credit returns
-- ----------------------------------------------------------------------------
ruleset s : SliceId; g : GatherId do
  rule "cell credit returns"
    gather_free[s][g]
  ==>
  begin
    if cell_credit[s][g] then
      error "cell credit returned twice";
    end;
    gather_free[s][g] := false;
    cell_credit[s][g] := true;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- TM read ports
-- ----------------------------------------------------------------------------

-- Beat 0 of cell n may leave only on port n mod 2 and only after beat 0 of
-- cell n-1. The second TM policy holds port 1 while port 0 is in a cell.
ruleset q : PortId do
  rule "tm accepts beat"
    (policy = PORTS_INDEPENDENT | q = 0 | !port[0].active)
    & (port[q].active
       -> gather[port[q].slice][port[q].gather].beats > port[q].sent)
    & (!port[q].active
       -> (order.count > 0
           & next_port = q
           & gather[order.entries[0].slice][order.entries[0].gather].beats > 0))
  ==>
  var s : SliceId;
      g : GatherId;
      p : Pointer;
  begin
    if !port[q].active then
      s := order.entries[0].slice;
      g := order.entries[0].gather;
      if gather[s][g].ptr != order.entries[0].ptr then
        error "cell delivered out of request order";
      end;
      pop_order();
      next_port := 1 - next_port;
      port[q].active := true;
      port[q].slice := s;
      port[q].gather := g;
      port[q].sent := 0;
    end;

    s := port[q].slice;
    g := port[q].gather;
    p := gather[s][g].ptr;
    if !gather[s][g].data then
      error "read returned data other than the last write";
    end;
    port[q].sent := port[q].sent + 1;

    if port[q].sent = BEATS then
      if owner[p] != TM_READING then
        error "delivered pointer was not being read";
      end;
      owner[p] := TM_OWNED;
      undefine gather[s][g];
      gather[s][g].beats := 0;
      gather_free[s][g] := true;
      undefine port[q];
      port[q].active := false;
    end;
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
    if ring[s][i].state != RING_FREE then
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

invariant "cell credit held in exactly one place"
  forall s : SliceId do forall g : GatherId do
    (cell_credit[s][g] ? 1 : 0) + (gather_free[s][g] ? 1 : 0)
      + (gather[s][g].beats > 0 | exists i : RingId do
           ring[s][i].state = RING_ACTIVE & ring[s][i].gather = g
           & rob[s][ring[s][i].slot].sent > 0 endexists ? 1 : 0)
      = 1
  endforall endforall;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------
-- One combined property, because each liveness property costs a pass
-- over the whole state graph.
liveness "every accepted read is delivered and every write lands"
  forall p : Pointer do owner[p] != TM_READING endforall
  & forall s : SliceId do
      !posted_write[s].valid & !write_flight[s]
      & forall b : BankId do bank_queue[s][b].count = 0 endforall
    endforall;
