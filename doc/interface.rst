..
   ----------------------------------------------------------------------
   interface.rst
   Ports, registers and ordering rules
   ----------------------------------------------------------------------

==================================
Balloch-TXAS interface
==================================

1 Ports
=======

The block has four stream interfaces on ``core_clk``, a register port on
``mgmt_clk``, and scan ports. The stream ports follow AXI4-Stream, and a beat
moves at a rising edge where ``tvalid`` and ``tready`` are both high. The
table below lists every port. Budgets are input and output delays against
the clock named.

=================  =====  ======  ===========  =========  ==========================================
Port               Dir    Width   Clock        Budget     Function
=================  =====  ======  ===========  =========  ==========================================
``core_clk``       in     1                               core clock, 1.0 GHz
``core_rst_n``     in     1       async                   core reset, active low
``mgmt_clk``       in     1                               management clock, 250 MHz
``mgmt_rst_n``     in     1       async                   management reset, active low
``sch0_tdata``     in     256     core_clk     400 ps     lane 0 input data
``sch0_tkeep``     in     32      core_clk     400 ps     byte enables
``sch0_tlast``     in     1       core_clk     400 ps     last beat of a frame
``sch0_tuser``     in     16      core_clk     400 ps     [6:0] VF within the port, [15:7] passed on
``sch0_tvalid``    in     1       core_clk     400 ps     beat valid
``sch0_tready``    out    1       core_clk     400 ps     lane 0 accepts a beat
``sch1_*``                                                lane 1 input, the same set
``mac0_tdata``     out    256     core_clk     350 ps     lane 0 output data
``mac0_tkeep``     out    32      core_clk     350 ps     byte enables
``mac0_tlast``     out    1       core_clk     350 ps     last beat of a frame
``mac0_tuser``     out    16      core_clk     350 ps     the frame's first input ``tuser``
``mac0_tvalid``    out    1       core_clk     350 ps     beat valid
``mac0_tready``    in     1       core_clk     350 ps     MAC 0 accepts a beat
``mac1_*``                                                lane 1 output, the same set
``reg_req``        in     1       mgmt_clk     2.0 ns     access request, held until ``reg_ack``
``reg_we``         in     1       mgmt_clk     2.0 ns     1 write, 0 read
``reg_addr``       in     16      mgmt_clk     2.0 ns     word address
``reg_wdata``      in     32      mgmt_clk     2.0 ns     write data
``reg_ack``        out    1       mgmt_clk     2.0 ns     one-cycle acknowledge
``reg_rdata``      out    32      mgmt_clk     2.0 ns     read data, valid with ``reg_ack``
``scan_en``        in     1       core_clk     2.0 ns     scan shift enable, 0 in function
``scan_mode``      in     1       static                  scan mode, 0 in function
``scan_in``        in     16      see below    see below  chain inputs
``scan_out``       out    16      see below    see below  chain outputs
=================  =====  ======  ===========  =========  ==========================================

Release 4.0 runs ``core_clk`` at 1.2 GHz (833 ps) with the same budgets,
and every port behaves as in release 2.1, cycle for cycle. Release 4.1
stands to release 2.2 in the same way. Outside a beat, while
``mac*_tvalid`` is low, the other ``mac*`` stream outputs carry no
meaning, and release 4.0 may hold values there that differ from release
2.1's, unknown ones after a reset among them. Inside a beat, the ``tdata``
bytes whose ``tkeep`` bit is low carry no meaning either, and may differ.

Releases 2.2, 3.1 and 4.1 differ from releases 2.1, 3.0 and 4.0 only in the
register bubble, which from them on holds no beat of a frame that the block
has started to accept. The specification gives the bubble in section 2.7, and the ports
that it changes and the limitation of the earlier releases in section 12.8.

The budget of ``scan_en`` holds in scan shift, where both clocks run at
10 ns. ``scan_in[14:0]`` and ``scan_out[14:0]`` belong to ``core_clk`` and
``scan_in[15]`` and ``scan_out[15]`` to ``mgmt_clk``. Their budget is 2.0 ns
in scan shift, and in the functional mode 400 ps on ``core_clk`` and 2.0 ns
on ``mgmt_clk``.

``sch*_tready`` is low while ``core_rst_n`` is low and until the post-reset
sweep ends, and ``mac*_tvalid`` is low while ``core_rst_n`` is low.
``reg_ack`` is low while ``mgmt_rst_n`` is low.

2 Register port protocol
========================

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata``, and holds all four until it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one ``mgmt_clk`` cycle. For a read,
``reg_rdata`` is valid in that cycle, and for a write it is 0. It holds
that value until the next acknowledge, after a write as after a read.

``reg_req`` may stay high from one access into the next. The master then
changes the fields at the edge at which it samples ``reg_ack`` high, and the
block starts the next access only after its four-phase handshake with the
core has returned low. Every access is carried out exactly once and in
order.

3 Register map
==============

``reg_addr`` is a word address. The table below gives every register. A read
of a write-only or unmapped address returns 0, and a write to a read-only or
unmapped address is ignored. Every access is acknowledged.

=================  ======  =======================================================================
Address            Access  Register
=================  ======  =======================================================================
0x0000             RO      ID, 0x54584153
0x0001             RO      PARAMS: [3:0] ``MAC_WAYS``, [7:4] VLAN ways (4), others 0
0x0002             RW      STAGE1: entry bits [63:32]
0x0003             RW      STAGE2: entry bits [95:64]
0x0004             RW      STAGE3: entry bits [127:96]
0x0005             RO      COUNTER_HI: bits [63:32] of the last counter read
0x0100 + *i*       RW      CLASS *i*, *i* = 0 to 15: [15:0] EtherType value, [31:16] mask
0x1000 + 256 *w*   WO      MAC allow list, way *w*, index *n*: writes {STAGE1, data}
+ *n*
0x2000 + 256 *w*   WO      VLAN allow list, way *w* = 0 to 3, index *n*: writes data
+ *n*
0x3000 + *g*       WO      policy of gVF *g*: writes {STAGE3, STAGE2, STAGE1, data}
                           and the tag mode flip-flops of that VF; STAGE1 bit 18 is
                           entry bit 50, ``spoof_check_off`` from release 2.1
0x4000 + 512 *l*   RO      counter of lane *l*, bank *k*, VF *v*: returns bits [31:0]
+ 128 *k* + *v*            and copies bits [63:32] to COUNTER_HI in the same access
=================  ======  =======================================================================

A MAC way *w* at or above ``MAC_WAYS`` is unmapped. The entry formats are
those of the specification's section 2.9. A MAC entry whose SA has the group
bit set (SA bit 40, which is bit 8 of STAGE1) is written and stored
unchanged. From release 1.1 a frame with such an SA is a spoof drop whatever
the table holds, unless its VF's policy entry has ``spoof_check_off`` set
(release 2.1); release 1.0 passes it when a valid way holds its SA and gVF. A table entry is written whole in
one SRAM write, at the access to its address, so the staging registers may
be written in any order beforehand and keep their values afterwards. The
STAGE, CLASS and COUNTER_HI registers are 0 after a core reset.

4 Requests that meet
====================

A frame whose first beat is accepted after a write's ``reg_ack`` uses the
written value, for every table, CLASS register and tag mode. The table
below gives the outcome wherever two requests meet on one address or
resource.

==========================================  ==============================================================
Case                                        Outcome
==========================================  ==============================================================
Table write and a lookup of the same        The write takes a free slot. A lookup in an earlier slot
entry                                       reads the old entry and one in a later slot the new, whole.
                                            Which side of the write a frame falls on is free.
MAC write and a lookup of a frame with a    From release 1.1 the frame is a spoof drop on either side of
group SA at the same index                  the write, whatever the old and new entries hold, unless the
                                            policy entry that its lookup reads has ``spoof_check_off``
                                            set (release 2.1). The frame then passes the spoof check on
                                            either side of the write.
Policy write and a frame of that VF         The frame follows the old entry or the new one whole, its
in flight                                   ``spoof_check_off`` bit included. A frame whose travelling
                                            mode differs from the entry that it reads is a tag and
                                            EtherType drop.
CLASS write and a frame in flight           The frame's class match uses the old or the new value; the
                                            order is free.
Counter read and an update of the same      The read returns the count before or after the update; the
VF                                          order is free. No update is lost.
Two lanes looking up one entry              Both read it; reads never conflict.
Back-to-back accesses with ``reg_req``      Each is carried out once, in order, and acknowledged once.
held
STAGE write and a later table write         The table write uses the STAGE values at its own access.
Access at a core reset                      See the specification's section 4.3: kept and carried out
                                            after the sweep; no ``reg_ack`` during reset or sweep.
Access at a management reset                See the specification's section 4.4: whole or not at all,
                                            and no ``reg_ack`` for it.
First access after a reset ends             Accepted and carried out; after a core reset it waits for
                                            the sweep.
==========================================  ==============================================================

5 Register latency
==================

A register access completes within the bound below, counted from the
``mgmt_clk`` edge that first samples ``reg_req`` high, with the previous
access complete, to the edge that samples ``reg_ack`` high. With
``reg_req`` held from one access into the next, the count starts at the
edge that samples the previous ``reg_ack`` high.

====================================================================  ===================
Condition                                                             Bound
====================================================================  ===================
No frame in the block from the raise of ``reg_req`` to ``reg_ack``    16 ``mgmt_clk``
Any traffic                                                           40 ``mgmt_clk``
====================================================================  ===================

Under full traffic a table write or counter read waits at most 32
``core_clk`` cycles before it asks for a bubble. From releases 2.2, 3.1 and
4.1 the lane then has a free lookup slot within 4 ``core_clk`` cycles of
the request and a free counter read slot within 14, whatever the traffic,
because a frame in progress leaves the slots free until its end and the
bubble parts it from the next frame. The read slot comes later because a
frame's end reaches the counters 10 cycles after it leaves the input skid.
The crossing adds up to 5 ``mgmt_clk`` cycles each way.

In releases up to 2.1, 3.0 and 4.0 a bubble that begins in the idle cycle
after a one-beat frame can free no slot, and the access asks again after 32
more ``core_clk`` cycles, which stays within the bound of 40.
