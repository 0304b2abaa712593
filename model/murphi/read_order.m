-- ============================================================================
-- read_order.m
-- Read ordering, credit and recycle message model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLICES       : 2;
  BANKS        : 2;
  POINTERS     : 3;
  QUEUE_DEPTH  : 1;
  WBUF_SLOTS   : 1;
  ROB_SLOTS    : 2;
  READ_QUEUE   : 1;
  LIST_DEPTH   : 1;
  BEATS        : 2;

  -- Set to false to allocate reorder slots by a running count and return
  -- the reorder credit as soon as a cell is sent, which loses cells.
  ROB_FREE_IN_ORDER : true;

  -- Set to false to let beat 0 of a write reach the slice before its
  -- request, which is an unexpected message.
  REQUEST_BEFORE_DATA : true;

type
  SliceId   : 0..SLICES-1;
  BankId    : 0..BANKS-1;
  Pointer   : 0..POINTERS-1;
  Data      : 0..1;
  PortId    : 0..1;
  GatherId  : 0..1;
  WbufId    : 0..WBUF_SLOTS-1;
  RobId     : 0..ROB_SLOTS-1;
  BeatCount : 0..BEATS;

  OwnerState : enum { TM_OWNED, TM_RECYCLING, TM_FREE, TM_WRITTEN, TM_READING };
  TmPolicy   : enum { PORTS_INDEPENDENT, PORT1_WAITS_PORT0 };
  RobState   : enum { ROB_FREE, ROB_ISSUE, ROB_SEND, ROB_DONE };
  WbufState  : enum { WBUF_FREE, WBUF_WAIT, WBUF_FULL };

  PointerReg : record
    valid : boolean;
    ptr   : Pointer;
  end;

  QueueEntry : record
    write : boolean;
    ptr   : Pointer;
    slot  : 0..3;
  end;

  BankQueue : record
    count   : 0..QUEUE_DEPTH;
    entries : array [0..QUEUE_DEPTH-1] of QueueEntry;
  end;

  ReadQueue : record
    count : 0..READ_QUEUE;
    ptrs  : array [0..READ_QUEUE-1] of Pointer;
  end;

  WriteFlight : record
    valid : boolean;
    data  : Data;
  end;

  WbufSlot : record
    state : WbufState;
    data  : Data;
  end;

  RobSlot : record
    state  : RobState;
    data   : Data;
    ptr    : Pointer;
    gather : GatherId;
    sent   : BeatCount;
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
  -- traffic manager and ghost data
  policy       : TmPolicy;
  owner        : array [Pointer] of OwnerState;
  written      : array [Pointer] of Data;

  -- top
  in_list      : array [Pointer] of boolean;
  recycle_hold : PointerReg;
  request_hold : PointerReg;
  bank_credit  : array [SliceId] of array [BankId] of 0..QUEUE_DEPTH;
  wbuf_credit  : array [SliceId] of 0..WBUF_SLOTS;
  rob_credit   : array [SliceId] of 0..ROB_SLOTS;
  read_queue   : array [SliceId] of ReadQueue;
  posted_write : array [SliceId] of PointerReg;
  write_flight : array [SliceId] of WriteFlight;
  order        : OrderFifo;
  order_gather : array [SliceId] of GatherId;
  next_port    : PortId;
  gather       : array [SliceId] of array [GatherId] of GatherSlot;
  port         : array [PortId] of ReadPort;

  -- credit returns in flight
  bank_free    : array [SliceId] of array [BankId] of 0..QUEUE_DEPTH;
  gather_free  : array [SliceId] of array [GatherId] of boolean;

  -- slices
  bank_queue   : array [SliceId] of array [BankId] of BankQueue;
  wbuf         : array [SliceId] of array [WbufId] of WbufSlot;
  rob          : array [SliceId] of array [RobId] of RobSlot;
  rob_head     : array [SliceId] of RobId;
  rob_alloc    : array [SliceId] of RobId;
  read_index   : array [SliceId] of GatherId;
  cell_credit  : array [SliceId] of array [GatherId] of boolean;
  memory       : array [Pointer] of Data;

-- ----------------------------------------------------------------------------
-- Pointer map
-- ----------------------------------------------------------------------------

-- Two pointers share slice 0 bank 0 so that credits and lists collide, and
-- the last pointer sits in slice 1 so that the order crosses slices.
function slice_of(p : Pointer) : SliceId;
begin
  if p = POINTERS - 1 then
    return 1;
  end;
  return 0;
end;

function bank_of(p : Pointer) : BankId;
begin
  if p >= 2 & p < POINTERS - 1 then
    return 1;
  end;
  return 0;
end;

function list_count(s : SliceId; b : BankId) : 0..POINTERS;
var n : 0..POINTERS;
begin
  n := 0;
  for p : Pointer do
    if in_list[p] & slice_of(p) = s & bank_of(p) = b then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function can_allocate(p : Pointer) : boolean;
begin
  return in_list[p]
       & bank_credit[slice_of(p)][bank_of(p)] > 0
       & wbuf_credit[slice_of(p)] > 0
       & !write_flight[slice_of(p)].valid
       & !posted_write[slice_of(p)].valid;
end;

-- A recycle held on a full list makes its bank the preferred one.
function preferred_elsewhere(p : Pointer) : boolean;
var held : Pointer;
begin
  if !recycle_hold.valid then
    return false;
  end;
  held := recycle_hold.ptr;
  if list_count(slice_of(held), bank_of(held)) < LIST_DEPTH then
    return false;
  end;
  if slice_of(p) = slice_of(held) & bank_of(p) = bank_of(held) then
    return false;
  end;
  return exists q : Pointer do
    can_allocate(q) & slice_of(q) = slice_of(held) & bank_of(q) = bank_of(held)
  endexists;
end;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------
procedure push_bank(s : SliceId; b : BankId; write : boolean; p : Pointer; slot : 0..3);
var n : 0..QUEUE_DEPTH;
begin
  n := bank_queue[s][b].count;
  if n = QUEUE_DEPTH then
    error "bank queue entry with no credit";
  end;
  bank_queue[s][b].entries[n].write := write;
  bank_queue[s][b].entries[n].ptr := p;
  bank_queue[s][b].entries[n].slot := slot;
  bank_queue[s][b].count := n + 1;
end;

procedure pop_bank(s : SliceId; b : BankId);
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      bank_queue[s][b].entries[i] := bank_queue[s][b].entries[i + 1];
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

procedure free_rob_slot(s : SliceId; r : RobId);
begin
  undefine rob[s][r];
  rob[s][r].state := ROB_FREE;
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
    written[p] := 0;
    memory[p] := 0;
    in_list[p] := false;
  endfor;

  undefine recycle_hold;
  recycle_hold.valid := false;
  undefine request_hold;
  request_hold.valid := false;
  undefine order;
  order.count := 0;
  next_port := 0;

  for s : SliceId do
    for b : BankId do
      bank_credit[s][b] := QUEUE_DEPTH;
      bank_free[s][b] := 0;
      undefine bank_queue[s][b];
      bank_queue[s][b].count := 0;
    endfor;
    wbuf_credit[s] := WBUF_SLOTS;
    rob_credit[s] := ROB_SLOTS;
    undefine read_queue[s];
    read_queue[s].count := 0;
    undefine posted_write[s];
    posted_write[s].valid := false;
    undefine write_flight[s];
    write_flight[s].valid := false;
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
    for r : RobId do
      free_rob_slot(s, r);
    endfor;
    rob_head[s] := 0;
    rob_alloc[s] := 0;
    read_index[s] := 0;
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
    owner[p] = TM_OWNED & !recycle_hold.valid
  ==>
  begin
    owner[p] := TM_RECYCLING;
    recycle_hold.valid := true;
    recycle_hold.ptr := p;
  end;

  rule "tm requests read"
    owner[p] = TM_WRITTEN & !request_hold.valid
  ==>
  begin
    owner[p] := TM_READING;
    request_hold.valid := true;
    request_hold.ptr := p;
  end;

  -- Allocation of a write cell returns the pointer to the TM, posts the
  -- write request and starts the cell's beats through the crossbar.
  rule "write cell allocated"
    can_allocate(p) & !preferred_elsewhere(p)
  ==>
  var s : SliceId;
      b : BankId;
  begin
    s := slice_of(p);
    b := bank_of(p);
    if owner[p] != TM_FREE then
      error "allocated pointer is not free";
    end;
    in_list[p] := false;
    owner[p] := TM_WRITTEN;
    written[p] := 1 - written[p];

    bank_credit[s][b] := bank_credit[s][b] - 1;
    wbuf_credit[s] := wbuf_credit[s] - 1;
    posted_write[s].valid := true;
    posted_write[s].ptr := p;
    write_flight[s].valid := true;
    write_flight[s].data := written[p];
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Recycle and free lists
-- ----------------------------------------------------------------------------
rule "recycle enters list"
  recycle_hold.valid
  & list_count(slice_of(recycle_hold.ptr), bank_of(recycle_hold.ptr)) < LIST_DEPTH
==>
var p : Pointer;
begin
  p := recycle_hold.ptr;
  if owner[p] != TM_RECYCLING | in_list[p] then
    error "recycled pointer is already owned elsewhere";
  end;
  in_list[p] := true;
  owner[p] := TM_FREE;
  undefine recycle_hold;
  recycle_hold.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Read request and order FIFO
-- ----------------------------------------------------------------------------
rule "read request accepted"
  request_hold.valid
  & read_queue[slice_of(request_hold.ptr)].count < READ_QUEUE
==>
var p : Pointer;
    s : SliceId;
    n : 0..POINTERS;
begin
  p := request_hold.ptr;
  s := slice_of(p);

  n := order.count;
  order.entries[n].slice := s;
  order.entries[n].gather := order_gather[s];
  order.entries[n].ptr := p;
  order.count := n + 1;
  order_gather[s] := 1 - order_gather[s];

  read_queue[s].ptrs[read_queue[s].count] := p;
  read_queue[s].count := read_queue[s].count + 1;
  undefine request_hold;
  request_hold.valid := false;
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

  -- The posted write has priority, so a read never passes the write that
  -- was allocated before it was accepted.
  rule "read request enters slice"
    !posted_write[s].valid
    & read_queue[s].count > 0
    & bank_credit[s][bank_of(read_queue[s].ptrs[0])] > 0
    & rob_credit[s] > 0
  ==>
  var p : Pointer;
      r : RobId;
  begin
    p := read_queue[s].ptrs[0];
    bank_credit[s][bank_of(p)] := bank_credit[s][bank_of(p)] - 1;
    rob_credit[s] := rob_credit[s] - 1;
    pop_read_queue(s);

    r := rob_alloc[s];
    if rob[s][r].state != ROB_FREE then
      error "reorder slot given out while in use";
    end;
    rob[s][r].state := ROB_ISSUE;
    rob[s][r].ptr := p;
    rob[s][r].gather := read_index[s];
    rob[s][r].sent := 0;
    rob_alloc[s] := (r + 1) % ROB_SLOTS;
    read_index[s] := 1 - read_index[s];
    push_bank(s, bank_of(p), false, p, r);
  end;

  rule "write data reaches slice"
    write_flight[s].valid
    & (!REQUEST_BEFORE_DATA | !posted_write[s].valid)
  ==>
  var found : boolean;
  begin
    found := false;
    for w : WbufId do
      if !found & wbuf[s][w].state = WBUF_WAIT then
        wbuf[s][w].state := WBUF_FULL;
        wbuf[s][w].data := write_flight[s].data;
        found := true;
      end;
    endfor;
    if !found then
      error "write data with no write request in the slice";
    end;
    undefine write_flight[s];
    write_flight[s].valid := false;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Slice scheduler and PHY
-- ----------------------------------------------------------------------------

-- Any bank head may go, because batching chooses among banks and never
-- within one. A write waits until its whole cell is buffered.
ruleset s : SliceId; b : BankId do
  rule "bank head issued"
    bank_queue[s][b].count > 0
    & (!bank_queue[s][b].entries[0].write
       | wbuf[s][bank_queue[s][b].entries[0].slot].state = WBUF_FULL)
  ==>
  var e : QueueEntry;
  begin
    e := bank_queue[s][b].entries[0];
    pop_bank(s, b);
    bank_free[s][b] := bank_free[s][b] + 1;

    if e.write then
      memory[e.ptr] := wbuf[s][e.slot].data;
      undefine wbuf[s][e.slot];
      wbuf[s][e.slot].state := WBUF_FREE;
      wbuf_credit[s] := wbuf_credit[s] + 1;
    else
      if rob[s][e.slot].state != ROB_ISSUE then
        error "read issued into a reorder slot that does not expect it";
      end;
      rob[s][e.slot].state := ROB_SEND;
      rob[s][e.slot].data := memory[e.ptr];
    end;
  end;
endruleset;


-- ----------------------------------------------------------------------------
-- Reorder drain into the gather
-- ----------------------------------------------------------------------------

-- The slice interleaves its two oldest unsent cells. Beat 0 of a cell needs
-- the cell credit of its gather slot.
ruleset s : SliceId; k : 0..1 do
  rule "reorder beat sent"
    rob[s][(rob_head[s] + k) % ROB_SLOTS].state = ROB_SEND
    & (rob[s][(rob_head[s] + k) % ROB_SLOTS].sent > 0
       | cell_credit[s][rob[s][(rob_head[s] + k) % ROB_SLOTS].gather])
  ==>
  var r : RobId;
      g : GatherId;
  begin
    r := (rob_head[s] + k) % ROB_SLOTS;
    g := rob[s][r].gather;

    if rob[s][r].sent = 0 then
      cell_credit[s][g] := false;
      if gather[s][g].beats != 0 then
        error "cell sent into a gather slot that is in use";
      end;
      gather[s][g].data := rob[s][r].data;
      gather[s][g].ptr := rob[s][r].ptr;
    end;
    if gather[s][g].ptr != rob[s][r].ptr then
      error "beat of another cell in a gather slot";
    end;
    gather[s][g].beats := gather[s][g].beats + 1;
    rob[s][r].sent := rob[s][r].sent + 1;

    if rob[s][r].sent = BEATS then
      if ROB_FREE_IN_ORDER then
        undefine rob[s][r];
        rob[s][r].state := ROB_DONE;
        while rob[s][rob_head[s]].state = ROB_DONE do
          rob[s][rob_head[s]].state := ROB_FREE;
          rob_credit[s] := rob_credit[s] + 1;
          rob_head[s] := (rob_head[s] + 1) % ROB_SLOTS;
        endwhile;
      else
        free_rob_slot(s, r);
        rob_credit[s] := rob_credit[s] + 1;
        while rob[s][rob_head[s]].state = ROB_FREE & rob_head[s] != rob_alloc[s] do
          rob_head[s] := (rob_head[s] + 1) % ROB_SLOTS;
        endwhile;
      end;
    end;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Credit returns
-- ----------------------------------------------------------------------------
ruleset s : SliceId; b : BankId do
  rule "bank credit returns"
    bank_free[s][b] > 0
  ==>
  begin
    if bank_credit[s][b] = QUEUE_DEPTH then
      error "bank credit above its size";
    end;
    bank_free[s][b] := bank_free[s][b] - 1;
    bank_credit[s][b] := bank_credit[s][b] + 1;
  end;
endruleset;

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
    if gather[s][g].data != written[p] then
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
invariant "pointer in a free list only when free"
  forall p : Pointer do
    in_list[p] = (owner[p] = TM_FREE)
  endforall;

invariant "pointer in the recycle register only when recycling"
  forall p : Pointer do
    (owner[p] = TM_RECYCLING) = (recycle_hold.valid & recycle_hold.ptr = p)
  endforall;

invariant "free list within its depth"
  forall s : SliceId do forall b : BankId do
    list_count(s, b) <= LIST_DEPTH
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
    bank_credit[s][b] + bank_free[s][b] + bank_use(s, b) = QUEUE_DEPTH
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

function rob_use(s : SliceId) : 0..ROB_SLOTS;
var n : 0..ROB_SLOTS;
begin
  n := 0;
  for r : RobId do
    if rob[s][r].state != ROB_FREE then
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

invariant "reorder credits conserved"
  forall s : SliceId do
    rob_credit[s] + rob_use(s) = ROB_SLOTS
  endforall;

invariant "cell credit held in exactly one place"
  forall s : SliceId do forall g : GatherId do
    (cell_credit[s][g] ? 1 : 0) + (gather_free[s][g] ? 1 : 0)
      + (gather[s][g].beats > 0 | exists r : RobId do
           rob[s][r].state = ROB_SEND & !isundefined(rob[s][r].sent)
           & rob[s][r].gather = g & rob[s][r].sent > 0 endexists ? 1 : 0)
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
      !posted_write[s].valid & !write_flight[s].valid
      & forall b : BankId do bank_queue[s][b].count = 0 endforall
    endforall;
