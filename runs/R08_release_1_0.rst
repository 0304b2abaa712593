.. ============================================================================
.. R08_release_1_0.rst
.. Whole sign-off of L15 and release 1.0
.. ============================================================================

===========================================
R08 Whole Sign-off of L15 and Release 1.0
===========================================

1 Scope
=======

Release 1.0 is layout L15 of both levels (flow of commit 90818e6), the best
routed databases of the closure work in ``R07_closure_l14_l15.rst``. The
whole sign-off ran once by ``make signoff`` from a clean checkout of commit
9fe6e34 with ``SIGNOFF_ARGS=--record``, the slice first and the top after
it in one build folder, so that the top's power, IR drop and levels read
the slice's run. Its build folder was a copy of L15's, and every stage
gave its databases again without a change. The release commit adds only
the recorded figures and the documents. The runs with the release bars
(``signoff run --release``) are made from a clean checkout of the release
commit.

2 Whole Sign-off
================

The verdicts of ``make signoff`` are shown below.

.. code-block:: text

   SIGNOFF OPEN hbmc_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hbmc_top (not signed off): 26 passed; open: size, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both runs are given in the following table.

==========================  ==============  ==============
Figure                      hbmc_slice      hbmc_top
==========================  ==============  ==============
Setup slack, SS             +31.3 ps        +81.6 ps
Hold slack, FF              +13.7 ps        +11.7 ps
Clock slew, TT              54.0 ps         52.8 ps
Static IR drop, worst rail  0.38%           1.97%
Power, TT                   34.9 mW         177.0 mW
Lines, branches covered     99.0%, 98.8%    99.5%, 98.9%
Mutants, draw and control   30/30, 19/20    29/30, 20/20
DRC, windows drawn          36 of 120       157 of 784
Router violations           0               0
Run time                    22 min          1 h 54 min
==========================  ==============  ==============

The slice's run gives the figures of its run of L14, since its layout and
every input are the same files. The top's power now counts the four slices
(37.2 mW in its run of L15 made alone, R07 section 7.2). Its open items
are shown below.

.. code-block:: text

   OPEN  size    fail cells: 56662 cells (at most 48000), buffers and ties aside; 32000 planned
   OPEN  levels  fail hbmc_slice: build/signoff/hbmc_slice/report.json says OPEN
   OPEN  goals   fail bench_slice_cycles_per_cell: 11.91 (at most 10)

The top's mutant survivor is the write buffer's slot-15 mask (R07 section
4), and the slice's control survivor is the column address load, proved
equivalent by ``make formal-mutants``.

The project's own checks then ran as the last part of ``make signoff``.
Their scan step failed at first, because the copied build folder held the
list of cell models from the folder where it had been made, with absolute
paths into a folder that no longer existed. The list was made again and
the own checks were run once more, and all passed. The list has named its
files relative to the project since commit d0adf20. The main figures are
given in the following table.

============================  ===================================
Own check                     L15
============================  ===================================
Flat setup, SS                +61.9 ps
Flat hold, FF                 +11.8 ps
Flat clock, ``clk``, SS       586.6 ps insertion, 84.1 ps skew
Port registers, ``clk``       565.6 to 586.6 ps, 3,918 registers
Port registers, ``aclk``      570.7 to 576.1 ps, 80 registers
Slice budgets                 32 of 32 groups pass
SLVT share                    4.58%
Summed IR drop                2.09% ``VDD``, 2.24% ``VSS``
Scan shift                    2 slice and 12 top chains pass
Four-state runs               idle and traffic pass
============================  ===================================

3 Timing Views
==============

The slice's timing views, which the top's flow and run read, are written
in a session for each corner, with the SDC's port drivers left out. The
fast view's clock-to-output arcs run from 150 to 191 ps, against 197 to
257 ps in the typical view and 280 to 374 ps in the slow one, so the fast
view does not carry the slow corner's delays and the top's hold is judged
on the fast ones.

4 Runs with the Release Bars
============================

The runs with the release bars (``signoff run --release``) were made from
a clean checkout of the release commit 0a6e680, tagged v1.0, whose
``signoff.csv`` holds the figures of section 2, on the same build folder.
Under the release bars the pending list does not apply, so every open item
fails. The verdicts are shown below.

.. code-block:: text

   SIGNOFF FAIL hbmc_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hbmc_top (not signed off): 27 passed; failed: size, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Every other check passed with the figures of section 2, and the record
check passed at both levels (15 and 16 figures within their bounds of
``signoff.csv``). The slice's run took 31 minutes and the top's 1 hour 48
minutes, side by side. The failures are the items of section 5, each in
``signoff/pending`` with its cause and attempts.

5 Not Run or Open
=================

Open: the throughput goal (11.91 cycles per cell), the top's size (56,662
cells), the top's levels check and the top's global-route overflow (24
tracks after repair, bounded at 25), each in ``signoff/pending`` with its
cause and attempts. DRC ran in 36 of the slice's 120 windows and 157 of the
top's 784, drawn by the sign-off command, and passed in each.
