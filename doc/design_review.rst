.. ============================================================================
.. design_review.rst
.. Review cases of the plan and their fixes
.. ============================================================================

========================
RODEZ-HBMC Design Review
========================

1 Plan Review
=============

Before design work the plan was reviewed independently, with only the
requirements and the plan as input. Concrete cases were worked through it,
and only faults that could be shown with a failing case were kept. The plan
was then fixed. The cases, their fixes and the runs that cover them are listed in
the following table. Bench runs are named by their ``+test`` value, and every
bench run has the protocol checker and the read-latency assertion on.

===  ==============================  ========  ==============================  ====================  ===========
No.  Case                            Severity  Fix                             Covered by            Result
===  ==============================  ========  ==============================  ====================  ===========
R1   A read of pointer P accepted    serious   The write request goes to the   ``collide``, message  pass
     in the cycle after P was                  slice at allocation on the      model
     returned reached its bank                 in-order request channel and
     queue before the write request            wins it over reads. In a bank
     and returned the old cell.                queue no request passes an
                                               older one of the other
                                               direction to the same cell,
                                               and WR columns wait for all
                                               eight beats.
R2   Lists filled in address order   serious   The pseudo-channel rotation is  ``fill_order``,       pass
     after reset fill PC0 bank 0               a preference, and allocation    message model
     first, its full list holds the            prefers the bank whose full
     recycle port, and a two-cell              list holds the recycle.
     packet then waits for a PC1
     pointer behind that recycle.
R3   With ACT at cycle 0 and the     serious   The next ACT is timed from the  protocol checker      pass
     eighth column pushed to cycle             actual eighth column, from
     28 by the column window, tRC              whichever cell slot issues it,
                                               and tRTP, WL and RL are
                                               registers.
     allowed the next ACT at 47.0
     ns while the precharge ended
     at 47.9 ns.
R4   A core reset alone left rows    serious   PREA after the reset, a         ``reset_core``,       pass
     open with their timers                    hold-off of max(tRFCpb, RL),    protocol checker
     cleared, and data of earlier              and read data with no RD        across the reset
     reads landed in the first                 outstanding dropped. Stored
     reorder slot after the reset.             cells are lost.
R5   ``tm_rreq_ready`` depended on   serious   Holding registers on the        top placement         pass, top setup +40.2 ps in its whole run (L10)
     the same-cycle bank credit,               write, read-request and         timing, sign-off
     which left 81 ps for a decode             recycle ports, each ``ready``   timing
     and a 64-way select of about              a flip-flop of state.
     270 ps.
R6   The plan's tWTR had no source   serious   tWTR taken from the reference,  ``workload``          open, 11.91 (T14)
     and its throughput sum left               the batch size derived, and
     out turnarounds. At 32 ns,                the batch limits are
     batches need 11 or more cells             registers.
     each way.
R7   Four free-list macros in the    serious   The free-list macros stand at   top global route      overflow 1,910 tracks, routed clean (L10)
     middle of the 45 um north                 the strip ends, and the
     strip left too few tracks for             allocator keeps a head pointer
     the 1,100 signals that cross              per bank.
     it there, with rails and pin
     escapes.
R8   About 2,060 PHY ports met only  serious   A 3 um south band holds one     sign-off electrical   pass, both levels (L10)
     slice pins, and sign-off fails            buffer per ``dfiN_`` port in    check, both levels
     a switching port without a                bump order.
     buffer.
R9   The one-cycle pick could issue  moderate  The pick applies tRRD, masks    protocol checker      pass
     ACT to BG1 one cycle after ACT            the bank of the previous row
     to BG0, or ACT to a bank one              command and counts the current
     cycle after its REFpb.                    column in the window.
R10  Two interleaved cells of one    moderate  The slice output carries both   read-latency          pass
     slice drained as one stream,              cells with a slot tag and the   assertion
     so the second reached                     gather steers each beat.
     ``tm_rd1_`` 22 cycles after
     its arrival.
R11  The enable lived in the AXI     moderate  The enable and the shadow are   ``reset_axi``         pass
     register file, so an AXI reset            ``clk`` flip-flops that only
     alone stopped a running                   the core reset clears, and
     scheduler.                                timing reads return the
                                               shadow.
R12  Counters on ``aclk`` missed     moderate  The counters are ``clk``        ``regs``              pass
     one-cycle core events between             flip-flops read over a
     two ``aclk`` edges.                       synchronous path.
R13  A skew of 100 ps allowed port   moderate  Port registers lie within 25    sign-off clocks,      pass, 19.0 ps from the mean flat, 27.1 ps in sign-off (L10)
     registers 65 ps from their                ps of their mean at every       insertion and skew
     mean, beyond the band that                corner.                         script
     sign-off allows.
R14  A lane of four stacked macros   moderate  Each lane is two columns of     slice floorplan,      pass (L05)
     is 134.4 um high in a 112 um              two macros, and the outer       slice global route
     slice.                                    column routes over the inner
                                               one on M5 and M6.
R15  One scan pair could not serve   minor     12 chains, chain 0 on           scan shift            pass
     separate ``clk`` and ``aclk``             ``aclk``.                       simulation
     chains.
R16  In block-wide order a read      serious   Refresh once per round of 16    ``workload``,         open, 11.91 (T14)
     behind a 16-cell write batch              steps, preferring idle banks,   ``refresh``
     or a refreshing bank stalls               batches end when their own
     all slices, and one slice out             requests run out, per-slice
     of reorder slots stopped all              read queues, reorder slots
     requests.                                 taken at ACT with a reserve
                                               for the oldest read, and reads
                                               activated only within 12 of
                                               the oldest.
R17  A lone cell with columns 2      serious   tCCD_L of 4 (P1), or 2 with a   ``single``, protocol  pass
     cycles apart in one bank group            column to another group         checker
     reached the DRAM 2.352 ns                 between, and the PHY keeps
     apart, under tCCD_L.                      columns a burst apart.
R18  tRC of 40 cycles can reach the  moderate  Every default follows the       protocol checker      pass
     DRAM as 46.875 ns, and refresh            rounding rule, tRC is 41, and
     to activate on another bank               tRREFD is a register.
     had no parameter.
R19  Both write ports could get the  moderate  Joint allocation of both        ``collide``, message  pass
     same pointer, a read and a                ports, one arbiter per credit   model
     write could overflow a bank               counter, and forwarding of the
     queue, and a recycle into the             recycled pointer.
     word being read could be lost.
R20  With the bank fields at the     moderate  The bank fields are the lowest  ``fill_order``        pass
     top of the pointer, recycling             pointer bits.
     in counting order sent every
     write to one bank.
R21  Beats in flight when the TM     moderate  A skid buffer at the gather,    ``backpressure``      pass
     drops a read port's ``ready``             since replaced by the gather
     in mid-cell had no storage.               slots of S1.
===  ==============================  ========  ==============================  ====================  ===========

2 Review of the Changed Architecture
====================================

The changes that followed (gather slots, turnaround defaults, the insertion
window, aligned resets and the AXI hold-off) were reviewed in the same way.
The cases are listed in the following table.

===  ==============================  ========  ==============================  ====================  ===========
No.  Case                            Severity  Fix                             Covered by            Result
===  ==============================  ========  ==============================  ====================  ===========
S1   A TM that holds                 serious   Two whole-cell gather slots     ``backpressure``,     pass
     ``tm_rd1_ready`` low until the            per slice with cell credits,    message model
     cell on ``tm_rd0_`` ends lets             readable by either port.
     the interleaved second cell
     fill the shared skid buffer
     and block the first, so both
     ports hang.
S2   After a full-rate column        serious   tWTR 29 and tRTW 6. A round     ``turnaround``,       pass
     stream the PHY queue lags by              then takes 17.07N + 35 cycles,  ``workload``
     up to 1.66 ns, so tWTR of 28              so batches need N of 12 or
     and tRTW of 5 reach the DRAM              more.
     as 31.875 ns and 4.375 ns.
S3   With only an upper bound on     serious   Port registers at 565 ps to     sign-off clocks,      pass, 567.9 to 587.3 ps (L16)
     insertion, a port register at             590 ps at the slow corner, on   insertion and skew
     350 ps launches data 240 ps               late branches of their own.     script, flat timing
     before a neighbour's port
     flip-flop at 590 ps is
     clocked, which fails hold
     there.
S4   Two cells in a row from one     serious   Gather slots filled ahead and   ``workload``,         slots pass, throughput open (T14)
     slice must leave on both ports            readable by either port, with   ``backpressure``
     at once from a slice that                 a planned delivery of 0.212
     sends one beat per cycle,                 cells per cycle against 0.2.
     which raises the time per pair
     from 8 to 10 cycles and uses
     up the ports' headroom.
S5   The synchronizer output         serious   Two plain flip-flops after      sign-off timing,      pass
     asserted asynchronously into              each synchronizer, and only     ``reset_core``,
     logic that uses it as a                   their aligned output is used.   ``reset_axi``,
     synchronous reset, so the                                                 four-state
     assertion was untimed and the                                             simulation
     logic could enter reset over
     two cycles.
S6   An AXI write of enable or       moderate  ``awready``, ``wready`` and     ``regs``,             pass
     apply accepted during a core              ``arready`` stay low during a   ``reset_core``
     reset was lost in the                     core reset.
     core-domain flip-flops held in
     reset.
===  ==============================  ========  ==============================  ====================  ===========

3 Cases Found in Design
=======================

The following cases were found while deriving the specification's figures
and while building and testing the RTL. They are listed with their fixes in
the following table. The slice bench is a single-slice bench with the HBM3,
data and order checks on.

===  ==============================  ========  ==============================  ====================  ==================
No.  Case                            Severity  Fix                             Covered by            Result
===  ==============================  ========  ==============================  ====================  ==================
P1   A lone column 3 cycles after    serious   tCCD_L defaults to 4 cycles,    ``single``,           pass
     the last column of a full-rate            which reaches the DRAM as       ``turnaround``,
     stream in its own bank group              3.125 ns at worst.              protocol checker
     reached the DRAM 1.875 ns
     after it, under tCCD_L of
     2.5 ns, because the PHY queue
     lags by up to 1.66 ns.
P2   The PREA a few cycles after a   serious   No command for max(tRFCpb, RL)  ``reset_core``,       pass
     core reset could fall within              cycles after the reset, then    protocol checker
     tRAS of an ACT, the write                 PREA, then no ACT or REFpb for  across the reset
     recovery of a WR, tRTP of a RD            tRP.
     or tRFCpb of a REFpb issued
     before the reset.
P3   tRFCpb of 136 cycles reached    serious   tRFCpb defaults to 137 cycles,  ``refresh``,          pass
     the DRAM as 159.375 ns, under             160.625 ns at worst.            protocol checker
     160 ns. The bench's HBM3
     checker flagged it.
P4   The gather sent read requests   serious   The gather sends {bank group,   ``collide``,          pass
     with the bank fields swapped,             bank}.                          ``workload``,
     so every read went to the                                                 scoreboard
     wrong bank. The testbench
     found it.
P5   With the plan's in-order bank   serious   Bank queues offer their oldest  slice bench,          open, 11.91 at the
     queues and two column engines             read and oldest write, six      ``workload``          top (T14)
     the slice bench gave 12.2 to              cell slots issue by age, and
     12.7 cycles per cell against              ``BATCHRD`` is 32. The limit
     10, and taking reorder slots              is not yet met.
     at ACT alone gave 12.1 to
     12.4.
P6   The macros drew 4.6 mW each     serious   Each macro port is clocked      sign-off ``power``    pass, 0.31% at the
     on free clocks, and the slice             through a clock gate enabled    and ``ir``, both      slice (L11)
     dropped 1.36% against 0.5%.               by its port's enable, and each  levels
                                               macro has M5 straps over it.
P7   The top's bumps were single     serious   Bump grid over the whole die,   sign-off ``ir`` of    pass, 1.66% and
     points on thin straps, with               each bump on a strap of its     the top               1.90% (L10)
     none at the east end, and the             own net, M8 and M9 mesh, M7 at
     top dropped 15.8%.                        the M6 pitch.
P8   The slices' scan ports on the   moderate  Replaced by P14: the ports      sign-off ``slack``    see P14
     west edge left the ``func``               stand on the west edge and      of the top
     paths to slice 3 50 ps short.             carry no outside delay in
                                               ``func``.
P9   A read in a slice that was in   serious   Batches end by the reads'       ``workload``, bench   open, 11.91 (T14)
     a write batch held delivery               delivery order, writes keep     batch checks
     for every slice, and the                  off the oldest reads' banks,
     allocator's fixed tie order               and the allocator's ties
     starved slice 3.                          rotate.
P10  The slices' macro-grid vias     serious   Their M4 plates are trimmed to  sign-off ``drc`` of   pass, 157 windows,
     had M4 plates 0.096 um tall,              0.072 um after the grid is      the top               no marker (L10)
     four least widths, which the              generated.
     top's DRC found over slice 1
     (429 markers of M4.W.3) and
     the slice's sampled windows
     had missed.
P11  With TREFI 48, the tail of a    serious   While a refresh step is owed,   ``stress`` at seed    pass (T14)
     batch in one bank group held              the columns of a cell in the    12, and at seeds 1
     the refresh planner's bank,               planner's bank go first.        to 40 run once
     and six steps were owed
     against at most four
     (``stress``, seeds 5 and 22
     in Verilator, 17, 20, 35 and
     36 in the simulator).
P12  Free pointers in one bank       serious   A credit that returns while a   ``collide`` (bank     pass (T20)
     only, its queue full of                   write waits on its bank is      share phase),
     writes, and a read of that                kept from reads for three       ``full`` (held
     bank every 40 cycles: no cell             cycles, and after a write has   recycle phase)
     was allocated in 5,000                    taken one no credit of the
     cycles, because the read                  bank is kept until a read has
     queue saw every returned                  been sent to it (specification
     credit two cycles before the              section 3.1). While a recycle
     allocator. With a recycle                 waits on a full list, its
     held on a full list of that               slice keeps a write-buffer
     bank, allocation stopped for              slot for that bank (section
     every list.                               3.3).
P13  ``CNT_RREQ`` left out a read    moderate  The counter counts transfers    ``regs`` (held read   pass (T20)
     request held in the holding               on ``tm_rreq``.                 phase)
     register (36 for 37).
P14  The slices' scan ports stood    moderate  Every scan port on the west     floorplan check of    pass (L19)
     on the south edge, against the            edge. In ``func`` the scan      the top, sign-off
     pin sides of the requirements,            data ports carry no outside     ``sdc`` and
     because ``func`` timed them at            delay at both levels, since     ``slack``
     half a period although                    ``scan_en`` is 0 there.
     ``scan_en`` is 0 there.
P15  The slice budgets were checked  moderate  The budget check runs at SS     own checks            budgets pass, port
     at SS only and not derived                and FF, the port register       ``slice_budgets``     spread passes,
     again after the clock ECO                 spread is checked at every      and ``flat_clock``    window floor missed
     changed, and the port                     corner, and the budgets were    at SS and FF          by 8.3 ps (L19)
     register spread at SS only.               derived again on L18a and
                                               L18.
===  ==============================  ========  ==============================  ====================  ==================

4 Change at RTL Freeze
======================

At RTL freeze a change of the read contract was proposed: read cells leave
in request order within each pseudo-channel only, each beat carries its
pointer as a tag, slices 0 and 1 use read port 0 and slices 2 and 3 port 1,
and the top keeps no whole-cell slots. It was reviewed independently before
it was built (C1 to C5), and the review required its best case to be
measured first on a lone slice (T12, 13.23 cycles per cell), after which it
was not built. A later review of that measurement (C6) found that the lone
slice was write-bound and not the change's best case, so the change was
built and judged on the block's own bench. It was kept (run record R02,
section 10), and the gather slots of cases S1 and S4 were removed with it.
The findings are listed in the following table.

===  ==============================  ========  ==============================  ====================  ==================
No.  Case                            Severity  Fix                             Covered by            Result
===  ==============================  ========  ==============================  ====================  ==================
C1   With no storage in the top,     serious   Slices bound to one port each,  ``backpressure``      pass
     two slices launching their                seven landing entries per       (race phase); the
     oldest cells onto one free                slice, and a port reserved for  read order model
     port leave one cell in flight             the older cell once its data    (``read_ports``)
     with no port and no store.                is due.
C2   The 8-cycle bound would hold    serious   The bound stays for the         ``backpressure``,     pass
     only when no younger cell held            block's oldest undelivered      (oldest cell phase),
     the oldest cell's port.                   cell, with ``ready`` high       and the latency
                                               from 8 cycles before its data   assertion in every
                                               and RL equal to the PHY's       bench run
                                               latency; a younger cell
                                               starts only before the older
                                               one is due.
C3   The top would not return to     moderate  Count the top's storage and     ``make top-units``    45,968 cells, size
     16,000 cells, about 33,600                restate the planned size from   (specification        check at 48,000
     before muxes.                             the count.                      section 1.2)          passes, 32,000 open
C4   Age order alone would let one   moderate  At most one cell in progress    scoreboard in every   pass; any-port not
     slice hold both ports at half             per slice; slices bound to      run (no other cell    built, so no run
     rate.                                     ports, so each port serves two  between a cell's      of its own
                                               slices.                         beats)
C5   Throughput under 10 had not     moderate  Keep the workload; measure the  T12 lone slice, then  13.23 on the lone
     been shown for the change, and            change before keeping it.       T17 and T18 on the    slice; 11.38 on the
     a deeper workload would move                                              block's bench over    block, goal open
     the check.                                                                six seeds
C6   The lone-slice measurement of   serious   Build the change and judge it   ``workload`` seeds 1  T14 11.83, T17
     C5 gave one slice both write              on the block's bench against    to 6 with the trace   12.04, T18 11.38:
     ports and was write-bound, not            the released design's 11.83,    (``make               kept
     the change's best case.                   kept at 11.93 or less.          trace-workload``)
===  ==============================  ========  ==============================  ====================  ==================

The change also removed the write batch's drain rule, whose only reason was
delivery in one order across the block: with the rule the change gave 12.04,
and without it 11.38, while the released design without the rule gave 13.40.
