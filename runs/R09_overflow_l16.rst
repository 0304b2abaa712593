.. ============================================================================
.. R09_overflow_l16.rst
.. Top global-route overflow after repair, L16
.. ============================================================================

==============================================
R09 Top Global-Route Overflow after Repair
==============================================

1 Scope
=======

Layout L16 (commit 2a33a2c) follows release 1.0 (L15) and changes only the
top's placement and global-route stages, against the overflow that the
top's global route leaves after repair. The slice, the outline, the pins
and the route settings are those of L15. L16 has had no whole sign-off
run. It is judged by the stage logs and the project's own checks, and a
second build from the floorplan gave the same databases.

2 Cause
=======

On L15 the first route ended with 6 tracks over the adjusted capacity and
the full route after repair with 24, one track on each of 24 gcell edges.
Seventeen of them lay in the lowest 16.4 um of the strip over slices 1
and 2, and every one in the gcell just west of an M5 strap pair, where an
edge holds 15 to 28 tracks. The nets that crossed them were mostly the
crossbar's port data to the slices (223 crossings), the configuration bus
to every slice's crossbar (91), the gather's stages to its slots (75) and
the slices' read data (39).

Those trunks run at the height of the slices' pins, where all their sinks
are, and fill the band. The cut through the middle of slice 1 carries
about 780 east-west nets there, 9 per gcell on M4 and 8 on M6, which is
the adjusted capacity, against 3 to 6 per gcell in the upper strip. Repair
then adds about 24,500 buffers, of which about 3,200 sit between two long
east-west wires in that band. Such a buffer pins its trunk into the band,
and the router can no longer lift the run, so single tracks overflow
beside each strap column. Hold buffers are not the cause (16 of 940 cells
within two gcells of the edges).

3 Fix
=====

After setup repair at placement and after repair_design at global route,
a buffer added by that repair that lies in the 40 rows above the slices,
and whose nets all span at least 10 um and more east-west than north-south,
is moved up by 60 rows, unless its new place falls on a register file's
halo or off the core. The moved buffers are legalized and their nets
routed again before repair goes on. Without that step repair found the
strip full around them, put five buffers into the south band, and
legalization later moved them 100 um back up.

The figures of both layouts are given in the following table.

==================================  ===============  ===============
Figure                              L15              L16
==================================  ===============  ===============
Buffers moved, placement            --               633
Buffers moved, global route         --               3,179
Overflow, first route               6 tracks         4 tracks
Overflow, after repair              24 tracks        13 tracks
Setup, hold at global route         +45.9, +2.2 ps   +52.6, +5.8 ps
Detailed-route violations           0                0
Wire length                         1,124,134 um     1,160,558 um
ECO hold buffers                    2,430            2,066
After the ECO, on estimates         +36.2, +4.2 ps   +25.5, +7.6 ps
==================================  ===============  ===============

4 Own Checks
============

The project's own checks on L16 are given in the following table.

============================  ========================  ========================
Own check                     L15                       L16
============================  ========================  ========================
Flat setup, SS                +61.9 ps                  +61.9 ps
Flat hold, FF                 +11.8 ps                  +12.0 ps
Port registers, ``clk``, SS   565.6 to 586.6 ps         567.9 to 587.3 ps
Skew, ``clk``, SS             84.1 ps                   65.0 ps
Slice budgets                 32 of 32                  32 of 32
SLVT share                    4.58%                     4.90%
Scan shift                    14 chains pass            14 chains pass
============================  ========================  ========================

5 Trials Dropped
================

The 13 edges left on L16 are again one track over, 12 of them in the upper
strip and each but one in a gcell that holds an M5 strap. The horizontal
demand peaks at the cuts x = 308 um and x = 334 um (about 1,150 nets
between y = 130 and 160 um). There the east port's write data, the clock,
the gather's slots and the read data to the ports cross, and 116 of the
east half's read-data output registers sit east of their pins. Three
placement changes were tried at global route and dropped, as given in the
following table.

==========================================================  ===========  ============
Change                                                      First route  After repair
==========================================================  ===========  ============
L16                                                         4            13
Read-data output registers held under their half's pins     33           not reached
Density of 25% over the two peak columns                    21           17
One site of padding on the gather's 16,384 beat registers   34           not reached
==========================================================  ===========  ============

Holding the registers under their half's pins left the bit order within
each half as it was, so the same nets still crossed the peak. The density
limit cleared the upper strip and moved the overflow to the lower rows,
within the spread of about 15 tracks that placement changes give. The
padding moved it to the lower strip. A port order of the read data that
follows the slices' read-data pins could remove most of those crossings, but it
changes the pin order of the hand-off and has not been tried.

6 Not Run or Open
=================

L16 has had no whole sign-off run, so its clock slew, DRC, LVS, IR drop,
power, gate-level simulation and mutant draw are not judged, and the summed
IR drop was not formed. The overflow after repair is 13 tracks against
zero, still under the stage's bound of 25.
