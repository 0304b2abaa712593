.. ============================================================================
.. R01_first_placement.rst
.. First placement of the slice and the top
.. ============================================================================

==============================
R01 First Placement (L01-L04)
==============================

1 Result
========

Both levels were synthesized at full size and taken through floorplan, power
grid, scan flop swap, stitching by location and global placement with timing
repair, at 1.176 ns. The slice holds its eight macros and the top its four
free-list macros and four slice abstracts, so the block has all 36 macros.
The figures are given in the following table (SS corner, mode ``func``,
placement parasitics, ideal clocks).

==========================  ===============  ===============
Figure                      hbmc_slice       hbmc_top
==========================  ===============  ===============
Synthesized cells           22,621           56,668
Placed cells                25,245           80,111
Die                         114.7 x 96.1 um  480.8 x 159.8 um
Utilization                 55.6%            79.7% of strip
Setup WNS                   +87.6 ps         +38.9 ps
Hold WNS                    +25.5 ps         +25.3 ps
SLVT share                  2.0%             3.6%
Scan chains                 2                4 own, 8 through slices
==========================  ===============  ===============

The worst paths are the slice's eligibility precompute and the top's status
counter, as the following lines of the placed reports show::

    87.6  23  u_bank_queue.count[10][1]     -> u_sched.eligible_read[0]
    95.0  21  u_sched.refresh_target[2]     -> u_refresh.ref_bank[0]
    38.9  30  u_axi_regs.rcy_q              -> u_axi_regs.count_rcy[31]
    49.3  23  u_credit.read_head_q[2][0]    -> u_credit.occupancy_q[2][12][1]

2 Decisions
===========

``QUEUE_DEPTH`` stays at 4. The slice placed at 25,245 cells against the
planned 25,000, and depths 3 and 5 move the synthesized count by about
900 cells each way.

The top's own logic is 56,668 synthesized cells against 16,000 planned and
48,000 allowed by the size check (1.5 times the 32,000 of the limits). The
read gather alone is about 35,700 cells: its two cell slots per slice hold
16,384 bits in flip-flops, and reading them out takes about 10,000 cells of
multiplexing. The slots are the fix of the second review's case on read
delivery headroom, so the count is reported and no function was cut. About
23,000 of the placed top cells are buffers on the 256-bit buses.

The north strip was raised from 45 um to 58.9 um, because at 45.9 um the
top's rows were 73% full before buffering. The slice outline then follows
from the 3:1 die: 114.7 x 96.1 um at 53.4% before placement.

3 Not Checked
=============

No clock tree was built, so slack is with ideal clocks and the slice's timing
views used by the top are estimates from the placed slice. No detailed
routing was run. A one-off global route, outside the flow, finished with no
overflow at either level, but 9.5% of the top's die was over capacity and the
hottest 5% of the strip carried 1.11 times the horizontal tracks it has.
