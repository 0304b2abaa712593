.. ============================================================================
.. R02_throughput.rst
.. Slice throughput against the limit of 10 cycles per cell
.. ============================================================================

===================================
R02 Slice Throughput (T01-T12)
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
The top bench figure here (12.42, seed 1) is from the design as it stands;
the 12.27 of T11 was measured at an earlier commit.
