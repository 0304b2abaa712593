.. ============================================================================
.. R02_throughput.rst
.. Slice throughput against the limit of 10 cycles per cell
.. ============================================================================

===================================
R02 Slice Throughput (T01-T08)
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
