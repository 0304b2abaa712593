===============
Protocol models
===============

1. Models
=========

The read ordering and credit protocol and the scheduler's issue pipeline are
checked by two explicit-state Murphi models in ``model/murphi``. They check
ownership, data, order and progress at the smallest sizes at which requests
collide. Each counterexample they gave has become a rule of the
specification.

``read_order.m`` is a message model. The traffic manager, the read request
holding register, the per-slice read queues, the request channels, the bank
queues, the write buffers, the reorder rings and their physical slots, the
landing buffers and the two read ports each act on their own messages, and
any message that arrives in a state that does not expect it stops the check
with an error.

``sched_pipe.m`` steps one slice's scheduler one core cycle per rule. It holds
the cell slots, the per-bank eligibility and the spacing flags that the RTL
computes one cycle ahead, the batch direction and the refresh planner. A
separate set of DRAM timers checks every command against the HBM3 rules in
core cycles.

2. Running
==========

``make model`` runs ``make -C model/murphi``. Each model is translated by
rumur with four threads, compiled with ``cc -O2 -mcx16``, and run with a limit
of 300 s. A run fails when the verifier reports an error, when it times out,
or when rumur is not installed. Logs are written to ``build/model``.

Each model is run twice. ``read_ports`` is the read model with three slices
on the two read ports (section 3.1), and it is translated with deadlock
detection off, because a port that the TM has stopped can leave nothing to
do. Its liveness properties check progress instead. ``sched_refresh`` is the
pipeline model with refresh steps enabled and at most two requests queued or
in cell slots.

The results on the shared build machine, with four threads, are listed in
the following table. The machine was running other jobs at a load of about
10 on 15 cores, so the times are longer than on an idle machine, and
``sched_refresh`` came within 6 s of the limit.

============== ============ ============ ========
Model          States       Rules fired  Time (s)
============== ============ ============ ========
read_order     2,712,292    11,206,832   116
read_ports     1,602,765    6,884,052    110
sched_pipe     228,515      4,159,098    29
sched_refresh  2,090,334    47,172,132   294
============== ============ ============ ========

About half of each read run is spent proving the liveness properties after
the state space has been explored.

3. Read ordering model
======================

3.1 Size
--------

The read model is run at the two sizes given in the following table.
``read_order`` has one slice and all the slice's request, write and drain
rules. ``read_ports`` has two slices on ``tm_rd0`` and one on ``tm_rd1``,
where cells of two pseudo-channels meet on one port and one port can stop.

======================== ========== ========== ==================================
Item                     read_order read_ports Note
======================== ========== ========== ==================================
Slices                   1          3          slices 0 and 1 on ``tm_rd0``,
                                               slice 2 on ``tm_rd1``
Pointers                 4          4          placement below
Bank queue depth         2          2
Write-buffer slots       1          1          ``read_ports``: writes land
                                               when allocated
Read ring (read credit)  4          2          even, for the order parity
Physical reorder slots   2          2
Read queue per slice     1          1
Read holding register    1          1          shared by all slices
Beats per cell           2          2
Landing entries          1          1          per slice, fewer than the beats
                                               of a cell (7 against 8)
Port output register     1          1          one beat
Reads outstanding        4          3          at most, at the TM
Batch threshold          1          1          for reads and for writes
TM read ports            2          2
======================== ========== ========== ==================================

In ``read_order``, P0 is row 0 and P1 is row 16 of bank 0, with the same
cell index, so that the four low row bits of the two match. P2 and P3 are
two cells of one row of bank 1. Four pointers are the fewest at which the
reserve rule of section 3.2 decides progress, because a deadlock needs both
physical slots held by reads behind the head cell. In ``read_ports``, P0 and
P1 are in banks 0 and 1 of slice 0, so that a younger read of the slice can
be activated first. P2 is in slice 1 and P3 in slice 2.

The TM may drop either port's ``ready`` for any number of steps, also in
mid-cell. In ``read_ports`` it may also stop one port for good at any point,
after which the progress properties cover only the slices of the other
port.

3.2 Protocol
------------

A read request waits in the holding register until the read queue of its
slice has room. It then takes its age and joins its slice's tag FIFO, which
holds the pointer of every read of the slice not yet started on a port, in
request order. The read queue sends it to the slice under a read credit and
a bank credit, and only while no write to that slice is posted.

A read takes the next ring entry when it enters the slice, and its bank-queue
entry carries the ring index. It takes a physical slot from the free list
when the scheduler activates it, and only while two slots are free, or one
slot is free and it is the oldest read of the slice not yet activated. Its
data falls due at any step after the activation, and at the latest when its
first beat arrives from the PHY. In ``read_order`` only the first beat sets
it, because nothing there reads it earlier. The beats arrive in order.

The slice sends only its head cell, the oldest of its read order that has
not been sent in full. A beat is sent once it has arrived and a landing
credit is held, and it lands in the top's landing buffer in the same step.
The last beat frees the physical slot and returns the read credit
(``xb_rob_free``). The slice's status bits (order parity, due, complete)
describe the head cell and are seen by the top in the step in which they
change.

A free port takes the older of its two slices' next cells, by age, once that
cell's beat 0 has landed. The younger may go first only when it is complete
and the older's data is not due. A next cell whose parity differs from the
slice's status is taken as complete and due. A landed beat moves into the
port's output register, which returns its landing credit, and the TM empties
the register while its ``ready`` is high. The remaining beats of the cell
follow on the same port before the next cell starts.

A bank queue offers its oldest read and its oldest write. Neither may pass an
older entry of the other direction to the same cell (row and cell in row).
The scheduler is in a read or a write batch and activates only its own
direction. It switches when the other direction has a cell that could be
activated and its own has none, or when it has started BATCH cells since the
last switch. It may also switch early whenever the other direction waits,
which stands for the slice's drain rules (a write batch ends when few
activated reads are left to deliver, a read batch when the oldest read waits
on a write to its own cell). An activation stands for the ACT and every
column, because a bank holds one open cell and its next ACT waits for the
precharge.

3.3 Checks
----------

The properties are listed in the following table.

=========== ===============================================================
Property    Check
=========== ===============================================================
Ownership   A pointer is allocated only when free and read only after its
            allocation. A physical reorder slot is held by at most one ring
            entry, and by one exactly while that entry is activated and not
            fully sent. A port holds only cells of its own two slices.
Data        Every delivered beat carries the last write allocated to its
            pointer. An allocation marks the memory stale until its write
            lands, so a read that passes its write is seen.
Order       The cell that starts on a port is the oldest accepted read of
            its pseudo-channel, and its tag (``tm_rdN_ptr``) is that read's
            pointer. The top's order parity of each slice equals the
            slice's own, except while the port is in that slice's cell.
Beats       The beats of a cell leave in order 0 to BEATS-1, on one port,
            with no beat of another cell between them, and the last one
            exactly once.
Reservation A younger cell that starts ahead of an older one of the other
            pseudo-channel of its port has all its beats in the slice, and
            the older cell's data is not due. Both are read from the
            slices' own state, not from the status bits.
Credits     Bank, write-buffer, read and landing credits are each conserved
            and never exceed their size. A ring entry given out while in
            use, a beat sent with no landing entry and a credit returned to
            a full counter are errors.
Progress    From every reachable state, a state can be reached in which a
            given read of a running port has been delivered, and one in
            which no write to a given slice of a running port is left in
            the top or in the slice. ``read_order`` also fails on a state
            with no step that changes it.
=========== ===============================================================

Each read and each slice has its own progress property, because the verifier
proves liveness mostly while it explores, and a state in which one read is
done is reached far more often than one in which all are.

3.4 Left out
------------

The model does not cover the following, which the testbench covers instead.

* Time. The status bits reach the top, and a sent beat lands, in the step in
  which they change. Their two-cycle delay, DUE_LEAD and the depth of the
  landing buffer only matter for the read latency bound of the interface
  specification (section 1.4), which is not checked. The reservation
  property checks the rule that the bound rests on.
* The skid register of each port. A cell starts only when the port's output
  register is empty, where the RTL can start it while the previous cell's
  last beat waits there.
* A landing credit returns to the slice in the step in which its beat leaves
  the landing buffer, and the bank credit returns with the activation. A
  slice and the top may always wait longer, so no behaviour is lost.
* In ``read_ports``, writes land when allocated, at most three reads are
  outstanding and the ring holds two reads. The collisions of writes with
  reads are checked in ``read_order``, which has one slice and so no second
  pseudo-channel on its port and no stall of a port for good.
* Two reads of one pointer (collision C9) and reads of a pointer that was
  never written (C10). The TM reads an allocated pointer once at a time.
* The age counter and its wrap. Ages are kept as an order of the accepted
  reads.
* The joint allocation of both write ports, the free-list depth and the
  recycle register. A recycled pointer goes straight to the free list.
* The scheduler's read window, its preference for the two oldest reads and
  its age limit. Each only narrows the choice that the model leaves free.
* Timing, refresh and the batch rule's view of banks in refresh, which
  ``sched_pipe.m`` covers.
* The partial row compare of the bank queue is a switch
  (``PARTIAL_ROW_MATCH``) and is not part of ``make model``. It passed on its
  own run (section 5).

4. Issue pipeline model
=======================

4.1 Size and timing
-------------------

Timings are scaled down so that each rule can be met or broken within a few
cycles, while every rule still spans more than one cycle. The values are given
in core cycles in the following table.

================ ====== ================ ======
Parameter        Value  Parameter        Value
================ ====== ================ ======
Banks            3      tRRD             2
Bank groups      2      tRREFD           3
Queue depth      1      tFAW             5
Cell slots       3      Row commands     2 in tFAW
Columns per cell 2      tCCD_L           3
tRCD             2      tCCD_L, between  2
tRC              4      tWTR             3
tRTP             1      tRTW             2
tRP              1      tRFCpb           3
tWR              1      Column window    3 in 4
WL               1      Refresh owed     2 at most
Burst            1      Batch threshold  2
================ ====== ================ ======

Banks 0 and 1 are in bank group 0 and bank 2 is in bank group 1. The next
ACT or REFpb to a bank waits RDA + tRTP + tRP + 1, or WRA + WL + burst + tWR +
tRP + 1, from the cycle of its last column.

4.2 Pipeline
------------

Every activated cell holds a cell slot until its last column. Each cycle the
oldest slot whose column is legal issues, so a younger cell in the other
bank group fills the cycles in which the oldest waits for tCCD_L. While
cells of the old direction remain after a switch, or a refresh step is
owed, any one legal slot may go first instead (``col_first``), which stands
for the RTL's order by beats left per bank group and for its priority of the
planner's bank. Any bank whose queue head is of the batch direction may be
activated while a slot is free. The bank-group spread and the round robin of
the RTL are left to the free ACT choice.

The spacing flags for the next cycle are computed at the end of each cycle
from cycle counters and this cycle's pick, as the RTL does: tRRD, tRREFD in
both directions and the tFAW count for rows, and tCCD_L with and without a
column between, tWTR, tRTW and the column window for columns. Bank timers
count from the pick. The row command reaches the DRAM one cycle after a
column picked in the same cycle, because its address is read from the queue
in a second stage, and the DRAM timers see it then. After a batch switch the
columns of the new direction wait until every cell of the old one has
finished, and no further switch is made until then. Refresh has priority
over ACT, and an ACT waits while the most steps are owed.

4.3 Checks
----------

Every issued command is checked against tRCD, tRC, the precharge after the
last column, tRFCpb, tRRD, tRREFD in both directions, tFAW, tCCD_L with and
without a column between, tWTR, tRTW and the column window. A row command to
an open bank or to a bank still precharging is an error. The model also
fails when 8 consecutive cycles pass with work queued, a cell in a slot or a
refresh owed and no command picked.

4.4 Left out
------------

* Refresh in ``sched_pipe``. The ``sched_refresh`` run has it, but with at
  most two requests queued or in cell slots, so three cells are never active
  during a refresh. Without that limit the refresh run does not finish in
  300 s.
* The fourth bank, deeper queues, the bypass inside a bank queue and the
  write beats. A write arrives with its cell already buffered.
* The refresh interval. A step may fall due in any cycle while fewer than
  two are owed.
* The reorder-slot reserve, the read window and the age limit, which only
  remove banks from the ACT choice.
* Reset with its PREA, the enable bit, tRAS (implied by tRC), tCCD_S and the
  PHY rate change.
* Starvation of a single request. The stall bound shows that no deadlock
  exists, but not that a given request is served.

5. Findings
===========

Each counterexample of ``read_order.m`` is reproduced by flipping one switch
at the top of the file and running the model at the size given in the
table. S-1 needs tRRD set to 1 in the earlier pipeline.

===== ======================= =========== ====================================
Item  Switch                  Run         Counterexample
===== ======================= =========== ====================================
R-2   ``REQUEST_BEFORE_DATA`` read_order  P0 is allocated. Its first beat
                                          reaches the slice before the write
                                          request, and no write-buffer slot
                                          is waiting for it.
R-3   ``POSTED_WRITE_FIRST``  read_order  P3 is allocated and read at once.
                                          The read enters the slice while
                                          the write request is still posted,
                                          is activated first, and the TM
                                          receives the cell that was in P3
                                          before the write.
R-4   ``READ_RESERVE``        read_order  Reads of P2, P0, P1 and P3 enter
                                          the slice in that order. P0 and P1
                                          (bank 0) are activated first and
                                          take both physical slots. The head
                                          read P2 has no slot, so nothing
                                          drains and nothing frees a slot.
R-5   ``READ_PASSES_WRITE``   read_order  P0 is allocated and read at once.
                                          The write enters bank 0 and the
                                          read enters behind it. The read is
                                          activated before the write and
                                          returns the old cell.
R-6   ``HEAD_ONLY``           read_ports  Reads of P0 and P1 (slice 0) are
                                          accepted in that order. P1 is
                                          activated first, its beat 0
                                          arrives and is sent, and port 0
                                          starts it under P0's tag.
R-7   ``YOUNGER_COMPLETE``    read_ports  A read of P2 (slice 1) is accepted
                                          and then one of P0 (slice 0). P2
                                          is not yet due. P0 is activated
                                          and its beat 0 arrives and lands,
                                          and port 0 starts P0 while its
                                          beat 1 is still at the PHY.
R-8   ``YOUNGER_WAITS_DUE``   read_ports  A read of P2 is accepted and then
                                          one of P0. Both are activated and
                                          P2's data falls due. All of P0
                                          arrives, its beat 0 lands, and
                                          port 0 starts P0 ahead of P2.
R-9   ``PORTS_INDEPENDENT``   read_ports  The TM stops ``tm_rd0`` for good.
                                          Reads of P1 (slice 0), P2 (slice
                                          1) and P3 (slice 2) are accepted
                                          in that order. P1 starts on port 0
                                          and fills its output register, so
                                          P2 never starts, and P3 on port 1
                                          waits for P2 in the block's order.
                                          The liveness property of P3 fails.
S-1   (tRRD 1)                sched_pipe  A REFpb and an ACT to another bank
                                          issued one cycle apart against
                                          tRREFD of 3.
===== ======================= =========== ====================================

``HEAD_ONLY`` also fails in ``read_order`` with the same kind of trace (P0 in
bank 0 and P2 in bank 1). The reservation errors of R-7 and R-8 come from the
slices' own state, so they also show that the status bits and the parity
rule give the port choice what it needs. Two items of the earlier model were
dropped with the gather slots and the global order FIFO. R-1
(``ROB_FREE_IN_ORDER``) returned a read credit ahead of an older cell of the
same slice, which cannot happen now that the slice sends only its head cell.
The second TM policy held ``tm_rd1_ready`` while ``tm_rd0`` was in a cell,
which the interface specification (section 1.4) no longer asks of the TM.

With ``PARTIAL_ROW_MATCH`` set, P0 and P1 are treated as one cell. The
``read_order`` run passed over 2,686,652 states in 254 s, so a false match
only keeps arrival order.

In both runs a port chooses only when neither of its slices has a cell in
progress on it, and at that time the top's order parity of each slice
equals the slice's own (section 3.3). At these sizes the rule that takes a
differing parity as complete and due therefore never decides a choice. A
slice cannot send a whole cell ahead of its start while the landing buffer
holds fewer entries than a cell has beats, and the same holds for 7 entries
against 8 beats.

The pipeline model found no fault in the RTL's pick. Because the flags for
the next cycle are computed from the current pick, S-1 is kept by the
tRREFD flag itself. The refresh run with tRRD set to 1 passed over 2,084,780
states, so the rule that no row command follows a row command in the next
cycle is no longer needed. Four variants each removed one term from the
pick and failed at once: without the bank-group flag tCCD_L was broken,
without the direction flags tWTR was broken, without the window flag the
column window was broken, and without the row flags tRRD was broken.
Without the rule that holds the new direction's columns until the old
direction's cells finish, the model still passed. That rule saves bus
turnarounds and is not needed for the timing rules. A variant that let the
slot chosen by ``col_first`` go with only its tRCD checked failed at once on
tCCD_L, so the choice is reached.

The rules that the specification takes from them, and the testbench case
that repeats each one, are given in the following table. R-6 to R-9 are rules
of the interface specification (sections 1.4 and 3.2). The read credit of
each cell returns in ring order because the slice sends only its head cell.

===== ============================================== ========================
Item  Rule of the specification                      Testbench run and case
===== ============================================== ========================
R-2   A write request reaches the slice no later      ``+test=collide``: one
      than beat 0 of its cell. When both arrive in    write cell with its eight
      one cycle, beat 0 is written into the slot      beats back to back on an
      being given to the request.                     idle request channel.
R-3   A posted write always takes the slice's         ``+test=collide``: read of
      request channel ahead of the read queue head.   a pointer in the cycle
                                                      after its return, with
                                                      its bank queue otherwise
                                                      empty.
R-4   A read is activated only while two physical     ``+test=full``: reads to
      slots are free, or one is free and it is the    one bank held behind
      oldest read of the slice not yet activated.     same-cell writes whose
                                                      beats come late, while
                                                      more than 16 reads to
                                                      other banks of the slice
                                                      follow. Every read must
                                                      be delivered.
R-5   No bank-queue entry passes an older entry of    ``+test=collide``: write
      the other direction to the same row and cell.   of a pointer, then its
      A false match (equal low row bits) keeps        read at once, with the
      arrival order and is allowed.                   write's beats delayed
                                                      and another bank's reads
                                                      queued; then two
                                                      pointers whose rows
                                                      differ only above bit 3.
R-6   A slice sends only its head cell, the oldest    Every run: order within
      of its read order not yet sent in full.         each pseudo-channel and
                                                      the tag of every beat;
                                                      ``+test=backpressure``,
                                                      race phase: both
                                                      slices of a port return
                                                      their oldest cells at
                                                      once.
R-7   The younger cell of a port goes first only      ``+test=backpressure``,
      when all its beats have arrived.                oldest cell phase:
                                                      the latency assertion
                                                      while a younger cell of
                                                      the other pseudo-channel
                                                      is ready or on the port.
R-8   The younger cell of a port goes first only      ``+test=backpressure``,
      while the older cell's data is not due.         as for R-7.
R-9   A port starts its cells without regard to       ``+test=backpressure``,
      the other port, so a stalled port stops only    stall phase: one port
      its own two pseudo-channels.                    held for hundreds of
                                                      cycles while the
                                                      other must keep
                                                      delivering.
===== ============================================== ========================

6. Decisions
============

The following points were decided while the models were written, or are
where the RTL goes beyond the rules above. They must be part of the
specification.

* The TM finishes every write cell that it has started without waiting for a
  read port. A write waiting for its beats holds its bank queue entry, so a
  TM that waits would stop the read ahead of it.
* The TM recycles a pointer only after the last beat of its outstanding
  reads. The model reads a pointer once at a time (section 3.4).
* The TM may hold either ``ready`` low for any time, also for good. The
  block must then go on delivering the other port's cells, so each port
  starts its cells by the ages of its own two pseudo-channels only. The TM
  must not make one port's ``ready`` wait for a cell of the other port,
  because the shared holding register can hold that cell's request behind
  a request to the stalled port's slices.
* The reserve rule is needed because the slice drains only its head cell. A
  deadlock needs every physical slot held by reads behind the head.
* A younger cell may take a port ahead of an older one of the other
  pseudo-channel only when all its beats have arrived and the older cell's
  data is not due. Otherwise the older cell can wait behind a cell whose
  data is still at the PHY, or behind a whole cell that started after its
  own data fell due, and the read latency bound of the interface
  specification (section 1.4) is lost.
* The bank queue compares only the four low row bits. The specification must
  allow that, since a match keeps arrival order.
* The RTL activates a read only when it is fewer than 12 places behind the
  oldest read not yet activated, prefers the two oldest, and serves first a
  bank whose oldest entry has waited 48 cycles or whose write holds back a
  read of the same cell. The specification must state these rules.
* A read batch counts a read as waiting only when the reserve and the window
  allow it, and a batch ignores its own banks in refresh. A batch does not
  switch while cells of the previous direction remain, and the columns of
  the new direction wait for them.
* The batching rule of the specification must replace "each bank queue is
  served in arrival order". The default BATCHRD is 32 in the RTL package,
  against 16 in the register defaults of the specification.
* Refresh has priority over ACT. The refresh target is the first bank not yet
  refreshed in the round that is idle with no request queued, then one with
  no request, then one that is idle, then any.
