.. ============================================================================
.. R10_signoff_l16.rst
.. Whole sign-off of L16, the slot-15 mutant proof and a dropped tree trial
.. ============================================================================

=====================================================
R10 Whole Sign-off of L16 and the Last Mutant Proof
=====================================================

1 Scope
=======

Layout L16 (flow of commit 2a33a2c, ``R09_overflow_l16.rst``) had been
judged only by the stage logs and the project's own checks. This record
gives its whole sign-off by ``make signoff`` with ``SIGNOFF_ARGS=--record``
from a clean checkout of commit 13b625a, the slice first and the top after
it in one build folder, four jobs. The build folder was a copy of L16's,
given one time stamp after the checkout, and no stage ran again: every
database, view and netlist is L16's. The slice is L15's layout, whose
figures are unchanged. The record also gives the proof of the top's last
mutant survivor and a clock-tree trial against the overflow that was
dropped.

2 Whole Sign-off
================

The verdicts of ``make signoff`` are shown below.

.. code-block:: text

   SIGNOFF OPEN hbmc_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hbmc_top (not signed off): 26 passed; open: size, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The open items are the same as on L15: the throughput goal at both levels
(11.91 cycles per cell), the top's size (56,662 cells) and the top's levels
check. The main figures of both runs, beside the top's run of L15
(``R08_release_1_0.rst``), are given in the following table.

==========================  ==============  ==============  ==============
Figure                      hbmc_slice      hbmc_top, L16   hbmc_top, L15
==========================  ==============  ==============  ==============
Setup slack, SS             +31.3 ps        +63.3 ps        +81.6 ps
Hold slack, FF              +13.7 ps        +11.4 ps        +11.7 ps
Clock slew, TT              54.0 ps         36.4 ps         52.8 ps
Port skew, SS, ``clk``      33.7 ps         41.6 ps         53.0 ps
Static IR drop, worst rail  0.38%           1.97%           1.97%
Power, TT                   34.9 mW         177.8 mW        177.0 mW
Cell area                   4,462.7 um2     18,007.6 um2    17,783.1 um2
Wire length                 202,968 um      1,165,922 um    1,129,853 um
Lines, branches covered     99.0%, 98.8%    99.5%, 98.9%    99.5%, 98.9%
Mutants, draw and control   30/30, 19/20    29/30, 20/20    29/30, 20/20
DRC, windows drawn          36 of 120       157 of 784      157 of 784
Router violations           0               0               0
Run time                    24 min          1 h 52 min      1 h 54 min
==========================  ==============  ==============  ==============

The lifted trunk buffers cost the top 3.2% of wire length and 1.3% of cell
area, and 18 ps of the setup slack; hold, IR drop and power are within a
few tenths of L15's. The top's power counts each slice with the 34.94 mW
of its own run. DRC passed in every drawn window at both levels, and the
markers of the rules that stock blocks break too (16,372 at the slice,
261,407 at the top) are not judged by the sign-off command.

The project's own checks, run as the last part of ``make signoff``, all
passed. Their main figures are given in the following table.

============================  ===================================
Own check                     L16
============================  ===================================
Flat setup, SS                +61.9 ps
Flat hold, FF                 +12.0 ps
Flat clock, ``clk``, SS       587.3 ps insertion, 65.0 ps skew
Port registers, ``clk``       567.9 to 587.3 ps, 3,918 registers
Port registers, ``aclk``      570.1 to 575.6 ps, 80 registers
Slice budgets                 32 of 32 groups pass
SLVT share                    4.90%
Summed IR drop                2.09% ``VDD``, 2.24% ``VSS``
Scan shift                    2 slice and 12 top chains pass
Four-state runs               idle and traffic pass
============================  ===================================

The figures of ``runs/signoff.csv`` now come from this run. The global
route's overflow after repair stays at 13 tracks (``R09_overflow_l16.rst``
section 3).

3 Slot-15 Mask Mutant
=====================

The top's draw has one survivor, at both L15 and L16: bit 15 of the
decoder of the write buffer's free, stuck at 1, so that every free also
marks slot 15 free. Section 5 of ``R05_whole_top_run.rst`` judged it
equivalent by reasoning only: the lowest free slot is always taken first,
so slot 15 is handed out only while slots 0 to 14 hold cells, and with slot
15's own cell the top then holds no credit for another write. A proof had
been tried and dropped after 20 minutes without a result.

``make formal-mutants`` now proves it. ``tb/formal/hbmc_wbuf_slot15.sv``
places the buffer and its mutant side by side, with the same inputs after
one reset cycle. The inputs keep the contract of the slice with the top:
a cell is allocated only while a slot is free, and only an allocated slot
is freed; the set of allocated slots is tracked from the first buffer's
own outputs. The register files are the stand-ins of the reorder proof,
which record each access, so equal read data means equal accesses. Every
output must agree from the second cycle after reset on: the allocated slot
whenever a cell is allocated, which is the only time the slice reads it,
and the full flags, the read data and the free pulse in every cycle. The
proof runs by property-directed reachability; k-induction with the
buffer's order queue and masks stated as invariants was tried first and
did not close, since the queue's bound needs further invariants.

The same fault on slot 3, which the lowest-free rule hands out again while
it holds a cell, is the rule's bad input, and it must end in a
counterexample. Both results are shown below.

.. code-block:: text

   slot3:  failed assertion hbmc_wbuf_slot15._witness_.check_342 at hbmc_wbuf_slot15.sv:102.7-102.55 step 6
   slot15: DONE (PASS, rc=0)

Line 102 is the check of the allocated slot. The whole of ``make
formal-mutants`` (three proofs and the bad input) took 21 minutes on one
core. The proof covers the buffer alone under the stated contract; that
the top keeps the contract is the credit logic's part, which the bench
checks.

4 Trial Dropped: Copies of Clock Gates
======================================

At the cut x = 308 um, about 250 of the 2,400 nets that cross the strip are
clock nets, many of them behind the 64 clock gates of the gather's beat
registers, whose 256 registers each spread over x = 120 to 480 um. The
tree builder's option to copy clock gates by place was tried on L16's
placement, the clock and global-route stages only. It made 189 copies and
cut the tree's wire from 116,009 to 113,466 um, but the overflow moved
within the spread of placement changes (4 to 5 tracks after the first
route, 13 to 11 after repair), and hold at global route fell from +5.8 to
-8.8 ps. It was dropped.

Holding each slice's slot registers above that slice was considered and
not run: the synthesized read mux joins the slots in the groups {0, 6, 7},
{4, 5} and {1, 2, 3}, which mix slices 0 and 3, so the data would cross
the strip's middle again after the slots.

5 Not Run or Open
=================

Open: the throughput goal, the top's size, the top's levels check and the
top's global-route overflow (13 tracks after repair, bounded at 25), each
in ``signoff/pending``. DRC ran in 36 of the slice's 120 windows and 157
of the top's 784, drawn by the sign-off command.

The runs with the release bars were started on L16 from a clean checkout
of commit 88100a9, which holds this record's figures. The slice's ended as
shown below, failing only on its open goal, with the record check passing
15 of 15 figures, in 22 minutes.

.. code-block:: text

   SIGNOFF FAIL hbmc_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run was stopped by the machine's out-of-memory handler about
four minutes in, after 7 of its checks, while the slice's run and a CI
run went beside it; it was not repeated, so L16 has no release run of the
top and release 1.0 (L15) stays the release.
