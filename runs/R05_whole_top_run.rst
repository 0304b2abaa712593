.. ============================================================================
.. R05_whole_top_run.rst
.. Macro-grid via plates and the top's whole sign-off run
.. ============================================================================

========================================================
R05 Macro-Grid Via Plates and the Whole Top Run (L10)
========================================================

1 Symptom
=========

A run of the remaining checks on the top of L08 failed DRC on one rule,
with 429 markers in 3 of the 157 windows that the command checks::

    drc  rule/M4.W.3  M4 vertical width may not be an even integer multiple of its minimum width
         first at (123.404, 74.88) to (123.404, 74.976), over slice 1

The slice's own run of the same GDS passed DRC, and the top's whole run of
L08 had not finished within its session, so no whole run of the top had
been recorded.

2 Cause
=======

Every marker lies on the M4 plate of the via ``VIA45_1_5_58_58``, which
joins the M5 straps of a slice's macro grid to the register files' M4 supply
rails. The grid generator draws the plate over the whole crossing, 0.312 um
by 0.096 um, and 0.096 um is four times the least M4 width of 0.024 um,
which the rule bars. Each slice holds 5,280 of these vias. The slice's DRC
checks 36 of its windows and none of them held such a via, while the top's
157 windows include three over slice 1 that do.

3 Change
========

After the grid is generated, each M4-M5 via whose M4 plate is an even
multiple of the least width tall is redefined with the same row of cuts and
a plate one least width shorter (0.072 um), centred on the cuts (procedure
``trim_m4_via_plates``). The via keeps its name, so every reference to it
follows. The register files' own rails are part of their abstract, which
has no layout in the GDS, and are not changed.

The bench also gained checks for five mutants that had survived the mutant
draws: no ACT with four refresh steps owed, ACTs of a lone busy bank timed
against tRC, the register test with a long tFAW and tCCD_S, and both read
ports stopped for 500 cycles in the backpressure run.

4 Results
=========

Both levels were rebuilt from commit 11a64a6 with four threads (L10) and
run whole by the sign-off command at commit 881e136, which differs from it
only in the bench. The slice ends in SIGNOFF OPEN with 27 checks passing
and only its throughput goal open, as in L07. The top's whole run is the
first to finish, after 2 h 34 min with five jobs, and ends in SIGNOFF OPEN
with 26 checks passing. DRC passes in its 157 windows with no marker of a
judged rule. The verdict lines of the two runs are the following::

    SIGNOFF OPEN hbmc_slice (not signed off): 27 passed; open: goals
    SIGNOFF OPEN hbmc_top (not signed off): 26 passed; open: size, levels, goals
    hbmc_top  size    cells: 56662 cells (at most 48000), buffers and ties aside
    hbmc_top  levels  hbmc_slice: build/signoff/hbmc_slice/report.json says OPEN
    hbmc_top  goals   bench_slice_cycles_per_cell: 12.27 (at most 10)

The figures of both runs are in ``signoff.csv``, and the main ones are
given in the following table.

==============================  ===================  =====================
Figure                          Slice (L10)          Top (L10)
==============================  ===================  =====================
Setup slack, SS                 +54.9 ps             +40.2 ps
Hold slack, FF                  +9.4 ps              +6.3 ps
Port register skew, SS          5.0 ps               27.1 ps (58.8)
Static IR drop, VDD and VSS     0.29 %, 0.33 %       1.66 %, 1.90 %
Power, workload at TT           33.7 mW              173.4 mW
DRC windows, markers judged     36 of 120, 0         157 of 784, 0
Mutants, all and control        28 of 30, 18 of 20   26 of 30, 17 of 20
Line and branch coverage        99.0 %, 98.7 %       99.4 %, 98.9 %
==============================  ===================  =====================

The top's setup path is ``tm_wr1_valid`` to the enable of a write
crossbar entry's clock gate, and its hold path is a scan shift between two
register shadow flip-flops. The project's own checks on L10 give flat
setup slack of +28.5 ps at SS and flat hold slack of +6.4 ps at FF in
both modes, clock insertion of 548.0 ps with 75.0 ps of skew, 4.88 % SLVT
cells, and a summed drop of 1.95 % on VDD and 2.23 % on VSS against 3 %.
The scan shift passes through all 12 chains of the top and both of the
slice, and the four-state runs pass.

5 Not Run or Open
=================

The top's mutant draw in the whole run left seven survivors, and the
slice's two. The bench gained checks for them in two further commits, and
runs of the bench and mutant checks alone give the draws in the following
table.

=======  =============================  ====================  ====================
Commit   Bench                          Slice, all / control  Top, all / control
=======  =============================  ====================  ====================
881e136  whole runs (L10)               28 of 30, 18 of 20    26 of 30, 17 of 20
8cb1ab2  tRC on every bank, blocked     30 of 30, 18 of 20    26 of 30, 17 of 20
         read at a read batch's end
59021a7  full activate window, push     30 of 30, 18 of 20    28 of 30, 17 of 20
         and pop in one bank queue
=======  =============================  ====================  ====================

The tFAW survivor was a timer that never ran down after reset, so its
slice allowed three ACTs in a window instead of four. That is stricter than
the rule, and only a check that four ACTs issue early in a full window
shows it. The bank-queue survivor acted only when a push and a pop reached
the same queue in one cycle, which credit-limited traffic never brings.

Five survivors remained at the top and two at the slice. Each is listed in
the following table with the way it is now answered. The numbers are those
of the mutant lists of the two draws.

=====  ===  ==========================================  =========================
Level  No.  Mutation                                    Answer
=====  ===  ==========================================  =========================
top    22   write buffer, free mask bit 15 set by       equivalent, by reasoning
            every free
top    31   reorder buffer, bit 1 of the second cell's  equivalent, proved
            clear value inverted
top    94   reorder buffer, reset of slot 8's arrived   ``reset_core``
            beats lost
top    95   scheduler, age of bank 6 cleared in every   ``stress``
            cycle
top    100  bank queue, same-cell conflict of the       ``collide``
            oldest write ignored
slice  97   scheduler, age limit compare of bank 7      ``stress``
            inverted
slice  100  scheduler, column address loaded in every   equivalent, proved
            cycle
=====  ===  ==========================================  =========================

The three runs gained one phase each, and each phase was seen to fail on
its mutant with the bench built on the mutant lists of the two draws. In
``reset_core`` twelve fetched cells per slice wait behind stalled read
ports when the core is reset. After the reset eight reads per slice fill
reorder slots 0 to 7 behind a full gather, and one more read takes slot 8
with tRCD at 200. Its slice must not send it before its data arrives::

    ERROR 13909.140 ns (cycle 11828) tm_rd0: read 42 pointer 005aefa9 beat 0: data 57f41ee6831f20b6, expected 6d57816fbdf19bf7

In ``stress`` every bank of every slice in turn holds a write for 64 cycles
while the enable is off, and a newer write waits in the bank that the
round robin would take next. The first ACT must go to the old queue::

    ERROR 31669.092 ns (cycle 26930) dfi3: first ACT to bank 14, while bank 6 had waited over 92 cycles, past the age limit of 48
    ERROR 34667.892 ns (cycle 29480) dfi0: first ACT to bank 7, while bank 15 had waited over 92 cycles, past the age limit of 48

The second line is the slice's mutant, whose bank 7 counts as old at once.
In ``collide`` a read waits in each bank of pc0 while all reorder slots
are held, with a write behind it to the same cell of a row whose low four
bits match. No command may start until the ports are released, and the
read must then be activated first::

    ERROR 13225.884 ns (cycle 11247) dfi0: ACT to bank 2 row 0133 while every reorder slot was held and its read waited

The earlier reason for this survivor, a pointer recycled while its read is
outstanding, missed this case. The specification keeps arrival order for
such a false match, and the ports show it.

The two proved survivors are checked by ``make formal-mutants``, which
builds each mutant from its unit's source and proves it equivalent to the
unit by induction over registers matched by name, starting from one reset.
The logs are ``build/formal/hbmc_sched_col_addr.log`` and
``build/formal/hbmc_reorder_second.log``. The column address proof covers
the scheduler with the PHY registers and compares ``dfi_col_addr`` only
while ``dfi_col_valid`` is high, the write buffer's beat address only
while it is read, and the returned beat's slot and index only while a read
is outstanding. Compared in every cycle, ``dfi_col_addr`` fails the proof.
The reorder proof stands the macros in with models that record each access,
and compares the second cell's arrived beats only while that cell has not
finished, because only then are they read. Matched without that condition,
the register fails the proof.

The write buffer's slot-15 mutant is equivalent by reasoning only. Its mask
marks slot 15 free early, but the lowest free slot is always taken first,
so slot 15 is given out only while slots 0 to 14 hold cells. With slot 15's
own cell that makes 16 cells, and the top then holds no credit for another
write. A proof by reachability over the buffer and its mutant, with the
credit limit and frees of whole cells assumed, ran 20 minutes without a
result and was dropped.

Runs of the bench and mutant checks alone give the new draws in the
following table, beside the draws that they replace.

=======  =============================  ====================  ====================
Commit   Bench                          Slice, all / control  Top, all / control
=======  =============================  ====================  ====================
59021a7  as above                       30 of 30, 18 of 20    28 of 30, 17 of 20
--       reset with fetched cells,      30 of 30, 19 of 20    28 of 30, 20 of 20
         old queues, row match
=======  =============================  ====================  ====================

The 12 runs now simulate 239 us in place of 220 us and take 8.2 s in
place of 7.1 s. They also pass in the simulator of the project's own
checks. A sweep of the ``stress`` run over seeds 1 to 8 fails seed 5, with
the bench before these phases as well, on six owed refresh steps at TREFI
48 in the phase of refresh rounds. That is not yet explained.

Still open, each in ``signoff/pending``: the throughput goal (12.27
cycles per cell), the top's size (56,662 cells), the port-register window
of the clock plan (477.4 to 514.5 ps) and the slice port budgets. The
DRC of both levels runs on a sample of windows (a fifth of the top's,
36 of the slice's 120), so the rest of the die is not checked.
