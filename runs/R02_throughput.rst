.. ============================================================================
.. R02_throughput.rst
.. Slice throughput against the limit of 10 cycles per cell
.. ============================================================================

===================================
R02 Slice Throughput (T01-T18)
===================================

1 Symptom
=========

The specification's limit is one cell per 10 cycles per slice with random
addresses, an even read and write mix, default registers and refresh on. The
first slice bench measured 12.2 to 12.7 cycles per cell. Writes alone ran at
8.9 and reads alone at 10.4, so the loss came from mixing the two.

2 Attempts
==========

Three changes were made, each from a measured cause, and the figures before
and after are given in the runs table.

1. Reorder slots taken at activation (T02). A read held its slot for about
   400 cycles, of which 190 were spent waiting for its ACT behind write
   batches, while 16 slots at 0.05 reads per cycle allow 320. Taking the
   slot at ACT, with one slot reserved for the oldest read not yet
   activated, moved the figure only to 12.1. Slots were not the limit.
2. Bank-queue bypass and cell slots (T03). The slice bench showed batches of
   about 10 cells, a turnaround every 150 cycles, and a lone column stream
   at tCCD_L for about 20% of the time, because a bank whose head belonged
   to the other direction was lost to the batch. Letting a request pass an
   older request of the other direction to a different cell, and picking the
   oldest legal column among six activated cells, gave 10.97.
3. Batch length at the top level (T04 to T08). In the top bench the four
   slices are coupled by in-order delivery: a finished read waits for older
   reads in a slice that is still in a write batch, its slice's reorder
   slots fill, and the single read-request port then waits on that slice.
   ``tm_rreq_ready`` was low in 85% of the window, with about 120 reads
   outstanding. More read credits and a deeper order FIFO gave 14.41,
   write batches of at most 8 cells gave 13.54, and a hint from the gather
   that ends the write batch of the slice holding the oldest read gave
   14.04, so the hint was not kept. With the original 32 read credits and
   the 128-entry order FIFO, write batches of 8 gave 13.72 (T09), within
   noise of T06, so BATCHWR defaults to 8 and the smaller credits stay.

3 Status
========

The target is missed. The best top-level figure is 13.54 cycles per cell
(T06, one seed), and the design as committed gives 13.72 (T09). The remaining loss is the coupling of the slices through
in-order delivery, which a slice-level change does not remove. Each run used
seed 1 of the bench, so differences under about 0.3 are within noise.

4 Measurement at the Top Level
==============================

The workload run was traced in a copy of the testbench that logged, for
every read, the cycle of its request, its ACT, its first RD, the return of
its beats at the PHY port and its delivery at the TM port, and classified
each cycle of the oldest read not yet activated in each slice. The figures
below are for seed 1 of the committed design (T09), over the 4,246 reads
requested in the window.

.. code-block:: text

   request to first RD 455.3, RD to last beat back 40.4, back to delivered 276.0, total 779.0 cycles
   read ports: cells start 2 and 6 cycles apart while data is there, mean spacing 6.54 cycles
   lost to a cell whose data was not back when its turn came: 1.81 cycles per cell (113 stalls)
   lost to the refill of a gather slot: 0.65 cycles per cell

The read ports ran at full rate whenever the oldest cell's data was in the
gather, so the slices' in-order coupling shows up as stalls of the whole
block on one late cell. Each late cell had waited in its slice, as the
oldest read not yet activated, for the reasons in the following table.

==========================================  =============
Wait of a late read in its slice            Mean (cycles)
==========================================  =============
write batch                                 58.9
same-cell write still in the write buffer   49.0
another cell open in its bank               26.1
its bank closing after a cell               16.8
its bank in refresh                         11.0
eligible, not picked (tFAW, tRRD)           8.6
==========================================  =============

The same-cell waits are true conflicts, not false matches of the four row
bits: comparing all 15 row bits changed nothing (13.81, 13.90, 13.88 on
seeds 1 to 3). The testbench reads a pointer 64 cycles after its allocation,
often before its write has left the write buffer. With write batches of at
most 8 cells the slices cannot reach 10 on their own either, since a round
then takes 17.07 x 8 + 35 cycles for 16 cells (10.7 per cell), and the
column buses were 58% to 62% busy.

The figure is set by the slice with the fewest cells. The allocator broke
ties between slices in a fixed order, and slice 3 received about 6% fewer
writes than slice 1 in T09 and 10% fewer in T10 (seed 1: 1,121 write ACTs
against 1,254).
Reads follow the writes, so slice 3 set the figure in every seed.

5 Changes
=========

The following changes were kept. Each was tried first with run-time knobs
in a copy of the design, over seeds 1 to 3, and the knobs are not part of
the design.

1. ``BATCHWR`` defaults to 16.
2. A write batch ends when fewer than six activated reads of the slice,
   older than its oldest read not yet activated, are still to be sent.
3. A read batch ends when the oldest read not yet activated waits on a
   write to its own cell.
4. A write batch leaves alone the banks of the four oldest reads not yet
   activated while another write bank is free.
5. Ties between slices in the allocator rotate every cycle.

The following variants were measured and dropped (seeds 1 to 3, with
changes 1 to 4): a lead of 4 reads for rule 2 (13.14 to 13.30), ``BATCHWR``
24 or 32 (12.79 to 13.40), ``READ_WINDOW`` 4 or 6 (12.84 to 15.28), four or
five cell slots instead of six (13.32 to 14.25),
no read ACT while a write cell is still in a slot (12.51 to 12.99, within
noise), and taking the gather credit in the cycle that it returns (12.67 to
13.27, within noise). With 32 reorder slots in simulation only, changes 1 to
4 gave 12.10 and 11.50 on seeds 1 and 2, so the 16 slots are one limit but
not the only one.

6 Results
=========

All twelve testbench runs pass, with the DFI and HBM3 checker and the read
latency assertion on. The workload figure for seeds 1 to 6 is given in the
following table.

=====  ==============================================  =====================================  =====
Run    Design                                          Seeds 1 to 6                           Mean
=====  ==============================================  =====================================  =====
T09    committed, ``BATCHWR`` 8                        13.72 14.06 13.37 13.79 13.99 13.82    13.79
T10    changes 1 to 4                                  13.26 12.76 12.37 13.24 12.71 12.95    12.88
T11    changes 1 to 5                                  12.27 12.27 12.43 12.35 12.19 12.05    12.26
=====  ==============================================  =====================================  =====

.. code-block:: text

   T09  window 30000 cycles, cells per slice 2306 2330 2268 2187   FIGURE slice_cycles_per_cell 13.72
   T11  window 30000 cycles, cells per slice 2444 2481 2466 2484   FIGURE slice_cycles_per_cell 12.27

In T10 the loss to late cells fell from 1.81 to 1.44 cycles per cell, and
the wait of a late read behind a same-cell write from 49.0 to 16.1 cycles,
while its wait behind a write batch rose from 58.9 to 65.9 cycles. The target is still missed.
A slice that ends its write batch on time still needs about 120 cycles to
turn the bus and fetch its next read, and at 0.2 read cells per cycle the
block has no slack for that. Reaching 10 needs more fetched reads per slice
than the 16 reorder slots and 2 gather slots hold, or a shorter refill of a
gather slot.

7 Models and Timing
===================

The pipeline model now takes an early batch switch as a free choice at any
cycle, which stands for the two new batch rules, and the three model runs
pass (read_order 3,485,248 states in 177 s, sched_pipe 209,251 in 10 s,
sched_refresh 2,080,955 in 107 s). The write avoidance only narrows the ACT
choice, which the model leaves free already. The slice's timing with these
changes is given by the layout runs (runs table, L07 on).

8 Delivery per Pseudo-Channel, Best Case (T12)
==============================================

Delivery in request order within each pseudo-channel, instead of one
order across the block, was proposed to remove the coupling of the slices
and the top's whole-cell gather slots. Before building it, its best case
was measured on a lone slice with the lone-slice bench
(``tb/slice/hbmc_slice_tput_tb.sv``, ``make throughput-slice``). The bench
acts as the top for one slice: the allocator's per-bank free lists and its
least-occupancy pick, the top's credits (queue depth 4, 16 write-buffer
slots, 32 read credits, a read queue of 4, a posted write winning the
request channel), and a gather that takes every beat and returns its slot
4 cycles after the cell's last beat, so that delivery waits for nothing
outside the slice. The workload is the top bench's for one pseudo-channel:
32 pointers per bank, writes leading reads by at most 64 cells (a quarter
of the top's 256), reads picked at random among cells written at least 64
cycles earlier, default registers and refresh on, a window of 30,000
cycles after 4,000 of warm-up. The bench checks the data of every read,
in-slice order and, through the DFI checker, the HBM3 rules.

The figures over seeds 1 to 6 are given in the following table, with the
top bench on the same design for comparison.

===============================  =======================================  =====
Run                              Seeds 1 to 6                             Mean
===============================  =======================================  =====
T12 lone slice, in-slice order   13.14 13.20 13.10 12.99 13.56 13.37      13.23
Top bench, same RTL, seed 1      12.42                                    --
===============================  =======================================  =====

.. code-block:: text

   FIGURE lone_slice_cycles_per_cell 13.14        (seed 1)
   reads outstanding 29.3 of 32 credits (mean of six seeds)
   seed 1: batch switches 304 (top, slice 0: 251), column bus busy 61% (65%)
   seed 1: cycles without a write-buffer credit 20,530 (top, slice 0: 3,652)

The lone slice is slower than a slice of the coupled top. With its reads
drained at once, the write batch's end rule (fewer than six activated reads
still to be sent) is met sooner, so batches are shorter and the bus turns
more often, and the write buffer stays full, so more reads meet their own
cell's write still in it (8.1 cycles per activated read, the largest wait
in the lone slice). The best case of the change is therefore not below
12.27, and the change is not built. The top keeps its whole-cell slots,
and the slice's own causes are attacked instead (section 9).

The bench departs from the top in ways that favour the lone slice: both
write ports and the read request port serve this slice alone, the gather
slot returns in its shortest time, and free-list heads refill 4 cycles
after a pop. Recycles of the other channels are stand-ins (one pick in four
is this channel's), so the free lists hold about 10 of 16 pointers a bank,
where the top's are mostly full, and the sharing of the write ports among
slices is not modelled, which is why the write buffer is full far more
often than in the top. These differences were not measured one by one.
The top bench figure here (12.42, seed 1) is the project's simulator's;
the 12.27 of T11 is Verilator's for the same design and seed, since the
two draw different traffic from one seed (section 9.1).

9 Attempts Inside the Slice (T13-T16)
=====================================

9.1 Baseline
------------

Read delivery by pseudo-channel was not built, because its best case on the
lone-slice bench was 13.23 cycles per cell. The causes inside the slice were
therefore measured again on the committed design (T13, commit 61e81a9). The
project's simulator and Verilator draw different random traffic from the
same seed, so each is compared only with itself. The seed 1 run of the
workload gave the following lines.

.. code-block:: text

   project's simulator  window 30000 cycles, cells per slice 2441 2464 2460 2415
                        FIGURE slice_cycles_per_cell 12.42
   Verilator            FIGURE slice_cycles_per_cell 12.27

Seed 6 of the workload fails in the project's simulator on the write
priority check of the testbench (a write ACT to bank 5 of slice 3 while the
write of 00615707, with a read of its cell behind it, waited). The 12 runs
of the design file pass in both simulators.

9.2 Measured Cause
------------------

The workload run was traced with hierarchical references in a copy of the
testbench. The oldest read not yet activated now waits mainly behind a write
batch (11.2 cycles per read activated), a cell open in its bank (5.0) and a
closing bank (2.8). A write to its own cell holds it for only 0.4 cycles,
and 4% of the reads ever wait on such a write. Read batches end with no read
left that may be activated in 95% of cases, with 0.7 reorder slots free on
average, and a slot is held 77 cycles from ACT to the first beat, 16 for the
beats and 208 more until the cell leaves, 60% of that while the slice's
oldest cell is complete and waits for its gather slot.

The column bus of each slice was busy 65% of the window. Its idle cycles are
given in the following table, as the mean of the four slices on seed 1.

===========================================  ===========  ===========
Column bus of a slice, cycles in 30,000      T13          T14
===========================================  ===========  ===========
Old direction still finishing after switch   5,038        3,866
  of which one cell left, at tCCD_L          2,885        1,950
tWTR after the last write                    2,781        2,914
tRTW after the last read                     515          548
tCCD_L, tRCD and the column window           1,672        1,695
Column bus busy                              65.2%        68.9%
===========================================  ===========  ===========

The largest class is the tail of a batch. At a switch five or six cells are
active most often, and with the columns taken oldest first the last bank
group left runs alone at tCCD_L (4 cycles). The cells active at the switches
held about 650 columns per window that no order could pair with another bank
group, while about 1,500 columns ran alone. A run with tCCD_L set to 2, in
simulation only, gave 11.21, 11.45 and 11.22 on seeds 1 to 3, which bounds
what any column order can gain.

9.3 Attempt 1, Batch Tail Order (T14, kept)
-------------------------------------------

After a switch, the cells of the old direction in the bank group with the
most beats left go ahead of older cells, so that the groups run out
together. The beat sums per bank group and the group choice are registered
in turn, and the column pick only reads a registered order, so its depth is
unchanged. It should gain the part of the tail that can be paired, up to
about 2,500 idle cycles per window. It removed about 1,200 (section 9.7).

The first version failed ``+test=stress +seed=12`` in Verilator:

.. code-block:: text

   ERROR 27282.612 ns (cycle 23200) slice pc1: 6 refresh steps owed at cycle 23200 (at most 4)

That part of the run sets TREFI to 48 and sends most cells to one bank
group. Two tails of about 100 cycles followed each other, and in the second
the write cell in the planner's bank went last. The committed design fails
the same check on other seeds (stress seeds 17, 20, 35 and 36 of 1 to 40 in
the project's simulator, and 5 and 22 in Verilator). The cell in the
planner's bank therefore goes first while a refresh step is owed. With both
orders, stress seeds 1 to 40 pass in both simulators, and workload seeds 1
to 20 pass in the project's simulator, seed 6 included.

Of the columns picked in the seed 1 workload run, 4,984 were moved ahead by
the tail order and 1,009 by the owed refresh. The ``refresh`` and ``stress``
runs exercise both orders (722 columns for a tail and 339 for a refresh in
the first, 735 and 301 in the second). The pipeline model takes either order
as a free choice of the first slot, and the three model runs pass
(read_order 3,485,248 states in 85 s, sched_pipe 228,515 in 10 s,
sched_refresh 2,090,334 in 120 s).

9.4 Attempt 2, ACT by Bank-Group Load (T15, dropped)
----------------------------------------------------

The tail that attempt 1 leaves comes from cells of one bank group at the
switch. ACT then preferred the bank groups with the fewest beats left in
their cells, instead of a group with no cell, to keep the groups even all
through the batch. The tail fell by about 7%, and the figure moved from
11.78 to 11.75, within noise, so the change was dropped.

9.5 Attempt 3, Read Batch Held for a Slot (T16, dropped)
--------------------------------------------------------

Read batches end on reorder slots, about ten cells each, and every pair of
batches costs about 60 cycles of turnaround and tail. A read batch was held
open while a read waited and a reorder cell with all its beats and its
gather credit was being sent, since its slot returns within eight cycles.
Read batches grew from 9.8 to 10.6 cells and switches fell by 7%, but the
bus idled while waiting, and the figure moved to 11.75, within noise. The
lone-slice figure rose to 12.28, so the change was dropped.

9.6 Not Attempted
-----------------

A read served from the write buffer removes a wait that is 0.4 cycles per
read at the top level and saves the DRAM read of 4% of the reads. That is at
most 0.2 cycles per cell, below the noise of one run, against a 256-bit path
from the write buffer on the west side to the reorder macros on the east
side and a second writer on the reorder macros. It was not built. Its cause
is large only on the lone-slice bench (7.4 cycles per read), whose read
requests come faster than in the top. The block's delivery waited on a read
not yet activated in 3.5% of the cycles, for all causes together, so the
bank waits of the oldest read (7.8 cycles per read) were not attacked.

9.7 Results
-----------

The workload figures for seeds 1 to 6 are given in the following table. All
figures are from the project's simulator, except the rows marked Verilator.
The lone-slice bench is run by ``make throughput-slice``.

==========================  ==============  ===================================  =====
Design                      Bench           Seeds 1 to 6                         Mean
==========================  ==============  ===================================  =====
T13 committed (61e81a9)     top             12.42 12.43 12.42 12.46 12.33 12.34  12.40
T13 committed (61e81a9)     top, Verilator  12.27 12.27 12.43 12.35 12.19 12.05  12.26
T13 committed (61e81a9)     lone slice      13.14 13.20 13.10 12.99 13.56 13.37  13.23
T14 tail, owed refresh      top             11.67 11.61 11.84 11.94 11.90 11.71  11.78
T14 tail, owed refresh      top, Verilator  11.91 12.01 11.98 11.76 11.58 11.73  11.83
T14 tail, owed refresh      lone slice      12.08 12.08 11.87 12.25 12.23 12.24  12.12
T15 T14, ACT by group load  top             11.64 11.75 11.77 11.72 11.87 11.73  11.75
T15 T14, ACT by group load  lone slice      12.06 12.35 12.08 12.08 12.21 12.16  12.16
T16 T14, read batch held    top             11.66 11.71 11.87 11.60 12.00 11.68  11.75
T16 T14, read batch held    lone slice      12.44 12.25 12.43 12.03 12.21 12.30  12.28
==========================  ==============  ===================================  =====

With T14 the 12 runs of the design file pass in both simulators, with the
HBM3 checker and the read latency assertion on. The seed 1 run gave the
following lines.

.. code-block:: text

   window 30000 cycles, cells per slice 2580 2570 2595 2602
   FIGURE slice_cycles_per_cell 11.67
   128 batch ends, 6024 read ACTs and 20 waiting writes judged

The synthesized slice grew as shown in the following table. Slack is the
synthesis estimate before repair, and placed slack is with placement
parasitics and ideal clocks at SS.

=========================  =========  =========
Item                       T13        T14
=========================  =========  =========
Cells                      22,680     23,317
Registers                  5,112      5,142
Area (um2)                 5,356      5,432
Synthesis worst slack      -50.1 ps   -141.8 ps
Placed worst slack         +55.0 ps   +80.4 ps
=========================  =========  =========

The worst synthesis path of T14 is in the write buffer's fill order, which
did not change, through an inverter that drives 11 loads before repair. The
worst path of the column pick (to a bank close timer) went from -42.9 ps to
-24.9 ps, and the new sums are not among the 20 worst paths.

9.8 Status
----------

The target is still missed. The best figure is 11.78 cycles per cell (T14,
mean of seeds 1 to 6), and three attempts have been made inside the slice.
The remaining cause is the cost of a pair of batches, about 60 cycles of
tWTR, tRTW and tail for about 20 cells, while the 16 reorder slots, held
about 290 cycles each, limit a read batch to about ten cells.

The slice was not taken past placement, so the 1,176 ps target after
routing, the sign-off run and the equivalence check of the new netlist are
still to be run. The lone-slice bench gives 12.12 with T14, still above
the top's 11.78, so delivery by pseudo-channel stays unbuilt.

10 Delivery per Pseudo-Channel on the Block (T17, T18)
======================================================

10.1 Change and Reasons
-----------------------

The sign-off report leaves the throughput goal (11.91 cycles per cell on
L16) and the top's size check (56,662 cells) open. Section 9.8 names the
limit that delivery in one order across the block sets: a reorder slot is
held about 290 cycles, 208 of them after its cell's last beat, and read
batches end on slots at about ten cells. The lone-slice measurement of
section 8 gave one slice both write ports and the read-request port, so its
write buffer had no credit in 20,530 of 30,000 cycles against 3,652 in the
block, and it was not the change's best case. The change was therefore
built and measured on the block's own bench (T17), as the specification
now gives it (section 3.2): cells of one pseudo-channel leave in request
order, slices 0 and 1 on ``tm_rd0_`` and slices 2 and 3 on ``tm_rd1_``, one
cell in progress per slice, a port reserved for the older cell once its
data is due, and seven landing entries per slice in place of the two
whole-cell slots.

The bench's workload, seeds and figure are unchanged. The TM agent, the
reference model and the scoreboard follow the new read contract, and their
changed checks are listed in section 10.5. All figures here are from
Verilator, the simulator of sign-off's bench, and the trace is made by
``make trace-workload`` (``tb/trace/hbmc_tb_traced.sv``), which runs the
bench with hierarchical probes of the slices and prints the means of the
four slices for seed 1.

10.2 Results
------------

The workload figures of seeds 1 to 6 are given in the following table. T14
is the released design. T17 is the change with the slice's scheduler
unchanged, T18 the change with the write batch's drain rule removed
(section 10.3), and the last row that rule removed from the released
design, as a control.

==================================  ===================================  =====
Design                              Seeds 1 to 6                         Mean
==================================  ===================================  =====
T14 released, one order             11.91 12.01 11.98 11.76 11.58 11.73  11.83
T17 per pseudo-channel              12.09 12.21 11.92 12.11 12.02 11.87  12.04
T18 T17, no write drain rule        11.33 11.46 11.42 11.27 11.28 11.50  11.38
T14, no write drain rule (control)  13.21 13.07 13.30 13.53 13.45 13.82  13.40
==================================  ===================================  =====

The trace of seed 1 is given in the following table, as the mean of the four
slices. Idle column cycles are classed when the next column comes: after
writes when it is a read, after reads when it is a write, the old direction
finishing when it continues the old direction after the batch has switched,
and inside a batch otherwise.

===========================================  ======  ======  ======  =======
Seed 1, mean of four slices                  T14     T17     T18     Control
===========================================  ======  ======  ======  =======
Reorder slot hold (cycles)                   298     242     219     320
  ACT to first beat                          74      72      70      75
  Beats                                      17      17      17      17
  After the last beat                        207     153     132     228
  of which as the slice's drain head         25      11      11      26
Read batches, mean cells                     9.49    8.55    13.08   8.87
Write batches, mean cells                    9.60    8.71    13.25   8.81
Batch switches                               265     292     202     261
Write batches ended by the drain rule        64      129     --      --
Write batches ended at ``BATCHWR``           25      14      65      26
Idle column cycles after writes              3,732   4,240   2,844   3,745
Idle column cycles after reads               675     730     511     764
Old direction finishing                      3,234   3,280   2,562   3,668
Idle inside a batch                          2,046   1,616   2,818   3,374
Column bus busy                              67.7%   67.1%   70.9%   61.5%
Read ports busy                              67.4%   66.7%   70.4%   61.9%
===========================================  ======  ======  ======  =======

10.3 Cause and the Drain Rule
-----------------------------

Delivery per pseudo-channel shortened the slot hold from 298 to 242 cycles,
and the wait as the slice's drain head from 25 to 11 cycles, but T17 was
slower than T14. Its write batches were shorter (8.7 cells against 9.6)
and it turned the bus 10% more often, because 129 of its 146 write batches
ended on the drain rule: a write batch ended when fewer than six activated
reads of the slice remained to be sent. That rule was made for one order
across the block, where a slice that ran out of them held back every
slice's delivery (section 9.2 and the specification's section 4.2 before
this change). Once each slice's reads drain at their own pace, the six
activated reads run out sooner and the rule ends nearly every write batch.

Without the rule, write batches end at ``BATCHWR`` or when no write is
left, batches grow to 13 cells, the switches fall from 292 to 202 and the
bus is busy 70.9% of the window, which gives 11.38 (T18). The control row
shows that the rule is needed under one order: without it the released
design falls to 13.40, with its slot hold rising to 320 cycles. The rule
serves only the order that the change removes, so it was removed with the
change, and the specification's section 4.2 says so.

10.4 Decision
-------------

The rule for keeping the change was a mean of 11.93 or less over the six
seeds, against T14's 11.83. T18 gives 11.38, 0.45 below T14, which is about
six times the standard error of a six-seed mean (the seeds' spread is 0.10
to 0.17). T17, the change with the scheduler untouched, gives 12.04, and is
recorded here because the decision took the drain rule's removal as part of
the change. The change is kept as T18, and with it the top loses its
whole-cell slots.

The goal of 10 is still missed. The remaining slot hold is mainly the wait
for older cells of the same slice (121 of the 132 cycles after the last
beat), which the order within a pseudo-channel keeps, and the idle column
cycles are led by the turnaround after writes. The lone-slice bench, brought
to the landing credits, gives 10.59 over seeds 1 to 6 with this RTL (10.37
to 10.79), against 12.12 for T14; it still gives one slice both write ports.

