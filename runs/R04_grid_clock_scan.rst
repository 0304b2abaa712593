.. ============================================================================
.. R04_grid_clock_scan.rst
.. Power grids, macro clocks, scan ports and the top's tree
.. ============================================================================

=======================================================
R04 Power Grids, Macro Clocks and Scan Ports (L07, L08)
=======================================================

1 Symptoms
==========

The first whole sign-off runs (L05, L06) failed IR drop at both levels, the
top's slew and its setup on two scan ports, and the flat clock check read
690 ps of insertion against 590. The failing items were the following::

    hbmc_slice  ir     drop/VDD 1.36 %, drop/VSS 1.26 % (at most 0.5)
    hbmc_top    ir     drop/VDD 15.8 %, drop/VSS 10.8 % (at most 2.5)
    hbmc_top    slack  setup/func/SS -49.8 ps, scan_in[11] to u_slice3/scan_in[1]
    hbmc_top    electrical  12 pins over the 0.32 ns slew limit at SS

2 Causes
========

Power. The slice drew 58.7 mW in the workload run, 49.8 mW of it in its
eight macros. The register file's Liberty charges 1.345 pJ for every edge at
each of its two clock pins, enabled or not, so a macro on a free clock draws
4.6 mW at 850 MHz before the 1.5 mW that sign-off adds. The slice's drop map
peaked at the macros (8.8 mV), whose M4 rails met only one or two core M5
straps each, and at the first row above and below each lane, whose rail lay
exactly on the edge where the grid's macro halo cut the core straps.

At the top, every bump was a single point on a 1.6 um M9 strap, the straps
stood 21.6 um apart, and the east end of the die had no supply bump, so the
drop never fell below 35 mV even in the strip and reached 111 mV at slice 3.

Scan ports. The ports of the slices' chains stood on the west edge, so in
mode ``func`` the path from ``scan_in[11]`` crossed 400 um of the strip to
slice 3, within the 588 ps scan budget.

Slew and congestion. The ECO stage repaired timing but not slew, and the
global route overflowed by 21,934 tracks with a reserve of 0.25 on every
layer, which sent nets on detours through the strip's middle.

Clock. The root was padded by 25 ps steps until the port registers' mean
reached 578 ps on placement estimates. Routing adds about 28 ps to that
mean, and the latest sink of ``clk`` lies about 55 ps after it, so the
routed tree ended near 680 ps.

3 Changes
=========

The following changes were made, each from its cause above.

1. The macro wrapper clocks each macro port through a clock gate enabled by
   that port's enable.
2. Each slice macro gets M5 straps 1.08 um apart over its M4 rails, joined to
   the M6 straps, and the grid's macro halo is half as tall as the placement
   halo.
3. The top's bumps stand on a 43.2 um grid for each net over the whole die,
   the ground grid half a pitch off, and each lands on an M9 strap of its own
   net. M8 and M9 carry 2 um straps 8.64 um apart for each net, with a ground
   strap of M8 over the south band, and M7 runs 5.4 um apart. The feed
   points of the sign-off file are written by ``scripts/bump_sources.py``.
4. The ports of chains 4 to 11 stand on the south edge in the channel beside
   their slice.
5. The ECO repairs slew first, and the global route keeps a reserve of 0.15,
   since the router had finished the first routed top with no violation from
   an overflow of 18,838 tracks at 0.25.
6. The root is padded so that the latest routed sink stays under 590 ps.

4 Results
=========

The drop of each level before and after is given in the following table.
The slice runs are the sign-off command's ``ir`` check on the routed slice;
the top figures name their run.

==============================================  ========  ========
Design                                          VDD       VSS
==============================================  ========  ========
Slice, L05                                      1.36 %    1.26 %
Slice, gated macro clocks, macro straps         0.32 %    0.78 %
Slice, and the shorter grid halo (L07)          0.32 %    0.32 %
Top, L06                                        15.8 %    10.8 %
Top, bump grid and mesh, slices at 58.7 mW      3.83 %    4.32 %
Top, M7 at 5.4 um, slices at 33.7 mW (L08)      1.66 %    1.90 %
==============================================  ========  ========

The slice's power fell from 58.7 mW to 33.0 mW with the gated macro
clocks. The global route of the top overflowed by 1,853 tracks with the
reserve of 0.15 (21,934 with 0.25), and its setup slack after repair rose
from -59.4 ps to +30.0 ps. The scan port items and the slew items pass.

5 ECO Stage
===========

The routed top of L08 had +41.2 ps of setup and -5.8 ps of hold before its
ECO stage, and the flat timing read -40.5 ps after it, on the east free
list's macro read paths to its head registers. The ECO had run repair_design
because hold needed repair, although the extracted design had no slew miss,
and on the estimates of the incremental route it buffered the long read-data
net with ten cells, two of them BUFx2::

    239.8  769.1 ^ g_list[2].u_freelist.u_sram.u_macro/rdata_out[0]
     98.8 1251.4 ^ load_slew67270/Y (BUFx2_ASAP7_75t_L)
    130.7 1382.2 ^ max_length75654/Y (BUFx2_ASAP7_75t_R)
           -40.5   slack (VIOLATED)

The ECO now runs repair_design only if the extracted design misses slew.
From the same routed database (L09), the flat timing is given in the
following table.

=================================  ==========  ==========
Flat timing                        L08         L09
=================================  ==========  ==========
Setup, func, SS                    -40.5 ps    +28.5 ps
Setup on the free-list read paths  -40.5 ps    +39.2 ps
Hold, func, FF                     +6.5 ps     +6.4 ps
Clock insertion, SS                549.1 ps    548.0 ps
Clock skew, SS                     76.1 ps     75.0 ps
=================================  ==========  ==========

The whole sign-off run of the top was made on L08, which was already under
way when the cause was found. L09 has been judged by the project's own flat
timing and clock checks and by the sign-off command's slack check alone.
