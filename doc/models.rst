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

``read_order.m`` is a message model. The traffic manager, the free lists, the
holding registers, the per-slice read queues, the request channel, the bank
queues, the write buffer, the reorder buffer, the gather and the two read
ports each act on their own messages, and any message that arrives in a state
that does not expect it stops the check with an error.

``sched_pipe.m`` steps one slice's scheduler one core cycle per rule. It holds
the timing state, the per-bank eligibility registers computed one cycle ahead,
the two column engines, the batch direction and the refresh planner, and it
checks every issued command against the HBM3 rules in core cycles.

2. Running
==========

``make model`` runs ``make -C model/murphi``. Each model is translated by
rumur with four threads, compiled with ``cc -O2 -mcx16``, and run with a limit
of 300 s. A run fails when the verifier reports an error, when it times out,
or when rumur is not installed. Logs are written to ``build/model``.

The results on the shared build machine are listed in the following table.

============== ============ ============ ========
Model          States       Rules fired  Time (s)
============== ============ ============ ========
read_order     3,483,136    17,613,824   119
sched_pipe     3,547,133    18,037,386   80
============== ============ ============ ========

Most of the read model's time is spent proving its liveness property after
the state space has been explored.

3. Read ordering model
======================

3.1 Size
--------

The model sizes are given in the following table.

======================== ===== ==========================================
Item                     Size  Note
======================== ===== ==========================================
Slices                   2
Pointers                 3     two in slice 0 bank 0, one in slice 1 bank 0
Bank queue depth         1
Free-list depth          1     the second pointer's recycle waits
Write-buffer slots       1     per slice
Reorder slots            2     per slice
Gather slots             2     per slice, one whole cell each
Per-slice read queue     1
Beats per cell           2
TM read ports            2
======================== ===== ==========================================

Both TM read-port policies start from reset. In the first policy the TM
drops either port's ``ready`` at any beat. In the second it also holds
``tm_rd1_ready`` low while ``tm_rd0`` has a cell in progress (beat 0 sent and
the last beat not yet sent).

3.2 Checks
----------

The properties are listed in the following table.

========== ================================================================
Property   Check
========== ================================================================
Ownership  A pointer is in a free list exactly when it is free, in the
           recycle register exactly when it is being recycled, and is
           allocated only from a free list.
Data       Every delivered beat carries the data of the last write
           allocated to its pointer before the read was accepted. Each
           allocation toggles the pointer's data, so a stale cell is seen.
Order      The cell that starts on a port is the one at the head of the
           order FIFO, on port n mod 2, after beat 0 of cell n-1.
Credits    Bank, write-buffer, reorder and cell credits are each conserved
           and never exceed their size. A credit returned to a full counter
           is an error.
Progress   From every reachable state, a state with no read outstanding and
           no write left in the top or in a slice can be reached.
========== ================================================================

3.3 Left out
------------

The model does not cover the following, which the testbench covers instead.

* One write port is modelled. The joint allocation of both ports in one cycle
  and the rotation of a packet's cells across pseudo-channels are not.
* Bank 1 of each slice is idle with three pointers, so batching among banks is
  left to the pipeline model.
* With a queue depth of 1 the posted write holds its bank's only credit, so a
  read cannot pass it. With a depth of 2 the safety checks pass over about
  12.1 million states in 200 s, but the liveness proof does not finish within
  the limit, so that size is not part of ``make model``. Finding R-3 comes
  from that size.
* The write-buffer and reorder credits return at once. Bank and cell credits
  travel as separate messages.
* The PHY read-data FIFO is folded into the RD issue, and read latency, reset
  and the recycle forwarding inside a free-list word are not modelled.
* The progress property asks that draining can be reached. It cannot show that
  the allocator must prefer the bank of a held recycle, although the model
  applies that preference.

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
Column engines   2      Row commands     2 in tFAW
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

At the end of every cycle the eligibility registers are computed from the
timing state before that cycle's issue. The pick in the next cycle combines
them with the previous cycle's issue, which the registers cannot yet see.
For row commands the loop masks the previous row command's bank and applies
tRRD and the tFAW count. For columns it blocks the previous column's bank
group and the other direction, and counts the previous column in the window.
Two tCCD_L flags are precomputed for each engine: the full spacing, and the
shorter spacing that holds only if the previous cycle's column went to the
other bank group. The loop selects between them. The engine that did not
issue the previous column is preferred. Refresh has priority over ACT.

4.3 Checks
----------

Every issued command is checked against tRCD, tRC, the precharge after the
last column, tRFCpb, tRRD, tRREFD in both directions, tFAW, the previous row
command's bank, tCCD_L with and without a column between, tWTR, tRTW and the
column window. A REFpb to an open bank, to a bank still precharging or to a
bank with a cell in progress is an error. The model also fails when 8
consecutive cycles pass with work queued, a cell in progress or a refresh owed
and no command issued.

4.4 Left out
------------

* The fourth bank, deeper queues and the write beats. A write arrives with its
  cell already buffered, since a late beat only delays its arrival at the
  queue head.
* The refresh interval. A refresh step may fall due in any cycle while fewer
  than two are owed.
* Reset with its PREA, the enable bit, tRAS (implied by tRC) and the PHY rate
  change.
* Starvation of a single request. The ACT choice among eligible banks is left
  free, so the stall bound shows that no deadlock exists, but not that a given
  request is served.

5. Findings
===========

The counterexamples are listed in the following table. R-1 and R-2 are
reproduced by switching ``ROB_FREE_IN_ORDER`` or ``REQUEST_BEFORE_DATA`` to
false in ``read_order.m``. R-3 needs a queue depth of 2 with the write
priority removed. S-1 needs tRRD set to 1 in ``sched_pipe.m``.

===== ====================================================================
Item  Counterexample
===== ====================================================================
R-1   Slice 0 holds reads of P1 (reorder slot 0) and P0 (slot 1). The slice
      sends beat 0 of P1 and then all of P0, so P0 is sent first and its
      slot credit returns. Port 0 takes beat 0 of P1 and port 1 delivers
      P0. The TM recycles P0, writes it and reads it again. The new read is
      given slot 0 by the running count while P1's last beat is still in it.
R-2   P0 is recycled and allocated. Its first beat reaches slice 0 before
      the write request does, and no write-buffer slot is waiting for it.
R-3   P0 is allocated and read at once. The read enters slice 0 while the
      write request is still posted, the RD issues first, and the TM
      receives the cell that was in P0 before the write.
S-1   A read for bank 0 arrives and a refresh falls due. REFpb to bank 1
      issues in the next cycle and ACT to bank 0 in the cycle after, one
      cycle apart against tRREFD of 3. The eligibility registers had not
      seen the REFpb, and the loop applied only tRRD of 1.
===== ====================================================================

The rules that the specification takes from them, and the testbench case
that repeats each one, are given in the following table.

===== ============================================== ========================
Item  Rule of the specification                      Testbench run and case
===== ============================================== ========================
R-1   A reorder slot's credit (``xb_rob_free``) is    ``+test=backpressure``:
      returned in slot order. A cell sent ahead of    ``tm_rd0_ready`` low after
      an older one returns its credit together with   beat 0 of cell n, while
      that one.                                       cell n+1 from the same
                                                      slice completes on
                                                      ``tm_rd1``, then new reads
                                                      to that slice until all
                                                      its slots are in use.
R-2   A write request reaches the slice no later      ``+test=collide``: one
      than beat 0 of its cell. When both arrive in    write cell with its eight
      one cycle, beat 0 is written into the slot      beats back to back on an
      being given to the request.                     idle request channel.
R-3   A posted write always takes the slice's         ``+test=collide``: read of
      request channel ahead of the read queue head.   a pointer in the cycle
                                                      after its return, with
                                                      its bank queue otherwise
                                                      empty.
S-1   The loop issues no row command in the cycle     ``+test=refresh``: TRRD
      after a row command, whatever TRRD holds. The   programmed to 1, reads
      previous-bank mask and the tFAW term are then   queued for idle banks
      implied.                                        while refresh steps fall
                                                      due.
===== ============================================== ========================

Three further variants of the pipeline model each removed one term of the
loop and failed at once: without the bank-group term tCCD_L was broken,
without the direction term tWTR was broken, and without the previous column
in the window count the column window was broken. Without the tFAW term the
model still passed, which is why S-1 treats it as implied.

6. Decisions
============

The following points were not fixed by the plan and were decided while the
models were written. They are part of the specification.

* The TM finishes every write cell that it has started without waiting for a
  read port. A write waiting for its beats holds its bank queue entry, so a
  TM that waits would stop the read ahead of it.
* The TM reads an allocated pointer once, and recycles it only after the last
  beat of that read.
* The TM may hold ``tm_rd1_ready`` low only while ``tm_rd0`` has a cell in
  progress. It may never wait for a cell on one port before accepting the
  cell ahead of it on the other, because that cell cannot start first.
* The engine-free test and the bank group of the other engine's cell are
  taken from the engine registers in the loop, not from the eligibility
  registers, because an ACT in the previous cycle may have taken the engine.
* Refresh has priority over ACT. The refresh target is the lowest-numbered
  bank not yet refreshed in the round that has no queued request and no cell
  in progress, or else the lowest-numbered bank not yet refreshed.
