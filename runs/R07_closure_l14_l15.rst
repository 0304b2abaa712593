.. ============================================================================
.. R07_closure_l14_l15.rst
.. Clock window, clock slew, bench checks and whole runs, L14 and L15
.. ============================================================================

=========================================================
R07 Clock Window, Clock Slew and Whole Runs (L14, L15)
=========================================================

1 Scope
=======

This round closed the port-register window of the flat clock check,
answered the mutants that survived the whole runs of L11 with bench checks,
tried once more to bring the top's global-route overflow to zero, and ran
the whole sign-off on the resulting layouts. Layout L14 (commit 5647b2c)
differs from L13 only in the top's clock ECO. Its whole runs found the
clock slew of that ECO over the limit (section 5), and L15 (commit 90818e6)
bounds it. L15 also fixes a gap in the flow's stage signatures, by which
L13 and L14 kept a top placement that a clean build does not give (section
6).

2 Clock Window
==============

On L13 the earliest port register of ``clk`` lay 0.4 ps under the window of
565 to 590 ps at SS, and the latest 1.5 ps under the cap. The flat clock
arrivals of L13 were read by group, as the following lines show.

.. code-block:: text

   in   u_wr_xbar.g_port                    n= 1036 min= 564.6 max= 577.1
   out  u_rd_gather.g_port                  n=  514 min= 566.1 max= 577.6
   in   u_slice3/u_dfi.beat_data            n=  256 min= 577.0 max= 586.9
   in   u_slice2/u_dfi.beat_data            n=  256 min= 578.5 max= 588.5

The top's own port registers spanned 564.6 to 577.6 ps and the slices'
``dfi_`` registers 577.0 to 588.5 ps, so the two groups, which the ECO means
to align, lay about 10 ps apart. Two estimates of the ECO caused it. The
top's own port registers read 5.4 ps later on the ECO's estimates than on
the extraction of its routed edits (mean 575.6 against 570.2 ps), since
the estimates still count the old wires of each cut leaf net. The ECO also
took the slices' ``dfi_`` registers to arrive 15 ps before the port
registers of the slice's own clock report, where the flat check found 11
to 12 ps (mean 580.5 ps against 578.0 ps as estimated).

A first attempt levelled the top's port-register leaf nets once more on
the extraction. It raised their mean by 3.5 ps, but the new leaf nets were
again read late on their estimates, and the earliest register fell to
562.6 ps. It was dropped. The ECO now takes the slices' latency as 11 ps
before the slice's port registers, which sets the slice pins 4 ps earlier
than before, and pads the ``clk`` root to 5 ps over the target in place of
2 ps. The flat clock check at SS then gives the figures in the following
table.

======================  ===================  ===================  ===================
Figure at SS            L13                  L14                  L15
======================  ===================  ===================  ===================
Insertion (590 ps)      588.5 ps             587.7 ps             586.6 ps
Skew (100 ps)           95.0 ps              90.8 ps              84.1 ps
Port registers          564.6 to 588.5 ps    568.1 to 587.7 ps    565.6 to 586.6 ps
(565 to 590 ps)
Spread (25 ps)          12.2 ps              11.0 ps              10.6 ps
``aclk`` port           571.1 to 578.1 ps    569.5 to 576.4 ps    570.7 to 576.1 ps
registers
Flat setup at SS        +37.2 ps             +39.1 ps             +61.9 ps
Flat hold at FF         +12.1 ps             +12.1 ps             +11.8 ps
======================  ===================  ===================  ===================

On L14 the margins are 3.1 ps at the floor and 2.3 ps at the cap. L15 has
another placement (section 6) and leaf buffers held to a slew bound
(section 5). With the same constants its top's own port registers span
565.6 to 585.4 ps and the slices' 570.3 to 586.6 ps, which leaves 0.6 ps at
the floor and 3.4 ps at the cap. Both constants were measured on L13 and
hold for another layout only when measured on it again.

3 Global-Route Overflow
=======================

The top's full route after repair ended with 13 tracks on L13, on 13 gcell
edges of one track each, all in the horizontal layers of the strip's first
rows over slices 1 and 2. A trial layout held the 10.8 um of the strip
above each slice to a cell density of 35% during global placement. Its
first route ended with 1 track, against 7 on L13, but after repair the
full route ended with 23 tracks, spread over the strip's middle (M2 10, M4
11, M6 2). It was dropped. The overflow is left at 13 tracks under the
stage's bound of 25, and the detailed router finishes with no violation.

4 Mutant Survivors
==================

Three survivors of the L11 whole runs changed no rule that the bench
watched. Two of them (slice 20, top 25) change only the column order at a
batch's tail, which section 4.1 of the specification fixes but no check
followed. The third (slice 4) hides the fourth entry of bank 6's queue, and
no run filled a queue with a read behind three writes.

The slice checker now judges the tail order on every run. A column is
judged once a cell of the new direction has been activated at least two
cycles before it, the bank group with the most beats left is the same for
both lags that the specification allows, and no refresh step can be owed.
The column must then go to the oldest cell that could issue in that group,
else to the oldest cell that could issue. About 30,600 tail columns are
judged over the 12 runs. The ``collide`` run gained a phase in which four
banks of every slice each hold three writes and then a read of a stored
cell, with the slice in a read batch. The first cell of each bank must be
its read, and four rounds cover the 16 banks.

Each check failed on a mutant copy of the RTL, as the following lines
show. For the top's survivor, only slice 3 of the copy carried the
mutation.

.. code-block:: text

   slice 4   collide:    dfi0: first cell of bank 6 was a write, while a read batch held its eligible read behind three writes
   slice 20  turnaround: slice pc1: WR bg 2 bank 2 at cycle 534: batch tail went to bank group 2, while the cell of bg 0 bank 0 (ACT at cycle 498) could issue and bank group 3 had the most beats left
   top 25    workload:   slice pc3: RD bg 1 bank 0 at cycle 385: batch tail went to bank group 1, while the cell of bg 0 bank 3 (ACT at cycle 368) could issue and bank group 0 had the most beats left

The slice's mutant check alone, with the new bench, caught 30 of 30 in its
main draw and 19 of 20 in its control draw. The bench's 12 runs simulate
249 us in place of 239 us. The tail monitor takes the bench's count of due
refresh steps as an upper bound of the slice's, which held on every run;
a slice whose steps led that count would need a margin of one step there.
The write buffer's slot-15 mask at the top and the column address load of
the slice's control draw keep their earlier answers (reasoning, and the
proof of ``make formal-mutants``).

5 Clock Slew (L14)
==================

The whole run of the top on L14 failed the sign-off command's clock check
on slew at the typical corner, which the runs of L12 and L13 had not
included, as the following lines show.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 4220 s
           fail slew/func/TT: 73.123 ps (at most 60), u_wr_xbar.g_port[0].g_entry[1].data_q[32]$_DFF_P_/CLK; 264 of 26628 pins over

Every clock pin over 60 ps lay behind a BUFx2 leaf buffer that the ECO had
chosen for its delay, each driving 20 to 24 port registers of the write
crossbar. The ECO times at the slow corner, where the slews of those pins
are 1.54 times their typical values, so the flow saw nothing near a limit.
Each delay cell of the clock stages is now taken only if the clock pins
that it drives stay within a bound that the level sets. The top's ECO sets
80 ps at the slow corner, about 52 ps at the typical one. On L15 the
slowest clock pin reads 51.9 ps at the typical corner (project's timing
of the final netlist and extraction).

6 Placement Signature (L15)
===========================

With the new procedure in the common flow script, every stage of both
levels was run again. The slice came out identical to L14, but the top's
placement did not. The top's power-grid and placement stages did not sign
the slice's views, although timing-driven placement times the slices from
their Liberty. When the slice's budgets changed for L13, the top's
placement therefore stayed as made with L12's slice views, and L13 and L14
carried a placement that a clean build of their commits does not give.
Both stages now sign the slice's views, and L15 is the layout that make
gives from an empty build folder at commit 90818e6 (the slice's stages
and the top's up to the placement were run again with the fix and came
out identical).

The new placement changes the top's global route. The first route ends
with 6 tracks over capacity and the full route after repair with 24,
against 7 and 13 on L14, under the stage's bound of 25. The flow's slack
after the ECO is +36.2 ps and its hold +4.2 ps on route estimates, and the
extraction before the ECO reads +87.9 ps and +6.3 ps.

7 Whole Runs
============

7.1 L14
-------

The whole sign-off ran on L14 by ``make signoff`` at commit 5647b2c, and
its figures were recorded. The verdicts are shown below.

.. code-block:: text

   SIGNOFF OPEN hbmc_slice (not signed off): 27 passed; open: goals
   SIGNOFF FAIL hbmc_top (not signed off): 25 passed; failed: clocks; open: size, levels, goals

The slice passes timing at both corners (setup +31.3 ps, hold +13.7 ps),
IR drop (0.38%), DRC, LVS, equivalence, gate-level simulation, coverage
(99.0% of lines, 98.8% of branches), its clocks (slew 54.0 ps) and its
mutant draw (30 of 30, 19 of 20), with power at 34.9 mW, in 22 minutes.
Its only control survivor is the column address load, proved equivalent by
``make formal-mutants``. The slice of L15 is the same layout, and its
netlist, views, bench and constraints are unchanged, so this run also
stands for L15's slice.

The top passed timing at both corners (setup +40.8 ps, hold +10.9 ps), the
constraint audits, IR drop (1.97% on the worst rail), DRC in its sampled
windows, LVS, routing (no violation), gate-level simulation, coverage and
its mutant draw (29 of 30, 20 of 20: the batch-tail survivor is caught, and
the write buffer's slot-15 mask keeps its reason), with power at 177.7 mW,
in 1 hour 36 minutes. It failed the clock check on slew (section 5). The
project's own checks all passed on L14, among them the flat timing, the
flat clock, the slice budgets in every group of every slice, the summed
drop (2.09% VDD, 2.24% VSS), scan shift and the four-state runs.

7.2 L15
-------

The top's whole run on L15 ran at commit 90818e6 from a clean checkout,
whose build folder gave every stage again without a change, and its
figures were recorded. Its verdict is shown below.

.. code-block:: text

   SIGNOFF OPEN hbmc_top (not signed off): 26 passed; open: size, levels, goals

The top passes timing at both corners (setup +81.6 ps, hold +11.7 ps),
the clock check (slew 52.8 ps at the typical corner), the constraint
audits, DRC in its sampled windows, LVS, routing, gate-level simulation,
coverage and its mutant draw (29 of 30, 20 of 20), in 1 hour 51 minutes
beside other runs. Its size, levels and the throughput goal are open. The
run was made with the top's command alone, in a build folder that held no
run of the slice. Its power (37.2 mW) and IR drop (0.84%) therefore count
the slices only as black boxes, and its levels check found no run of the
slice's GDS. L14's whole run of the top, made after the slice's in one
folder, gives 177.7 mW and 1.97%, and the project's summed drop of L14
2.09% on VDD and 2.24% on VSS. The project's other own checks on L15 pass:
flat timing (setup +61.9 ps at SS, hold +11.8 ps at FF), the flat clock,
the slice budgets in every group, the SLVT share (4.58%), scan shift and
the four-state runs.

8 Not Run or Open
=================

Open: the throughput goal (11.91 cycles per cell), the top's size (56,662
cells), the top's levels check and the top's global-route overflow (24
tracks after repair on L15, bounded at 25), each in ``signoff/pending``
with its cause and attempts. The slice's whole run was not repeated on
L15, since its layout, views and every input of its run are those of L14,
and the top's power, IR drop and levels of L15 wait for a whole run of
both levels in one build folder.
The runs with the release bars (``signoff run --release``) have not been
made: they must follow the recorded whole runs, whose figures their record
check compares.
