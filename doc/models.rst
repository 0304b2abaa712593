===============
Protocol models
===============

1. Models
=========

The read ordering and credit protocol and the scheduler's issue pipeline are
checked by two explicit-state Murphi models in ``model/murphi``. They check
ownership, data, order and progress at the smallest sizes at which requests
collide. Each counterexample they gave has become a rule of the
specification and a case of a testbench run.

``read_order.m`` is a message model. The traffic manager, the per-slice read
queue, the request channel, the bank queues, the write buffer, the reorder
ring and its physical slots, the gather and the two read ports each act on
their own messages, and any message that arrives in a state that does not
expect it stops the check with an error.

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
or when rumur is not installed. Logs are written to ``build/model``. The
pipeline model is run twice. ``sched_refresh`` is the same file with refresh
steps enabled and at most two requests queued or in cell slots.

The results on the shared build machine are listed in the following table.

============== ============ ============ ========
Model          States       Rules fired  Time (s)
============== ============ ============ ========
read_order     3,485,248    14,621,640   85
sched_pipe     228,515      4,159,098    10
sched_refresh  2,090,334    47,172,132   120
============== ============ ============ ========

Most of the read model's time is spent proving its liveness property after
the state space has been explored.

3. Read ordering model
======================

3.1 Size
--------

The model sizes are given in the following table.

======================== ===== ===============================================
Item                     Size  Note
======================== ===== ===============================================
Slices                   1
Pointers                 4     P0 and P1 in bank 0, P2 and P3 in bank 1
Bank queue depth         2
Write-buffer slots       1
Read ring (read credit)  4
Physical reorder slots   2
Gather slots             2     one whole cell each
Per-slice read queue     1
Beats per cell           2
Batch threshold          1     for reads and for writes
TM read ports            2
======================== ===== ===============================================

P0 is row 0 and P1 is row 16 of bank 0, with the same cell index, so that the
four low row bits of the two match. P2 and P3 are two cells of one row of
bank 1. Four pointers are the fewest at which the reserve rule of section 3.2
decides progress, because the drain serves the two oldest ring entries and a
deadlock needs both physical slots held by reads behind them.

Both TM read-port policies start from reset. In the first policy the TM
drops either port's ``ready`` at any beat. In the second it also holds
``tm_rd1_ready`` low while ``tm_rd0`` has a cell in progress (beat 0 sent and
the last beat not yet sent).

3.2 Protocol
------------

A read takes the next ring entry when it enters the slice, and its bank-queue
entry carries the ring index. It takes a physical slot from the free list
when the scheduler activates it, and only while two slots are free, or one
slot is free and it is the oldest read of the slice not yet activated. The
drain sends the beats of the two oldest ring entries into gather slot
``k mod 2``, where ``k`` is the read's place in the slice's read order. The
physical slot returns when the cell's last beat is sent, and the read credit
returns (``xb_rob_free``) in ring order.

A bank queue offers its oldest read and its oldest write. Neither may pass an
older entry of the other direction to the same cell (row and cell in row).
The scheduler is in a read or a write batch and activates only its own
direction. It switches when the other direction has a cell that could be
activated and its own has none, or when it has started BATCH cells since the
last switch. It may also switch early whenever the other direction waits,
which stands for the slice's drain rules (a write batch ends when few
activated reads are left to deliver, a read batch when the oldest read waits
on a write to its own cell). An activation stands for the ACT, every column and the read
data, because a bank holds one open cell and its next ACT waits for the
precharge.

3.3 Checks
----------

The properties are listed in the following table.

========== ================================================================
Property   Check
========== ================================================================
Ownership  A pointer is allocated only when free and read only after its
           allocation. A physical reorder slot is held by at most one ring
           entry, and by one exactly while that entry is activated and not
           fully sent.
Data       Every delivered beat carries the last write allocated to its
           pointer. An allocation marks the memory stale until its write
           lands, so a read that passes its write is seen.
Order      The cell that starts on a port is the one at the head of the
           order FIFO, on port n mod 2, after beat 0 of cell n-1. A beat in
           a gather slot belongs to the cell that holds the slot.
Credits    Bank, write-buffer, read and cell credits are each conserved and
           never exceed their size. A ring entry given out while in use and
           a credit returned to a full counter are errors.
Progress   From every reachable state, a state with no read outstanding and
           no write left in the top or in the slice can be reached.
========== ================================================================

3.4 Left out
------------

The model does not cover the following, which the testbench covers instead.

* Slice 1 and the joint allocation of both write ports. Order across slices
  goes through the same order FIFO and ports, which the earlier one-deep
  version of this model checked with two slices.
* The free-list depth and the recycle register. A recycled pointer goes
  straight to the free list.
* The TM's read request enters the order FIFO at once, and the bank credit
  returns with the activation. The top may always wait longer, so no
  behaviour is lost. Cell credits still travel as separate messages.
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
at the top of the file. S-1 needs tRRD set to 1 in the earlier pipeline.

===== ======================= ==============================================
Item  Switch                  Counterexample
===== ======================= ==============================================
R-1   ``ROB_FREE_IN_ORDER``   Reads of P0 to P3 fill the ring. P0 and P1 are
                              activated, beat 0 of P0 is sent and then all
                              of P1, so P1's read credit returns at once.
                              Port 0 takes beat 0 of P0 and port 1 delivers
                              P1. The TM writes P1 again and reads it, and
                              the read is given ring entry 0, which P0 still
                              holds.
R-2   ``REQUEST_BEFORE_DATA`` P0 is allocated. Its first beat reaches the
                              slice before the write request, and no
                              write-buffer slot is waiting for it.
R-3   ``POSTED_WRITE_FIRST``  P0 is allocated and read at once. The read
                              enters the slice while the write request is
                              still posted, is activated first, and the TM
                              receives the cell that was in P0 before the
                              write.
R-4   ``READ_RESERVE``        Reads of P0 and P1 (bank 0) and then of P2 and
                              P3 (bank 1) enter the slice. P2 and P3 are
                              activated first and take both physical slots.
                              The two oldest ring entries have no slot, so
                              nothing drains and nothing frees a slot.
R-5   ``READ_PASSES_WRITE``   P0 is allocated and read at once. The write
                              enters bank 0 and the read enters behind it.
                              The read is activated before the write and
                              returns the old cell.
S-1   (tRRD 1)                A REFpb and an ACT to another bank issued one
                              cycle apart against tRREFD of 3.
===== ======================= ==============================================

With ``PARTIAL_ROW_MATCH`` set, P0 and P1 are treated as one cell. The model
passed over 3,445,824 states in 141 s, so a false match only keeps
arrival order. With three pointers (two in bank 0, one in bank 1) the model
also passes without the reserve rule, because a read behind the two oldest
can take at most one slot.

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
that repeats each one, are given in the following table.

===== ============================================== ========================
Item  Rule of the specification                      Testbench run and case
===== ============================================== ========================
R-1   The read credit (``xb_rob_free``) is returned   ``+test=backpressure``:
      in ring order. A cell sent ahead of an older    ``tm_rd0_ready`` low after
      one returns its credit one cycle after that     beat 0 of cell n, while
      one.                                            cell n+1 from the same
                                                      slice completes on
                                                      ``tm_rd1``, then reads to
                                                      that slice until the read
                                                      credit is used up.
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
===== ============================================== ========================

6. Decisions
============

The following points were decided while the models were written, or are
where the RTL goes beyond the rules above. They must be part of the
specification.

* The TM finishes every write cell that it has started without waiting for a
  read port. A write waiting for its beats holds its bank queue entry, so a
  TM that waits would stop the read ahead of it.
* The TM reads an allocated pointer once, and recycles it only after the last
  beat of that read.
* The TM may hold ``tm_rd1_ready`` low only while ``tm_rd0`` has a cell in
  progress. It may never wait for a cell on one port before accepting the
  cell ahead of it on the other, because that cell cannot start first.
* The reserve rule is needed because the drain serves only the two oldest
  ring entries. A deadlock needs every physical slot held by reads behind
  them.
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
