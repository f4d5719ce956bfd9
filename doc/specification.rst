..
   ----------------------------------------------------------------------
   specification.rst
   Balloch-TXAS block specification
   ----------------------------------------------------------------------

=====================================
Balloch-TXAS block specification
=====================================

1 Overview
==========

Balloch-TXAS is the transmit anti-spoof and tag-enforcement block of a
dual-port 200GbE SmartNIC. It sits between the transmit scheduler and the two
MACs and enforces SR-IOV policy for 256 virtual functions (VFs), 128 on each
port. Every frame is checked against a hashed source-MAC allow list, a VLAN
allow list and a per-VF policy, and then passes with its tags rewritten or is
dropped whole. Per-VF counters record what passed and what was dropped.

The block is one flat level, ``balloch_txas``, in ASAP7. The core clock runs
at 1.0 GHz at SS, 0.63 V and 100 C. It has about 50,000 standard cells and 21
SRAM macros. A 32-bit register port on a 250 MHz management clock writes the
tables and reads the counters.

Frames on both streams carry no FCS, because the MAC appends it. Back-to-back
65-byte frames at 200 Gb/s, with 20 bytes of preamble and gap each, arrive
at 200e9 / (85 x 8) = 294.1 M frames/s. Each takes three beats, so the lane
needs 882 M beats/s, and one beat a cycle at 1.0 GHz leaves 12% margin
(26% in release 4.0 at 1.2 GHz).

1.1 Block diagram
-----------------

Each port has its own lane. A lane holds its frames in a fixed-length
pipeline while one lookup engine, shared on alternate cycles, decides the
verdict. The units are listed below in data-flow order.

========================  ===============  =====================================================
Module                    Instances        Function
========================  ===============  =====================================================
``txas_rx_slice``         one a lane       input skid, registered ``tready``, frame spacing,
                                           beat reservation for insertions, register bubbles
``txas_parser``           one a lane       DA, SA, tags, EtherType and VF of the first beat
``txas_hold``             one a lane       holding pipeline, stalls only for the MAC
``txas_verdict_fifo``     one a lane       verdicts in frame order, 8 entries
``txas_rewrite``          one a lane       tag insert or strip, realignment, whole-frame drop
``txas_tx_slice``         one a lane       output register and skid, driven by ``mac*_tready``
``txas_lane``             two              one port's lane
``txas_lookup``           one              slot arbiter, hash, SRAM access, compare, verdict
``txas_class_table``      in lookup        16 EtherType classes in flip-flops
``txas_counters``         one a lane       four counter banks, read-modify-write
``txas_reg_mgmt``         one              register port, management side
``txas_reg_core``         one              register port, core side, table writes, sweep
wrappers                                   ``txas_sram_mac``, ``txas_sram_vlan``,
                                           ``txas_sram_policy``, ``txas_sram_counter``,
                                           ``txas_clock_gate``, ``txas_sync``,
                                           ``txas_reset_sync``
========================  ===============  =====================================================

2 Frame processing
==================

2.1 Stream format
-----------------

Both input streams and both output streams are AXI4-Stream with a 256-bit
``tdata``. Byte *i* of a beat is ``tdata[8i+7:8i]``, and byte 0 is the first
on the wire. A beat other than the last of its frame has ``tkeep`` all ones.
The last beat has ``tkeep`` set on bytes 0 to *b*-1 and clear above, with *b*
from 1 to 32. A frame has from 1 to 16,383 bytes. Other ``tkeep`` patterns
are outside this specification.

``tuser[6:0]`` is the VF within the port, so the global VF (gVF) is {lane,
``tuser[6:0]``}. The block reads ``tuser`` on the first beat of a frame and
drives that value on every output beat of the frame. ``tuser[15:7]`` passes
through unchanged.

Multi-byte header fields are big-endian on the wire. The DA is bytes 0 to 5,
the SA bytes 6 to 11, and the SA as a 48-bit number has byte 6 in bits
[47:40]. A TPID or EtherType is {byte *n*, byte *n*\+1}.

2.2 Parsing
-----------

The parser reads only the first beat, because every field that the verdict
needs lies in the first 22 bytes. A tag is a TPID of 0x8100 (C-tag) or
0x88A8 (S-tag) followed by a 2-byte TCI, whose low 12 bits are the VID. The
parser looks for a tag at byte 12 and, if one is found, for a second at byte
16. The table below gives the arriving tag forms that the verdict uses, where
*L* is the frame length in bytes.

===========  ================================================================
Form         Rule
===========  ================================================================
runt         *L* < 14, or a TPID at byte 12 and *L* < 18
untagged     no TPID at byte 12
priority     0x8100 at byte 12 with VID 0, no TPID at byte 16
C-tagged     0x8100 at byte 12 with VID 1 to 4095, no TPID at byte 16
S-tagged     0x88A8 at byte 12, no TPID at byte 16
multi        a TPID at byte 12 and another at byte 16 (two or more tags)
===========  ================================================================

The EtherType is the two bytes after the tags: bytes 12 and 13 of an
untagged frame, and bytes 16 and 17 of a frame with one tag. The checked VID
is the tag's VID for a C-tagged frame and 0 for an untagged or priority
frame.

2.3 Tag modes
-------------

Each VF has one of four tag modes, set in its policy entry. The table below
gives the outcome of each arriving form in each mode for a frame that has
passed the spoof check. "VLAN" means that the frame passes only if the VLAN
allow list holds (gVF, checked VID). "drop" is a tag and EtherType drop.

===========  =================  ================  ================  ===================
Form         0 transparent      1 insert one      2 insert two      3 strip priority
===========  =================  ================  ================  ===================
untagged     VLAN, unchanged    insert C-tag      insert S, C-tag   unchanged
priority     VLAN, unchanged    drop              drop              remove the tag
C-tagged     VLAN, unchanged    drop              drop              drop
S-tagged     drop               drop              drop              drop
multi        drop               drop              drop              drop
===========  =================  ================  ================  ===================

An inserted C-tag is TPID 0x8100 with the policy's C-tag TCI. Insert one
places it at byte 12, after the SA, so the frame grows by 4 bytes. Insert two
places TPID 0x88A8 with the S-tag TCI at byte 12 and the C-tag at byte 16,
and the frame grows by 8 bytes. Strip priority removes bytes 12 to 15, so the
frame shrinks by 4 bytes. Every byte that follows moves by the same amount,
across beat boundaries, and the output is packed into full beats with a
partial last beat.

2.4 Verdict
-----------

Each frame gets exactly one verdict, decided in the order below.

1. A runt is a tag and EtherType drop. It takes no spoof check.
2. The spoof check: the frame passes it if its SA is an individual address
   and one valid way of the MAC allow list at index hash_mac(SA, gVF) holds
   this SA and this gVF. Otherwise it is a spoof drop. An SA with the group
   bit set (SA bit 40, the I/G bit of byte 6, as in the broadcast SA) is never
   the address of one station, so it fails the check whatever the allow list
   holds. Release 1.0 lacks this group-bit rule and passes such a frame when a
   valid way holds its SA and gVF. From release 2.1, a frame whose policy
   entry has ``spoof_check_off`` (bit 50) set passes the spoof check
   whatever its SA holds, the group bit included, and whatever the MAC
   allow list holds. Hosts set the bit for a trusted VF, such as one that
   runs a bridge, a bond or a router and so sends frames with source
   addresses that it does not own. The later steps judge such a frame as
   any other.
3. The policy check: the tag mode that travels with the frame (section 2.6)
   must equal the mode in the policy entry that the lookup reads. Otherwise
   the frame is a tag and EtherType drop.
4. The tag check of section 2.3.
5. The EtherType check: the frame passes if some EtherType class that matches
   its EtherType has its bit set in the VF's class mask. Otherwise it is a
   tag and EtherType drop.

A frame that passes every step leaves with its rewrite. A dropped frame
leaves nothing on the MAC stream.

2.5 Hash functions
------------------

Software places each table entry at the index below, in any way of that
index. ``^`` is bitwise exclusive OR, and gVF is 8 bits.

==========  ====================================================================
Table       Index
==========  ====================================================================
MAC         SA[47:40] ^ SA[39:32] ^ SA[31:24] ^ SA[23:16] ^ SA[15:8] ^ SA[7:0] ^ gVF
VLAN        VID[7:0] ^ {4'b0000, VID[11:8]} ^ gVF
policy      gVF
==========  ====================================================================

A set of entries that share an index and exceed its ways cannot all be held.
The driver then refuses the entry, because the block has no overflow store.
SA bit 40 lies in SA[47:40], so an SA and its copy with the group bit flipped
read indices that differ in bit 0.

2.6 Tag mode in the lane
------------------------

Each lane keeps the tag mode of its 128 VFs in flip-flops, written together
with the policy entry. The lane reads a frame's mode when its first beat
leaves the input skid, and the mode then travels with the frame. It decides
the beat reservation below, and the verdict compares it with the policy
entry (section 2.4, step 3). A policy write therefore never pairs one
entry's mode with another entry's tags. A frame that straddles a mode change
is dropped and counted, and software can avoid the loss by idling the VF.

2.7 Pipeline and spacing
------------------------

Beats enter a two-entry input skid. ``sch*_tready`` is registered. Behind
the skid the lane releases beats under three rules, in unstalled cycles
only:

- frame starts are at least two cycles apart, and frame ends are at least two
  cycles apart (a one-beat frame is both);
- after the last beat of a frame whose output needs one more beat than its
  input, the next cycle carries no beat (the reservation);
- after a register bubble, the next frame's first beat leaves at least three
  cycles after the previous frame's last beat, four if that frame had one
  beat, and a one-beat frame at least four cycles after it.

The output needs one more beat when the last input beat holds *b* bytes and
the mode is insert one with *b* > 28, or insert two with *b* > 24. The
reservation is made whatever the verdict, because it is decided before the
verdict is known.

A register bubble parts two frames to free slots for the register port
(section 3), and each spacing of the third rule is two cycles more than the
first rule alone gives. A bubble request is held until it binds, in the first
cycle in which the input skid is empty and the next beat to be accepted is a
first beat. While it waits to bind, ``sch*_tready`` is low whenever the next
beat would be a first beat, so no beat of a frame that has started is held.
Once the request is bound, ``sch*_tready`` stays low until the next first
beat can be accepted to leave in the following cycle. A one-beat frame after
a longer frame may then wait one cycle in the skid, as its end spacing
allows without a bubble. The bubble ends when that first beat leaves. A
request is not withdrawn when its access completes in a slot that traffic
left free, so it can still bind and cost its cycles. This is the bubble of
releases 2.2, 3.1 and 4.1. In releases up to 2.1, 3.0 and 4.0 a bubble
request holds the beats in the skid for two cycles wherever it falls,
accepted beats included (section 12.8).

A priority frame in strip mode never needs a reserved cycle. Each of its
output beats takes 4 bytes of the next input beat, which the rewrite reads
from the holding stage behind it, so output beat *k* leaves in input beat
*k*'s cycle. When that stage holds no beat, because the scheduler paused
inside the frame, the rewrite keeps the beat in its first stage and drops the
empty cycle behind it. From releases 2.2, 3.1 and 4.1 a register bubble never
falls inside a frame, and in earlier releases one that does is handled in the
same way. A last input beat of 4 bytes or fewer leaves inside the previous
output beat.

The lane issues one lookup per frame on its first beat. The holding stages
advance together in every cycle that the MAC side has not stalled, so beats,
bubbles and reservations keep their order and spacing. The rewrite fills a
reserved cycle with the bytes carried from the frame's last beat. The
rewrite takes a first beat only with a verdict at the head of the verdict
FIFO. The holding pipeline is long enough that this always holds, and the
testbench asserts it.

``mac*_tready`` drives the load enables of the output register and its skid
directly. The rest of the lane sees a registered stall, so no combinational
path runs from ``mac*_tready`` to ``sch*_tready``. Release 4.0 keeps release
2.1's rules and timing at every port, and release 4.1 those of release 2.2,
with the skid slots, clock gates and stall copy of section 12.7.

2.8 Throughput and latency
--------------------------

Each lane carries one beat a cycle for frames of 64 bytes and more. A frame
that gains an output beat takes one more input cycle, so the output still
carries one beat a cycle. A one-beat frame is accepted at one frame every two
cycles.

Latency is counted from the clock edge that accepts a frame's first beat to
the edge that presents its first output beat, with ``mac*_tready`` high and
the frame's beats offered back to back. It is at most 13 cycles for every
frame, and the table below gives the budget. From releases 2.2, 3.1 and 4.1
a register bubble adds no cycle to it, since the one-cycle wait of a one-beat
frame is the end spacing's.
Section 12.8 gives the limit of earlier releases.

=====================================  ========
Step                                   Cycles
=====================================  ========
Input slice                            1
Parse                                  1
Hash and EtherType class match         1
Wait for the lane's lookup slot        0 or 1
SRAM read and way compare, hit bits    1
Way OR, policy decode, tag and class   1
Verdict and rewrite control            1
Verdict to lane                        1
Rewrite, two stages                    2
Output slice                           1
End spacing, a one-beat frame          0 or 1
=====================================  ========

The sum is at most 12 cycles, in release 4.0 too, which adds no stage. A one-beat frame that arrives right after a frame end waits one cycle
in the skid for the end spacing. The last cycle of
margin is kept for a repeater stage that placement may need.

2.9 Lookup engine
-----------------

One lookup engine serves both lanes. It owns even cycles for lane 0 and odd
cycles for lane 1, counted from a phase bit that starts at reset. In its
lane's slot a lookup reads every MAC way and every VLAN way at their indices,
and the policy entry of the gVF, in one cycle. Because frame starts are two
cycles apart, a lane never needs more than its own slots, and a lookup waits
at most one cycle. A slot in which its lane has no lookup is free for one
table write from the register port. A stalled lane does not stall lookups,
because verdicts wait in the verdict FIFO.

The tables are given below. The MAC allow list has ``MAC_WAYS`` ways, 8 in
this build and 4 to 8 by the parameter.

==============  ====================  =======  =========================================
Table           Macro                 Count    Entry
==============  ====================  =======  =========================================
MAC allow       ``fakeram_256x64``    8        [47:0] MAC, [55:48] gVF, [56] valid
VLAN allow      ``fakeram7_256x32``   4        [11:0] VID, [19:12] gVF, [20] valid
Policy          ``fakeram_256x128``   1        [15:0] S-tag TCI, [31:16] C-tag TCI,
                                               [47:32] class mask (bit 32 + *i* for
                                               class *i*), [49:48] tag mode,
                                               [50] ``spoof_check_off`` (release 2.1)
Counters        ``fakeram7_128x64``   8        64-bit count
==============  ====================  =======  =========================================

Bits that the table does not name are reserved. Software writes them as 0,
and the block ignores them. A MAC entry whose SA has the group bit set is
written and stored unchanged, but from release 1.1 no frame passes the spoof
check on it. Policy bit 50 is reserved up to release 2.0 and is
``spoof_check_off`` from release 2.1 (section 2.4). Bits 51 to 127 stay
reserved. A policy write reaches a lookup as the interface specification's
section 4 states, for this bit as for the others, and the post-reset sweep
clears it with the rest of the entry.

The EtherType class table holds 16 entries in flip-flops. Entry *i* has a
16-bit value and a 16-bit mask, and matches EtherType *e* when (*e* ^
value) & mask is 0. After reset every entry is 0, and so matches every
EtherType.

2.10 Counters
-------------

Each lane has four counter banks of 128 64-bit counters, indexed by
``tuser[6:0]``. The banks are given below.

======  =================================  ==============================
Bank    Counts                             Added at a frame's last beat
======  =================================  ==============================
0       passed frames                      1
1       passed bytes                       the output length
2       spoof drops                        1
3       tag and EtherType drops            1
======  =================================  ==============================

Counts wrap modulo 2^64. Release 4.0 adds by carry select in the same
cycle (section 12.7). Each bank does one access a cycle: reads take even
cycles and writes odd cycles, and an update writes three cycles after its
read. An update whose VF is still in flight takes its count from the
forwarding path, so no update is lost. A lane ends at most one frame every
two cycles, so frame updates alone can fill every read slot.

2.11 Reset and sweep
--------------------

After a core reset the register core writes zero to every address of every
table and counter bank, 256 cycles in all. Both ``sch*_tready`` and the
register acknowledge stay low until the sweep ends, and ``sch*_tready``
rises at most 260 ``core_clk`` cycles after ``core_rst_n`` is released.
After the sweep every VF is transparent with a class mask of 0, so every
frame is dropped until software writes the tables.

2.12 SRAM enables and clocks
----------------------------

The clock of each SRAM passes through a clock gate of its own, whose enable
is the SRAM's ``ce_in``. An SRAM is enabled, and its gated clock pulses, only
at an edge that reads or writes it. The accesses of each kind are given
below.

==============  ==================================================================
SRAM            Enabled for
==============  ==================================================================
MAC ways        the read of every lookup, a table write to that way, the sweep
VLAN ways       the read of every lookup, a table write to that way, the sweep
Policy          the read of every lookup, a policy write, the sweep
Counter banks   the read and the write of each update that counts in the bank (bank 1
                counts every passed frame), a register read of the bank, the first
                128 cycles of the sweep
==============  ==================================================================

Every frame, a runt or a dropped frame included, takes one lookup and one
counter update. The block has no refresh, scrub or other background access.
With no frame in flight (from its first input beat to its counter write) and
no register access pending, no SRAM is enabled or clocked. In ``scan_mode``
every enable is held low, and in scan shift the clock gates pass the clock
while the enables stay low. The testbench checks that no SRAM receives a
clock edge with ``ce_in`` low outside scan shift, and that none is clocked in
an idle window at the end of every run.

3 Register port
===============

The register port, its register map and the outcome of every conflict are
given in the interface specification. This section gives the structure.

Only the register port crosses between clocks. The management side starts an
access from its own request register, which it raises when ``reg_req`` is
high, the returned acknowledge and busy levels are low and the core-ready
level is high. It copies the
address, write flag and data into its own registers, which are held while
the request level is high. The request level crosses to the core through a
two-stage synchronizer, and the fields cross as held, qualified data. The
core copies them when it takes the request.

The core returns an acknowledge level and a busy level. Busy is high from
taking a request until the acknowledge has fallen. The acknowledge crosses
through three stages and busy through two. A core-ready level (core out of
reset and sweep done) crosses through one flip-flop that ``core_rst_n``
clears asynchronously, followed by an ordinary two-stage synchronizer, so
every management flip-flop sees ready fall at the same edge. An acknowledge
counts only while ready is high. The read data crosses as held, qualified
data, and ``reg_rdata`` is registered at the edge that raises ``reg_ack``.
The crossing's data registers have no reset, so a reset of one side never
changes data that the other side is capturing.

A table write waits for a free lookup slot, and a counter read for a free
read slot of its bank. A register access that has waited 32 cycles asks a
lane for a bubble (section 2.7), lane 0 for a table write and the counter's
own lane for a counter read, and asks again every 32 cycles while it waits.
At full load a bubble costs the lane at most two input cycles and parts two frame
starts and two frame ends by at least four unstalled cycles. With both lanes
saturated, a frame start every two cycles on each lane, this frees at least
one lookup slot of the lane and one read slot of each of its counter banks,
in either phase, so from releases 2.2, 3.1 and 4.1 one bubble always frees a
slot. In earlier releases a bubble that begins in the idle cycle after a
one-beat frame can free no slot, and the access asks again after 32 more
cycles. The management port is therefore never starved.

4 Clocks and resets
===================

4.1 Clocks
----------

The clocks are given below.

============  ========  ==========  ===============================================
Clock         Period    Domain      Use
============  ========  ==========  ===============================================
``core_clk``  1.0 ns    core        lanes, lookup, counters, register core
``mgmt_clk``  4.0 ns    management  register port, management side
============  ========  ==========  ===============================================

The two clocks are asynchronous. In scan shift both run at 10 ns.
``mgmt_clk`` may stop while no register access is in progress.

4.2 Resets
----------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Every other register uses a
synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset. ``sch*_tready`` and ``mac*_tvalid`` are gated at the pin by
``core_rst_n``, and ``reg_ack`` by ``mgmt_rst_n``, so no port completes a
transfer at the first edge of a reset.

The minimum reset lengths are given below. Each clock must run during its
reset.

==============  ===================  ==============================================
Reset           Minimum length       What it must clear
==============  ===================  ==============================================
``core_rst_n``  4 ``core_clk``       synchronizer, then a synchronous reset edge of
                cycles (4 ns)        every core register and the core-ready level
``mgmt_rst_n``  4 ``mgmt_clk``       synchronizer, then a synchronous reset edge of
                cycles (16 ns)       every management register, and time for the core
                                     to take a request that was raised before the
                                     reset (three ``core_clk`` cycles)
==============  ===================  ==============================================

4.3 A core reset alone
----------------------

Frames inside the block are lost and not counted. A frame cut on the MAC
side stops without ``tlast``, and the MAC must discard it. The beats that
the scheduler sends after the reset are taken as a new frame, so the
scheduler must restart its frames with the block. The tables and counters
are swept to zero after the release. A register access that was pending is
kept raised by the management side and is carried out after the sweep. One
that the core had already carried out before the reset is carried out again,
because its acknowledge was lost. An acknowledge that was already crossing
when the reset began can still pulse ``reg_ack`` in the first three
``mgmt_clk`` cycles after ``core_rst_n`` falls, with the correct read data of
an access that the core completed before the reset. An access acknowledged
in that window is complete and is not carried out again. After those three
cycles ``reg_ack`` never pulses while the core is in reset or sweeping.

4.4 A management reset alone
----------------------------

Traffic, tables and counters are unaffected. A request that the core has
not yet taken is dropped, so an access happens whole or not at all. An
access that the core has taken is carried out and completes without
``reg_ack``. A request that is high at the release, held through the reset
or raised during it, starts a new access. After the release the management
side waits for busy to read low before it starts a request, so the first
access can take a few cycles longer. It completes within twice the bound
that applies in the interface specification's section 5, counted from the
later of the release and the raise of ``reg_req``.

4.5 Both resets
---------------

The resets act together when both are low at the same time, as a core reset
with no request pending. A management reset that begins after
the core reset has been released, during the sweep, acts as a management
reset alone.

5 Test
======

The design has full scan with ASAP7's SDFH flip-flops, in 16 chains: 15 on
``core_clk`` and one on ``mgmt_clk``. No chain mixes clocks. Clock gates take
``scan_en`` as their test enable, and SRAM enables are held off in
``scan_mode``. In ``scan_mode`` the reset synchronizers are bypassed, so the
four reset synchronizer flip-flops and the core-ready flip-flop that
``core_rst_n`` clears are the only registers outside the chains. The scan
ports stand in the RTL with ``scan_out`` tied low, and the flow stitches the
chains.

6 Timing budgets
================

6.1 Grade set-up
----------------

The block is timed at SS, 0.63 V and 100 C with a core clock period of
1000 ps. The grade set-up tightens the kit's views with the derates and
limits below.

============================  ========================  ========================================
Item                          Value                     Origin
============================  ========================  ========================================
Cell delay derate, late       1.092                     5% OCV and 4% aging (1.05 x 1.04)
Cell delay derate, early      0.95                      5% OCV
Net delay derate              1.05 late, 0.95 early     5% OCV
SRAM derate, late             1.144                     10% for a typical-only view and 4% aging
                                                        (1.10 x 1.04)
SRAM derate, early            0.90                      10% for a typical-only view
Clock uncertainty             30 ps setup, 10 ps hold
Maximum transition            80 ps data, 50 ps clock
============================  ========================  ========================================

The SRAMs have a typical view only. A derate on a library cell replaces the
global one, so the SRAM derate carries the aging factor again. Hold is met
at SS and at FF with the early derates.

After the late derate and the setup uncertainty, a path between two
flip-flops has (1000 - 30) / 1.092 = 888 ps of SS cell delay, the
clock-to-output included. Release 4.0 runs ``core_clk`` at 833 ps on the
same set-up, which leaves (833 - 30) / 1.092 = 735 ps.

6.2 Internal paths
------------------

The slowest internal paths are the SRAM read and the 64-bit counter add, and
each has a cycle of its own. The read arc of every macro is 218 ps in its
view, or 218 x 1.144 = 249 ps after the derate. That leaves 721 ps
(1000 - 30 - 249) for the wire to the read-data register and its setup.
Every SRAM input has 50 ps of setup and 50 ps of hold in the views, and the
inputs are expected to need hold buffers near the macro pins.

6.3 Ports
---------

The time inside the block for a port is the clock period less the port's
budget and the 30 ps setup uncertainty. The table below gives it for each
port group, with the structure that uses it.

==========================  ========  ========  ====================================================
Ports                       Budget    Inside    Structure
==========================  ========  ========  ====================================================
``sch*`` data inputs        400 ps    570 ps    pin to flip-flop
``sch*_tready``             400 ps    570 ps    flip-flop, reset gate, pin
``mac*`` data outputs       350 ps    620 ps    flip-flop to pin, ``mac*_tvalid`` through its reset
                                                gate
``mac*_tready``             350 ps    620 ps    buffer tree to about 610 load enables
``reg_*`` inputs            2.0 ns    1970 ps   pin to flip-flop, on the 4.0 ns ``mgmt_clk``
``reg_ack``, ``reg_rdata``  2.0 ns    1970 ps   flip-flop to pin, ``reg_ack`` through its reset gate
==========================  ========  ========  ====================================================

In release 4.0 the budgets stay as given and the period is 833 ps, so the
time inside the block is 167 ps shorter for every ``core_clk`` port: 403
ps for the ``sch*`` ports and 453 ps for the ``mac*`` ports.

``mac*_tready`` has the largest fan-out of any port. The output register and
its skid entry each hold 305 bits (256 of ``tdata``, 32 of ``tkeep``, 16 of
``tuser`` and ``tlast``), so the pin drives about 610 load enables. A buffer
tree with a fan-out of eight needs four levels to reach them. The output
slice is placed at the notch edge beside its own pins, and the tree
therefore spans only the slice. In release 4.0 the pin drives two clock-gate
enables and three flip-flop enables a lane instead (section 12.7).

7 Floorplan
===========

7.1 Outline
-----------

The core is L-shaped. Its bounding box has a width W and a height H in the
ratio 5:4, and the northeast corner (30% of the width and half the height)
is notched out for the MACs' transmit FIFOs. The core area is therefore 0.85
W H, or 0.68 W^2 with H = 0.8 W.

The macro area is taken from the sizes in the kit's LEF views, given below.

======================  ==============  ======  ============
Macro                   Size (um)       Count   Area (um2)
======================  ==============  ======  ============
``fakeram_256x64``      16.72 x 42.0    8       5,617.9
``fakeram7_256x32``     8.36 x 42.0     4       1,404.5
``fakeram_256x128``     16.72 x 84.0    1       1,404.5
``fakeram7_128x64``     16.72 x 21.6    8       2,889.2
Total                                   21      11,316.1
======================  ==============  ======  ============

The standard cells of the size estimate (section 10) take about 8,000 um2.
Its 14,550 flip-flops are SDFHx1 scan flip-flops of 1.35 x 0.27 um, which
come to 5,300 um2. The other 33,650 cells of the upper estimate add
2,700 um2 at an average of 0.08 um2 (a NAND2xp5 is 0.058 um2 and an AO22x1
0.131 um2).

At the starting utilization of 52%, cells and macros need (8,000 + 11,316) /
0.52 = 37,146 um2 of core. This gives W = 233.7 um, which is rounded up to
235 um. The first estimate of the outline is given below.

==============  ================================
Quantity        First estimate
==============  ================================
Bounding box    235 x 188 um
Notch           70.5 x 94 um
Core area       37,553 um2 (44,180 less 6,627)
Utilization     51.4%
==============  ================================

The outline is fixed at RTL freeze from the measured cell area, with the
same ratio, notch and starting utilization. Every edge is snapped to the
0.27 um row height and the 0.054 um site width. The frozen outline is given
below. Its cell area is that of the netlist at RTL freeze, with each
flip-flop counted at its scan twin's size, and it holds a margin of 1.08 um
between the die and the core.

In the layout database the die is the bounding box, and the core and its
rows are the L. The notch is closed on every routing layer by obstructions
that stand 0.08 um off the notch edges, so that a pin ending on a notch
edge keeps the spacing that wide metal needs. A polygonal die is not used,
because every reader of it draws an obstruction flush with the notch edges
(run 008). The LEF abstract gives the L by its obstructions.

==============================  ==================================
Quantity                        At RTL freeze
==============================  ==================================
Standard-cell area              7,329 um2
Macro area                      11,316 um2
Bounding box                    232.74 x 185.76 um (0.798)
Notch                           69.82 x 92.88 um
L-shaped core                   35,849 um2
Starting utilization            52.0%
==============================  ==================================

7.2 Regions
-----------

Both lanes enter on the west edge and leave on an edge of the notch. Lane 0
enters in the south half and leaves on the vertical edge of the notch, in
the north half. Lane 1 enters in the north half and leaves on the horizontal
edge of the notch, which is the top of the arm under it. The lanes therefore
cross once, right after their input slices in the west strip, and then run
eastward in the half where they leave. The regions are given below.

==============================  ============================================================
Region                          Contents
==============================  ============================================================
West strip, about 0.08 W        both input slices at their pins, lane crossover
North half, west of the notch   lane 0, with its output slice at the vertical edge of the
                                notch
South half and the arm          lane 1, with its output slice at the horizontal edge of the
                                notch
Middle, around 0.5 H            lookup engine, class table, register core
South edge                      policy SRAM, then the MAC ways in facing pairs
North edge                      4 VLAN SRAMs in facing pairs, lane 0 counter banks beside
                                the notch
East edge of the arm            lane 1 counter banks
Northwest corner                management side of the register port
==============================  ============================================================

The crossover moves 305 bits and a valid of each lane, about 610 signals,
from one half to the other. The west strip is 18.8 um wide and has 522
vertical tracks on M3, 391 on M5 and 293 on M7, about 1,200 in all, and the
crossover needs about half of them. The two input skids hold 1,224
flip-flops (two entries of 306 bits in each lane), about 450 um2 in a strip
of 3,534 um2.

Every fakeram view has all its signal pins on its west edge, on M4. Two
macros form a facing pair when one of them is mirrored and their pin edges
face each other across an 8 um channel. The channel holds the clock gates
and the buffers on the pins of both macros. A macro outside a pair has its
pin edge toward the logic that it serves, and no macro stands in front of a
pin segment. Along the south edge the policy SRAM and four facing pairs of
MAC ways take 16.72 + 4 x (2 x 16.72 + 8) = 182.5 um of the 235 um, before
the gaps between them.

The macro obstructions cover only M1 to M4. Lane buses and other signals may
therefore cross the macros on M5 to M7.

7.3 Pins
--------

Each interface has its pins in a segment of its own. A stream interface has
307 pins (256 ``tdata``, 32 ``tkeep``, 16 ``tuser``, ``tlast``, ``tvalid``
and ``tready``). The north segment holds the register port (83 pins), the
clocks and resets (4) and the scan ports (34). The segments are given below,
counted from the ports of ``balloch_txas``.

========================  ========================  ======  =========  ============  ===============
Segment                   Ports                     Pins    Layers     Pitch (um)    Segment length
========================  ========================  ======  =========  ============  ===============
West, south half          ``sch0_*``                307     M4         0.24, 0.288   86.88 um
West, north half          ``sch1_*``                307     M4         0.24, 0.288   86.88 um
Notch, vertical edge      ``mac0_*``                307     M4         0.24, 0.288   86.88 um
Notch, horizontal edge    ``mac1_*``                307     M5, M7     mean 0.150    46.03 um
North, northwest corner   clocks, resets,           121     M5         0.24          28.80 um
                          ``reg_*``, ``scan_*``
Total                                               1,349
========================  ========================  ======  =========  ============  ===============

A stream segment spreads its pins evenly over its edge, 3 um in from each
end, and puts each pin on the nearest track of its layer, which gives the
two pitches. On the horizontal edge of the notch the pins alternate between
M5 and M7, which doubles the tracks there, and the segment stops 3 um short
of the column of lane 1 counter banks below the notch's east part. The north
segment starts 3 um from the west edge. Each pin is 0.096 um long and ends
on its edge.

7.4 Release 3.0
---------------

Release 3.0 is the same function at ``MAC_WAYS`` = 4, with 17 macros, in an
outline of its own drawn by the rule of section 7.1 from its own first
synthesis. Its RTL differs from release 2.1's only in that parameter, so
the outline was fixed at that synthesis. The derivation is given below.

==============================  ==================================
Quantity                        Release 3.0
==============================  ==================================
Standard-cell area              7,222 um2 (flip-flops as scan twins)
Macro area                      8,507 um2 (17 macros)
Bounding box                    213.84 x 171.18 um (0.801)
Notch                           64.15 x 85.59 um
L-shaped core                   30,287 um2
Starting utilization            51.9%
Die area                        36,605 um2
==============================  ==================================

The pin segments keep release 2.1's edges, ports and order. The west halves
and the vertical edge of the notch are 85.6 um long, so a segment with its
3 um ends spans 79.6 um and M4 holds its 307 pins at 0.24 and 0.288 um. No
macro stands below the horizontal edge of the notch, so its segment takes
the whole edge on M5 and M7 in turn, at a wider mean pitch than release
2.1's. The segments are given below.

========================  ======================  ======  =========  =============  ===============
Segment                   Ports                   Pins    Layers     Pitch (um)     Segment length
========================  ======================  ======  =========  =============  ===============
West, south half          ``sch0_*``              307     M4         0.24, 0.288    79.58 um
West, north half          ``sch1_*``              307     M4         0.24, 0.288    79.63 um
Notch, vertical edge      ``mac0_*``              307     M4         0.24, 0.288    79.63 um
Notch, horizontal edge    ``mac1_*``              307     M5, M7     mean 0.190     58.13 um
North, northwest corner   clocks, resets,         121     M5         0.24           28.80 um
                          ``reg_*``, ``scan_*``
========================  ======================  ======  =========  =============  ===============

The regions of section 7.2 hold, and three macro groups are arranged anew
because they do not fit this outline at release 2.1's gaps.

==============================  =============================================================
Macros                          Release 3.0
==============================  =============================================================
Policy SRAM and MAC ways        south edge, the policy SRAM facing the west strip, then two
                                facing pairs of MAC ways
VLAN ways 2 and 3               south edge, a facing pair after the MAC ways: the north row
                                from the north segment through two VLAN pairs and lane 0's
                                bank block to the strip in front of the ``mac0`` segment
                                needs 217 um, against 213.8 um
VLAN ways 0 and 1               north edge, a facing pair after the north segment
Lane 0 counter banks            north edge, a facing pair of columns of two, as in release 2.1
Lane 1 counter banks            the arm's southeast corner, a facing pair of columns of two:
                                four banks with their gaps stand 87.8 um tall, the arm 83.4 um
Notch, horizontal segment       the whole edge, with no bank column below it
==============================  =============================================================

A block of macros whose halo edge falls within 0.06 um of a rail keeps
the core grid's M5 straps off that rail, which then feeds its row only
from beyond the block (a drop of 2.1% at placement in the first trial). The
bank blocks and the north VLAN pair therefore stand on the 0.048 um macro
grid at least 0.06 um from every rail.

8 Power grid
============

Rails on M1 and M2 follow the cell rows. Meshes on M8 and M9 carry the power
and reach the rails through stacked vias. The supply pins of each macro are
M4 stripes across its width, crossed by M5 straps that rise to the mesh.
Over the standard cells, M5 straps of 0.12 um at a 2.7 um pitch for each net
join the rails to the stacks, because the drop along the rails between them
dominates. M6 and M7 carry only the stacks under the M8 straps, since those
layers hold the lane buses and the clock trunks.

The drop limit is 2% of the supply on each rail, or 14 mV at the nominal
0.7 V. The analysis puts 3 mW on each SRAM, 63 mW on the 21 macros. The
power of the logic comes from the sign-off's power check on the testbench
workload, and no estimate of it is made here.

Each rail is fed from bumps at an assumed pitch of 40 um, the two nets
staggered by half a pitch, each an assumed pad of 16 um that feeds every M9
strap of its net beneath it. Inside the L this gives 26 VDD and 20 VSS bump
sites, which feed 78 and 56 points on the straps. Integration must confirm
the pitch and the pad. The drop is analysed from those points
and not along whole straps, because a grid fed along all its top straps
shows almost no drop.

9 Clock tree
============

``core_clk`` enters in the north pin segment. Its trunk runs on M6 and M7
down to the leaf buffers with a non-default rule of double spacing. The
wire keeps the least width, because the kit's width table on M6 and M7 has
no step between 0.032 um and 0.16 um. Only the nets below the leaf buffers,
and pin access, use the lower layers. The nets from the tree to the SRAM
clock gates count as trunk.

The SRAM clock pins hang on the register tree and not on a tree of their
own, so each SRAM is clocked together with the flip-flops around it. Each
SRAM clock pin (25 fF) is driven by an LVT clock gate of the ICGx8DC class,
or by a gate and a buffer, placed within about 20 um of the pin. The 21
gates stand in the SRAM wrappers. Release 4.0 adds four gates of the same
class for the output slices' data banks, whose branches the tree builder
balances against the free clock. A smaller gate misses the 50 ps clock slew
at SS. The slews below are for a clock pin with about 28 fF of wire at SS.

==============================  ==========
Gate driving an SRAM clock pin  Slew at SS
==============================  ==========
RVT ICGx4                       106 ps
RVT ICGx8DC                     55 ps
LVT ICGx8DC                     45 ps
==============================  ==========

``mgmt_clk`` has its own small tree in the northwest corner, beside the
management side of the register port. The clock slew is at most 50 ps at
every pin of both trees, at every corner and in both modes, and the trees
are built to meet that limit at SS.

10 Size
=======

The first synthesis counts the cells, and ``MAC_WAYS`` is then set within 4
to 8 to come nearest to 50,000 cells. The estimate below is the reference
for that count.

====================================  ========================  ================
Part                                  Flip-flops                Cells
====================================  ========================  ================
Two lanes                             10,500                    25,000
Lookup engine and class table         1,400                     4,700
Two counter engines                   2,200                     7,000
Register port and sweep               450                       1,500
Clock tree, repair and hold buffers                             6,000 to 10,000
Total, estimate at 8 ways             14,550                    44,200 to 48,200
Synthesis at RTL freeze, 8 ways       12,104                    39,495
Synthesis at RTL freeze, 7 ways       12,101                    39,210
Layout of run 003                     12,104                    69,615
Layout of run 006                     12,104                    56,042
Layout of run 008                     12,104                    56,708
Release 2.0, layout of run 013        12,104                    49,913
Release 3.0, synthesis at 4 ways      11,981                    38,856
Release 3.0, layout of run 018        11,981                    49,437
Release 4.0, synthesis at 833 ps      12,217                    41,150
Release 4.0, layout of run 019        12,217                    51,821
====================================  ========================  ================

The lanes include the slices, parser, holding pipeline, verdict FIFO and
rewrite. The synthesized count at 8 ways lies 1,300 cells over the
estimate's logic (38,200), and a way moves it by about 285 cells, so
``MAC_WAYS`` stays at 8. Each way removed would also take one
``fakeram_256x64`` (702 um2) out of the macro area.

The layout of run 003 held 30,000 cells more than synthesis, against the
6,000 to 10,000 of the estimate, and 26,300 of them came from timing repair
that the design no longer needed. Run 008 holds 17,200 more than synthesis:
11,366 buffers that repair the 80 ps transition limit, 3,938 hold buffers,
846 port buffers, 546 scan-enable buffers and 537 clock buffers. Of the
transition buffers, 10,735 are added at placement, 547 after the clock tree
and 84 after global routing. The count is an estimate, and the design is
neither padded nor cut to meet it.

The transition buffers of run 008 are given below by the net that they
repair, traced back to its driver and forward to the pins that it serves
(closure report ``repair_buffers.txt``). A net to an SRAM pin counts as SRAM
data, one with more than 32 served pins as a high-fan-out control, one
between the lanes, from an input slice to the rest of its lane or between
the lookup and a lane as lane crossover, and one toward the ``mac*`` ports or
the rewrite and output slice as a lane bus toward the notch.

=================================  ======  ========  ===========  ==================
Nets                               Nets    Buffers   Wire (um)    Mean distance (um)
=================================  ======  ========  ===========  ==================
Lane crossover                     890     1,185     38,043       15.8
Lane buses toward the notch edges  3,042   3,399     75,194       10.3
SRAM data                          317     1,025     31,974       67.3
High-fan-out controls              512     2,259     49,109       17.9
Other                              2,547   3,498     120,394      11.9
Total                              7,308   11,366    314,714      15.5
=================================  ======  ========  ===========  ==================

The floorplan is not the main cause. The two lane classes hold 40% of the
buffers at 1.2 buffers a net and 12 um from driver to pin, 64% of all the
buffers serve nets that end within 50 um of their driver, and only 16%
serve nets longer than 100 um, most of them SRAM data. 81% of the buffers
stand behind a flip-flop or a gate of drive 1 or 2, because synthesis gives
every flip-flop as ``DFFHQNx1``, and the transition repair at placement
buffers a weak driver before it upsizes it. Sizing the register outputs and
inverters ahead of buffering would change the count far more than shorter
lane routes, which bear only on the long nets. Release 1.0's layout is not
changed for this. Release 2.0 removes the cause (section 12.4), and its
count leaves out its 539 spare cells.

Release 2.0 sizes each driver to the drive that its loads need before any
buffer is added. Its first trial (run 012, trial 1) sized 11,285 drivers,
8,324 of them flip-flops, split 333 high-fan-out nets behind strong
buffers, and left 5,019 transition buffers at placement. The budget below
was drawn from that trial's net report. SRAM data and the nets longer than
100 um keep their buffers, the high-fan-out controls were to take two
strong buffers a net, and the other classes only their nets over 100 um.

=================================  ================  ========
Nets                               Trial 1, placed   Budget
=================================  ================  ========
Lane crossover                     380               150
Lane buses toward the notch edges  816               200
SRAM data                          830               850
High-fan-out controls              1,433             700
Other                              1,560             1,100
Total                              5,019             3,000
=================================  ================  ========

The release 2.0 layout of run 013 holds the transition buffers below,
beside release 1.0's (closure report ``repair_buffers_compare.txt``). Its
synthesized netlist is release 1.1's, so no buffering moved into synthesis.

=================================  ===========  ===========
Nets                               Release 1.0  Release 2.0
=================================  ===========  ===========
Lane crossover                     1,185        499
Lane buses toward the notch edges  3,398        849
SRAM data                          1,027        900
High-fan-out controls              2,259        1,776
Other                              3,502        2,196
Synthesis beyond release 1.1       --           0
Total                              11,371       6,220
=================================  ===========  ===========

The count fell by 5,151 but missed the budget of 3,000. Design repair
buffers every net within a margin that it keeps for routing, and at the
placement's wire estimate it buffers nets of 50 to 100 um two or three
times, whatever drives them: 1,936 buffers serve such nets. Driving them
with drive-4 flip-flops in place of buffers costs four times the power of
a buffer each, and the power goal of section 12.4 leaves no room for it.
The target stays open.

11 Own measurements
===================

The sign-off command does not measure the targets below. The project's own
scripts measure them, as listed.

============================================  ==============================================
Script                                        Target
============================================  ==============================================
Floorplan check, in CI on the placed design   utilization of the L-shaped core, keep-outs,
                                              pin edges, macro orientation, chains, routing
                                              layers
Cell count by threshold flavour               SLVT at most 25% of the cells of the final
                                              netlist
Per-layer clock wiring report                 clock wiring above the leaf buffers on M6 and
                                              M7
Clock slew report on the final layout         clock slew at every tree pin, at every corner
                                              and in every mode
Scan shift simulation                         every chain shifts
Four-state simulation                         no control output is unknown after reset
Abstract check                                the LEF abstract matches the outline and pin
                                              edges, and every signal pin is reachable
Spare-cell check, releases 2.0 and 2.1        every flip-flop of the function and every row
                                              outside the macro channels within 25 um of a
                                              spare group, spare cells at most 3% of the
                                              standard-cell area, groups whole and tied;
                                              on 2.1 the cells on the ECO's list wired into
                                              the function and every other spare still tied
Changed layers of release 2.1                 the GDS layers whose shapes differ from
                                              release 2.0's, with the count of shapes
Clock leaf of release 2.1                     load, slew at every pin and skew of the sinks
                                              of the leaf that the new flip-flop joined,
                                              before and after, at SS and FF
DRC windows of release 2.1                    which draws of the sign-off's DRC judged the
                                              wires of the changed nets
============================================  ==============================================

The layer, clock leaf and window scripts report figures and fail only when
they cannot run.

12 Changes after release
========================

12.1 ECO procedure
------------------

A change to a released layout is made as an ECO, so that the released
RTL, bench and scripts stay as they are and ``make signoff`` still
rebuilds the released database. The RTL, reference model and bench changes
stand as patches in ``eco/``, which make applies to a copy under
``build/``. The copy is synthesized with the released synthesis script,
and that netlist is the reference that the ECO layout must equal.

The ECO is a scripted stage on the released routed and repaired database,
before fill. It adds the fewest gates that make the layout equal to the
reference netlist, legalizes them with every other cell locked, takes up
the wires of the nets whose pins changed and routes again, then fills and
writes the DEF, netlist and GDS as the flow does. The released layout has
no spare cells, so an ECO may add cells on the base layers and wires on
any signal layer (an all-layer ECO). The supply straps on M8 and M9 are
never touched. Each ECO has its own sign-off configuration with the
released limits, a frozen table against its start database and bounds of
its own on cells added, cells moved and nets routed again.

From release 2.0 the layout holds spare cells, and an ECO on it is made
in the metal layers alone. It starts from the final, filled layout, uses
only spare cells, adds, removes, resizes and moves none, and changes
only the wires of the nets whose pins it moves (section 12.5). Its
frozen table then keeps the base layers too.

12.2 Releases
-------------

The releases are listed below.

=======  ========================================  ===============================
Release  Change                                    Layout
=======  ========================================  ===============================
1.0      first release                             full flow
1.1      an SA with the group bit set is a spoof   ECO 1 on the 1.0 layout, four
         drop (section 2.4)                        AND2 gates
2.0      release 1.1's function, with spare cells  new layout in 1.0's outline
         and transition repair by sizing           and pins (section 12.4)
2.1      policy bit 50 turns the spoof check off   metal-only ECO 2 on the 2.0
         for its VF (section 2.4)                  layout, from spare cells
                                                   (section 12.5)
3.0      release 2.1's function at ``MAC_WAYS``    new layout in its own outline,
         = 4                                       same pin segments (sections
                                                   7.4 and 12.6)
4.0      release 2.1's function with ``core_clk``  new layout in 2.0's outline
         at 1.2 GHz                                and pins (section 12.7)
2.2      release 2.1's function with the register  new layout in 2.0's outline
         bubble of section 2.7                     and pins (section 12.8)
3.1      release 3.0 with that bubble              new layout in 3.0's outline
                                                   (section 12.8)
4.1      release 4.0 with that bubble              new layout in 2.0's outline
                                                   and pins (section 12.8)
=======  ========================================  ===============================

Release 1.1 changes nothing else. The verdict order, the counters, the
ways and indices that a lookup reads, the SRAM enables of section 2.12,
the register map and tables, latency, throughput, ports, outline, pins
and the clock trees are those of release 1.0.

In the release 1.0 layout, each MAC way's hit flip-flop takes its next
state from a gate with a load product (``fetch_valid`` and the compare)
and a hold product (not ``fetch_valid`` and the flip-flop's own value).
ECO 1 gives each pair of ways one AND2 of ``fetch_valid`` and the
inverted output of that pair's copy of SA bit 40, and feeds it to the
load product in place of ``fetch_valid``. A group SA then loads 0 into
every way's hit, so the way OR of the next cycle fails the spoof check.
The gates lie off the compare's path, between two flip-flop outputs and
the load product.

12.3 Spare cells
----------------

Release 2.0 holds spare cells, so that a later change can be made in the
metal layers alone. The changes that this block can expect set the mix of
a group:

=============================================  ==========================================
Change                                         Cells
=============================================  ==========================================
A verdict term, as in release 1.1              a two-input AND, NAND, NOR or OR per term
A counter or enable term                       a two-input gate, an inverter
A register bit                                 a scan flip-flop and a select (AOI22 and
                                               an inverter)
A tag-rewrite select                           AOI22 or OAI22 and an inverter
A weak or long net after the change            a buffer
=============================================  ==========================================

A group therefore holds one each of NAND2x1, NOR2x1, AND2x2, OR2x2,
AOI22x1, OAI22x1, BUFx2 and SDFHx1, two INVx1, and the TIELOx1 that holds
every input low, 11 cells of 1.21 um2 in all, named ``spare_gN_ROLE``.
Every output is left open. Release 1.1's change took four AND2 gates
within about 60 um of each other, so a window of that size must hold four
groups: the groups stand on a 30 um grid over the rows, which also leaves
no row farther than 25 um from a group. Groups are then added where a row
is still out of reach. The layout holds 49 groups (539 cells, 59.3 um2,
0.6% of the standard-cell area, against a limit of 3%).

The groups are fixed before the function's cells are placed, 2 um or more
from every macro and never in a macro channel. In the strips in front of
the pin segments they stand behind the port buffers, 4.5 um or more from
the pin edge, because the west strip backs onto the policy SRAM and the
strip at the notch's vertical edge onto the lane 0 counter banks. The
parts of the channels that lie farther than 23 um from every group are
closed to placement, so that every flip-flop of the function lies within
25 um of a group.

The spare flip-flop is a scan flip-flop with D, SI, SE and CLK tied low. It
stands on no scan chain, and its clock is tied off the clock trees, so
that it loads no leaf and moves no skew. A metal ECO that takes it into
use joins its clock pin to the nearest leaf net and may put it on a chain.
The flow's constraint check lists the tied clocks apart with this reason.
The spare-cell check (section 11) measures the reach and the area on the
final layout, and the spare cells are handed to integration as a list of
instance, master and place.

12.4 Release 2.0
----------------

Release 2.0 is a new layout of release 1.1's function, built from release
1.1's sources and synthesized netlist. Its ports, outline, pins, pin order
and the supply straps on M8 and M9 are release 1.0's, and its LEF abstract
equals release 1.0's, so integration swaps the views and moves nothing.
The placement, the clock trees and every other layer are new. The
function, bench, limits, clocks and modes are release 1.1's.

The layout differs from release 1.0's as follows:

- Transition repair sizes first. After global placement every driver
  whose worst pin misses 64 ps, 20% under the limit, is moved up its
  drive list to the smallest drive that meets it, or to the nearest when
  none does. High-fan-out nets that still miss are split into clusters of
  30 fF, each behind a BUFx12f. Design repair then buffers what is left.
  Only that sizing may choose a drive-4 flip-flop, which loads the clock a
  third more than drives 2 and 3.
- The scan enable tree is built of BUFx8, which meets the transition
  limit at its 512 leaves without repair.
- Each lane's output slice is placed in a region in front of its pin
  segment, behind the port buffers.
- Hold repair aims 10 ps past the checks, against 20 ps in release 1.0.
- Spare cells are placed as section 12.3 gives.

The release is held to the released limits and to goals of its own:
placed cells without the spare cells at most 50,000, the estimate of
section 10; standard-cell area without the spare cells below release
1.0's 9,638.5 um2; power at the workload below release 1.0's 100.3 mW; and
setup slack at SS in ``func`` of at least +50 ps, so that later ECOs keep
room.

12.5 Release 2.1
----------------

Release 2.1 is release 2.0 with the ``spoof_check_off`` bit of section
2.4, made in the metal layers alone from release 2.0's spare cells, so
that release 2.0's base-layer masks serve again. With the bit clear the
block behaves exactly as release 1.1.

The bit is held in one new flip-flop of the entry stage,
``entry_spoof_check_off``, which loads policy read data bit 50 in every
cycle, and the way OR that sets ``check_spoof_pass`` takes it as a ninth
term. Its neighbours in ``entry_policy`` load only after a lookup read,
through a select in front of each flip-flop. The new flip-flop needs no
such select, because ``check_spoof_pass`` loads only in the cycle after a
lookup read, when the flip-flop holds that read's bit. The register then
maps onto a spare scan flip-flop with nothing in front of its D pin, and
the ninth term onto one spare two-input gate.

The change is made on release 2.0's final, filled layout. No cell is
added, removed, resized or moved, and the fill stays, so only wires and
vias change. The ECO stage reads the reference netlist, checks that the
new register loads policy read bit 50 and that its inverted output joins
the AND of the eight inverted way hits in front of ``check_spoof_pass``,
and checks the same structure in the released layout. It then takes the
flip-flop and the AND2 of the spare group with the least wire to the
nets that they join (``spare_g3``). The AND2 goes in on a net of the
hit tree that a buffer drives, so that the longer wire meets the slew
limit, and the stage moves ten pins:

============================  ================================  ================================
Pin                           Before                            After
============================  ================================  ================================
``spare_g3_flop/D``           group tie                         policy SRAM ``rd_out[50]``
``spare_g3_flop/CLK``         group tie                         nearest ungated ``core_clk`` leaf
``spare_g3_flop/SE``          group tie                         nearest scan enable net
``spare_g3_flop/SI``          group tie                         chain, after ``entry_mac_hit[0]``
``spare_g3_flop/QN``          open                              AND2 and ``mac_we[1]/SI``
``mac_we[1]/SI``              ``entry_mac_hit[0]/QN``           new flip-flop's QN
``spare_g3_and2/A``           group tie                         way 0's inverted hit, buffered
``spare_g3_and2/B``           group tie                         new flip-flop's QN
``spare_g3_and2/Y``           open                              input E of the hit tree's AND5
Input E of the AND5           way 0's inverted hit, buffered    AND2 output
============================  ================================  ================================

The new flip-flop is a register of the function like its neighbours. Its
clock joins the nearest leaf of the ungated ``core_clk`` branch that clocks
the entry stage, and it stands on chain 0, one element longer, so the
block stays full scan. Only the nets whose pins change are routed again.
A net that only gains a pin (the clock leaf and the scan enable net) keeps
its wires, and the router adds the new branch. The router moves the
neighbours of the nets that it routes, so the routing runs in a scratch
session in which every other net is held as special wiring, and the new
wires are then written into the patched layout. Every other net keeps
its wires exactly. The changed nets are routed on M2 to M4, the lowest
range that reaches the policy SRAM's pins on M4, so that few masks
change. The spare-cell check reads the used cells from the ECO's list,
and the 48 spare groups left still hold a tied flip-flop each.

12.6 Release 3.0
----------------

Release 3.0 is a derivative for a lower-cost SmartNIC: release 2.1's
function with four MAC allow-list ways, which section 2.9 allows, and the
throughput unchanged. The ``PARAMS`` register reads four ways, and the
MAC table addresses of ways 4 to 7 are unmapped, as the interface
specification gives for a way at or above ``MAC_WAYS`` (section 3). Its
sources are release 2.1's patched copy with ``MAC_WAYS`` set to 4, made
on a copy by make, and its netlist comes from the released synthesis
script. ``entry_spoof_check_off`` is a synthesized register here. The
outline, pins and macros are those of section 7.4, and the ports, limits,
clocks and modes are the released block's.

The layout keeps release 2.0's methods: drivers sized before transition
repair, high-fan-out nets split behind strong buffers, the scan enable
tree of BUFx8, a region for each output slice in front of its segment,
and spare groups on a 30 um grid (section 12.3). Every place that these
methods name is derived from the outline and the macros. The layout
differs as follows:

- Hold repair aims 5 ps past the checks, against release 2.0's 10 ps. At
  10 ps a trial held 3,150 hold buffers and missed the cell goal by 128
  cells (run 017). The ECO stage still repairs at zero margin on the
  extracted layout.
- A spare group is added beside every SRAM clock spot that lies beyond
  25 um of all groups, because legalization may place a flip-flop there
  (six groups, 45 in all).

The release is held to goals of its own, each derived from release 2.0's
methods so that a regression in them cannot hide behind the four removed
ways: placed cells without the spare cells at most 49,568 (the 38,856
synthesized cells plus the 10,712 that release 2.0 added to its 39,201);
standard-cell area without the spare cells below 9,178.0 um2 (release
2.1's 9,266.0 um2 less the 88.0 um2 that ways 4 to 7 take in the two
synthesized netlists); power at the workload below 86.60 mW (release
2.1's 99.95 mW less the 13.35 mW that its power report gives the four
removed ``fakeram_256x64``); and setup slack at SS in ``func`` of at least
+50 ps.

12.7 Release 4.0
----------------

Release 4.0 is a speed grade for a faster SmartNIC: release 2.1's function
with ``core_clk`` at 1.2 GHz (833 ps) on the same grade set-up, in release
2.0's outline and pins, so that integration swaps the views and moves
nothing. The port budgets stay in nanoseconds, so the time inside the block
for a port shrinks by 167 ps (section 6.3), as does a path between
flip-flops: (833 - 30) / 1.092 = 735 ps of SS cell delay, against 888 ps.
The management clock, the register port and the scan shift are unchanged,
and the reset lengths of section 4.2 stay in cycles, so a core reset lasts
at least 3.3 ns.

Its sources are release 2.1's patched copy with the patches in
``eco/speed/``, made on a copy by make. The RTL changes move logic off the
paths that missed at 833 ps. None adds a pipeline stage, so every port
behaves as in release 2.1, cycle for cycle, apart from the ``mac*`` output
bits that carry no meaning (interface specification, section 1), and the
latency budget of section 2.8 stays at 12 cycles. The changes are listed
below.

=====================  =============================================================
Unit                   Change
=====================  =============================================================
Input slice            Two skid slots loaded only from the pins, one at a time by a
                       write pointer; the head is the slot that a read pointer
                       names, selected behind the flip-flops. A slot holds the
                       stream's ``tkeep`` and the two flags above 28 and 24 bytes
                       (``tkeep[28]``, ``tkeep[24]``); the byte count and the tag
                       mode of each slot are found behind the flip-flops. The
                       registered ready keeps its terms from the pins, as the last
                       multiplexer after terms from registered state.
Output slice           The output register's data, ``tkeep``, ``tlast`` and
                       ``tuser`` load on a clock gate enabled by the output's load
                       condition, held open in reset, and the skid's data on a
                       gate enabled by its load. ``mac*_tvalid``, the skid's valid
                       flag and a copy of that flag for the lane's stall stay on
                       the free clock. ``mac*_tready`` reaches two gate enables
                       and three flip-flop enables a lane.
Rewrite                Stage 1 sets the overflow flag from the byte count's
                       compares with 28 and 24, and the output count from two
                       parallel sums, each selected by the operation last.
Counters               The add selects the upper 48 bits, or those bits plus one,
                       by the carry of the low 16 bits, in the same cycle.
=====================  =============================================================

The four new clock gates are the wrapper's LVT ICGx8DC, with ``scan_en``
as test enable and no scan-mode term, so that the banks shift and capture
like the other flip-flops. The flip-flops that have a reset stay on the
free clock or behind a gate held open in reset, so a core reset clears
them in its first cycle, whatever the MAC does.

The layout keeps release 2.0's methods, floorplan, macros, grid, spare
groups and output-slice regions. It differs in two settings. The
high-fan-out split and the transition repair at placement leave the
data-bank gates and their output nets to the tree builder, because with
the ideal clock of placement they take a gate's output for a data net.
Setup is repaired to a margin of 45 ps after the tree and on the global
routes, so that sign-off keeps the release's 42 ps.

The release is held to goals of its own, each derived from release 2.0's
methods and release 2.1's figures: placed cells without the spare cells at
most 51,862 (the 41,150 synthesized cells plus the 10,712 that release
2.0's methods added to its 39,201); standard-cell area without the spare
cells below 9,307.5 um2 (release 2.1's 9,266.0 um2 plus the 41.5 um2 that
the speed grade's netlist adds, each flip-flop at its scan twin's size);
power at the workload below 106.79 mW (release 2.1's 69.61 mW of SRAMs at
833 ps, its 30.73 mW of standard cells scaled by the clock to 36.88 mW,
and 0.30 mW for the 112 added flip-flops with their share of the tree);
and setup slack at SS in ``func`` of at least +42 ps, 5% of the period.

12.8 Releases 2.2, 3.1 and 4.1
------------------------------

Releases 2.2, 3.1 and 4.1 change the register bubble of the input slice so
that a bubble holds no beat of a frame that has started (section 2.7). Release 2.2 is release 2.1's function with the change, laid out anew
in release 2.0's footprint with release 2.0's methods. Release 3.1 is
release 3.0 with the change, laid out anew in release 3.0's outline, and
release 4.1 is release 4.0 with the change, laid out anew in release 2.0's
footprint. Every port behaves as in the release that each replaces, cycle
for cycle, apart from ``sch*_tready``, the timing of frames around a bubble
and the cycle of ``reg_ack`` for an access that needed a bubble.

The input slice adds five flip-flops a lane (the waiting and bound flags,
a two-bit count of unstalled cycles since the last frame end and a flag
for a one-beat frame) and drops the two of the earlier bubble count. Each
release keeps the flow, settings, floorplan, pins, macros, grid and spare
groups of the release that it replaces, and is held to the goals of that
release, derived in the same way from its own netlist. The table below
gives the goals that change.

=======  ====================================  ==================================================
Release  Goal                                  Bound
=======  ====================================  ==================================================
2.2      all of release 2.0's                  as release 2.0 (section 12.4)
3.1      placed cells without spare cells      at most 49,517: the 38,805 synthesized cells plus
                                               10,712
4.1      placed cells without spare cells      at most 52,261: the 41,549 synthesized cells plus
                                               10,712
4.1      standard-cell area without spares     below 9,312.7 um2: release 2.1's 9,266.0 um2 plus
                                               the 46.7 um2 that the netlist adds
4.1      power at the workload                 below 106.80 mW, with 0.31 mW for the 118 added
                                               flip-flops
=======  ====================================  ==================================================

Releases 1.0 to 4.0 keep the earlier bubble, which holds accepted beats for
two cycles. A frame whose first beat the skid holds when such a bubble
begins can therefore take 14 cycles from first beat in to first beat out,
one more than the limit of section 2.8. This is a known limitation of
those releases.
