.. ============================================================================
.. R06_closure_l11.rst
.. Closure round after RTL freeze, layouts L11 to L13
.. ============================================================================

==============================================
R06 Closure Round After RTL Freeze (L11-L13)
==============================================

1 Scope
=======

This round took both levels from the whole runs of L10 through the classes
that those runs and the project's own checks left open. The RTL changed
once, for the throughput goal (the batch-tail order of
``R02_throughput.rst`` section 9). Layouts L11 are built by make from
commit d17e306, and the whole sign-off runs of section 7 were made on that
commit. L12 (commit fc9c162) adds the scripted clock stage of section 6,
and L13 (commit 9d565b5) the slice budgets derived on L12.

2 Outline
=========

Both outlines became locked goals at RTL freeze. The first sign-off run of
the slice with the batch-tail RTL failed the goal, because the flow still
sized the slice's die from its synthesized area.

.. code-block:: text

   FAIL  goals   fail die_area_um2/max: 11108 (at most 11067)

The slice's die is now set to 115.128 x 96.12 um, and the top's floorplan
stops if its derived die is not 482.544 x 159.84 um.

3 Global-Route Overflow
=======================

3.1 Cause
---------

The router had accepted 1,910 tracks of overflow at the top since L08, and
the stage's comment said that it would stop on any. Global routing now
sums the congestion report after the first route and after the repaired
design's route, and stops above the bound of its level. The check was seen
to fail on the top at its first run (``global route leaves 158 tracks
over capacity``). The overflow lay in the strip's lowest rows, over the
middle of the die, where the gather's stages and slots sit above the
slices' north pins. Of the 140 edges left in one run, 139 lay in gcell
columns that held a VDD and VSS pair of M5 straps 0.072 um apart, whose
via stacks cut the east-west tracks every 5.4 um.

3.2 Changes
-----------

The changes kept are listed in the following table with the overflow after
the first route of the top. Each row includes the ones above it, and
figures from one row to the next differ by up to about 15 tracks for
placement changes that do not touch the overflowing region.

====================================================  ==================
Change                                                Overflow (tracks)
====================================================  ==================
L10                                                   1,910
Placement target 0.62 -> 0.52                         1,281
Target 0.50, route reserve 0.15 -> 0.10               87 to 158
South band kept free until its port buffers are in    149
M5 straps of the two nets half a pitch apart          13 to 25
Read-data pins of the two ports alternating           26
Gather stages padded by 4 sites                       3 to 21
Halo of 1.62 um above the slices                      3 to 7
====================================================  ==================

The following variants were worse and were dropped: a low-density band
above the slices (1,849), regions that held each slice's crossbar and
gather stages above it (9,408), a region in the strip's middle for the
credit unit, allocator and register shadow (17,795, and 32 for the shadow
alone), a slice halo of 2.16 um (the route failed), a placement target of
0.46 (16) and padding of 6 sites (13).

After timing repair the top's full route of L11 ends with 12 tracks. The
strip's east-west cut east of slice 2 holds 2,193 nets against about 2,600
tracks, and without delivery in order per pseudo-channel, whose best case
missed the throughput goal (``R02_throughput.rst`` section 8), the read
data still crosses the strip's middle. The top's stage therefore stops
above 25 tracks, not at zero, and the detailed router finishes with no
violation. This item is open.

The slice overflowed by 1 to 9 tracks beside its macro lanes, where the
outer columns' wires and the write data to the lower macros must pass
through the gap between the columns. The lanes' gap grew to 7.02 um with
the rows cut across it, the core beyond the outer columns' ends is a soft
placement blockage, the repaired design is routed again in full, and the
slice's placement target is 0.55. The slice routes with no overflow.

4 Detailed-Route Faults
=======================

With a 6.48 um lane gap the slice's detailed routing ended with 12 faults
at the inner west column's pins, and the flow still wrote a GDS.

.. code-block:: text

   Violations left: 8 Lef58EolKeepOut on M5, 3 Short on M5, 1 Lef58SpacingEndOfLine on M5.

The routed slice then failed its own parasitic extraction (``RCX-0577 6
faults of the layout``). Both levels now stop on any violation that
detailed routing or the ECO's reroute leaves. A gap of 5.94 um gave the
same faults and 7.02 um routes clean.

5 Slice Port Budgets
====================

``make own-budget-derivation`` measures the top side of every slice port
group on the routed top at SS and FF and splits each group's worst path
into its parts. The budgets of the specification (section 6.5) are the
worst of the four slices plus a margin. They were derived twice in this
round: on the layout before L11 with 20 ps of margin (used by L11 and
L12), and on L12 with 30 ps (used by L13). The worst top side at SS over
the four slices is given in the following table against the budget that
each layout was built to.

==================  ==========  =================  =================  =================
Group               L10 (700,   L11 (910, 810,     L12 (as L11)       L13 (810, 810,
                    470)        830, 530)                             530, 640)
==================  ==========  =================  =================  =================
xb inputs           886 ps      840.4 ps           772.9 ps           640.1 ps
xb outputs          845 ps      709.4 ps           778.3 ps           747.7 ps
dfi inputs          584 ps      529.9 ps           497.6 ps           477.4 ps
dfi outputs         583 ps      556.0 ps (fail)    608.7 ps (fail)    552.0 ps
==================  ==========  =================  =================  =================

The top side of single groups moved by up to 50 ps between two layouts of
the same floorplan, beyond the first margin of 20 ps. With the clock stage
of L12, the slices' ``dfi_`` registers launch late, and the top's hold
repair added up to 127 ps of buffers on the dfi outputs. The far slices'
xb paths are set by the distance to the credit unit and the register
shadow at the strip's west end, and the regions that would have moved them
overflowed the global route (section 3.2). With L11's budgets the slice of
L12 missed setup by 7.7 ps at sign-off (``dfi_rddata[67]``, 130 endpoints),
since its dfi inputs had only 311 ps inside; L12's measurement gave them
611 ps.

6 Clock Tree
============

The scripted clock stage finds the port registers of both levels by
query, moves them onto clock branches one buffer deeper than the rest (35
ps late in the slice, 25 ps at the top), aligns each slice's clock pin
from the slice's own clock report, pads the roots, and in the ECO levels
the port registers' leaf nets again on the extracted routed design, routes
and extracts its edits, and repairs setup and hold on that extraction. Its
first version measured in the ECO on the flow's extraction while the flat
check used the layout tool's own, which places the top's port registers
13 ps later, and it missed the cap on a trial layout (617 ps). The ECO,
the views and the flat checks now read one extraction, the flow's. The
flat clock check at SS gives the figures in the following table.

======================  ===================  ===================  ===================
Figure at SS            L11                  L12                  L13
======================  ===================  ===================  ===================
Insertion (590 ps)      524.9 ps             587.1 ps             588.5 ps
Skew (100 ps)           69.7 ps              73.3 ps              95.0 ps
Port registers          458.2 to 510.8 ps    566.4 to 587.1 ps    564.6 to 588.5 ps
(565 to 590 ps)
Spread (25 ps)          26.9 ps              12.5 ps              12.2 ps
``aclk`` port           471.8 to 477.9 ps    571.6 to 578.3 ps    571.1 to 578.1 ps
registers
======================  ===================  ===================  ===================

The ECO aims each root by an offset between its placement estimate and
the routed extraction. On L12 the ``clk`` offset of 13 ps, measured on the
trial layout, left the latest port register at 598.3 ps, 8 ps over the
cap, and an offset of 2 ps then gave the figures above. On L13 an offset of
2 ps leaves the earliest port register 0.4 ps under the window, and 3 ps
gives 566.2 to 590.1 ps, over the cap: the band of all port registers is
24 ps wide, so no offset meets both ends, and the cap is kept. The widest
group is the slices' ``dfi_`` registers as aligned to each other, and
narrowing it is the next step. These offsets are constants of a layout.

7 Results
=========

The flow's own figures and the project's checks on the three layouts are
given in the following table. The flow's slack is its own after the ECO,
on route estimates, and overflow is the global router's after repair.

==========================  ==================  ==================  ==================
Figure                      L11                 L12                 L13
==========================  ==================  ==================  ==================
Slice setup, hold (flow)    +4.2, +11.9 ps      -5.1, +12.1 ps      +37.9, +13.8 ps
Top setup, hold (flow)      +95.4, +0.3 ps      +14.7, +11.2 ps     -4.7, -3.1 ps
Overflow, slice and top     0 and 12            0 and 12            0 and 13
Route faults                0                   0                   0
Flat setup at SS            +51.1 ps            +45.0 ps            +37.2 ps
Flat hold at FF             +7.5 ps             +11.9 ps            +12.1 ps
SLVT share                  4.18%               3.80%               4.58%
Slice budgets               dfi out, slice 0    dfi out, slice 0    pass
Flat clock                  window missed       pass                window 0.4 ps under
==========================  ==================  ==================  ==================

The top's flow figures after the ECO of L12 and L13 are on route estimates
of the repaired nets, which read the ECO's own edits unrouted; the flat
timing and the sign-off command read the final extraction. Scan shift
through all chains and the four-state runs pass on L11 and L13, and the
summed drop of L11 passes (1.999% VDD, 2.147% VSS against 3%).

The whole sign-off runs of L11 ended as follows.

.. code-block:: text

   SIGNOFF OPEN hbmc_slice (not signed off): 27 passed; open: goals
   SIGNOFF OPEN hbmc_top (not signed off): 26 passed; open: size, levels, goals

The slice passes timing at both corners (setup +2.6 ps, hold +12.2 ps),
IR drop (0.31%), DRC, LVS, equivalence, gate-level simulation, coverage
(99.0% of lines, 98.8% of branches), its clocks and its mutant draw (28 of
30, 19 of 20), with power at 34.5 mW. Its draw, new with the batch-tail
logic, left two survivors without a bench check: a bank-queue entry flag
of bank 6 stuck at 0, and the inverted constant 8 of the tail's count of
beats left, which changes only which legal column goes first.

The top passes timing at both corners (setup +94.3 ps, hold +7.2 ps), the
clock and constraint audits, IR drop (1.69% VDD, 1.94% VSS against 2.5%),
DRC in 157 of its 784 windows, LVS, routing, gate-level simulation,
coverage (99.5% of lines, 98.9% of branches) and its mutant draw (28 of 30,
20 of 20), with power at 174.2 mW, in 2 hours 7 minutes at 4 jobs. Its
size (56,662 cells), the throughput goal and the slice's open run (levels)
are open. Its survivors are the write buffer's slot-15 mask, judged
equivalent by reasoning (``R05_whole_top_run.rst`` section 5), and bit 5 of
one bank group's beat sum in the batch-tail logic, which again changes only
which legal column goes first.

On L12 the slice missed setup at sign-off by 7.7 ps (section 5). L13 was
judged by the sign-off command's slack and electrical checks at both
levels and the slice's clock checks: all pass, with slice setup +31.3 ps and hold +13.7 ps,
and top setup +44.1 ps and hold +11.2 ps, against the slice's -7.7 ps on
L12.

8 Not Run or Open
=================

Open: the throughput goal (11.91 cycles per cell), the top's size (56,662
cells), the top's levels check, the top's global-route overflow (13 tracks,
bounded at 25) and the port-register window's floor (0.4 ps on L13). Each
of those with a sign-off or own-check key is listed in
``signoff/pending``. The whole sign-off command has not run on L13. The
budgets, the clock stage and the throughput were each attempted three or
more times in this round.
