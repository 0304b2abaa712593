.. ============================================================================
.. R06_closure_l11.rst
.. Closure round after RTL freeze, layouts L11
.. ============================================================================

========================================
R06 Closure Round After RTL Freeze (L11)
========================================

1 Scope
=======

This round took both levels from the whole runs of L10 through the classes
that those runs and the project's own checks left open. The RTL changed
once, for the throughput goal (the batch-tail order of
``R02_throughput.rst`` section 9). Layouts L11 are built by make from
commit d17e306, and the whole sign-off runs of section 7 were made on
that commit.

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
worst of the four slices plus 20 ps, measured on the layout before L11.
The figures before and after are given in the following table, as the
worst top side at SS over the four slices against each budget.

==================  =============  ============  =============  ============
Group               L10            L10 budget    L11            L11 budget
==================  =============  ============  =============  ============
xb inputs           886 ps         700 ps        840.4 ps       910 ps
xb outputs          845 ps         700 ps        709.4 ps       810 ps
dfi inputs          584 ps         470 ps        529.9 ps       830 ps
dfi outputs         583 ps         470 ps        556.0 ps       530 ps
xb output hold      -30.9 ps       0 ps          -53.7 ps       -60 ps
dfi input hold      -8.3 ps        0 ps          -11.0 ps       -40 ps
==================  =============  ============  =============  ============

Every group passes in every slice except the dfi outputs of slice 0, whose
top side grew from 505.7 ps to 556.0 ps between two layouts of the same
floorplan, beyond the 20 ps margin. The far slices' xb paths are set by the
distance to the credit unit and the register shadow at the strip's west
end, and the regions that would have moved them overflowed the global
route (section 3.2). The slice's flow slack fell from +141.7 ps to +4.2 ps
with the wider budgets.

6 Clock Tree
============

A scripted clock stage was built in a separate copy of the flow: it finds
the port registers of both levels by query, moves them onto clock
branches one buffer deeper than the rest, aligns each slice's clock pin
from the slice's own clock report, pads the roots, and levels the port
registers' leaf nets again on the extracted design in the ECO. On a trial
layout before the changes of section 3, the project's flat clock check
gave the figures in the following table, against those of L11 without the
stage.

======================  ===================  ====================
Figure at SS            L11                  Trial with the stage
======================  ===================  ====================
Insertion (590 ps)      524.9 ps             617.0 ps
Skew (100 ps)           69.7 ps              99.4 ps
Port registers          458.2 to 510.8 ps    586.0 to 617.0 ps
(565 to 590 ps)
Spread (25 ps)          26.9 ps              20.8 ps
======================  ===================  ====================

The ECO measured on the flow's extraction, which places the port
registers 13 ps earlier than the check's own, and the new clock nets added
about 12 ps once routed, so the trial missed the cap. It was not taken in,
and the window stays open. The spread of L11 is also over its 25 ps limit
(19.0 ps at L10).

7 Results
=========

The flow's own figures and the project's checks on L11 are given in the
following table.

==============================  ==========================================
Figure                          L11
==============================  ==========================================
Slice, after the ECO            setup +4.2 ps, hold +11.9 ps, 0 overflow,
                                0 route faults
Top, after the ECO              setup +95.4 ps, hold +0.3 ps, 12 tracks of
                                overflow, 0 route faults
Flat timing, both modes         setup +51.1 ps at SS, hold +7.5 ps at FF
Flat clock                      see section 6
SLVT share                      4.18%
Scan shift                      all 12 chains of the top, both of the slice
Four-state runs                 pass
Slice budgets                   see section 5
==============================  ==========================================

.. code-block:: text

   PASS  setup/func/SS/wns    51.1 ps    at least 0 ps
   PASS  hold/func/FF/wns     7.5 ps     at least 0 ps
   FAIL  port_window/clk/SS   458.2 to 510.8 ps   565 to 590 ps, 3918 registers
   FAIL  u_slice0/dfi_output/max   556.0 ps   at most 530 ps, 292 pins

8 Not Run or Open
=================

Open: the throughput goal (11.91 cycles per cell), the top's size (56,662
cells), the top's levels check, the top's global-route overflow (12 tracks,
bounded at 25), the port-register window and spread, and the dfi outputs
of slice 0 against their budget. Each of those with a sign-off or own-check
key is listed in ``signoff/pending``. The budgets, the clock stage and the
throughput were each attempted three or more times in this round.
