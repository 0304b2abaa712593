.. ============================================================================
.. R12_l18_credits_scan_budgets.rst
.. Kept credits, CNT_RREQ, west scan ports and budgets, layouts L18 and L19
.. ============================================================================

=====================================================================
R12 Kept Credits, West Scan Ports and Slice Budgets, Layouts L18, L19
=====================================================================

1 Scope
=======

Four faults were found at the ports and in the flow of commit 6e59753
(layout L17): writes stopped while reads of one bank took its queue
credits, ``CNT_RREQ`` left out a request in the holding register, the
slices' scan ports stood on the south edge with the floorplan check widened
to pass them, and the slice budgets and the port register spread were
checked at SS only. This record gives the fixes, the bench cases that show
the first two, and the layouts that followed: L18a (the top of the new RTL
and floorplan over L17's slice), L18 (both levels with the budgets derived
on L18a and the new clock ECO) and L19 (the layout that was signed off,
laid out by ``make`` in one build folder that started empty, each stage run
again where its inputs changed).

2 Writes Starved by Reads of One Bank
=====================================

With free pointers in one list only (bank 1 of group 0 of PC0), both write
ports sending cells back to back and the TM reading that bank every 40
cycles, no cell was allocated in 5,000 cycles. The read queue sees a bank
credit in the cycle after it returns, while the allocator finds its
candidate two cycles ahead and checks the credit again, so a write needs the
credit visible for three cycles and a waiting read took every credit first.
With every list full and a recycle held on the full list of a bank read the
same way, allocation stopped for every list once the other lists had
drained.

The fix (commit b549ad7) keeps a credit that returns while a write waits on
its bank from reads for three cycles, and after a write has taken a kept
credit it keeps none for that bank until a read has been sent to it, so
writes and reads take turns. The bench's held recycle phase then still
failed: the slice's other banks filled its write buffer during its long read
batch of the held bank, so nearly every kept credit returned while the slice
could take no cell. Commit fcb02e7 keeps a write-buffer slot of the slice
for the held recycle's bank, and keeps that bank's returning credits whether
or not a cell waits at that moment.

The bench has the two cases as phases of ``collide`` and ``full``, since
sign-off takes at most 12 bench runs. On the RTL of 6e59753 they fail:

.. code-block:: text

   ERROR (cycle 23620) dfi0: ACT at cycle 23608 returned credit 3 of bank 1 of group 0 of pc0 while a write waited on it, and no cell was allocated to it
   ERROR (cycle 25416) tm_wr0: cell waiting since cycle 23415 not allocated in 2000 cycles, while bank 1 of group 0 of pc0 had free pointers
   collide: bank 1 of group 0 of pc0, 5000 cycles, 78 ACTs, 74 read and 4 write cells, 0+0 cells allocated
   ERROR (cycle 21684) tm_rcy: recycle held on the full list of bank 2 of group 1 of pc1 since cycle 19683, 2000 cycles, while reads of the bank went on

On fcb02e7, ``collide`` gives 34 cells allocated to the bank in 5,000
cycles, with at most one judged credit between allocations, and the held
recycle of ``full`` enters each time (11 recycles held in 4,000 cycles). In
``full`` every other list has pointers, so a waiting cell is placed in
another slice within a few cycles, which the specification lists as a
permitted miss, and the bench judges the credit bound in ``collide`` only.
A new check of ``full`` fails when a cell goes to another bank of the held
recycle's slice with fewer than two write-buffer slots free, and fails on
the old RTL:

.. code-block:: text

   tm_wr1: cell allocated to bank 3 of group 3 of pc1 with 1 of 16 write-buffer slots free, while the recycle waited on bank 2 of group 1 of pc1

The throughput of the workload (seeds 1 to 6, Verilator) is given in the
following table. The changes move it within the spread of the seeds.

=====  =======  ===================================  =====================================  =====
Run    Commit   Design                               Seeds 1 to 6                           Mean
=====  =======  ===================================  =====================================  =====
T18    acffa1c  L17's design                         11.33 11.46 11.42 11.27 11.28 11.50    11.38
T19    b549ad7  credits kept for a waiting write     11.43 11.46 11.27 11.27 11.32 11.66    11.40
T20    fcb02e7  and a write-buffer slot kept         11.39 11.47 11.44 11.52 11.28 11.47    11.43
=====  =======  ===================================  =====================================  =====

3 CNT_RREQ
==========

``CNT_RREQ`` counted a read request when it left the holding register, so
with 32 read credits in use, 4 requests in the slice's read queue and a 37th
in the holding register it read 36. It now counts transfers on ``tm_rreq``.
The ``regs`` run checks the case and fails on the old RTL:

.. code-block:: text

   ERROR (cycle 16594) axi: CNT_RREQ with a read in the holding register (08c) reads 00000024, expected 00000025

4 Scan Ports on the West Edge
=============================

The slices' scan ports (chains 4 to 11) now stand on the west edge with the
other scan ports, and the floorplan check requires every scan port there
again. They had stood on the south edge because the ``func`` constraints
timed the scan data ports at half a period. In ``func`` ``scan_en`` is 0, so
no SI pin is selected and no scan output is sampled, and the scan data
ports now carry no outside delay at either level, with the reason in each
SDC. The sign-off configurations ask the same (input and output budgets of
100 ps in ``func``). A budget of 0 ps, tried first, failed sign-off's sdc
check, which takes no budget whose maximum is not above 0:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1]: [0, 0] ns as written at SS (max above 0)

So the scan data ports take 100 ps, the chip's wire to a neighbouring
block, at both levels. The top's floorplan check on L19 requires every scan
port on the west edge and passes.

5 Clock ECO of the Top
======================

On L18a the ECO left the port registers at 563.0 to 594.4 ps, so the
insertion cap was missed by 4.4 ps. Measured flat by group after the first
routed extraction, the top's own port registers lay at 558.4 to 576.3 ps
(mean 562.6 ps) and slice 2's at 544.8 to 554.9 ps. The late tail of the top
was the leaf nets that the ECO had levelled on route estimates, with no
wire on their new nets: each landed 10 to 14 ps late once extracted. Slice
2 was early because its clock pin had been aligned with an offset measured
on L13.

The ECO no longer levels the leaf nets. It measures the groups flat after
the first routed extraction, delays each slice clock pin by its flat
distance below the top's mean where one delay cell brings it nearer, routes
and extracts, and pads each root toward the window's centre but never past
588 ps. The band of each run is listed in the following table, in ps at SS.

=============  ==================  ==================  ==================
Layout         After first pad     After slice pins    Final
=============  ==================  ==================  ==================
L17            548.6 to 566.2      --                  569.0 to 586.6
L18a           544.8 to 576.3      --                  563.0 to 594.4
L18a, new ECO  545.0 to 567.7      551.8 to 571.2      567.9 to 587.3
L18            542.8 to 564.5      544.6 to 568.1      565.7 to 589.2
L19            548.2 to 575.0      556.7 to 578.4      556.7 to 578.5
=============  ==================  ==================  ==================

L19 as first laid out (commit 6fd805d) ended at 567.3 to 593.5 ps. A delay
cell at slice 3, 9.7 ps below the top's mean, moved it 15 ps and widened the
band from 25.1 to 26.1 ps, and the root buffer, also 15 ps against 9.6 ps of
room below the cap, passed the cap. The ECO now keeps a slice's delay cell
only if the band comes out narrower, and pads a root only where it has a
buffer's step of room. Taking the root buffer out again after padding was
tried first and did not return the band (573.7 to 595.5 ps). On the L19 that
was signed off, slices 2 and 3 took one cell each (15.9 and 15.4 ps), the
band was 21.8 ps wide after them, the room was 9.6 ps, and the root was not
padded. The insertion cap holds at 578.5 ps, every register lies within
13.4 ps of the mean, and the band misses the window's floor of 565 ps by
8.3 ps, which stays open in ``signoff/pending``. The slices' ``dfi_``
registers spread 14 ps within each slice on L19 against 10 ps on L17, so
the band of all port registers is wider than the 25 ps window can take
with steps of 15 ps.

6 Slice Budgets and Port Register Spread
========================================

The project's budget check now runs at SS and FF, and the flat clock check
computes the port registers' spread from their mean at every corner, with
the 565 to 590 ps window at SS. The budgets had been derived on L12. Derived
on L18a they changed to 650 ps for the ``xb_`` inputs, 780 ps for the
``xb_`` outputs and 660 ps for the ``dfi_`` outputs, and L18 was laid out
with that set. On L18 the check failed on one group:

.. code-block:: text

   FAIL  u_slice0/xb_input/max/SS            655.9 ps                      at most 650 ps, 446 pins, worst u_slice0/xb_req_row[7]

Derived on L18 the set moved in several groups, the ``dfi_`` outputs by
125 ps with the new clock ECO. The set of L19 is the worst of L18a and L18
plus 30 ps, which raises the ``xb_`` inputs to 690 ps and the ``dfi_``
inputs to 550 ps (specification section 6.5). On L19 every group of every
slice meets that set at SS and FF. The worst figures are listed in the
following table, in ps.

=================  ======  =========  ======  =========  ======  =========
Group              Budget  L19, SS    Budget  L19, SS    L19,    L19, FF
                   max     max        min     min        FF max  min
=================  ======  =========  ======  =========  ======  =========
``xb_*`` inputs    690     583.3      -30     42.1       301.4   11.9
``xb_*`` outputs   780     701.9      -50     -14.9      346.3   -3.6
``dfi_*`` inputs   550     507.2      -60     -15.6      463.4   -12.8
``dfi_*`` outputs  660     511.3      -20     38.8       465.7   20.8
=================  ======  =========  ======  =========  ======  =========

With those budgets the slice's full global route after repair ended one
track over capacity beside the bottom of the reorder lane's inner column,
at a route reserve of 0.20. At 0.15 it ended with none, and the slice
routed with no violation.

7 Sign-off
==========

The sign-off of each level ran with ``--record`` on L19, in the build
folder of its layout, by the commands that ``make signoff`` runs: the
slice's at commit 53a1b42 (the commits during its run changed only the
top's ECO script), then the top's at commit fcd2b88, started while the
slice's mutant runs were still going. The verdicts are shown below.

.. code-block:: text

   SIGNOFF OPEN hbmc_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

   SIGNOFF OPEN hbmc_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 2 hours 27 minutes. Its setup slack is +76.4 ps and its
hold slack +11.8 ps, with 46,950 synthesized cells, 179.8 mW at TT, IR drop
of 1.76% on VDD and 2.02% on VSS, clock-pin slew of 34.4 ps at TT and
mutants 27 of 30 and 18 of 20. The own IR drop sum gives 2.19% on VDD and
2.28% on VSS against 3%.

The slice's figures are listed in the following table with L16's.

=======================  ================  ================
Figure                   L16               L19
=======================  ================  ================
Setup, SS                +31.3 ps          +47.6 ps
Hold, FF                 +13.7 ps          +13.3 ps
Synthesized cells        23,213            23,730
Power, TT                34.94 mW          35.97 mW
IR drop, VDD             0.38%             0.43%
Mutants                  30 of 30, 19/20   29 of 30, 19/20
Lines, branches          --                99.0%, 98.4%
=======================  ================  ================

The project's own checks on L19, run by their make targets before the
incident of section 8, and the IR drop sum run directly after the top's
run, gave the results below. Flat timing passes in both modes at SS and FF (setup +51.2 ps, hold
+12.4 ps at FF), the slice budgets pass in every group of every slice at SS
and FF, SLVT is 3.31% of the block, and the flat clock check passes
everything but the window's floor.

.. code-block:: text

   PASS  insertion/clk/SS                    578.5 ps                      at most 590 ps, 41372 sinks
   PASS  port_spread/clk/SS                  13.4 ps                       at most 25 ps from the mean 565.0 ps
   FAIL  port_window/clk/SS                  556.7 to 578.5 ps             565 to 590 ps, 3962 registers
   PASS  port_spread/clk/FF                  12.4 ps                       at most 25 ps from the mean 334.5 ps
   PASS  setup/func/SS/wns                   51.2 ps                       at least 0 ps
   PASS  hold/func/FF/wns                    12.4 ps                       at least 0 ps
   PASS  slvt_share                          3.31 %                        at most 25 %, 7201 of 217503 cells
   PASS  scan/hbmc_top/chain_11              0 of 3484 bits wrong          2822 flops
   PASS  xcheck/traffic                      25 control outputs known in all 829 cycles after reset

The top's floorplan check passes on L19, with all 135 west pins on the
west edge, and its bad inputs each fail it. Two of them, the free-list
cases, had edited a path that the design no longer has, so the edit changed
nothing; they now name ``g_list[N].u_freelist.u_sram.u_macro``.

A CI run of commit 53a1b42 from a clean clone, with an empty build folder
and an empty HOME, passed 9 of 9 steps, the longest the top's bench group
in 1,295 s. The mutant bars are met at the top with survivors 7, 20 and 106
(the credit unit's turn rule for single banks and the allocator's
preference for the held recycle's bank), 93 (the kept-credit count) and 23
(the write buffer's slot-15 mask, proved equivalent before). Each new one is
one of 64 per-bank copies, of which the bench drove two. Commit e047ec2,
after the sign-off runs, adds sweeps over every bank to ``collide`` and
``full``. On scratch copies of the RTL with each of the four mutants, the
sweeps fail:

.. code-block:: text

   mutant 7:   ERROR dfi0: ACT at cycle 105271 returned credit 3 of bank 3 of group 3 of pc0 while a write waited on it, and no cell was allocated to it
   mutant 93:  ERROR dfi2: ACT at cycle 77771 returned credit 3 of bank 2 of group 1 of pc2 while a write waited on it, and no cell was allocated to it
   mutant 106: ERROR collide: no credit of bank 3 of group 2 of pc0 returned while a write waited, so the bound was never applied
   mutant 20:  ERROR tm_wr0: cell allocated to bank 1 of group 2 of pc2 while a recycle waited on the full list of bank 1 of group 2 of pc1, which was eligible

On the current RTL all 12 runs pass (``collide`` with 128 credits judged,
at most 1 between allocations), and together they take about 60 s, over
the 40 s that sign-off asks for. No sign-off mutant run has judged the
sweeps yet. The slice's draw leaves a reorder clock gate's clock inverted
and the scheduler's ``col_go`` stuck at 1 in the column address load,
with no better test yet.

8 Not Run and Noticed
=====================

- The runs with the release bars, ``make handoff`` and the hand-off excerpts were not run on L19, and
  release 1.1 was not cut.
- While the top's sign-off ran, a picture target called with 2 threads
  made ``make`` lay the slice out again and the top through detailed route,
  since the thread count is part of each stage's signature. The slice came
  out identical (its DEF and GDS have the hashes that the slice's sign-off
  recorded), and the top's final files were not rewritten, but the build
  folder's signatures of both levels now hold 2 threads. The picture was
  drawn with the script directly.
- The slices' ``dfi_`` registers spread 14 ps within each slice on L19
  against 10 ps on L17, which is most of the port register band.
