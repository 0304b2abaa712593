.. ============================================================================
.. README.rst
.. Table of layout and bench runs
.. ============================================================================

====
Runs
====

1 Layout Runs
=============

Each layout run is listed in the following table with the stage it reached.
For placed runs, slack is at the SS corner in mode ``func`` with placement
parasitics, ideal clocks, 5% derates and 35 ps of setup uncertainty, and
overflow is the global placer's final density overflow.

=====  ===========  =======  ==========  =========  =======  =========  ========  ====  ===============  =============================
Run    Level        Commit   Stage       WNS (ps)   TNS      Hold (ps)  Overflow  DRC   Cells (placed)   Area, utilization
=====  ===========  =======  ==========  =========  =======  =========  ========  ====  ===============  =============================
L01    hbmc_slice   e9d34f6  placement   +87.6      0        +25.5      0.099     --    25,245           3,726 um2, 55.6%
L02    hbmc_top     e9d34f6  placement   +38.9      0        +25.3      0.099     --    80,111           15,400 um2, 79.7% of strip
L03    hbmc_slice   bb19829  placement   +87.6      0        +25.5      0.099     --    25,245           3,726 um2, 55.6%
L04    hbmc_top     bb19829  placement   +38.9      0        +25.3      0.099     --    80,111           15,400 um2, 79.7% of strip
L05    hbmc_slice   5b6df01  sign-off    +55.4      0        +10.0      0         0     28,641           4,021 um2, 58.8%
L06    hbmc_top     5b6df01  sign-off    -49.8      -99      +6.3       18,838    0     --               --
L07    hbmc_slice   876d886  sign-off    +54.9      0        +9.4       0         0     --               4,040 um2, 53.3% at floorplan
L08    hbmc_top     876d886  sign-off    -10.2      -89      +6.5       1,910     0     --               --
L09    hbmc_top     eb54553  ECO         +40.2      0        +6.3       1,910     0     --               --
L10    hbmc_slice   11a64a6  sign-off    +54.9      0        +9.4       0         0     28,324           4,040 um2, 58.3%
L10    hbmc_top     11a64a6  sign-off    +40.2      0        +6.3       1,910     0     115,112          18,541 um2 of cells
L11    hbmc_slice   d17e306  sign-off    +4.2       0        +11.9      0         0     --               --
L11    hbmc_top     d17e306  sign-off    +95.4      0        +0.3       12        0     --               --
L12    hbmc_slice   fc9c162  route, ECO  -5.1       --       +12.1      0         0     --               --
L12    hbmc_top     fc9c162  route, ECO  +14.7      --       +11.2      12        0     --               --
L13    hbmc_slice   9d565b5  route, ECO  +37.9      --       +13.8      0         0     --               --
L13    hbmc_top     9d565b5  route, ECO  -4.7       --       -3.1       13        0     --               --
L14    hbmc_slice   5647b2c  sign-off    +37.9      --       +13.8      0         0     --               --
L14    hbmc_top     5647b2c  sign-off    -4.3       --       -4.4       13        0     --               --
L15    hbmc_slice   90818e6  sign-off    +37.9      --       +13.8      0         0     --               --
L15    hbmc_top     90818e6  sign-off    +36.2      --       +4.2       24        0     --               --
L16    hbmc_top     2a33a2c  sign-off    +25.5      --       +7.6       13        0     --               --
L16    both         fbb7ddc  sign-off    +63.3      --       +11.4      13        0     --               --
L17    hbmc_slice   c30973d  route, ECO  +23.3      --       +13.4      0         0     --               --
L17    hbmc_top     c30973d  route, ECO  +45.3      --       +12.0      2         0     --               --
L18a   hbmc_top     f49ca95  route, ECO  +36.9      --       +12.9      1         0     --               --
L18    hbmc_slice   2324622  route, ECO  +45.8      --       +11.7      0         0     --               --
L18    hbmc_top     fcb02e7  route, ECO  +40.0      --       +11.9      2         0     --               --
L19    hbmc_slice   53a1b42  sign-off    +47.6      --       +13.3      0         0     32,917           4,602 um2, 63.5%
L19    hbmc_top     fcd2b88  sign-off    +76.4      --       +11.8      3         0     --               13,165 um2 of cells
=====  ===========  =======  ==========  =========  =======  =========  ========  ====  ===============  =============================

L01 and L02 placed the top from a netlist edited by hand to drop the
slices' parameter override. L03 and L04 are the same design built by make
from commit bb19829, which removed the override in the RTL.

L05 and L06 are routed and extracted: slack is from the sign-off command
(setup at SS, hold at FF, mode ``func``), overflow is the global router's
count of tracks over capacity, and DRC is the router's checker. The top's
global route ended over capacity in the middle of the strip and detailed
routing was started anyway so that sign-off could see every class of
violation; it finished with no violation. See ``R03_first_signoff.rst``.

L07 and L08 follow the changes of ``R04_grid_clock_scan.rst``: gated macro
clocks, the slice's macro straps, the top's bump grid and mesh, the slices'
scan ports in the channels, the smaller route reserve and the shallower
root padding, on the RTL with the new batch rules. The slice's whole run is
recorded in ``signoff.csv``. The top's whole run of L08 had not finished at
the time of this table, and its hold figure is the flat one. L09 is L08's
routed database through the corrected ECO stage, judged by the sign-off
command's slack check and the project's flat timing.

L10 is both levels rebuilt with the slice's macro-grid vias trimmed
(``R05_whole_top_run.rst``). Both whole runs finished and are recorded in
``signoff.csv``: the slice ends in SIGNOFF OPEN on its throughput goal, and
the top in SIGNOFF OPEN on size, levels and the throughput goal, with DRC
passing in its 157 windows. Cells are the placed count of each level, the
slices counting as four blocks at the top.

L11 is both levels after RTL freeze, with the batch-tail RTL, the fixed
outlines, the changes against global-route overflow, the stop on route
faults and the derived slice budgets (``R06_closure_l11.rst``). Its slack
and hold are the flow's own after the ECO, on route estimates, and its
overflow is the global router's after timing repair. The whole sign-off
runs of L11 are recorded in ``signoff.csv``.

L12 adds the scripted clock stage, and L13 the slice budgets derived on
L12. Their slack and hold are the flow's own after the ECO, on route
estimates of the ECO's unrouted edits at the top; the flat timing of both
passes (``R06_closure_l11.rst`` section 7), and neither had a whole
sign-off run.

L14 is L13 with the top's clock ECO set from L13's flat clock figures, and
every stage before the top's ECO is the same. Its whole runs ended in
SIGNOFF OPEN at the slice and in SIGNOFF FAIL at the top, on clock slew.
L15 bounds that slew and is the first top placed with the slice's current
views, which the placement's signature had left out since L13; its slice
is L14's. Slack and hold of L14 and L15 are the flow's own after the ECO,
on route estimates (``R07_closure_l14_l15.rst``).

Release 1.0 is L15. Its whole runs of both levels by ``make signoff``, in
one build folder, are recorded in ``signoff.csv`` and in
``R08_release_1_0.rst``, with the runs with the release bars.

L16 changes only the top's placement and global route, which now lift the
repair buffers of long trunks out of the rows above the slices
(``R09_overflow_l16.rst``). Its slack and hold are the flow's own after
the ECO, on route estimates. Its whole runs of both levels by ``make
signoff`` at commit 13b625a, in one build folder with L15's slice, are
recorded in ``signoff.csv`` and in ``R10_signoff_l16.rst``. The build
folder of the runs of R08 and R10 was a copy of the layout's, so no stage
ran again in them. The row at fbb7ddc is ``make signoff`` of L16 from an
empty build folder, both levels laid out again, with the top's sign-off
slack and the top's overflow; its figures equal R10's
(``R11_empty_build_and_l17.rst`` section 2).

L17 is both levels with delivery in order per pseudo-channel: the slices'
hard keep-out beyond their outer macro columns, the read ports' pins over
their own slices and the clock ECO set on the extracted port register band
(``R11_empty_build_and_l17.rst``). Its slack and hold are the flow's own
after the ECO, on route estimates, and it has had no whole sign-off run.

L18a is the top of the RTL that keeps bank credits for waiting writes, with
every scan port on the west edge, over L17's slice and with L17's clock ECO.
L18 is both levels with the slice budgets derived on L18a and the clock ECO
that aligns the slice clock pins on the flat extraction, and the top of the
RTL that also keeps a write-buffer slot for a held recycle's bank. L19 is
both levels with the budgets of L18a and L18 together, the scan data ports
at 100 ps in ``func`` and the final clock ECO, laid out by ``make`` in one
build folder that started empty, each stage run again where its inputs
changed. The slack and hold of L18a and L18 are the flow's own
after the ECO, on route estimates, and those of L19 are the sign-off's
(``R12_l18_credits_scan_budgets.rst``).

2 Throughput Runs
=================

The workload figure (cycles of the measurement window over the fewest cells
that one slice completed) is given in the following table for each design
point that was measured. The limit is 10. Runs T01 to T03 used a
slice-level bench that was not kept. T12 uses the lone-slice bench
``tb/slice/hbmc_slice_tput_tb.sv`` (``make throughput-slice``), with
in-order delivery within the slice only. The top bench is ``tb/hbmc_tb.sv``, run ``+test=workload``, seed 1, except
where the mean of seeds 1 to 6 is given.

=====  =======  ==========  =================================================  =============
Run    Commit   Bench       Design point                                       Cycles/cell
=====  =======  ==========  =================================================  =============
T01    52713e3  slice       Plan's rules: arrival order, two column engines    12.2 to 12.7
T02    cf5ec20  slice       Reorder slots taken at activation, credit 16-24    12.1 to 12.4
T03    7424d06  slice       Bank-queue bypass, six cell slots, BATCHRD 32      10.97
T04    4e47735  top         As T03, read credit 32, order FIFO 128             14.76
T05    4e47735  top         T04 with read credit 64, order FIFO 256            14.41
T06    4e47735  top         T05 with BATCHWR 8                                 13.54
T07    4e47735  top         T05 with BATCHWR 4                                 14.36
T08    4e47735  top         T06 with an urgent-read hint from the gather       14.04
T09    4e47735  top         T04 with BATCHWR 8 (chosen default)                13.72
T10    --       top         BATCHWR 16, drain rules, write avoidance           12.88 (1-6)
T11    4526ed7  top         T10 with rotating allocator ties (committed)       12.26 (1-6)
T12    61e81a9  lone slice  Best case of delivery per pseudo-channel           13.23 (1-6)
T13    61e81a9  top         T11's design again, simulator (Verilator 12.26)    12.40 (1-6)
T14    --       top         Batch tail by bank group, owed refresh first       11.78 (1-6)
T15    --       top         T14 with ACT by bank-group load (dropped)          11.75 (1-6)
T16    --       top         T14 with read batch held for a slot (dropped)      11.75 (1-6)
T17    --       top         Delivery per pseudo-channel, Verilator             12.04 (1-6)
T18    acffa1c  top         T17 without the write drain rule, Verilator        11.38 (1-6)
T19    b549ad7  top         Credits kept for a waiting write, Verilator        11.40 (1-6)
T20    fcb02e7  top         T19 with a write-buffer slot kept for a held       11.43 (1-6)
                            recycle's bank, Verilator
=====  =======  ==========  =================================================  =============

Records: ``R01_first_placement.rst``, ``R02_throughput.rst``,
``R03_first_signoff.rst``, ``R04_grid_clock_scan.rst``,
``R05_whole_top_run.rst``, ``R06_closure_l11.rst``,
``R07_closure_l14_l15.rst``, ``R08_release_1_0.rst``,
``R09_overflow_l16.rst``, ``R10_signoff_l16.rst``,
``R11_empty_build_and_l17.rst``, ``R12_l18_credits_scan_budgets.rst``.
