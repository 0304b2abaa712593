.. ============================================================================
.. R11_empty_build_and_l17.rst
.. Sign-off from an empty build folder, and layout L17
.. ============================================================================

=========================================================
R11 Sign-off from an Empty Build Folder, and Layout L17
=========================================================

1 Scope
=======

Records R08 and R10 ran ``make signoff`` from a clean checkout but with a
copy of the layout's build folder, so no stage ran again. A run from an
empty build folder showed two faults that the copies hid: the top's
constraint audit ran past the time that ``patience = 2`` allows on a slower
machine, and the own checks failed because nothing that ``make signoff``
runs made the top's final extraction. Both were fixed in commit fbb7ddc,
and this record gives the first ``make signoff`` from an empty build folder
(section 2). It also gives layout L17, both levels laid out again with
delivery in order per pseudo-channel (run record R02, section 10), and the
changes that its layout needed (sections 3 to 5).

2 Whole Sign-off of L16 from an Empty Build Folder
==================================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit fbb7ddc, whose design and flow are L16's, with an empty build
folder. Every stage ran, and the run took 3 hours 19 minutes, as listed in
the following table.

=================================  ===================  ===========
Step                               Time (UTC)           Duration
=================================  ===================  ===========
Synthesis and layout, both levels  13:29 to 13:51       22 min
Sign-off run of the slice          13:51 to 14:24       33 min
Sign-off run of the top            14:24 to 16:42       2 h 18 min
  of which the constraint audit    14:57 to 16:25       1 h 28 min
Own checks (routed)                16:42 to 16:48       6 min
=================================  ===================  ===========

The verdicts are shown below, and they are those of R10.

.. code-block:: text

   SIGNOFF OPEN hbmc_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN hbmc_top (not signed off): 26 passed; open: size, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: PASS (routed)

Every figure that the record check reads came out as in ``runs/signoff.csv``
(setup +63.3 ps, hold +11.4 ps, 56,828 synthesized cells, 177.76 mW at the
top; the slice's as in R10), so the record file is unchanged. The audit
times the 3,430 ports one at a time on one thread. It took 1 hour 28 minutes
here, within the 2 hours of ``patience = 2``, and had not finished in 2
hours on a slower machine, so the top now has ``patience = 4``. The own
checks depend on the layout files that they read, so that they built the
top's final extraction themselves, and all passed with the figures of R10,
shown below.

.. code-block:: text

   PASS  setup/func/SS/wns                   61.9 ps                       at least 0 ps
   PASS  hold/func/FF/wns                    12.0 ps                       at least 0 ps
   PASS  insertion/clk/SS                    587.3 ps                      at most 590 ps, 47019 sinks
   PASS  port_window/clk/SS                  567.9 to 587.3 ps             565 to 590 ps, 3918 registers
   PASS  ir_sum/VSS                          2.236 %                       at most 3.0 %, top 1.967 % and slice 0.269 %

3 Layout L17
============

L17 is both levels built from commit c30973d, with the RTL of delivery per
pseudo-channel. The synthesized counts are given in the following table,
buffers and ties aside.

=====================  ==========  ==========
Level or unit          L16         L17
=====================  ==========  ==========
``hbmc_slice``         23,213      23,651
``hbmc_top`` flat      56,662      45,968
``hbmc_rd_gather``     33,445      22,467
=====================  ==========  ==========

The sign-off size check of the top, run alone on L17's synthesis, passes
with 45,992 cells against 48,000, so its pending row was removed.

The slice gained the pointer of each reorder slot (16 x 21 flip-flops), the
issue stamps and the head status. With a hold mux on each of these
flip-flops it synthesized to 24,795 cells, and the floorplan check of CI
failed on the slice's utilization at placement, 58.6% (4,100 um2 of cells)
against 54% +- 4%, where L16 had 56.1%. The pointers and stamps now sit
behind a clock gate per slot, the stamps are six bits wide, and the reorder
macros' write masks follow their write enable instead of taking a tie cell
per bit, which gives 23,651 cells and 57.6% (4,001 um2). Its first global route after repair
ended with one track of M5 over capacity at (7.4, 80.4) um, where two tie
cells of the write buffer's outer macro column, placed by repair inside
the soft keep-out beyond the column's end, ran their wires down over it.
A cell padding for the tie cells did not move them. With the keep-out hard
(row-end cells aside) the slice's global route ends with no overflow.

4 Read Port Pins and Global Route
=================================

Each read port now serves only its two slices, so its pins were placed
over them, on either side of the read-request and recycle ports, with the
write ports at the ends. The top's global route results are given in the
following table, as tracks over capacity before and after repair.

==========================================  =======  ======  ===========
Top, pin plan and RTL                       Before   After   Result
==========================================  =======  ======  ===========
L16, read data alternating in the middle    4        13      --
L17a, read ports over their slices          0        0       superseded
L17b, pointers from the slices              0        1       superseded
L17, reorder slots gated                    0        2       kept
Read and write data bits alternating        3        2       dropped
East write port inside the east read port   0        1       dropped
==========================================  =======  ======  ===========

L17a had the slices' pointers in a FIFO of the top and the landing entries
in the same polarity as the strip stage before them. L17b took the pointers
from the slices (45,968 top cells), and L17 adds the slice's gated slot
registers of section 3; each moved the placement. On L17 one track lies in
the top rows by the north pins at (370.5, 157.9) um, where repair buffers
on the east write port's data meet the east read port's pins, and one in
the strip at (162.5, 117.4) um. The two trials were made on L17b. Detailed
routing ended with no violation. The
overflow stays in the pending list (goal 0, bound 25).

5 Clock ECO on the Extracted Band
=================================

With the ECO's fixed root offsets (``clk`` 5 ps, ``aclk`` -3 ps, measured on
L13), the flat clock check on L17b failed:

.. code-block:: text

   FAIL  insertion/clk/SS                    591.5 ps                      at most 590 ps
   FAIL  port_window/clk/SS                  571.5 to 591.5 ps             565 to 590 ps, 3961 registers

The ECO now pads each root 15 ps short of the target on its estimates,
routes and extracts its edits, measures the band flat as the flat clock
check does, pads each root by the distance of the band's centre below the
window's centre (577.5 ps), and routes, extracts and measures again. On L17
it gave the following lines (on L17b 550.6 to 570.7 ps and then 568.0 to
588.0 ps for ``clk``).

.. code-block:: text

   6_3_eco_clock: clk port registers at 548.6 to 566.2 ps
   6_3_eco_clock: aclk port registers at 559.3 to 562.5 ps
   6_3_eco_band: clk port registers at 569.0 to 586.6 ps
   6_3_eco_band: aclk port registers at 577.0 to 580.1 ps

The ECO's repair then ended at setup +45.3 ps and hold +12.0 ps on route
estimates. The own checks that read the layout (``make own-flat-clock
own-flat-timing own-slice-budgets own-slvt OWN_PARASITICS=routed``) then
passed on L17 with the figures in the following table. The IR drop sum,
scan and four-state checks need the sign-off runs or were not run on L17.

==============================  ==================  ==================
Own check                       L16 (section 2)     L17
==============================  ==================  ==================
Flat setup, SS, ``func``        +61.9 ps            +33.0 ps
Flat hold, FF, ``func``         +12.0 ps            +12.2 ps
Insertion, ``clk``, SS          587.3 ps            586.8 ps
Skew, ``clk``, SS               65.0 ps             57.8 ps
Port registers, ``clk``, SS     567.9 to 587.3 ps   569.0 to 586.8 ps
Port registers, ``aclk``, SS    570.1 to 575.6 ps   577.0 to 580.3 ps
Slice budgets, 32 groups        pass                pass
SLVT share                      4.90%               4.33%
==============================  ==================  ==================

The slice budgets were not derived again: every group of every slice
meets the one set in the slice's constraints on L17.

6 Sign-off Checks Run on L17
============================

The sign-off command ran on L17 with ``--only`` and folders of their own, on
the groups that need neither the bench nor the slice's whole run and leave
out the top's one-thread constraint audit: placement, size, structure,
design, grid, crossings, equivalence, LVS, RTL, parasitics, electrical,
slack, corners, macros and routing, and at the slice also clocks and DRC.
Every group passed except the top's design check, which failed because the
bench then listed 15 runs against at most 12 (section 7). Their figures are
given in the following table, beside L16's whole runs.

==========================  ==============  ==============  ==============  ==============
Figure                      Slice, L16      Slice, L17      Top, L16        Top, L17
==========================  ==============  ==============  ==============  ==============
Setup slack, SS             +31.3 ps        +18.2 ps        +63.3 ps        +83.6 ps
Hold slack, FF              +13.7 ps        +12.8 ps        +11.4 ps        +12.1 ps
Synthesized cells           23,213          23,651          56,828          45,992
Top cell area               --              --              18,007.6 um2    13,125.3 um2
Top wire length             --              --              1,165,922 um    851,837 um
==========================  ==============  ==============  ==============  ==============

7 Not Run
=========

L17 has not had a whole sign-off run: the bench, coverage, mutants,
gate-level simulation, power, IR drop, the constraint audits and the top's
DRC and levels were not run on its layout. ``make signoff`` from an empty
build folder on L17 and the runs with the release bars on each level are
still to be made, and release 1.1 has not been cut.

The sign-off's bench check allows at most 12 runs, and the three new read
runs were first listed as runs of their own (15). A CI dry run of the bench,
coverage and mutant checks at commit 427192f otherwise passed the bench
(19 of 19 items, figure 11.33), coverage and the mutant bars. Its draw left
two survivors: bit 15 of the write buffer's free decoder stuck at 1, proved
equivalent by ``make formal-mutants``, and bit 8 of ``left`` in the refresh
planner's quiet term (``rtl/slice/hbmc_refresh.sv``) stuck at 0, which has no
better test or proof yet. With the three runs folded into ``backpressure``,
the CI dry run at commit a476adb (fresh clone, empty home, four threads)
passed all nine steps, the longest the bench, coverage and mutant group in
1,054 s, with the same two survivors.
