.. ============================================================================
.. interface.rst
.. Ports and registers of the block and its slice
.. ============================================================================

==============================
RODEZ-HBMC Ports and Registers
==============================

1 Top Ports
===========

``hbmc_top`` faces the traffic manager (TM) on its north edge, four HBM3 PHY
ports on its south edge, and the AXI4-Lite host, clocks and scan on its west
edge. All ports except ``axi_*`` are synchronous to ``clk``, and ``axi_*`` are
synchronous to ``aclk``. A transfer takes place at a rising clock edge at
which ``valid`` and ``ready`` are both high. On a port with a ``ready``, a
``valid`` that is high stays high with its data unchanged until the transfer.
All outputs are driven by flip-flops, and each ``ready`` depends only on
state, not on an input of the same cycle. Cycles are ``clk`` cycles unless
stated.

1.1 Clocks, Resets and Scan
---------------------------

The clock, reset and scan ports are listed in the following table.

============  ===  =====  ==================================================
Port          Dir  Width  Description
============  ===  =====  ==================================================
``clk``       in   1      core clock, 850 MHz
``aclk``      in   1      AXI4-Lite clock, ``clk`` / 2, rising edges aligned
                          with ``clk``
``rst_n``     in   1      core reset, active low, asserted asynchronously
``aresetn``   in   1      AXI reset, active low, asserted asynchronously
``scan_en``   in   1      scan shift enable, 0 in ``func``
``scan_in``   in   12     scan chain inputs, chain assignment in the
                          specification
``scan_out``  out  12     scan chain outputs
============  ===  =====  ==================================================

A reset is released through four flip-flops of its own clock. When a reset
pin is released between two rising edges, its domain leaves reset at the
fourth rising edge after the release, in simulation. In silicon it can be one
edge later. The first cycle after the reset ends is the cycle that follows
that edge. A reset pin must be held low for at least two cycles of its clock,
with the clock running. Section 4 lists what each reset alone does.

1.2 Write Ports
---------------

The two write ports ``tm_wr0_`` and ``tm_wr1_`` carry the signals listed in
the following table, with N = 0 or 1.

====================  ===  =====  ===============================================
Port                  Dir  Width  Description
====================  ===  =====  ===============================================
``tm_wrN_valid``      in   1      beat valid
``tm_wrN_ready``      out  1      holding buffer has room, flip-flop output
``tm_wrN_sop``        in   1      start of packet, read on beat 0 of a cell only
``tm_wrN_data``       in   256    beat
``tm_wrN_ptr_valid``  out  1      pointer of a cell returned, one-cycle pulse, no
                                  ready
``tm_wrN_ptr``        out  32     the returned pointer
====================  ===  =====  ===============================================

A cell is exactly eight beats. Beats are counted per port, and the first beat
accepted after a core reset is beat 0 of a cell. ``tm_wrN_sop`` marks the
first cell of a packet and is read only on beat 0. ``valid`` may drop between
beats, but the TM must send every beat of a cell that it has started without
waiting for a read port. A write that waits for its beats holds its bank queue
entry, and a read of the same cell waits behind it. Each port ends in a two-entry holding buffer, and ``tm_wrN_ready`` is
high when it has room.

The block returns exactly one pointer per cell on the cell's own port, in
cell order. The pointer is returned with a one-cycle pulse of
``tm_wrN_ptr_valid``, which the TM must always take. It is returned after beat
0 of its cell was accepted, no later than the cycle whose closing edge
accepts beat 0 of the next cell on that port, and it can come before beats 1
to 7 have been sent. A read of that pointer accepted on ``tm_rreq_`` in any
later cycle returns this cell. The reserved bits [31:23] of a returned
pointer are 0.

1.3 Read Request Port
---------------------

The read request port carries the signals listed in the following table.

=================  ===  =====  =======================================
Port               Dir  Width  Description
=================  ===  =====  =======================================
``tm_rreq_valid``  in   1      read request valid
``tm_rreq_ready``  out  1      holding register free, flip-flop output
``tm_rreq_ptr``    in   32     pointer of the cell to read
=================  ===  =====  =======================================

Reserved pointer bits are ignored. Requests are numbered from 0 after a core
reset in the order in which they are accepted. That number is the request's
age, and a lower number is older.

1.4 Read Ports
--------------

The two read ports ``tm_rd0_`` and ``tm_rd1_`` carry the signals listed in
the following table, with N = 0 or 1.

================  ===  =====  ==========================================
Port              Dir  Width  Description
================  ===  =====  ==========================================
``tm_rdN_valid``  out  1      beat valid
``tm_rdN_ready``  in   1      TM accepts the beat
``tm_rdN_last``   out  1      beat 7 of a cell
``tm_rdN_ptr``    out  23     bits [22:0] of the requested pointer
``tm_rdN_data``   out  256    beat
================  ===  =====  ==========================================

A cell leaves on the port of its pseudo-channel (pointer bits [1:0]).
Pseudo-channels 0 and 1 use ``tm_rd0_``, and pseudo-channels 2 and 3 use
``tm_rd1_``. The cells of one pseudo-channel leave in request order. The
cells of the two pseudo-channels of a port may leave in either order
relative to each other, and the TM matches each cell to its request by
``tm_rdN_ptr``, which is the same on all eight beats of a cell. A cell's
beats leave in order 0 to 7, with ``last`` on beat 7, and no beat of another
cell leaves on that port between them. ``valid`` may drop between the beats
of a cell.

The TM may drop either ``ready`` at any time, also in mid-cell. A port whose
``ready`` is low stops only its own cells, and the other port goes on. The TM
must not make one port's ``ready`` wait for a cell on the other port, because
the read request port is shared and a request for the waiting port's
pseudo-channels can be held behind the stalled port's cells.

The read latency is bounded for the block's oldest read. Let a beat be on
the PHY read-data port in cycle a (``dfiN_rddata_valid`` high in cycle a). The
beat leaves its TM read port (``valid`` and ``ready`` high) in cycle a + 8 or
earlier if all of the following hold:

- in cycle a its cell is the oldest read cell of the whole block not yet
  fully delivered;
- the port's ``ready`` is high in every cycle from a - 8 to a + 8;
- the previous beat of the same cell, if any, has left by cycle a + 7;
- the PHY read latency equals the RL register (section 2), as the PHY
  contract of the specification requires.

The bound holds for all four slices. A younger cell of the other
pseudo-channel of the port never holds the port in that window, because the
port is reserved for an older cell from the time that its data is due.

1.5 Recycle Port
----------------

The recycle port carries the signals listed in the following table.

================  ===  =====  =======================================
Port              Dir  Width  Description
================  ===  =====  =======================================
``tm_rcy_valid``  in   1      recycle valid
``tm_rcy_ready``  out  1      holding register free, flip-flop output
``tm_rcy_ptr``    in   32     pointer returned to the free lists
================  ===  =====  =======================================

A recycled pointer is added to the free list of its bank, given by pointer
bits [5:0], and reserved bits are ignored. Each of the 64 lists holds up to 16
pointers. The free lists are empty after a core reset, and the TM fills them
through this port. A pointer may be recycled at any time except while a read
of it is outstanding, which is from the read's acceptance until the last beat
of its cell has left a read port. A pointer whose cell is dropped without
being read may be recycled. A read of a pointer that has been recycled and
not since returned on a write port is a TM error. It is delivered in its
pseudo-channel's order, with undefined data.

1.6 PHY Ports
-------------

Each pseudo-channel N (0 to 3) has a port ``dfiN_`` with the fields listed in
the following table. The top port ``dfiN_<field>`` is wired straight to the
slice port ``dfi_<field>`` of ``u_sliceN`` through one buffer. The listed
order is the bump order from west to east, each vector from bit 0 upward.

====================  ===  =====  ==================================================
Field                 Dir  Width  Description
====================  ===  =====  ==================================================
``dfi_row_valid``     out  1      row command valid
``dfi_row_cmd``       out  2      0 ACT, 1 REFpb, 2 PREA
``dfi_row_bg``        out  2      bank group, not used by PREA
``dfi_row_bank``      out  2      bank, not used by PREA
``dfi_row_addr``      out  15     row, meaningful for ACT
``dfi_col_valid``     out  1      column command valid
``dfi_col_write``     out  1      1 WR, 0 RD
``dfi_col_ap``        out  1      auto-precharge, set on the eighth column of a cell
``dfi_col_bg``        out  2      bank group
``dfi_col_bank``      out  2      bank
``dfi_col_addr``      out  5      column, {cell, beat}
``dfi_wrdata_en``     out  1      write data for the WR of the same cycle
``dfi_wrdata``        out  256    write data
``dfi_rddata_valid``  in   1      one read beat per issued RD, in RD order
``dfi_rddata``        in   256    read data
====================  ===  =====  ==================================================

A WR command and its data leave in the same cycle, with ``dfi_wrdata_en``
high. Read data arriving with no RD outstanding is dropped. The commands keep
the command rules and the reset sequence of the specification, and the PHY
keeps the PHY contract stated there.

1.7 AXI4-Lite Port
------------------

The AXI4-Lite port carries the signals listed in the following table. It
follows the AXI4-Lite protocol on ``aclk``.

===============  ===  =====  ======================
Port             Dir  Width  Description
===============  ===  =====  ======================
``axi_awvalid``  in   1      write address valid
``axi_awready``  out  1      write address ready
``axi_awaddr``   in   12     write byte address
``axi_wvalid``   in   1      write data valid
``axi_wready``   out  1      write data ready
``axi_wdata``    in   32     write data
``axi_wstrb``    in   4      byte strobes
``axi_bvalid``   out  1      write response valid
``axi_bready``   in   1      write response ready
``axi_bresp``    out  2      OKAY (0) or SLVERR (2)
``axi_arvalid``  in   1      read address valid
``axi_arready``  out  1      read address ready
``axi_araddr``   in   12     read byte address
``axi_rvalid``   out  1      read data valid
``axi_rready``   in   1      read data ready
``axi_rdata``    out  32     read data
``axi_rresp``    out  2      OKAY (0) or SLVERR (2)
===============  ===  =====  ======================

``awready``, ``wready`` and ``arready`` are low while the AXI reset or the
core reset is active. An access that arrives during a core reset therefore
waits and completes after it.

2 Registers
===========

The registers are 32 bits wide at the byte addresses listed in the following
table. Address bits [1:0] are ignored. Reset values are decimal, and the
timing values are in ``clk`` cycles.

=======  ========  ======  =====  ====================================================
Address  Name      Access  Reset  Contents
=======  ========  ======  =====  ====================================================
0x000    CTRL      RW      0      [0] enable, [1] apply (write 1, reads 0)
0x004    STATUS    RO             [0] core domain in reset, [1] enable in force
0x010    TRCD      RW      13     [7:0]
0x014    TRP       RW      13     [7:0]
0x018    TRAS      RW      28     [7:0]
0x01C    TRC       RW      41     [7:0]
0x020    TWR       RW      16     [7:0]
0x024    TWTR      RW      29     [7:0]
0x028    TRTW      RW      6      [7:0]
0x02C    TRRD      RW      2      [7:0]
0x030    TFAW      RW      26     [7:0]
0x034    TCCDS     RW      1      [7:0]
0x038    TCCDL     RW      4      [7:0]
0x03C    TRFCPB    RW      137    [7:0]
0x040    TRTP      RW      5      [7:0]
0x044    TRREFD    RW      7      [7:0]
0x048    WL        RW      5      [7:0]
0x04C    RL        RW      24     [7:0]
0x050    COLWIN    RW      15     [7:0] columns allowed in any 16 cycles
0x054    BATCHWR   RW      16     [7:0] write cells after which a write batch ends
                                  while reads wait, once the previous batch's cells
                                  have finished
0x058    BATCHRD   RW      32     [7:0] read cells after which a read batch ends
                                  while writes wait, once the previous batch's cells
                                  have finished
0x05C    TREFI     RW      207    [11:0] cycles per refresh step
0x080    CNT_WR    RO      0      cells allocated on both write ports
0x084    CNT_RD    RO      0      cells delivered (last beat accepted) on both read
                                  ports
0x088    CNT_RCY   RO      0      pointers accepted on ``tm_rcy``
0x08C    CNT_RREQ  RO      0      read requests accepted on ``tm_rreq``
=======  ========  ======  =====  ====================================================

The access rules are the following.

- Writes honor ``wstrb`` per byte. Bits that a register does not have read as
  0 and are not written.
- An address that is not listed returns SLVERR. A read of it returns 0, and a
  write to it changes nothing.
- A write to a read-only register is ignored and returns OKAY.
- The register values are used as written and are not checked. A value of 0
  in COLWIN, BATCHWR or BATCHRD is not supported, and a timing value below
  its default can break the DRAM's timing.
- TREFI must be at least twice the largest of tRFCpb / 16, tFAW / 4, tRREFD
  and tRRD, each rounded up (18 at the defaults). Below that, refresh can
  take every row command of a slice, and owed refresh steps can be dropped.

2.1 Timing Registers
--------------------

Every timing register, including COLWIN, BATCHWR, BATCHRD and TREFI, has a
staged copy in the ``aclk`` domain and a shadow in the ``clk`` domain. A write
goes to the staged copy. A read returns the shadow, which is what the slices
use. A written value therefore reads back only once it has been applied. The shadow
is loaded from the staged copy in each cycle of a core reset, and once when
CTRL is written with apply = 1 while the enable in force is 0. Which of the
old and the new value times a gap that is running when an apply changes its
register is free.

2.2 CTRL and STATUS
-------------------

CTRL.enable is a ``clk`` flip-flop that only the core reset clears. A CTRL
read returns the enable in force in bit 0 and 0 in bit 1. Apply is judged
against the enable in force before the write. A write of enable = 1 and apply
= 1 while the enable is 0 loads the shadow first and then sets the enable. A
write of apply = 1 while the enable is 1 loads nothing, and its enable bit
still takes effect. A CTRL write is in force in the ``clk`` domain no later
than the cycle in which its ``bvalid`` is asserted.

When the enable is cleared, commands already picked still leave. None
reaches a ``dfiN_`` port more than five cycles after the cycle in which the
``bvalid`` of the CTRL write that clears the enable is asserted, or, at a
slice port, more than six cycles after the enable bit of ``xb_cfg`` is first
0.

STATUS bit 1 is the enable in force. STATUS bit 0 is 1 while the core domain
is in reset. Because reads are held off during a core reset, it reads 1 only
when a read accepted just before the reset samples it.

2.3 Counters
------------

The four counters are ``clk`` flip-flops, 32 bits wide, that wrap. Only the
core reset clears them. CNT_WR counts returned pointers and CNT_RD cells whose
last beat was accepted, up to two per cycle each. CNT_RCY and CNT_RREQ count
transfers on ``tm_rcy_`` and ``tm_rreq_``.

A read of CTRL, STATUS, a counter or a timing register returns the value
held in the ``clk`` cycle before the ``aclk`` edge that asserts ``rvalid``.

3 Slice Ports
=============

``hbmc_slice`` has the ``xb_`` ports on its north edge toward the top logic and
the ``dfi_`` ports on its south edge, which are the top's ``dfiN_`` fields of
section 1.6. Each input goes straight to a flip-flop and each output comes
straight from one. The clock, reset, scan and ``xb_`` ports are listed in the
following table.

===================  ===  =====  ===================================================
Port                 Dir  Width  Description
===================  ===  =====  ===================================================
``clk``              in   1      core clock
``rst_n``            in   1      aligned core reset from the top, synchronous,
                                 registered inside
``scan_en``          in   1      scan shift enable
``scan_in``          in   2      two chains
``scan_out``         out  2      two chains
``xb_req_valid``     in   1      request, at most one per cycle, reads and writes on
                                 one in-order channel
``xb_req_write``     in   1      1 write, 0 read
``xb_req_bg``        in   2      bank group
``xb_req_bank``      in   2      bank
``xb_req_row``       in   15     row
``xb_req_cell``      in   2      cell within the row
``xb_wr_valid``      in   1      write beat valid
``xb_wr_data``       in   256    write beat, 8 per write cell, in request order
``xb_rd_credit``     in   1      pulse, one landing entry of the top freed
``xb_cfg``           in   165    ``hbmc_pkg::cfg_t``, enable and timing shadow
``xb_bank_free``     out  1      pulse, one entry has left a bank queue
``xb_bank_free_id``  out  4      {bg, bank} of that queue
``xb_wbuf_free``     out  1      pulse, one write-buffer slot freed
``xb_rob_free``      out  1      pulse, one read credit returned, in read order
``xb_rd_valid``      out  1      read beat valid, beats of one cell at a time
``xb_rd_data``       out  256    read beat
``xb_rd_odd``        out  1      read order parity of the head cell
``xb_rd_tag``        out  21     pointer bits [22:2] of the head cell's read
``xb_rd_due``        out  1      the head cell's data is due
``xb_rd_complete``   out  1      all eight beats of the head cell have arrived
===================  ===  =====  ===================================================

The slice's ``rst_n`` is the aligned core reset, registered once in the top
next to the slice and again inside it. A slice therefore leaves reset two
cycles after the top logic, and the top's request path is long enough that
no request reaches a slice in reset.

3.1 Requests and Credits
------------------------

The top keeps one credit counter per resource, and the slice returns each
credit with a one-cycle pulse. The top never sends a request without a credit
of its bank queue (``QUEUE_DEPTH`` per bank), a write without a write-buffer
credit (16 per slice), or a read without a read credit (32 per slice,
``READ_CREDITS``). ``xb_bank_free`` returns a bank credit when an entry leaves
its queue, and ``xb_wbuf_free`` returns a write-buffer credit once the eighth
WR column of a cell has read its data. Each pulse returns one credit. An
entry leaves its queue when its cell is activated, and ``xb_bank_free`` is on
the port two cycles before that ACT is on ``dfi_row_``.

``xb_rob_free`` returns the read credit of a cell in the cycle before the
eighth beat of that cell is on ``xb_rd_``, and so in the slice's read order.
The slice numbers its reads in a ring of 64, and the top may reuse a ring
position as soon as its credit has returned.

When a write and a read are both ready for one slice's request channel in
the same cycle, the write is sent. The write request of a cell reaches
``xb_req_`` no later than the cycle in which its beat 0 is on ``xb_wr_``, and
when both arrive in one cycle, beat 0 goes into the write-buffer slot given
to that request. The beats of write cells arrive in request order, eight per
cell, and ``xb_wr_valid`` may drop between them.

3.2 Read Beats and Landing Credits
----------------------------------

The slice sends its cells on ``xb_rd_`` in its own read order, one cell at a
time. The head cell is the oldest cell of the slice's read order that has
not been sent in full. Its beats are sent in order 0 to 7 as they arrive from
the PHY, and beat 0 of the next cell follows beat 7. Each beat takes one
landing credit. The top holds ``LAND_DEPTH`` (7) landing entries for each
slice, and the slice starts with that many credits. ``xb_rd_credit`` returns
one credit when the top has moved one beat of that slice onward to its read
port.

The status outputs describe the head cell and are registered together with
``xb_rd_valid``, so the top sees them in step with the beats. ``xb_rd_odd``
is bit 0 of the head cell's position in the slice's read order (counted from
0 after reset). ``xb_rd_tag`` gives the head cell's pointer bits [22:2] (bank
group, bank, row and cell) while the head cell is activated.

``xb_rd_due`` rises exactly RL + 3 - ``DUE_LEAD`` cycles after the cycle in
which the RD of the head cell's beat 0 is on ``dfi_col_``, which is RL - 3
cycles at ``DUE_LEAD`` = 6. This is the due time of the specification
(section 5.3) plus the slice's two status registers, which the beats also
pass. A cell that becomes the head cell after that time is due in its first
status cycle, and a head cell with a beat in the reorder buffer is always
due. ``xb_rd_complete`` is high when all eight beats of the head cell have
arrived. With no head cell all three status bits are low, and ``xb_rd_odd``
gives the position of the next read.

3.3 Configuration
-----------------

``xb_cfg`` carries ``hbmc_pkg::cfg_t``, the enable in force and the timing
shadow. Bit 164 is the enable and bits [163:152] are TREFI. Each 8-bit
timing register is at bits [8i+7:8i], with i counted in address order from
TRCD at [7:0] to BATCHRD at [151:144]. Apart from the enable, ``xb_cfg``
changes only during a core reset or on an apply while the enable is 0.

4 Resets
========

The effect of each reset alone on the ports and registers is shown in the
following table. "No effect" means the port keeps working through the other
domain's reset.

==========================  ============================  ========================
Port or register            Core reset alone              AXI reset alone
==========================  ============================  ========================
TM ``ready`` outputs        low during the reset and in   no effect
                            the first cycle after
TM ``valid`` outputs        low, held beats and cells     no effect
                            are lost
``dfiN_`` outputs           valids low, then the reset    no effect
                            sequence with one PREA
``dfiN_rddata``             ignored, data with no RD      no effect
                            outstanding dropped
AXI ready outputs           low during the reset          low during the reset
AXI valid outputs           no effect on an accepted      low, accepted transfers
                            transfer                      lost
CTRL enable                 cleared                       no effect
STATUS                      [0] set during the reset      no effect
Timing registers (staged)   no effect                     defaults
Timing shadow (read back)   loaded from staged each       no effect
                            cycle
Counters                    cleared                       no effect
Traffic state               cleared, cells lost           no effect
``xb_`` ports               pulses and valids low         no effect
==========================  ============================  ========================

After a core reset ends, each slice runs the reset sequence of the
specification (section 4.6) on its PHY port. The first TM transfer can be
accepted in the second cycle after the core reset ends. An AXI reset alone
leaves the TM and PHY ports, the shadow, the enable and the counters
untouched, and traffic runs on with the values in force. An AXI access in
flight when the AXI reset asserts is lost without a response.

5 Collisions
============

The outcome where requests can meet on one address or resource is given in
the following table. Where an order is free, the bench must accept either.

===  ==============================  ============================================
No.  Case                            Outcome
===  ==============================  ============================================
C1   Both write ports can use only   Exactly one cell is allocated in that cycle,
     one bank (the only bank with a  and which port wins is free. The other is
     free pointer or a credit) in    allocated in a later cycle. No pointer is
     the same cycle                  returned twice.
C2   Both write ports choose the     The second port never takes the first port's
     same slice in the same cycle    slice or bank. A slice receives one cell at
                                     a time, from its allocation until beat 7 has
                                     left the holding buffer.
C3   Recycle and allocation on one   Both take effect. The recycled pointer is
     list in the same cycle          not the one allocated in that cycle.
C4   Recycle into the list word      The pointer is forwarded and allocated
     being read out in the same      later, exactly once.
     cycle
C5   Recycle into an empty list      The pointer can be allocated from a later
                                     cycle on, exactly once. The latency is not
                                     specified.
C6   Recycle into a full list        The pointer waits in the holding register
                                     and ``tm_rcy_ready`` stays low, which also
                                     holds recycles for other lists. Allocation
                                     prefers that bank, a credit that returns
                                     to it is kept for a write as in C13, a
                                     write-buffer slot of its slice is kept
                                     for it, and the pointer enters once an
                                     allocation makes room.
C7   Read accepted in the cycle      Returns that write's cell, also when beats 1
     after its pointer was returned  to 7 have not yet been sent. The read waits
     on a write port                 for them.
C8   Read accepted in the same       Not supported, since the TM cannot know the
     cycle as the return of its      pointer yet. The returned data is undefined.
     pointer
C9   Two reads of one pointer with   Both return the same cell with the same
     no write between                ``tm_rdN_ptr``, each in its own position of
                                     its pseudo-channel's request order.
C10  Read of a pointer whose cell    Delivered in its pseudo-channel's order
     was never written               with undefined data.
C11  Recycle of a pointer whose      TM error. The data of that read and of later
     read is outstanding (accepted,  cells at that pointer is undefined. Not
     last beat not yet delivered)    checked.
C12  Recycle of a pointer that is    TM error, undefined. Not checked.
     already in a free list
C13  A read and a write on a bank's  Exactly one takes the credit and the other
     last queue credit in the same   waits until a credit returns. Which one goes
     cycle                           first is free. While both wait on the bank,
                                     they take its returning credits in turn, so
                                     the write gets the first or second credit
                                     that returns, except in the cases of
                                     specification section 3.1, and the read
                                     gets the first or second. A bank queue
                                     never holds more than ``QUEUE_DEPTH``
                                     entries.
C14  Read request for a slice whose  It waits in that slice's read queue in the
     read credits are all in use     top, and requests for the other slices go
                                     on. When that queue (4 entries) is full, the
                                     request waits in the holding register and
                                     ``tm_rreq_ready`` stays low.
C15  A TM port access in the first   ``ready`` is low in that cycle, so nothing
     cycle after a core reset ends   is accepted. The transfer completes in a
                                     later cycle.
C16  An AXI4-Lite access in the      It completes with the normal outcome. The
     first cycle after either reset  number of wait cycles is free.
     ends
C17  An AXI4-Lite access during a    ``awready``, ``wready`` and ``arready`` stay
     core reset                      low until the core reset ends, then the
                                     access completes. A write of apply is
                                     applied after the reset, with the enable in
                                     force at 0.
C18  Either or both read ports       No beat is lost, reordered or moved to the
     stalled, in any pattern, also   other port. A stalled port stops only the
     in mid-cell                     cells of its own two pseudo-channels, and
                                     the other port's cells go on.
C19  An AXI4-Lite read and write of  The read returns the old or the new value,
     one register accepted in the    which is free.
     same cycle
C20  A counter read in the cycle of  Returns the value held in the ``clk`` cycle
     an increment                    that section 2.3 gives, so the increment
                                     is seen only if it took effect before
                                     that cycle.
C21  A read and a write of one cell  They are issued to the DRAM in the order in
     in its bank queue at once       which they were accepted. A request to
                                     another cell of the bank may be issued
                                     ahead of either, which is free and not
                                     seen at the TM ports.
C22  Read of a pointer that has      TM error. Delivered in its pseudo-channel's
     been recycled and not since     order with undefined data. Not checked.
     returned on a write port
===  ==============================  ============================================
