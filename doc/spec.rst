.. ============================================================================
.. spec.rst
.. Specification, floorplan and clocking of the controller
.. ============================================================================

==============================
RODEZ-HBMC Specification
==============================

1 Design
========

RODEZ-HBMC is a packet-buffer controller for four HBM3 pseudo-channels
(PC0 to PC3), built in ASAP7 for 850 MHz (1.176 ns) at the SS corner (0.63 V,
100 C). The traffic manager (TM) writes 256-byte cells into it and reads them
back in the order of its read requests. The switch ASIC carries 16 of these
blocks, which together cover the 64 pseudo-channels of two HBM3 stacks at
6.4 Gb/s.

The block ``hbmc_top`` contains shared top logic and four instances
``u_slice0`` to ``u_slice3`` of the hardened partition ``hbmc_slice``, one per
pseudo-channel. The top logic allocates a pointer to each written cell,
keeps the per-bank free lists and credits, sends cells to the slices and
gathers read data onto two read ports. Each slice buffers and schedules the
traffic of its pseudo-channel and drives its PHY port.

1.1 Cells and Pointers
----------------------

A cell is eight beats of 256 bits. One beat is one HBM3 column burst (BL8 on
32 DQ, 32 bytes), and a cell takes eight column commands to one bank. A 1 KB
row holds four cells. A cell is written or read with one ACT and eight
columns, the eighth with auto-precharge, and no row is left open between cells.

A pointer names one cell in the DRAM. Its fields are given in the following
table. Because the bank fields are the lowest bits, pointers handed back in
counting order are spread over all 64 free lists.

=========  ==========  ================================================
Bits       Field       Notes
=========  ==========  ================================================
[1:0]      PC          pseudo-channel, selects the slice
[3:2]      BG          bank group
[5:4]      bank        bank within the group
[20:6]     row         15 bits
[22:21]    cell        cell within the row
[31:23]    reserved    written as 0 by the block, ignored on input
=========  ==========  ================================================

The DRAM column of beat b of a cell is cell x 8 + b, five bits. The eight
columns of a cell are issued in beat order, 0 to 7.

1.2 Levels and Size
-------------------

The size lever is ``QUEUE_DEPTH``, the depth of each bank request queue
(planned 4, accepted 3 to 5). The sizes at ``QUEUE_DEPTH`` 4 are given in the
following table, as synthesized counts, buffers and ties aside, as the
sign-off size check counts them.

================  =========  ==============  ======  ============
Level             Instances  Cells           Macros  Cell ceiling
================  =========  ==============  ======  ============
``hbmc_slice``    4          23,730 each     8       50,000
``hbmc_top`` own  1          46,926          4       32,000
Whole block                  about 142,000   36
================  =========  ==============  ======  ============

The top's own logic is over the 16,000 cells of the first plan and over the
ceiling of 32,000 cells in its limits, which its size check applies at
48,000. Its planned size is therefore restated from the storage that it must
hold and from the count of each unit synthesized alone (``make top-units``),
which is given in the following table. The flat top is 366 cells smaller
than the sum of its units, because synthesis merges logic across their
boundaries.

=======================================  ======  ========  ========
Unit                                     Copies  Each      Cells
=======================================  ======  ========  ========
``hbmc_rd_gather``                       1       22,455    22,455
``hbmc_freelist``                        4       2,542     10,168
``hbmc_wr_xbar``                         1       4,817     4,817
``hbmc_credit``                          1       4,825     4,825
``hbmc_alloc``                           1       3,356     3,356
``hbmc_axi_regs``                        1       1,671     1,671
Sum of the units                                           47,292
``hbmc_top`` flat                                          46,926
=======================================  ======  ========  ========

The gather holds no whole-cell slot. The beats and entries that it must
hold are counted in the following table, and they are 12,000 of its
flip-flops. The rest of the gather is the read-port and landing selection,
about 4,500 cells, and the inverters that the kit's flip-flops need.

=====================================  =========================  ==========
Storage                                Count                      Flip-flops
=====================================  =========================  ==========
Landing entries                        4 slices x 7 beats x 256   7,168
Strip stages                           4 slices x 2 x 256         2,048
Port register and skid                 2 ports x 2 x 256          1,024
Port pointer, register and skid        2 ports x 2 x 23           92
Head status and pointer stages         4 slices x 2 x 24          192
Request ages                           4 slices x 36 x 9          1,296
=====================================  =========================  ==========

With the gather restated from this count, the top's planned size is the
46,308 cells of its units, which the synthesized count meets. The locked ceiling of
32,000 cells stays, and it is an open point (section 12).

Every macro is the kit's two-port ``fakeregfile_128x64`` (128 words of 64 bits,
one read and one write port, bit write mask, 8.36 x 33.6 um, pins on the left
edge on M4, typical Liberty only). It is used only through the wrapper
``hbmc_sram_128x64``. The wrapper clocks each port of the macro from ``clk``
through a clock gate of its own, enabled by that port's enable, because the
macro's Liberty charges 1.345 pJ for every edge at each clock pin whether
the port is enabled or not (4.6 mW a macro at 850 MHz with free clocks). A
read returns the old contents when the same word is written at the same
edge.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has two clocks, listed in the following table. ``aclk`` is divided
by two from the same source outside the block and has its rising edges
aligned with ``clk``, so the two are timed together with no exception.

========  ==================  ===================  =====================================
Clock     Period in ``func``  Period in ``shift``  Logic
========  ==================  ===================  =====================================
``clk``   1.176 ns            10 ns                everything except the AXI4-Lite slave
``aclk``  2.352 ns            10 ns                AXI4-Lite slave and staged registers
========  ==================  ===================  =====================================

The uncertainty is 35 ps for setup and 10 ps for hold in both modes, with 5%
OCV on cells and nets.

2.2 Resets
----------

Each clock has its own reset, ``rst_n`` for ``clk`` and ``aresetn`` for
``aclk``. Both are active low and asserted asynchronously. Each enters a
synchronizer ``hbmc_reset_sync`` of four flip-flops. The first two clear
asynchronously and release through the clock, and the last two are plain
flip-flops. Only the output of the fourth flip-flop is used as a reset, and
every other flip-flop of the block resets synchronously from it or not at
all, because ASAP7 scan flip-flops have no asynchronous reset. The two plain
stages align the assertion of the reset with the clock as well as its
release, so both edges are timed paths. The core reset is registered once
more next to each slice and again at the slice's ``rst_n`` port.

A reset pulse of any length that clears the first two flip-flops gives at
least two cycles of aligned reset. A transfer accepted after ``rst_n`` is
asserted but before the aligned reset reaches the logic is lost with the rest
of the traffic.

A core reset alone does the following:

- clears all traffic state, including the free lists, credits, queues,
  buffers and the read order, and loses all stored and in-flight cells
- holds ``ready`` low on every TM port while it is active and in the first
  cycle after it ends, and holds ``awready``, ``wready`` and ``arready`` low
  while it is active
- clears ``CTRL.enable`` and the status counters, and loads the timing
  shadow from the staged registers in each cycle of the reset
- makes each slice run the reset sequence of section 4.6 after it ends, and
  drop read data that arrives with no read outstanding.

An AXI reset alone returns the staged timing registers to their defaults and
clears the AXI4-Lite slave. It leaves the shadow, ``CTRL.enable``, the
counters and all traffic untouched, and a running scheduler is not
disturbed. Because reads of the timing registers return the shadow, the
values read back after an AXI reset are still those in force.

2.3 Modes
---------

The timing modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and both clock pins are driven at 100 MHz by the tester. Capture is not a
timed mode of this block. In ``func``, ``scan_en`` is 0, so no scan input
is selected and no scan output is sampled. The scan data ports are then
held only to an outside delay of 100 ps, at both levels, so that no path
from or to them is left unbounded.

3 Data Flow
===========

The top logic contains the units listed in the following table.

=====================  =====================================================
Unit                   Function
=====================  =====================================================
``hbmc_wr_xbar``       write holding buffers, cell routing to the slices
                       through two pipeline stages along the north strip
``hbmc_alloc``         cell striping allocator, recycle holding register
``hbmc_freelist`` (4)  per-bank free lists of one pseudo-channel in one macro
``hbmc_credit``        bank, write-buffer and read credits, per-slice read
                       queues and the request channel to each slice
``hbmc_rd_gather``     read-request holding register, order FIFO, gather
                       slots and the two read ports
``hbmc_axi_regs``      AXI4-Lite slave, staged registers, shadow, counters
=====================  =====================================================

3.1 Write
---------

Each write port ends in a two-entry holding buffer of one beat per entry. Its
``ready`` is a flip-flop output that depends only on state. A one-entry
buffer with a registered ``ready`` would pass one beat every other cycle, and
each port must carry 0.8 beats per cycle at the target rate.

When beat 0 of a cell reaches the head of a holding buffer, the allocator
picks the pseudo-channel, bank group and bank with the lowest queue occupancy
among the eligible banks. Each slice offers one candidate bank from a search
kept two cycles ahead. A slice allocated in either of the two previous cycles
is not offered, because its candidate was found before that allocation, and
the bank credit is checked again in the allocation cycle. A bank is eligible when it has a queue credit and a
free pointer, and its slice has a write-buffer credit and is not receiving
another cell. Within a packet the pseudo-channel rotates from cell to cell.
The rotation is a preference only, and when the next pseudo-channel has no
eligible bank the least-occupied eligible bank elsewhere is taken. When two
slices rank equally, the tie goes to each slice in turn, rotating every
cycle, because a fixed order would load the first slice most and the slowest
slice sets the throughput. Both write ports are allocated together in each
cycle, and the second port never takes the slice or bank of the first.

The read queue sees a returned bank credit two cycles before the allocator
can use it, so a read waiting on the same bank would take every credit. A
credit that returns while a write waits on its bank is therefore kept from
reads for three cycles, which is the time the allocator needs to take it. A
write waits on a bank that has a free pointer and no credit when the
recycle register waits on the bank's full list, or when a cell is at the
head of a write holding buffer and the slice has no eligible bank. Once a
write has taken a kept credit, no credit of that bank is kept again until a
read has been sent to it. While both wait, writes and reads take the bank's
returning credits in turn, and a waiting write gets the first or the second
of them. It can miss a kept credit only when no cell is at the head of a
write holding buffer in the allocation cycle, when the allocator places the
cell in another slice or in another bank of the slice that became eligible
in the same cycle, or when the slice is closed in that cycle (allocated in
either of the two previous cycles, receiving a cell, or with a full write
buffer).

The allocator pops the prefetched head pointer of the chosen bank, returns it
on ``tm_wrN_ptr``, and posts the write request to the slice on its in-order
request channel. A posted write always takes the channel ahead of the read
queue head of that slice. The request reaches the slice no later than the
cycle in which beat 0 does, and when both arrive in one cycle, beat 0 is
written into the write-buffer slot being given to the request. The beats
follow through the crossbar. Each free list keeps a prefetched head
pointer per bank in flip-flops, which keeps the distance to the free-list
macro off the allocation loop.

In the slice the request enters its bank queue with a write-buffer slot, and
the beats are written into that slot. A write cell becomes eligible for
scheduling only when all eight beats are in the write buffer.

3.2 Read
--------

A read request leaves its one-entry holding register for a per-slice read
queue in the top (four entries, ``READ_QUEUE``). It is numbered in the order
of acceptance, and that number is its age, which is pushed onto an age FIFO
of its slice (36 entries, ``READ_QUEUE`` + ``READ_CREDITS``). From the read queue the request goes to its slice when its
bank has a queue credit, the slice has a read credit and no write is posted
to that slice in the same cycle. Each slice has 32 read credits
(``READ_CREDITS``), one for each read that has been sent to it and not yet
fully sent back. A slice whose credits are all in use therefore never stops
requests for the others.

The slice numbers each read in its own read order and keeps the reads in a
ring of 64 entries in that order. A read takes one of the 16 reorder slots
only when its cell is activated, and the returning beats are written into
that slot. The slice sends one cell at a time, the oldest of its read order,
each beat as soon as it has arrived and the slice holds a landing credit,
and returns the read credit of each cell (``xb_rob_free``) when its last beat
is read from the reorder buffer.

The top holds seven landing entries for each slice (``LAND_DEPTH``), one per
landing credit, and no whole-cell slot. Read port 0 serves slices 0 and 1,
and read port 1 serves slices 2 and 3, so each port is a two-way merge above
its own two slices and no read data crosses the middle of the strip. A port
carries one cell at a time. When it is free it takes the older of its two
slices' next cells once that cell's beat 0 has landed. The younger cell may
go first only when all its beats have arrived in its slice and the older
cell's data is not yet due, that is, until ``DUE_LEAD`` (6) cycles before the
older cell's beat 0 reaches the PHY read-data port. The younger cell then
leaves the port before the older one's beat 0 can land, so the latency bound
of the oldest cell holds with no storage for a waiting cell. The slice
keeps the pointer of each activated read with its reorder slot and reports
its head cell's pointer in step with the beats, and the port sends it with
every beat of the cell on ``tm_rdN_ptr``.

A stalled read port stops only the slices behind it. Their landing entries
fill, their reorder slots stay taken, and their read credits run out, so
requests for them wait in their read queues. The other port goes on until a
request for a stalled slice reaches the holding register.

A write request travels on the same channel as reads, ahead of its data, and
a request never passes an older request of the other direction to the same
cell in its bank queue (section 4.2). A read accepted after its pointer was
returned on a write port therefore always gets that write's cell, and a write
never overwrites a cell before an earlier read of it has been issued.

3.3 Recycle
-----------

The free lists are empty after a core reset and are filled by the TM through
the recycle port, which ends in a one-entry holding register. A recycled
pointer goes to the list of its bank (pointer bits [5:0]). Each list holds up
to 16 pointers, two per macro word, written by half-word mask and stored as
the 17-bit pair of row and cell. A pointer that is recycled into the word
being read out in the same cycle is forwarded. While a recycle
waits because its list is full, the allocator prefers that bank, and a credit
that returns to it is kept for a write (section 3.1), also while reads of the
bank wait. The slice's other banks are then offered only while its write
buffer has two free slots, so that the slice's other cells cannot fill the
buffer while the bank's credits return. This keeps the recycle port from
waiting on a write that waits on the recycle port.

4 Slice
=======

The slice contains the units listed in the following table.

===================  =======================================================
Unit                 Function
===================  =======================================================
``hbmc_wbuf``        write buffer, four macros, 16 cells of 8 beats
``hbmc_bank_queue``  16 bank request queues of ``QUEUE_DEPTH`` entries
``hbmc_sched``       scheduler, six cell slots, one row and one column
                     command per cycle
``hbmc_refresh``     per-bank refresh planner
``hbmc_reorder``     reorder buffer, four macros, 16 cells, 64-entry read
                     order ring
``hbmc_dfi``         PHY port registers and the read-return FIFO
===================  =======================================================

Every slice port is registered inside the slice with no logic between the pin
and its flip-flop, and each top net into a slice is driven by a flip-flop.

4.1 Scheduler
-------------

Each cycle the scheduler issues at most one row command (ACT, REFpb, or PREA
after reset) and at most one column command (RD or WR, with auto-precharge on
the eighth). The pick across the 16 bank queues against bank-group,
turnaround and refresh state is a loop of one cycle. Per-bank eligibility is
computed a cycle ahead from the timers, and the loop applies only the effect
of the current issue: bank group, bus direction, activate window, tRRD and
tRREFD. It also masks the bank of the previous cycle's row command and counts
the current column in the column window.

An ACT places its cell in one of six cell slots, where it stays until its
eighth column. Each cycle the oldest slot, in order of activation, whose next
column is legal issues that column. A column is legal when tRCD has passed
since its ACT, its bank group differs from that of the previous column or
tCCD_L has passed, and tCCD_S, the column window and the turnaround allow it.
When the oldest cell waits for tCCD_L, a younger cell in another bank group
takes the cycle, so two cells in different groups alternate at tCCD_S. For
the same reason ACT prefers a bank in a bank group that holds no activated
cell. Among the eligible banks ACT goes round robin, starting after the last
bank activated. The next ACT or REFpb of a bank is timed from the actual
cycle of its eighth column, not from the ACT.

Two cases change the column order but never which columns are legal. After
a batch switch, the cells of the old direction in the bank group with the
most beats left go ahead of older cells, so that the groups run out together
and few columns of the batch's tail are left alone at tCCD_L. While a
refresh step is owed, the cell in the refresh planner's bank goes ahead
instead, because a tail in one bank group could otherwise hold that bank
until more steps are owed than allowed. The order is registered and lags the
columns by one or two cycles.

A read is activated only while at least two reorder slots are free, or one is
free and it is the oldest read of the slice not yet activated. Every older
read then holds a slot, and the in-order drain cannot wait for a read that
waits for a slot. A read 12 or more places (``READ_WINDOW``) behind the
oldest read not yet activated is not activated, which keeps young reads from
taking the slots while the oldest ones wait. When one of the two oldest reads
not yet activated is eligible, only those two are offered.

A bank whose queue has held requests for 48 cycles without being served is
served first, and so is a write that a read of the same cell waits for. The
bank-group preference and the round robin can otherwise pass over a bank for
a long time.

A write batch does not activate a bank whose queue holds one of the four
oldest reads not yet activated (``READ_NEAR``) while another bank with an
eligible write is free. A write cell keeps its bank for about 70 cycles from
ACT to the end of write recovery, and a read behind it would hold up delivery
for the whole block. Aged queues are exempt, so the age rule always leaves
the batch a bank to activate.

4.2 Bank Queues and Batching
----------------------------

Each bank queue keeps its entries in arrival order and offers the scheduler
its oldest read and its oldest write. A request never passes an older request
of the other direction to the same cell. The queue compares only the low four
row bits and the cell bits for this. A false match between two rows therefore
only keeps arrival order. Requests of one direction keep arrival order within
a bank.

The scheduler is always in a read batch or a write batch. Within a batch it
starts cells (ACT) only of its own direction. A write is eligible only when
all eight beats are in the write buffer. The batch switches when a request of
the other direction waits and either no request of its own direction is
eligible or waiting for a closing bank, or the batch has started ``BATCHWR``
(or ``BATCHRD``) cells. A bank in refresh does not hold a batch open, since it
can take tRFCpb. After a switch the columns of the new direction wait until
the cells of the old direction have finished, and the bus turns around once.
Ending a batch when its own requests run out keeps reads from waiting behind
a full write batch, which matters because one late read holds back delivery
for all slices.

A batch ends only once the cells of the previous batch have issued their
last column. While they finish, a batch can start more than ``BATCHWR`` (or
``BATCHRD``) cells.

A read batch also ends early while a write waits, when the oldest read not
yet activated waits on a write to its own cell, because only a write batch
can release it. A write batch has no such rule. Under delivery in one order
across the block a write batch ended when fewer than six activated reads of
the slice remained to be sent, since a slice that ran out of them held back
every slice's delivery. With delivery per pseudo-channel a slice holds back
only its own cells, and that rule only shortened the write batches (section
5.4).

4.3 Refresh
-----------

A refresh step falls due every ``TREFI`` cycles. Each bank is refreshed
once in each round of 16 steps. Within a round the planner takes the banks
left in this order of preference: idle with no request queued, no request
queued, idle, any. A due step may be postponed while its bank is busy. Once
four steps are owed, the owed bank has priority and no new ACT is issued to
another bank until it has been refreshed. While a step is owed, the columns
of a cell in the planner's bank go first (section 4.1). REFpb goes only to a
precharged bank.

The step timer runs from the end of the slice's reset, also while the enable
is 0. At most seven steps are kept owed, and a step that falls due with seven
owed is dropped. The least TREFI that refresh can meet is given with the
access rules of the registers (Ports and Registers, section 2).

4.4 Enable
----------

While the enable in force is 0, no ACT, column or REFpb is issued and requests
are kept. PREA after reset is still issued. Refresh stops with the enable, so
the enable is meant to be cleared only while the DRAM holds no cells that are
still needed, or for less than four refresh steps.

4.5 Timing Parameters
---------------------

The defaults are derived from the HBM3 figures of the document "HBM Memory
Controller Analysis: Bank, Row, Column, Address Mapping, Scheduling",
sections "DRAM command interface" and "Read-write turnaround". That document
heads its table with a 3.2 GHz clock, but its tCCD_S of two clocks equals one
BL8 burst at 6.4 Gb/s (1.25 ns) only for a clock of 1.6 GHz. The project
therefore reads its clock counts at tCK = 0.625 ns.

A row command leaves the PHY at the first tCK at or after its core edge, so a
spacing of k core cycles can reach the DRAM as short as
floor(k x 1.176 / 0.625) x 0.625 ns. Each default is the smallest k for which
that value still meets the figure. The defaults are shown in the following
table. The worst case at the DRAM is the rounded value, except for tCCD_L and
the two turnarounds, which include the lag of the PHY's queue (see below).

=========  =======  =========  ===============  ===========  ==================
Parameter  Default  Core (ns)  At DRAM (ns)     Figure (ns)  Basis
=========  =======  =========  ===============  ===========  ==================
tRCD       13       15.288     15.000           15           reference
tRP        13       15.288     15.000           15           reference
tRAS       28       32.928     32.500           32           reference
tRC        41       48.216     48.125           47           reference
tWR        16       18.816     18.750           18           reference
tFAW       26       30.576     30.000           30           reference
tCCD_S     1        1.176      1.250 (PHY)      1.25         reference, PHY
tCCD_L     4        4.704      3.125            2.5          reference, +1
tRTW       6        7.056      5.625            5.0          reference, +1
tWTR       29       34.104     32.500           32           reference, +1
tRRD       2        2.352      1.875            1.875        assumption
tRREFD     7        8.232      8.125            8.125        assumption
tRTP       5        5.880      5.625            5.625        assumption
tRFCpb     137      161.112    160.625          160          assumption
TREFI      207      243.432    243.432          243.75 max   reference
=========  =======  =========  ===============  ===========  ==================

The notes on the table are as follows.

- tRC is 41 because 40 cycles (47.04 ns) can reach the DRAM as 46.875 ns.
- tCCD_S needs no spacing of its own because the PHY keeps any two columns at
  least one burst apart. For the same reason two columns to one bank group
  with a column to another group between them are 2.5 ns apart, and that
  spacing is 2 cycles.
- tRTW is the reference's 8 clocks (5 ns) and tWTR its write-to-read figure of
  32 ns. Both carry one added cycle. After a stream of 15 columns in 16
  cycles the PHY's queue lags the core by up to 1.66 ns (2.66 tCK), so the
  last column of a batch can leave later than its core edge suggests. With 28
  and 5 cycles the first column of the other direction can follow it by
  31.875 ns and 4.375 ns. With 29 and 6 cycles the worst spacings are 32.5 ns
  and 5.625 ns.
- tCCD_L carries one added cycle for the same lag. A lone column that
  follows the last column of a full-rate stream in its own bank group, with
  no column between, can reach the DRAM 1.875 ns after it with 3 cycles and
  3.125 ns after it with 4 cycles, against 2.5 ns.
- tRFCpb is 137 because 136 cycles (159.936 ns) can reach the DRAM as
  159.375 ns, under 160 ns.
- The reference gives no tRRD, tRREFD, tRTP or tRFCpb. These defaults are
  the project's assumptions, and each covers any DRAM figure up to the value
  in the figure column. A stack with a larger figure needs a larger register
  value.
- TREFI is one step of a round of 16 per-bank refreshes in the reference's
  refresh interval of 3.9 us (section "Per-bank refresh"), so 3.9 us / 16 =
  243.75 ns, and 207 is the largest value that does not exceed it.
- tRAS is met through the auto-precharge, which the DRAM starts no earlier
  than tRAS after the ACT, and through tRC, which covers tRAS + tRP.
- WL is 5 cycles and RL 24 cycles. WL sets the write-recovery timer only. RL
  sets the hold-off after reset and the time at which a read cell's data
  falls due (section 3.2), so it must equal the PHY's read latency. The
  bench's PHY model returns data RL cycles after the RD.
- The column window allows 15 columns in any 16 cycles, because the bus
  carries one burst every 1.25 ns.

All timing parameters, the column window and the batch limits are registers
(Ports and Registers, section 2).

4.6 Command Rules
-----------------

The slice keeps the rules in the following table, counted in core cycles.
RDA and WRA name the eighth column of a cell.

=============================================  ================================
Between                                        Minimum
=============================================  ================================
ACT and first column, same bank                tRCD
ACT and ACT, same bank                         tRC
RDA and ACT or REFpb, same bank                tRTP + tRP + 1
WRA and ACT or REFpb, same bank                WL + 4 + tWR + tRP + 1
REFpb and any command, same bank               tRFCpb
ACT or REFpb and ACT or REFpb, other bank      tRRD
REFpb and ACT, other bank, either order        tRREFD
ACT and REFpb in any tFAW window               at most 4
Row commands                                   none in the cycle after a row
                                               command, whatever TRRD holds
Columns                                        one per cycle, tCCD_S apart
Columns, same bank group                       tCCD_L, or 2 with a column to
                                               another group between
Columns in any 16 consecutive cycles           at most ``COLWIN``
Last WR and first RD                           tWTR
Last RD and first WR                           tRTW
=============================================  ================================

The added cycle in the rules after RDA and WRA covers the PHY's rate change.
REFpb goes only to a bank with no open row whose precharge time has been met.
A row command in the cycle after another would be checked against
eligibility registers that have not yet seen the first one. In the pipeline
model this let a REFpb and an ACT to another bank issue one cycle apart with
TRRD at 1 (Protocol Models, section 5, case S-1). The rule also covers the
previous command's bank and the activate window.

After a core reset ends, each slice issues one PREA before any other
command, and no ACT or REFpb for tRP cycles after it. The PREA reaches every
``dfiN_`` port max(tRFCpb, RL) + 6 cycles after the first cycle that follows
the core reset (143 cycles at the defaults, 53 with a TRFCPB of 47). The six
cycles are the two registers of the slice's reset and the four registers of
the row command path. Every command issued before the reset has then
finished at the DRAM, including its tRAS, tRTP, write recovery and tRFCpb.

4.7 PHY Contract
----------------

The PHY port is DFI-style and runs on ``clk``. The PHY owns the rate change
and keeps the following contract with the slice.

- It takes commands on the core clock and moves each to the 1.6 GHz command
  clock (tCK 0.625 ns) in order.
- A row command leaves at the first tCK at or after its core edge.
- Column commands leave in order and at least one burst (2 tCK) apart. A
  column command can be delayed by this queue.
- Write data is sent WL tCK after its WR at the DRAM. The slice presents it
  with the WR command, in the same cycle.
- Read data returns one beat per RD, in RD order, exactly RL core cycles
  after the RD left the slice's port, where RL is the register of that name
  (8 to 40). The top reserves its read ports by this latency (section 3.2).
- The PHY initializes and trains the stack. The block issues no mode-register,
  calibration or all-bank refresh commands.

5 Performance
=============

The requirement is one cell per ten cycles per slice with random addresses
and an even read and write mix, which is 0.05 write cells and 0.05 read cells
per slice per cycle. The bench measures it as ``FIGURE slice_cycles_per_cell``
(section 10.1). The figures in sections 5.1 to 5.3 are planned values derived
from the parameters above, and section 5.4 gives what has been measured. The
target is not yet met.

5.1 Column Rate and Batch Size
------------------------------

The bus carries one burst every 1.25 ns, which is longer than the 1.176 ns
core cycle. The column window of 15 in 16 cycles therefore sets the column
rate, and a cell takes at least 8 x 16 / 15 = 8.53 cycles on the bus. A round
of N write cells and N read cells, with one turnaround each way, then takes

   17.07 N + tWTR + tRTW = 17.07 N + 35 cycles

for 2N cells. The round meets 10 cycles per cell when 17.07 N + 35 <= 20 N,
which is N >= 12 (9.99 cycles per cell). With N = 11 it gives 10.12. The
write buffer holds 16 cells, and a write batch can reach 16, which gives 9.63
cycles per cell for one slice alone. ``BATCHWR`` must therefore stay at 12 or
more, and it defaults to 16. A read batch is not
bounded by the reorder buffer, because a read takes its reorder slot only at
activation and cells drain while the batch runs. ``BATCHRD`` defaults to 32,
the value of the last slice bench run (section 5.4).

With a tRC of 41 cycles against 8.53 cycles per cell, about five of the 16
banks are busy at a time, and four ACTs take 34 cycles against a tFAW of 26,
so neither limit adds to the column-rate bound. Refresh takes each bank for
tRFCpb in each period of 16 x TREFI cycles, which is 4.1% of its time. It costs no
column slots while the planner finds idle banks, and its cost to reads is
covered in section 5.2.

5.2 Read Delivery
-----------------

Each slice must complete 0.05 reads per cycle with 16 reorder slots, so a
slot may be held for 320 cycles on average, from the ACT of its cell until the
cell has been sent. A slot is held until all earlier cells of its own slice
have been sent. A read that waits behind a write batch or a refreshing bank
holds back the later cells of its slice, but no other slice. This is why a
read batch ends when its own requests run out, refresh prefers banks with no
queued request, and reads are activated in a window of 12 behind the oldest
read not yet activated.

The four slices together need 0.2 read cells per cycle. Each read port serves
two slices, so it must carry 0.1 cells or 0.8 beats per cycle, and it is 80%
busy at the target. A port moves from one cell to the next with no idle cycle
when the next cell's beat 0 has landed, which the landing entries allow
while the port sends the cell ahead. The landing credit's round trip is six
cycles: the top's credit register, the slice's input register, the reorder
macro read, the slice's output register and the two strip stages. Seven
entries therefore keep a slice's stream at one beat per cycle with one entry
in hand.

A port waits with an idle cycle only when the older of its two next cells is
due and has not landed, or when the younger one is not complete. At most
``DUE_LEAD`` + 7 cycles pass between the older cell falling due and its beat
0 leaving the port.

5.3 Read Latency
----------------

The read path from the PHY read-data port to the TM read port takes at most 8
cycles for the block's oldest undelivered cell, from any slice. The exact rule and its
conditions are part of the read-port definition in the Ports and Registers
document (section 1.4). The stages are listed in the following table, for a
beat at the PHY port in cycle a.

=====  ==========================================  ======
Cycle  Stage                                       Level
=====  ==========================================  ======
a+1    PHY read-data input register                slice
a+2    reorder macro write                         slice
a+3    reorder macro read                          slice
a+4    slice read output register (``xb_rd_``)     slice
a+5    strip stage 1                               top
a+6    strip stage 2                               top
a+7    landing entry                               top
a+8    TM read port register                       top
=====  ==========================================  ======

The two strip stages carry the distance from the slices to the landing
entries and read ports above them.

The oldest cell's port is kept free by the due time of section 3.2. For a
beat 0 at the PHY port in cycle a, the slice sees the cell due in cycle
a - 5 (RL + 1 - ``DUE_LEAD`` cycles after its RD is on ``dfi_col_``), and the
status reaches the port choice in cycle a - 1 through four registers. The
first two are the slice's status registers, the second of which drives
``xb_rd_due``, and the other two are the top's strip stages. A younger cell
can therefore start no later than cycle a - 2. It is complete in its slice, and
the credit loop of six cycles is shorter than its seven landing entries, so
its eight beats leave the landing entries in cycles a - 2 to a + 5 and the
port register by a + 6, while ``ready`` is high. Beat 0 of the oldest cell
takes its landing entry in cycle a + 7 and leaves in cycle a + 8. The margin
is one cycle, which the bound's condition on ``ready`` from a - 8 covers.

5.4 Measured Throughput
-----------------------

The slice bench measures a single slice with an even mix and the HBM3, data
and order checks on. Its results for the three designs of the slice are given
in the following table, against a limit of 10 cycles per cell.

=================================================  ============  ==================
Design                                             Read credit   Cycles per cell
=================================================  ============  ==================
In-order bank queues, slot taken at arrival,       16            12.2 to 12.7
two column engines
Slot taken at activation                           16 to 24      12.1 to 12.4
Bank-queue bypass and six cell slots,              64            10.97 (4 seeds)
``BATCHRD`` 32
=================================================  ============  ==================

Taking the slots at activation did not help, because the slots were not the
limit. In the first design a bank whose head was of the other direction was
hidden from the batch, and the two fixed column engines did not use a second
bank group whenever one was activated. The bank-queue bypass and the cell
slots remove both, and they brought the slice to 10.97 cycles per cell, which
is still above the limit.

The top-level ``workload`` run gives the project's figure. Its results for
six designs are given in the following table, for seeds 1 to 6 of the
testbench in Verilator.

=============================================  =====================================  =======
Design                                         Seeds 1 to 6                           Mean
=============================================  =====================================  =======
``BATCHWR`` 8, fixed tie order                 13.72 14.06 13.37 13.79 13.99 13.82    13.79
``BATCHWR`` 16, drain rules                    13.26 12.76 12.37 13.24 12.71 12.95    12.88
``BATCHWR`` 16, drain rules, rotating ties     12.27 12.27 12.43 12.35 12.19 12.05    12.26
Batch tail order, owed refresh first           11.91 12.01 11.98 11.76 11.58 11.73    11.83
Delivery per pseudo-channel, no write drain    11.33 11.46 11.42 11.27 11.28 11.50    11.38
Kept credits and write-buffer slot             11.39 11.47 11.44 11.52 11.28 11.47    11.43
=============================================  =====================================  =======

The project's simulator draws other random traffic from the same seeds. It
gives a mean of 12.40 for the third design and 11.78 for the fourth.

The figure is set by the slice that completes the fewest cells. With a fixed
tie order in the allocator, slice 3 completed about 8% fewer cells than
slice 0 (seed 1: 2,262 against 2,512), and with rotating ties the four
slices are within 2% of each other.

In the first four designs the read ports delivered cells in one order
across the block, and a cell whose data was late held back every slice's
finished reads. A reorder slot was then held about 300 cycles, 207 of them
after its cell's last beat.

Delivery in order within each pseudo-channel (section 3.2) removes that
coupling. Built as the first four designs' scheduler stood, it gave 12.04,
because the write batch's drain rule, made for one order, ended 129 of 146
write batches once the slice's own reads had drained. Without that rule
batches grow from 9.6 to 13 cells, the bus turns 30% less often, and the
figure is 11.38. The same rule removed from the design with one order gives
13.40, so the rule served only that order. The measurement and its trace are
recorded in run record R02, section 10. The kept credits and the kept
write-buffer slot of section 3.1 and 3.3 move the figure within the spread
of the seeds (run record R12).

The target is still open (section 12). A reorder slot is now held about 220
cycles, and 120 of them are spent waiting for older cells of the same slice,
which the order within a pseudo-channel keeps. The largest class of idle
column cycles is the turnaround after a write batch.

6 Floorplan
===========

The figures in this section are first estimates. They are replaced by the
synthesized sizes, and the outline is then fixed at RTL freeze.

6.1 Outline
-----------

The die is a 3:1 rectangle with its long edge along the PHY. The four slices
stand side by side along the south edge, PC0 at the west, all placed R0 from
one abstract, so that each slice's ``dfi_`` pins sit directly over the top's
``dfiN_`` pins. The top logic lies in a strip along the north edge and in a
band along the south edge. The fixed heights and widths are given in the
following table.

==============  ========  ====================================================
Item            Size      Reason
==============  ========  ====================================================
North strip     45 um     at least, routing at the middle cut (section 6.3)
South band      4.32 um   one buffer per ``dfiN_`` port (section 6.3)
Channels        6.48 um   wires and grid only, within the 12 um limit
Core margin     0.54 um   two rows, at both levels
Edge margin     0.864 um  west and east die edges
==============  ========  ====================================================

Utilization is the area of cells and macros over the core area. A slice of
25,000 cells at an average of 0.17 um^2 (4,285 um^2) with its 8 macros
(2,247 um^2) needs 12,096 um^2 of core at 54%. Because the die is three times
as wide as it is high, and its height is the slice height plus the strip, the
band and the margins, the slice shape follows from that area. Four slice
widths w, three channels and the margins make the die width, which is three
times the die height, and the core area fixes the product of width and height.
This gives a quadratic in w with the result shown in the following table.

==================  ================  ========================================
Item                Size              Derivation
==================  ================  ========================================
Slice core          112.8 x 108.0 um  12,096 um^2 and the 3:1 die, on the
                                      0.432 um and 2.16 um grids
Slice die           113.8 x 109.1 um  core plus 0.54 um each side
Die                 477.4 x 159.8 um  4 slices, 3 channels and the edge
                                      margins, height a third of the width
North strip         45.9 um           what the die height leaves above the
                                      slices and the band
==================  ================  ========================================

The average of 0.17 um^2 per placed cell is an assumption (a scan flip-flop
is 0.36 um^2, a NAND2 0.06 um^2). The flow sizes the slice from its
synthesized area by the same rule. The first placement of the slice held
25,246 cells at a utilization of 55.7%.

6.2 Slice
---------

Each slice has two macro lanes. The write-buffer macros form a lane on the
west side and the reorder macros a lane on the east side. Each lane is two
columns of two macros, because four stacked macros (134.4 um) would not fit
the slice height. A lane is 23.74 um wide (two 8.36 um columns and a 7.02 um
gap) and 69.12 um high (two 33.6 um macros with 1.08 um between them, on the
2.16 um grid). The pins face the logic that uses them, and the west lane is
mirrored for that. The macros block M1 to M4, and the outer column reaches
the logic on M5 and M6 through the gap and over the inner column. The
scheduler and bank queues lie between the lanes, about 67 um wide.

The macro straps leave few M5 tracks over a macro, so the vertical wires of
the outer column must run in the gap. The rows are cut across the whole gap,
and the core beyond both ends of each outer column is a soft placement
blockage, so that no cell draws these wires over the column's end. With a
4.32 um gap, or with cells above the outer columns, global routing
overflowed by 1 to 9 tracks beside the lanes. With a 6.48 um gap the inner
west column's pins fell where detailed routing left M5 end-of-line faults,
and 7.02 um routes clean.

A slice has 712 ``xb_`` signal pins on its north edge and 548 ``dfi_`` pins on
its south edge, both on M5, plus clock, reset and scan. The north pins run
from the write data at the west, over the write-buffer lane, to the read data
at the east, over the reorder lane. Its supply pins are on M6.

6.3 Top Strip and South Band
----------------------------

The north strip holds the TM port logic, the allocator, credits, crossbar
stages, gather and AXI4-Lite slave. Each crossbar and gather stage lies over
the slice that it feeds. Each read port serves only the two slices below it,
so its pins, landing entries and port registers stand over them and no read
data crosses the middle of the strip, which leaves the write crossbar as the
main traffic across it. East-west traffic uses M2, M4 and M6, which give
64.2 tracks per um (pitches 36, 48 and 64 nm), or about 2,890 tracks across
45 um. A free-list macro in the middle would leave 11.4 um of the strip,
about 730 tracks, for the crossing signals. The four free-list macros
therefore stand at the strip's two ends, over the outer halves of slices 0
and 3. The strip was planned for 30,000 cells of 0.17 um^2 and its four
macros, about 29% utilized. The synthesized top of section 1.2 fills 35.9%
of the strip and band at the floorplan (9,703 um^2 of cells, run L17),
against 47.7% with the whole-cell slots (L16).

The lowest 10.8 um of the strip (40 rows) carry the configuration bus and
the crossbar's port data along the slices' pins, where all their sinks
are, and leave no track to spare. A repair buffer there that joins two
long east-west wires would hold such a trunk in those rows. Such buffers
are therefore moved 16.2 um (60 rows) up after the repairs of placement
and global route, which took the overflow after repair from 24 to 13
tracks (run L16).

The south band lies under the slices and reaches the strip only over them
on M7, so it is blocked for the first placement and then holds only the port
buffers of the south edge. The band holds one buffer per ``dfiN_`` port in
bump order, because
sign-off needs a buffer on each switching port and only a buffer may stand
between a port and its register. A slice has 548 such ports over about
113 um. At 0.38 um per ``BUFx4_ASAP7_75t_R`` one row would need 207 um, so the
band needs at least two rows. At 4.32 um it has 16 rows, which leaves room
for the placer.

6.4 Layers
----------

The routing layers are assigned as shown in the following table.

=========  ===========  ====================================================
Level      Layers       Use
=========  ===========  ====================================================
Slice      M1 to M6     signals, supply pins on M6
Top        M1 to M7     signals, M7 crossing the slices north to south
Top grid   M8, M9       power grid, down to the slices' M6 supply pins
=========  ===========  ====================================================

6.5 Port Budgets
----------------

The top port budgets are input and output delays counted from the mean clock
arrival at the block's registers, and they are listed by edge in the
Integration Notes (section 6). After 35 ps of setup uncertainty they leave 501
ps inside the block for the cell ports, 611 ps for the read-request and
recycle ports, 721 ps for the PHY ports and 1,137 ps of the ``aclk`` period
for AXI4-Lite.

Every input goes to a flip-flop, through a holding register or a register
enable with at most a few gates, and each output comes from a flip-flop.

The slice has one set of port budgets, valid in all four placements, for
setup and hold at both corners. Each budget is the top's side of a slice
pin, counted from the mean clock arrival at that slice's registers: for an
input its arrival at the pin, and for an output the output delay that the
top's path from the pin to its capture amounts to. The budgets are measured
on the routed top with its four slices flat and extracted, at SS and FF
(``make own-budget-derivation``). A ``-max`` budget is the worst figure of
the four slices and both corners plus 30 ps, rounded up to 10 ps, and a
``-min`` budget the lowest figure less 30 ps, rounded down. The margin
covers the movement of the top side between two layouts of the same
floorplan, which reached 50 ps on single groups. The current set is the
worst of two tops of this RTL and floorplan: L18a, over the previous slice
with the previous clock ECO, and L18. On L18 alone the input group of slice
0 had moved 38 ps from L18a, past the set derived on L18a. The set is given
in the following table.

=====================  ==========  ==============  ==========  ==============  ==================
Slice ports            Setup       Worst, L18a     Hold        Worst, L18a     Left in the slice
                       (``-max``)  and L18         (``-min``)  and L18         after 35 ps
=====================  ==========  ==============  ==========  ==============  ==================
``xb_*`` inputs        690 ps      618.3, 655.9    -30 ps      1.6, 10.0       451 ps
``xb_*`` outputs       780 ps      741.6, 713.3    -50 ps      -11.5, -19.7    361 ps
``dfi_*`` inputs       550 ps      492.6, 510.6    -60 ps      -22.5, -14.6    591 ps
``dfi_*`` outputs      660 ps      628.8, 503.6    -20 ps      16.1, 16.3      481 ps
=====================  ==========  ==============  ==========  ==============  ==================

Every slice port meets a flip-flop right inside, through at most a buffer,
which takes about 150 ps at the slow corner with the flop's setup or
clock-to-output, so each group keeps at least 180 ps of margin in the
slice, less the 35 ps by which the slice's port registers are clocked late
(section 7.1). The scan data ports carry only a bound of 100 ps in ``func``,
since they carry nothing there (section 2.3).

The worst path of each group at SS on L18a splits as shown in the
following table, in ps. Launch is the launching clock's late arrival less the slice mean,
band is the south band's port buffer, repeaters are the buffers and
inverters of the top's wire and repair, and other is the capture
register's setup and what the parts leave.

=====================================  =====  ======  =====  ===  ====  =========  =====  ====  =====
Pin (slice)                            Total  Launch  Clk-Q  PHY  Band  Repeaters  Logic  Wire  Other
=====================================  =====  ======  =====  ===  ====  =========  =====  ====  =====
``xb_req_row[14]`` (0)                 618.3  17.6    108.4  0    0     472.8      0      17.5  2.1
``xb_bank_free_id[2]`` (3)             741.6  0       0      0    0     342.2      341.4  11.9  46.2
``dfi_rddata[140]`` (2)                492.6  33.4    0      420  37.6  0          0      1.6   0
``dfi_col_addr[4]`` (0)                628.8  0       0      420  29.5  146.4      0      17.6  15.3
=====================================  =====  ======  =====  ===  ====  =========  =====  ====  =====

The ``xb_`` figures are set by distance along the strip. The request
channel, the credit unit and the allocator send a slice's requests and take
back its credits over up to 400 um, and the wire is a chain of repeaters;
the returning credit bits then pass several gates before their register.
The ``dfi_`` outputs carry the PHY's 420 ps, the band buffer and the
buffers that the top's repair adds once the slices' ``dfi_`` registers are
clocked late. The budgets are derived again whenever the top's clock tree,
floorplan or repair changes.

7 Clock Tree
============

``clk`` enters on the west edge. A top trunk drives one clock pin at the north
edge of each slice and the top's own clusters. The targets are given in the
following table, at every corner unless stated.

====================================  ==========================================
Target                                Value
====================================  ==========================================
Insertion, pin to every flip-flop     590 ps or less
and macro clock pin
Skew                                  100 ps or less
Port registers, both levels           565 ps to 590 ps at the slow corner
Port registers, both levels           within 25 ps of their mean
Budget                                300 ps top trunk, 250 ps in a slice,
                                      40 ps margin
====================================  ==========================================

The neighbouring blocks' port flip-flops sit at 590 ps on the same chip tree.
A port register of this block that is much earlier would launch data that
reaches a neighbour's flip-flop before that flip-flop's clock edge has passed,
which fails hold. The lower bound of 565 ps keeps each port register within
25 ps of the neighbours' port flip-flops, which a clock-to-output delay and
the wire between the blocks cover. Macro clock pins are balanced with the
flip-flops of the same tree. ``aclk`` drives only the AXI4-Lite logic and is
balanced to the same window as ``clk``.

7.1 Port Registers
------------------

The port registers of both levels are the latest sinks by construction.
Each level first builds a balanced tree and then moves its port registers
onto clock branches of their own, one buffer deeper than the rest, sized so
that their mean arrival lies a fixed offset after the mean of the other
sinks. A port register is a register that a path from a functional port
reaches first, or that drives a functional output last. Clock, reset and
scan ports are left out, and the registers are found from the timing graph
at each run. A clock gate whose sinks are mostly port registers takes the
branch at its own clock pin, so that its enable is timed with them. In the
flat design the slice's ``xb_`` registers are internal, and only its
``dfi_`` registers are port registers of the block.

The ECO, the views and the flat checks read one extraction, made from the
routed DEF with the kit's rules. The layout tool's own extraction is not
used for any figure, because it reads about half of the slice's clock wire
load and places the top's port registers 13 ps later, so an ECO aimed on
one and checked on the other missed the cap on a trial layout (617 ps).

The derived figures at SS are given in the following table.

==========================================  ================================
Figure                                      Value
==========================================  ================================
Slice port registers after the slice's      35 ps, at about 183 ps after its
other sinks                                 clock pin
Slice ``dfi_`` registers, flat              11 ps earlier than the slice's
                                            report, which times its pin with
                                            the SDC's driver
Top port registers after its other sinks    25 ps
Mean of all port registers                  575 ps, 2.5 ps below the middle
                                            of the window, since later
                                            changes only add delay
Trunk to each slice clock pin               575 - 168 = 407 ps
Latest sink allowed                         590 ps
Earliest sink allowed                       490 ps (skew limit)
==========================================  ================================

The slice tree stays inside its 250 ps, and the trunk takes about 407 ps
against the planned 300 ps, because the root is padded to the window.

7.2 ECO Steps
-------------

The placement estimate of the top's tree reads 50 ps to 100 ps less than
the routed tree, and the error differs by about 25 ps from branch to
branch. The clock stage therefore aims the port registers at 470 ps, and
the ECO sets them on the extracted routed design. It delays each slice
clock pin until the slice's ``dfi_`` registers meet the mean of the top's
own, pads each root to the target, then routes and extracts its edits and
repairs setup and hold on that extraction with a hold margin of 12 ps.

The ECO times its new nets on placement estimates and every other net on
the extraction, so its estimates have read the port registers from 3 ps
earlier to 13 ps later than the extraction, by clock and layout. It
therefore pads each root only to 15 ps below the target on those
estimates, routes and extracts its edits, and measures the port registers
flat, with both levels' netlists and extractions, as the flat clock check
finds them, by group: the top's own and each slice's. Each slice clock pin
whose ``dfi_`` registers lie below the mean of the top's own is delayed by
that distance, where one delay cell brings it nearer and the band of all
port registers comes out narrower with that slice's group moved by the
cell's delay, since one cell moves a slice by about 15 ps. The edits are
then routed, extracted and measured again. Each root is then padded by the
distance of its band's centre below the window's centre (577.5 ps), but
never so far that its latest register passes 588 ps. One root buffer moves
the band by about 15 ps, so a root with less room than that is not padded,
and the band then stays below the window's floor. The edits are routed,
extracted and measured once more. The top's leaf nets of port
registers are not levelled, since delay cells set on estimates landed 10
to 14 ps late on the extraction and set the band's top.

The band of all port registers is that of the widest group (the top's own,
about 11 ps, or a slice's, 10 ps) plus the distance between the groups'
means. On L18a the slices' means lay 0.8 to 11.4 ps below the top's after
the first padding, and slice 2 took one delay cell (16 ps on the
extraction). The band was then 551.8 to 571.2 ps, and 567.9 to 587.3 ps
after the second padding, inside the window of 25 ps.

Each delay cell of the clock stages is taken only if the clock pins that it
drives stay within the level's slew bound. The limit is 60 ps at the typical
corner, and slews at the slow corner are about 1.54 times the typical ones,
so the top's ECO holds its delay cells to 80 ps at the slow corner (52 ps
typical). Without the bound a BUFx2 cell drove 24 port registers at 73 ps.

8 Power
=======

The static IR drop limit is 3% per rail, shared between the levels because
their drops add. The split is shown in the following table for the slow
corner's 0.63 V.

=======  =====  =======
Level    Share  Drop
=======  =====  =======
Top      2.5%   15.8 mV
Slice    0.5%   3.2 mV
Total    3.0%   18.9 mV
=======  =====  =======

Sign-off adds 1.5 mW to each macro's Liberty power, as the requirements
assume, which is 54 mW for the 36 macros. The standard-cell power and the
macros' Liberty power come from the activity of the workload run, so the
macros' clock gates count.

Each slice carries its own grid on M1 to M6. Rails on M1 and M2 are joined
by M5 straps 5.4 um apart to M6 straps 5.4 um apart, which are the slice's
supply pins. Over each macro, M5 straps 1.08 um apart (0.312 um wide) take
the macro's M4 rails up to the M6 straps. The M4 plates of their vias are
0.072 um tall, because a plate over the whole 0.096 um rail would be four
least widths tall, which the M4 width rules bar. The top reaches the slices' M6
pins from M7 straps 5.4 um apart. A mesh of M8 and M9 straps, 2 um wide and
8.64 um apart for each net, carries the supply from the bumps to M7. One
ground strap of M8 lies right over the south band, whose port buffers draw
much of the top's own current. The top's M5 straps of the two nets stand
half a pitch (2.7 um) apart, because the via stacks of a closer pair fell
into one gcell column and cut the strip's east-west routing there.

The bumps stand on a 43.2 um grid for each supply, the ground bumps half a
pitch off in both directions, 44 for ``VDD`` and 33 for ``VSS``. Each bump
lands on an M9 strap of its own net, and is fed along the 8 um of that strap
that its pad covers.

9 Test
======

Scan replaces all flip-flops except the first two of each reset
synchronizer. Chains never mix ``clk`` and ``aclk``. The top has 12 chains,
assigned as shown in the following table.

=======  ==========  ====================================
Chain    Clock       Contents
=======  ==========  ====================================
0        ``aclk``    AXI4-Lite slave and staged registers
1 to 3   ``clk``     top logic
4 + 2s   ``clk``     slice s, its ``scan_in[0]`` chain
5 + 2s   ``clk``     slice s, its ``scan_in[1]`` chain
=======  ==========  ====================================

Clock gates are the kit's ICG (``ICGx1_ASAP7_75t_R``) behind the wrapper
``hbmc_clock_gate``, with the test enable on ``scan_en``. They gate wide
registers that are written rarely (gather slots, holding buffers,
configuration), which then need no hold multiplexer. The macros have
no test logic and are outside the scan test, so their port clock gates keep
the test enable low.

10 Verification
===============

10.1 Testbench
--------------

The self-checking top-level testbench ``hbmc_tb`` is written from this
specification and the Ports and Registers document by someone other than the
RTL's author. Slices are tested where they stand. Each run has the following
checks on:

- a DFI and HBM3 protocol checker, which passes the commands through a model
  of the PHY's rate change and checks the rules of section 4.6 in 0.625 ns
  clocks at the DRAM
- the read-latency assertion of the Ports and Registers document (section 1.4)
- the scoreboard against the reference model in ``model/``.

The runs are listed in the following table. Run one after another in Verilator, they take about 60 s.

=========================  =====================================================
Run                        Content
=========================  =====================================================
``+test=workload``         sustained random traffic, even mix, default registers,
                           refresh on, prints ``FIGURE slice_cycles_per_cell``
``+test=reset_core``       core reset alone in mid-traffic with reads
                           outstanding, and an access in the first cycle after
``+test=reset_axi``        AXI reset alone in mid-traffic, and an access in the
                           first cycle after
``+test=backpressure``     random ``ready`` drops on both read ports, also in
                           mid-cell, the ports ready in turns, and one port
                           pausing after each of its own cells; then, each
                           after a core reset, both slices of a read port
                           returning their oldest cells in the same cycle
                           under a toggling ``ready``, the block's oldest cell
                           returning while a younger cell of the other
                           pseudo-channel of its port is ready or on the
                           port, and each read port held for 900 cycles in
                           mid-cell while the other must go on
``+test=fill_order``       lists filled in counting order then full-rate
                           writes, and one bank at a time then multi-cell
                           packets on both ports
``+test=collide``          the collision cases of the Ports and Registers
                           document (section 5), a read behind three
                           writes in each bank queue during a read batch,
                           and both write ports against a read every 40
                           cycles of the one bank with free pointers, first
                           on one bank for 5,000 cycles, then on each of the
                           64 banks in turn for 400 cycles
``+test=refresh``          refresh under load, reads forced onto refreshing
                           banks, then idle slices at a TREFI of 100
``+test=single``           single cells with gaps, lone cells per bank group,
                           then lone cells with TCCDS at 130
``+test=regs``             registers, unmapped addresses, apply and enable,
                           counters, AXI access during core reset, and
                           ``CNT_RREQ`` with a read in the holding register
``+test=full``             full and empty free lists, bank queues, write buffer
                           and reorder slots, the last reorder slot while the
                           oldest read waits, a recycle held on a full
                           list while its bank is read every 40 cycles, and
                           a recycle held on each full list in turn while
                           one cell is placed
``+test=turnaround``       full-rate write burst then reads, and the reverse
``+test=stress``           piled-up bank queues, packet rotation, lone cells,
                           hot banks, refresh at a TREFI of 48 under load,
                           the first ACT after enable
=========================  =====================================================

The workload keeps a stored population of at most 256 cells. The TM starts
a write cell only while the cells started lead the reads chosen by fewer
than 256, and each read picks, uniformly at random, one of the stored cells
allocated at least 64 cycles earlier. The pointer pool holds 32 pointers for
each of the 64 banks, recycled in shuffled order. With 256 stored cells each
bank holds four on average, so reads spread over all banks and
pseudo-channels, as random addresses require. A stored cell is read after
about 1,600 cycles on average (256 cells at about 0.16 written cells per
cycle), so most reads go to the DRAM, while a read of a cell picked soon
after its 64 cycles can still meet its own write in the write buffer, as
random traffic may. The 64 cycles cover the eight beats of the cell's write
and its way to the slice. A deeper population would remove those same-cell
waits by changing the workload rather than the design, so the limit stays
on this one.

The workload figure X is the number of cycles in the measurement window
divided by the fewest cells that any one slice completed in it. A completed
cell is a write issued to the PHY or a read delivered on a TM read port. The
limit is 10, checked as ``bench_slice_cycles_per_cell``. The run also writes
the activity for the power analysis.

The ``collide`` run judges the credits of the bank that is read every 40
cycles from its ACTs. An entry leaves its bank queue at its
ACT, so each ACT returns one credit, and two ACTs of one bank are at least
tRC apart, which is far longer than an allocation takes. While a cell waits
on a write port and the bank's slice is open, with no cell allocated to it
and a free write-buffer slot, a third ACT of the bank with no cell allocated
to it breaks the bound of section 3.1. A held recycle of the bank must enter
within 16 cycles of the allocation that makes room. Because the turns give
each direction half of the bank's cells, the reads must take at least half
of the ACTs less ``QUEUE_DEPTH`` + 1. A cell on a write port and a held
recycle each have no stated bound, and the bench allows 2,000 cycles.

One bank cannot show a fault in another bank's copy of the credit logic,
so the run then sweeps every bank of every slice. Each bank in turn
holds the only free pointers, its queue is filled with writes, and it is
read every 40 cycles for 400 cycles. The credit bound is applied to every
bank, and every bank must have a credit judged. A waiting read also gets
the first or the second returning credit, and when it is accepted the
queue can hold ``QUEUE_DEPTH`` writes and one activated write. More than
``QUEUE_DEPTH`` + 2 write cells of the bank in a row while a read of it
waits therefore break the turns.

The ``full`` run holds a recycle on the full list of the bank that is read
every 40 cycles while every other list has pointers. A cell at the head of a
write holding buffer is then placed in another slice within a few cycles,
which section 3.1 allows, so no credit of the bank can be judged there. The
run checks that the held recycle enters and that no cell goes to another bank
of that slice with fewer than two free write-buffer slots while the recycle
waits. Then, with all 64 lists full and nothing queued, one recycle is held
on each list in turn and one cell is sent. The held bank is eligible, so the
cell must be allocated to it, and the recycle must then enter.

A short four-state simulation checks that no control output (``ready``,
``valid``, the ``dfi`` command valids and the AXI4-Lite handshakes) is unknown
from the eighth rising ``clk`` edge after both resets are asserted. A scan
shift simulation shifts a pattern through each chain in ``shift`` mode.

10.2 Models
-----------

The read ordering and credit protocol and the scheduler's issue pipeline are
model-checked in Murphi (``make model``, outside CI). The message model
(``model/murphi/read_order.m``) covers requests, credits, reorder slots,
landing credits, the read ports' choice and the recycle path, at one slice
(``read_order``) and at three slices on two ports (``read_ports``). The pipeline model (``model/murphi/sched_pipe.m``) follows the
scheduler cycle by cycle with its eligibility tables and only the stalls and
bypasses stated here. Both check ownership of pointers and slots, data, order
and deadlock. Their sizes, results, decisions and what each leaves out are
recorded in the Protocol Models document.

The models found these cases, and each is now a rule of this specification
and a case of a testbench run. They are listed in the following table.

=====  ===================================================  ==============
Case   Rule                                                 Section
=====  ===================================================  ==============
R-2    A write request reaches the slice no later than      3.1
       its first beat
R-3    A posted write wins the slice request channel        3.1
S-1    No row command in the cycle after a row command,     4.6
       whatever TRRD holds
R-6    A slice sends only its head cell                     3.2
R-7    A younger cell goes first only when complete         3.2
R-8    A younger cell goes first only while the older       3.2
       cell's data is not due
R-9    A stalled read port stops only its own slices        3.2
=====  ===================================================  ==============

As recorded in the Protocol Models document, the pipeline model has the two
column engines of the first scheduler, and the bank queues of the message
model hold one entry, where no request can pass another. The cell slots
and the bank-queue bypass are therefore checked only by the benches.

10.3 Layout and Sign-off
------------------------

The layout checks and the runs that cover the review cases are listed in the
Design Review document. Sign-off covers both levels in both modes at the slow
and fast corners, with extracted parasitics and 5% OCV. Figures that rest on
the macros' abstract or on their typical-only Liberty are estimates.

11 Targets
==========

The targets of the block are listed in the following table. The measured
results are kept in the README and in ``runs/``.

===================================  ======================================
Target                               Value
===================================  ======================================
Setup and hold, flat, both levels    met in ``func`` and ``shift``, with
                                     extracted parasitics
Clock insertion                      590 ps or less, skew 100 ps or less
Port registers                       565 ps to 590 ps at the slow corner
Partition utilization                54% to start
Channels between partitions          12 um or less
SLVT cells                           25% or less
Static IR drop                       3% per rail (2.5% top, 0.5% slice)
Slice throughput                     10 cycles per cell or less
Read latency, next in-order cell     8 cycles or less
===================================  ======================================

12 Open Points
==============

The following points are not yet resolved.

- The slice throughput is above its limit of 10 cycles per cell. The
  top-level ``workload`` run gives 11.28 to 11.52 cycles per cell over six
  seeds with delivery per pseudo-channel (section 5.4). A reorder slot is
  held about 220 cycles, mostly waiting for older cells of its own slice,
  and the turnaround after a write batch is the largest class of idle
  column cycles.
- The top's own logic is 46,926 cells, within the size check's 48,000 but
  over the 32,000 of its limits (section 1.2).
- The top's global route ends with three tracks over capacity after repair
  on L19 and none before it (2 on L17, 13 on L16), bounded at 25 (section
  6.3).
- The ``clk`` port registers lie 8.3 ps below the window's floor of 565 ps
  on L19, with the insertion cap met (section 7.2).
- The slice budgets must be measured again on every new layout, because
  the top side of a group moved by up to 50 ps between two layouts of the
  same floorplan (section 6.5).
- The clock stage's ECO sets the slice clock pins 11 ps early by an offset
  measured on L13 (section 7.2).
