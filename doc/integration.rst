.. ============================================================================
.. integration.rst
.. Notes for integrating the block into the switch ASIC
.. ============================================================================

=============================
RODEZ-HBMC Integration Notes
=============================

1 Block
=======

``hbmc_top`` is a hard block of four HBM3 pseudo-channel controllers. The
switch ASIC places 16 of them along its two HBM3 PHYs, one block per four
pseudo-channels. The outline is a 3:1 rectangle with its long edge on the
PHY side, fixed at RTL freeze at 482.544 x 159.84 um (77,130 um2), with
each slice at 115.128 x 96.12 um. The block
has pins on its north edge (traffic manager), south edge (PHY) and west edge
(AXI4-Lite, clocks, resets and scan), and none on its east edge. It uses all
metal layers, M1 to M7 for signals and M8 and M9 for its power grid, and no
chip-level signal can cross it. Its supply connects on its M9 straps.

2 Clocks
========

``clk`` runs at 850 MHz. ``aclk`` is ``clk`` divided by two outside the block,
from the same source, with its rising edges aligned with those of ``clk``. The
block times all paths between the two as synchronous, with no exception. The
chip must deliver both to the block pins with their rising edges aligned
within its own clock skew. In ``shift`` mode the tester drives both at
100 MHz.

The block's insertion delay, from its clock pin to every flip-flop and macro
clock pin, is 590 ps or less at the slow corner, and its port registers are
the latest sinks, clocked in a window of 565 ps to 590 ps after the pin.
The neighbouring blocks' port flip-flops sit at 590 ps on the same chip
tree, so the chip must drive this block's clock pins at the same point of
its tree as the neighbours' clock pins. The measured figures of run L17 at
the slow corner (own flat checks, run record R11) are given in the following
table.

===================================  ===================  ===================
Figure                               ``clk``              ``aclk``
===================================  ===================  ===================
Insertion, latest sink               586.8 ps             580.3 ps
Port registers                       569.0 to 586.8 ps    577.0 to 580.3 ps
Skew                                 57.8 ps              33.1 ps
===================================  ===================  ===================

At the fast corner the insertion is 349.9 ps for ``clk`` and 305.8 ps for
``aclk``. The slew at every register's clock pin is 60 ps or less at the
typical corner.

3 Resets
========

``rst_n`` resets the core (``clk``) domain and ``aresetn`` the AXI4-Lite
(``aclk``) domain. Both are active low and asserted asynchronously, and each
is released inside the block through four flip-flops of its clock. A reset
must be held low for at least two cycles of its clock, with the clock
running. The two can be asserted and released in any order.

The start-up sequence is the following.

1. Start both clocks, assert both resets, and release them.
2. Let the PHY initialize and train the HBM3 stack. While its enable is 0
   the block sends only the PREA that follows a core reset, which reaches
   the PHY max(tRFCpb, RL) + 6 cycles after the reset ends (specification,
   section 4.6). The PHY must drop commands until its own initialization is
   done.
3. If the timing defaults do not fit the stack, write the timing registers.
   The defaults cover the DRAM figures listed in the specification (section
   4.5), among them a tRFCpb of up to 160 ns.
4. Write CTRL with enable = 1 and apply = 1, which loads the timing values and
   then enables the controller.
5. Fill the free lists through the recycle port. This can start as soon as
   the core reset has ended, before or after the enable.

A core reset alone loses all stored and in-flight cells, empties the free
lists and clears the enable. The TM must then treat all its pointers as free
and fill the lists again, and software must set the enable again. The shadow
is loaded from the staged registers during the reset, and any staged value
that was not applied is in force afterwards. An AXI reset alone does not
touch traffic or the values in force. It returns the staged registers to
their defaults, and software must write them again before its next apply.

4 Traffic Manager
=================

The TM drives the north ports. The rules of the ports are in the Ports and
Registers document, and the TM's duties are the following.

- Keep the free lists filled. Each of the 64 lists (16 banks of four
  pseudo-channels) holds up to 16 pointers, and 1,024 pointers fill them all.
  The TM owns the rest of the pointer space, 2,097,152 cells of 256 bytes in
  each pseudo-channel, and recycles pointers as cells are freed. A bank with
  an empty list takes no writes, and a recycle into a full list waits, so
  recycles in counting order spread best, because the bank fields are the
  lowest pointer bits.
- Accept each pointer returned on ``tm_wrN_ptr``, which has no ``ready``.
- Recycle a pointer only when no read of it is outstanding, and never put a
  pointer into the lists twice. The block does not check either.
- Write the reserved pointer bits as 0.
- Expect the cells of pseudo-channels 0 and 1 on ``tm_rd0_`` and those of 2
  and 3 on ``tm_rd1_``, in request order within each pseudo-channel, and
  match each cell to its request by ``tm_rdN_ptr``.
- Never make one read port's ``ready`` wait for a cell on the other port.
  The read request port is shared, so that can deadlock.
- Send every beat of a write cell once its beat 0 has been sent, without
  waiting for a read port. A read of that cell waits for the write.
- Keep the enable set while the DRAM holds cells that are still needed,
  because refresh stops while it is clear.

5 PHY
=====

Each ``dfiN_`` port connects to pseudo-channel N of the PHY, and all four run
on ``clk``. The PHY must keep the PHY contract of the specification (section
4.7), which covers the order and spacing of commands and write data. Its
read latency must equal the RL register, which the top uses to reserve a
read port for the block's oldest cell. Initialization, mode-register writes and
training are the PHY's and must be done while the block's enable is 0,
because the block has no way to give up command slots. After software clears
the enable, the PHY must not take the DRAM back before the block's last
command has reached it, which the Ports and Registers document bounds
(section 2.2). The block never issues all-bank refresh.

6 Port Timing
=============

The port budgets by edge are listed in the following table. A budget is an
input or output delay counted from the mean clock arrival at the block's
registers. The chip side of each path must fit in its budget.

=====  ==========================  ========  ========
Edge   Ports                       Clock     Budget
=====  ==========================  ========  ========
North  ``tm_wr*``, ``tm_rd*``      ``clk``   640 ps
North  ``tm_rreq*``, ``tm_rcy*``   ``clk``   530 ps
South  ``dfi*``                    ``clk``   420 ps
West   ``axi_*``                   ``aclk``  1,180 ps
West   ``scan_*``, in ``shift``    both      5 ns
West   ``scan_in*``,               both      100 ps
       ``scan_out*``, in ``func``
=====  ==========================  ========  ========

In ``func`` the scan data ports carry nothing, since ``scan_en`` is 0, so the
chip side gets only 100 ps for its wire on them.

Hold is checked with an external delay of 0 ps on all ports. The block is
signed off with its inputs driven by ``BUFx4_ASAP7_75t_R`` and its outputs
loaded with 10 fF. A port has at most one buffer between it and its
register, and each output comes from a flip-flop.

7 Pins
======

The pins are placed by edge in the order given in the following table. Within
a port the signals follow the order of its table in the Ports and Registers
document, and each vector runs from bit 0 upward.

=====  ========================================================  =====
Edge   Order                                                     Pins
=====  ========================================================  =====
North  ``tm_wr0_``, ``tm_rd0_`` (controls, pointer and           1,216
       data), ``tm_rreq_``, ``tm_rcy_``, ``tm_rd1_`` (data,
       pointer and controls), ``tm_wr1_``, from west to east
South  ``dfi0_`` to ``dfi3_`` from west to east, each over its   2,192
       slice and in bump order
West   ``scan_en``, ``scan_in[0..11]``, ``scan_out[0..11]``,     135
       ``rst_n``, ``clk``, ``aclk``, ``aresetn``, then the
       ``axi_*`` ports, from south to north
East   none                                                      0
=====  ========================================================  =====

Each read port serves only the two slices below it, so its pins stand
over them: ``tm_rd0_`` over slices 0 and 1, ``tm_rd1_`` over slices 2 and 3.

The ``dfiN_`` fields follow the bump order of the Ports and Registers
document, and each ``dfiN_`` group lies directly over the ``dfi_`` pins of
``u_sliceN``, 548 pins in about 113 um. The north and south pins are on M5
and the west pins on M4. The west pins all lie beside the north strip, clear
of slice 0. The scan ports of the slices' chains (chains 4 to 11) are among
them, so their wires cross the strip to each slice's north edge.

8 Scan
======

The block has 12 scan chains, which never mix ``clk`` and ``aclk``. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``, with the contents given in the
following table.

======  ========  ====================================
Chain   Clock     Contents
======  ========  ====================================
0       ``aclk``  AXI4-Lite slave and staged registers
1 to 3  ``clk``   top logic
4, 5    ``clk``   ``u_slice0``
6, 7    ``clk``   ``u_slice1``
8, 9    ``clk``   ``u_slice2``
10, 11  ``clk``   ``u_slice3``
======  ========  ====================================

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. The first
two flip-flops of each reset synchronizer are not on a chain. The SRAM macros
have no test logic.

9 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (0.63 V at the
slow corner), and no power switch. Its bumps stand on a 43.2 um grid for
each net, the ``VSS`` grid offset by half a pitch in both directions, 44
for ``VDD`` and 33 for ``VSS``. Each bump lands on an M9 strap of its own
net. A mesh of M8 and M9 straps, 2 um wide and 8.64 um apart for each net,
carries the supply to M7 straps 5.4 um apart, which feed the slices' M6
supply pins and the top's own rails. The chip's bump map must match this
grid, since the drop figures assume a bump at each grid point.

The static drop limit of 3% per rail is shared as 2.5% in the top and 0.5%
in each slice. The measured drops of run L16 are given in the following
table, at the slow corner with the workload run's activity.

=======  =========  =========  ======
Rail     Top        Slice      Sum
=======  =========  =========  ======
``VDD``  1.71%      0.38%      2.09%
``VSS``  1.97%      0.27%      2.24%
=======  =========  =========  ======

The block draws 177.8 mW at the typical corner in that run. Every figure of
power and drop includes 1.5 mW for each of the 36 register-file macros, as
the requirements assume, because the macros' own Liberty gives typical
figures only and no internal supply current. These figures, and every
timing figure through a macro pin, are therefore estimates.

10 Hand-off Views
=================

``make handoff`` rebuilds the views of both levels from their final routed
databases and collects them in ``build/handoff/``, with one folder for each
level and one for the flat timing reports. A README generated in that folder
lists every file with its size, and a missing or empty view fails the
target. The views are listed in the following table, where LEVEL stands for
``hbmc_top`` or ``hbmc_slice``.

=======  ==============================  =========================================
View     Files                           Contents
=======  ==============================  =========================================
GDS      ``LEVEL.gds``                   layout, the top's with the four slices
                                         merged in
LEF      ``LEVEL.lef``                   abstract with pins, blockages and supply
                                         straps
Liberty  ``LEVEL_SS.lib``,               timing model of the ports in ``func`` at
         ``LEVEL_TT.lib``,               each corner
         ``LEVEL_FF.lib``
Netlist  ``LEVEL.v``                     final netlist, the top's with
                                         ``hbmc_slice`` as a cell
SPEF     ``LEVEL_SS.spef``,              extracted parasitics
         ``LEVEL_TT.spef``,
         ``LEVEL_FF.spef``
SDC      ``LEVEL.func.sdc``,             constraints by mode, and the functional
         ``LEVEL.shift.sdc``,            ones as written from the routed level
         ``LEVEL.func.written.sdc``
Floor-   ``LEVEL.floorplan.def``         die, rows, macro and pin placement and
plan                                     keep-outs after the floorplan step
Pins     ``LEVEL_pins.txt``              pin order by edge, from the final DEF
Budgets  ``hbmc_slice_budgets.txt``      the slice's port budgets, tabulated from
                                         its two mode SDCs
Timing   ``timing/flat_timing_*.txt``    flat setup and hold of both levels, in
                                         ``func`` and ``shift`` at SS and FF
=======  ==============================  =========================================

All four slices are placed R0, so one slice abstract, one set of slice
timing models and one slice pin order serve every position. Each timing
model is written in a session with only its corner loaded. The kit has one
set of RC rules, so the three SPEF files of a level are the same extraction.
The macros have a typical-only Liberty, so the timing models and the paths
through the macros are estimates at the slow and fast corners.
