..
   ----------------------------------------------------------------------
   integration.rst
   Hand-off views and rules for the chip top
   ----------------------------------------------------------------------

=================================
Balloch-TXAS integration notes
=================================

Balloch-TXAS is delivered to the chip top as one hard block,
``balloch_txas``, placed once between the transmit scheduler and the two
MACs. Its outline is an L in a bounding box of 232.74 by 185.76 um, and the
northeast corner is left to the top for the MACs' transmit FIFOs. Inside
the block, signals use M1 to M7, and meshes on M8 and M9 carry the supply.
The block is closed at SS, 0.63 V and 100 C, with a 1.0 GHz ``core_clk`` and
an asynchronous 250 MHz ``mgmt_clk``, under the grade set-up of the block
specification, section 6.1.

Every figure below names the run that produced it. Run 008 is the closure
run, whose whole sign-off passed on the current layout, and its closure
reports give the slacks by class. Run 006 was the signed-off layout before
it.

1 Views
=======

``make views`` writes the hand-off views into ``build/views`` from the
final layout. The table below gives each file with the corner or mode that
it holds and what it leaves out.

=================================  =============  ==========================================  ====================================
File                               Corner, mode   Contents                                    Left out
=================================  =============  ==========================================  ====================================
``balloch_txas.gds``                              final layout with the kit's cell layouts    SRAM layouts (empty cells, the kit
                                                  and filler cells                            has none), metal fill
``balloch_txas.lef``                              abstract, SIZE of the bounding box,         the layout under the obstructions
                                                  1,349 signal pins, VDD and VSS on M9
``balloch_txas.v``                                routed netlist from the final database      fill and tap cells, supply pins
``balloch_txas_{SS,FF,TT}.lib``    SS, FF, TT,    timing model of one corner each, late       shift mode, internal paths,
                                   ``func``       derates (read as ``-max``)                  exceptions with ``-through`` or
                                                                                              ``-to``, the input driving cell
``balloch_txas_{SS,FF,TT}_early``  SS, FF, TT,    the same model with early derates on its    as above
``.lib``                           ``func``       delay arcs (read as ``-min``)
``balloch_txas_{SS,FF,TT}.spef``   SS, FF, TT     parasitics extracted from the routed        nothing (the three files hold the
                                                  layout                                      same wiring)
``balloch_txas_{func,shift}.sdc``  ``func``,      mode constraints resolved on the final      nothing (port delays tighter than
                                   ``shift``      layout, port delays against the clock       the block's, section 1.1)
                                                  pins
``grade.tcl``                      every corner   copy of the grade derates and transition
                                                  limits
``clock_wiring.txt``                              clock wire length per layer, above and
                                                  below the leaf buffers
``MANIFEST.txt``                                  every file with its size and the first 16
                                                  digits of its sha256, the commit that
                                                  built them and the layout
=================================  =============  ==========================================  ====================================

The Liberty models are written one corner a session from the extracted
layout, with the functional constraints and without the driving cell,
which would otherwise be counted into every input arc. They carry the
setup and hold arcs of the inputs, the clock-to-output arcs, the
combinational arcs from each reset to its gated outputs, and the insertion
delay of both clock trees.

The model writer applies no timing derate, so the grade derates are
written into the models afterwards from ``grade.tcl``. With the late cell
derate l = 1.092, the early one e = 0.95 and the longest insertion delay L
of the related clock, each delay arc is scaled by l in the corner's file and
by e in its ``_early`` file, each setup constraint c becomes l c + (l - e) L,
and each hold constraint e c + (l - e) L. The top reads both files of a
corner, the first with ``read_liberty -max`` and the second with ``-min``,
and must then apply no cell derate of its own to the block's instance. The
net derates are smaller than the cell derates and no port arc passes an
SRAM, so the cell derates serve for the whole path.

The models cover the functional mode only. ``scan_en`` and ``scan_mode``
carry no arcs, and scan shift is timed by the block's shift constraints
with the netlist and SPEF. A Liberty model cannot carry an exception with
``-through`` or ``-to``. In the functional constraints these are the bounds
on the crossings between the two clocks, which lie wholly inside the block.
The SRAMs have a typical view only, which serves every corner.

The three SPEF files hold the same wiring and differ only in name, because
the kit has one set of extraction rules.

The SDC views are the mode constraints resolved on the final layout with
the SS and FF parasitics. The block's budgets count from the mean clock
arrival at its registers, which a top cannot name. Each port delay of a
view is therefore written against the block's clock pin and moved by the
mean arrival of the corner that makes the check tighter, SS for input
setup and output hold and FF for input hold and output setup. Each check is
then exact at the corner whose arrival it uses and tighter at the others
(run 008). The views hold the derates, the transition limits, the driver
and the load inline, and ``grade.tcl`` gives the same derates and limits
for the top's constraints.

1.1 Arcs that differ from the block's own timing
------------------------------------------------

The models and the SDC views do not time every port exactly as the block's
sign-off does. The table below lists the differences. "Looser" means that
a top timed with the view checks less than the block's sign-off did, and
"tighter" that it checks more. The figures of the models are at SS with
the least input and clock slews.

====================  ===================================  ===================================  ==========================  =======================
Arc                   Block's own timing                   Hand-off view                        Direction                   Figure (run 008)
====================  ===================================  ===================================  ==========================  =======================
``core_rst_n``        ``set_max_delay`` of one             Liberty model: release (rising       same bound where the top    model arcs at SS,
                      ``core_clk`` period (1 ns, 833 ps    edge) only, as setup arcs against    clocks the release; looser  derated: -22.9 ps
                      in releases 4.0 and 4.1) from the    ``core_clk`` and ``mgmt_clk``. The   where it leaves the reset   against ``core_clk``,
                      pin to its registers, both edges,    ``mgmt_clk`` arc is shortened to     unclocked, because no arc   +3086.3 ps against
                      unclocked, clock latency ignored,    the same bound, which the views      is then checked             ``mgmt_clk`` (+57.9 ps
                      no hold check                        take from the release's own                                      before the bound)
                                                           functional constraints. The
                                                           assertion appears only in the arcs
                                                           to ``sch*_tready`` and
                                                           ``mac*_tvalid``
``mgmt_rst_n``        ``set_max_delay`` 4 ns from the      Liberty model: release only, as a    as for ``core_rst_n``       +31.7 ps against
                      pin to its registers, both edges,    setup arc against ``mgmt_clk``.                                  ``mgmt_clk``
                      unclocked, clock latency ignored,    The assertion appears only in the
                      no hold check                        arc to ``reg_ack``
Clock crossings       ``set_max_delay`` 1 ns each way      Liberty model: no arc, because the   nothing for the top to      none
                      between ``mgmt_clk`` and             paths have no port                   check
                      ``core_clk``, clock latency
                      ignored, no hold check
Port budgets          input and output delays from the     Liberty model: arcs from the         the top checks its own      none
                      registers' mean clock arrival at     block's clock pin with the tree      paths against the block's
                      each corner (section 5)              inside, from the block's real        real timing, derated as
                                                           timing                               the block was
Port budgets          as above                             SDC view: delays against the clock   tighter, by at most the     at most 102 ps on
                                                           pin, moved by the mean arrival at    spread of the mean arrival  ``core_clk`` and 55 ps
                                                           SS or FF                             between SS and FF           on ``mgmt_clk``
Input drive           ``BUFx2_ASAP7_75t_L`` on every       Liberty model: indexed by the input  the top's own driver        none
                      input                                slew that the top delivers           counts, as it should
====================  ===================================  ===================================  ==========================  =======================

1.2 Release 1.1 views
---------------------

Release 1.1 is the release 1.0 layout with ECO 1, which adds four AND2
gates and routes 15 nets again (block specification, section 12). ``make
views`` writes its views into ``build/eco1/views`` beside release 1.0's,
from the ECO layout, with the same scripts. The table below says which of
them differ from release 1.0's (run 010, by their sha256).

=================================  =========  ==============================================
File                               Changed    Difference
=================================  =========  ==============================================
``balloch_txas.lef``               no         the same abstract, pins and obstructions
``grade.tcl``                      no
``balloch_txas.gds``               yes        four gates, their wires and the fill around
                                              them
``balloch_txas.v``                 yes        four gates and their nets
``balloch_txas_*.lib``             yes        area 0.35 um2 larger, and arcs within 0.02 ps
                                              of release 1.0's
``balloch_txas_*.spef``            yes        the 15 nets routed again
``balloch_txas_{func,shift}.sdc``  yes        port delays moved by under 0.001 ps, because
                                              one clock leaf net was routed again
``clock_wiring.txt``               yes        the same clock leaf net
=================================  =========  ==============================================

A top that was closed on release 1.0's views needs no change of outline,
pins, supply access or budgets for release 1.1.

1.3 Release 2.0 views
---------------------

Release 2.0 is a new layout of release 1.1's function in release 1.0's
outline, with release 1.0's pins and supply straps (block specification,
section 12.4). ``make views`` writes its views into ``build/rev2/views``
with the same scripts, and adds the list of spare cells. The table below
compares them with release 1.0's (run 013, by their sha256 and content).

=================================  =========  ==============================================
File                               Changed    Difference
=================================  =========  ==============================================
``balloch_txas.lef``               no         the same file: outline, pins and obstructions
``grade.tcl``                      no
``balloch_txas.gds``               yes        new placement, clock trees and wiring on M1
                                              to M7; M8, M9 and the pins are release 1.0's
``balloch_txas.v``                 yes        release 1.1's function, resized and buffered
                                              anew, and 539 spare cells
``balloch_txas_*.lib``             yes        area 20,332.8 um2 against 20,646.0; setup,
                                              hold and clock-to-output arcs move by up to
                                              about 50 ps at the tables' far corners
``balloch_txas_*.spef``            yes        every signal net
``balloch_txas_{func,shift}.sdc``  yes        budgets at the clock ports move by at most
                                              26.9 ps, with the new clock tree latency
``clock_wiring.txt``               yes        the new clock trees
``balloch_txas_spares.txt``        new        each spare cell: instance, master, place,
                                              orientation and group
=================================  =========  ==============================================

The footprint is unchanged, so the top's floorplan, pin access and supply
access stand. The top must be timed again with the new Liberty, SPEF and
SDC views, whose port budgets are still those of section 5. The clock
trees are new, so the mean arrival at the registers, to which the top
balances its port registers (section 4), moves as below (sign-off of run
013); the skew is 16.7 ps.

==============  ======  ================  ================
Clock           Corner  Release 1.0       Release 2.0
==============  ======  ================  ================
``core_clk``    SS      279.0 ps          281.0 ps
``core_clk``    FF      177.4 ps          176.7 ps
``mgmt_clk``    SS      145.6 ps          117.6 ps
``mgmt_clk``    FF      91.0 ps           72.7 ps
==============  ======  ================  ================

The spare cells are not in release 1.1's synthesized netlist: a top-level
equivalence check must hold them as added registers and gates with open
outputs, or take the block as the list says. Their clock pins are tied
low, so they take no part in the clock tree or in power at the workload.

1.4 Release 2.1 views
---------------------

Release 2.1 is release 2.0 with the ``spoof_check_off`` bit, made in the
metal layers alone from release 2.0's spare cells (block specification,
section 12.5). Every cell, fill included, stands where release 2.0 put
it, and only the wires and vias of eight nets changed. ``make views``
writes its views into ``build/eco2/views``. The table below compares them
with release 2.0's (run 015, by their sha256 and content).

=================================  =========  ==============================================
File                               Changed    Difference
=================================  =========  ==============================================
``balloch_txas.lef``               no         the same file as releases 1.0 and 2.0
``grade.tcl``                      no
``balloch_txas.gds``               yes        wires and vias of eight nets; the base layers,
                                              fill and M5 to M9 drawings are release 2.0's
``balloch_txas.v``                 yes        ``spare_g3_flop`` and ``spare_g3_and2`` wired
                                              into the function, the chain 0 link moved
``balloch_txas_*.lib``             yes        the same arcs and area (20,332.8 um2); two to
                                              six table lines a view move by 0.01 ps
``balloch_txas_*.spef``            yes        the eight changed nets
``balloch_txas_{func,shift}.sdc``  yes        budgets at the clock ports move by at most
                                              0.001 ps
``clock_wiring.txt``               yes        one branch on ``clknet_leaf_373_core_clk``
``balloch_txas_spares.txt``        yes        the 537 cells still spare; the header names
                                              the two that the change used
=================================  =========  ==============================================

The GDS layers whose shapes differ from release 2.0's are below (``make
eco2-layers``). On M1 and M5 only the shapes differ, not the drawing, so
seven masks change: M2, M3, M4 and the via layers V1 to V4.

==========  ==============  ==================  ===============
Layer       Shapes changed  Drawing changed     Mask
==========  ==============  ==================  ===============
M1          14              no                  same
V1          14              yes                 changed
M2          67              yes                 changed
V2          24              yes                 changed
M3          83              yes                 changed
V3          26              yes                 changed
M4          42              yes                 changed
V4          1               yes                 changed
M5          4               no                  same
==========  ==============  ==================  ===============

Nothing changes for the top's floorplan, pin access or supply access,
and release 2.0's mean clock arrivals stand (run 015). The top must take
the new netlist, SPEF and Liberty views. The scan chain 0 is one element
longer (the new flip-flop after ``u_lookup.entry_mac_hit[0]``), so a
top-level scan pattern set must be generated again. The spare cells that
the change used are no longer spare and drop out of the list.

1.5 Release 3.0 views
---------------------

Release 3.0 is release 2.1's function with four MAC ways, laid out anew in
a smaller outline of its own (block specification, sections 7.4 and 12.6).
``make views`` writes its views into ``build/ways4/views`` with the same
scripts. Integration connects the same nets in the same order: every port
is release 2.1's, and each pin stands in the same segment of the same edge
of the L, in the same order, at new positions. The table below compares
the views with release 2.1's (run 018).

=================================  =========  ==============================================
File                               Changed    Difference
=================================  =========  ==============================================
``balloch_txas.lef``               yes        SIZE 213.84 x 171.18 um, notch corner at
                                              (149.688, 85.59) um; the same 1,349 signal
                                              pins in the same segments and order, at new
                                              positions; VDD and VSS on the new M9 straps
``grade.tcl``                      no
``balloch_txas.gds``               yes        every layer
``balloch_txas.v``                 yes        four MAC ways, 49,437 cells and 495 spare
                                              cells
``balloch_txas_*.lib``             yes        area 17,466.6 um2 against 20,332.8; arcs
                                              of the new layout
``balloch_txas_*.spef``            yes        every net
``balloch_txas_{func,shift}.sdc``  yes        budgets at the clock ports with the new
                                              clock trees
``clock_wiring.txt``               yes        the new clock trees
``balloch_txas_spares.txt``        yes        495 spare cells in 45 groups
=================================  =========  ==============================================

The outline and the pin positions change, so the top's floorplan must make
room for the smaller L and move the block's channels to the new pin
positions. The segment of each interface keeps its edge and order, so the
nets reach the block in the same order along each edge (section 3). The
``PARAMS`` register reads four MAC ways, and the MAC table addresses of
ways 4 to 7 are unmapped (interface specification, section 3), so software
that spreads entries over the ways reads the count there. Power at the
workload falls from 99.95 to 86.03 mW, of which the 17 SRAMs take 55.88 mW
(run 017, trial 3), and the supply straps and bump sites are the new
outline's (section 8). Ports, clocks, modes, port budgets, the grade
set-up, the scan chain count and the reset scheme are unchanged; the
chain lengths are new (section 7).

The clock trees are new, so the mean arrival at the port registers, to
which the top balances its own (section 4), moves as below (sign-off of
run 018, ``func``).

==============  ======  ================  ================
Clock           Corner  Release 2.1       Release 3.0
==============  ======  ================  ================
``core_clk``    SS      281.0 ps          289.4 ps
``core_clk``    FF      176.7 ps          179.9 ps
``mgmt_clk``    SS      117.6 ps          98.4 ps
``mgmt_clk``    FF      72.7 ps           61.9 ps
==============  ======  ================  ================

1.6 Release 4.0 views
---------------------

Release 4.0 is release 2.1's function with ``core_clk`` at 1.2 GHz (833
ps), laid out anew in release 2.0's outline with release 2.0's pins and
supply straps (block specification, section 12.7). ``make views`` writes
its views into ``build/speed/views`` with the same scripts, the models and
the SDC at the new period. The table below compares them with release
2.1's (run 019).

=================================  =========  ==============================================
File                               Changed    Difference
=================================  =========  ==============================================
``balloch_txas.lef``               no         the same file as release 2.0's and 2.1's
                                              (b619f6a084edda69)
``grade.tcl``                      no
``balloch_txas.gds``               yes        new placement, clock trees and wiring on M1
                                              to M7; M8, M9 and the pins are release 2.1's
``balloch_txas.v``                 yes        the speed grade's RTL, 51,821 cells and 539
                                              spare cells
``balloch_txas_*.lib``             yes        area 20,224.5 um2 against 20,333.2; arcs at
                                              833 ps
``balloch_txas_*.spef``            yes        every signal net
``balloch_txas_{func,shift}.sdc``  yes        ``core_clk`` at 833 ps in ``func``; budgets at
                                              the clock ports with the new clock trees
``clock_wiring.txt``               yes        the new clock trees, with four gated
                                              branches in the output slices
``balloch_txas_spares.txt``        yes        539 spare cells in 49 groups, all spare
=================================  =========  ==============================================

The footprint, pins, supply straps and bump sites are unchanged, so the
top's floorplan, pin access and supply access stand. The top must run
``core_clk`` at 833 ps and be timed again with the new Liberty, SPEF and
SDC views. The port budgets are unchanged in nanoseconds (section 5), so
the block keeps 167 ps less inside for every ``core_clk`` port, and the
top keeps the same 400 ps and 350 ps outside. Latency, throughput, the
order and content of frames, the register port's timing in
``mgmt_clk`` cycles and the reset lengths in cycles are those of release
2.1. A core reset still needs four ``core_clk`` cycles, now 3.3 ns. The mean clock arrival at the port registers, to which the top balances
its own (section 4), and the power at the workload, of which the 21 SRAMs
take 69.61 mW, are given below (sign-off of run 019, ``func``).

==============  ======  ================  ================
Figure          Corner  Release 2.1       Release 4.0
==============  ======  ================  ================
``core_clk``    SS      281.0 ps          276.8 ps
``core_clk``    FF      176.7 ps          171.6 ps
``mgmt_clk``    SS      117.6 ps          142.6 ps
``mgmt_clk``    FF      72.7 ps           90.0 ps
Power           TT      99.95 mW          104.37 mW
==============  ======  ================  ================

Outside a beat the ``mac*`` stream outputs other than ``tvalid`` may hold
values that differ from release 2.1's, unknown ones after a reset among
them; a top that checks those buses for unknown values while ``tvalid`` is
low must leave them out (interface specification, section 1).

1.7 Releases 2.2, 3.1 and 4.1 views
-----------------------------------

Releases 2.2, 3.1 and 4.1 replace releases 2.1, 3.0 and 4.0 with the
register bubble of the block specification's section 2.7 (section 12.8
there). ``make release-views`` writes their views into
``build/rel22/views``, ``build/rel31/views`` and ``build/rel41/views`` with
the same scripts. Each is laid out anew in the footprint of the release
that it replaces, so the top keeps its floorplan, pin access and supply
access, and must be timed again with the new Liberty, SPEF and SDC views.
The table below compares them with the releases that they replace (run
023).

=================================  ==========================================  ==========================================
File                               Releases 2.2 and 4.1                        Release 3.1
=================================  ==========================================  ==========================================
``balloch_txas.lef``               the same file as in releases 2.0 to 4.0     the same file as in release 3.0
``balloch_txas.gds``               new placement, clock trees and wiring on    the same, in release 3.0's outline
                                   M1 to M7; M8, M9 and the pins are release
                                   2.0's
``balloch_txas.v``                 2.2: 49,240 cells and 539 spare cells;      49,155 cells and 495 spare cells
                                   4.1: 51,407 and 539
``balloch_txas_*.lib``             area 20,290.9 um2 (2.2) and 20,230.5 um2    area 17,445.7 um2 against 17,466.6
                                   (4.1) against 20,333.2 and 20,224.5; arcs
                                   of the new layouts
``balloch_txas_{func,shift}.sdc``  budgets at the clock ports with the new     the same
                                   clock trees
=================================  ==========================================  ==========================================

The ports, their functions and every figure of section 5 are unchanged.
``sch*_tready`` falls at a frame boundary for a register bubble and stays
low until the next frame may be accepted, and the acknowledge of an
access that needed a bubble comes at another cycle (interface
specification, section 5). The models of every release bound the release
of ``core_rst_n`` by that release's own constraints (section 1.1): release
4.1's at 833 ps against both clocks. Release 4.0's views built at commit
``bb33c57`` shortened the ``mgmt_clk`` arc to 1 ns only; built again by
``make speed-views`` at the current commit (run 023) they take 833 ps
too. The mean
clock arrival at the port registers, to which the top balances its own
(section 4), and the power at the workload are given below (sign-offs of
run 023, ``func``).

==============  ======  ==============  ==============  ==============
Figure          Corner  Release 2.2     Release 3.1     Release 4.1
==============  ======  ==============  ==============  ==============
``core_clk``    SS      272.8 ps        263.9 ps        283.4 ps
``core_clk``    FF      169.4 ps        163.5 ps        177.0 ps
``mgmt_clk``    SS      88.6 ps         106.0 ps        93.6 ps
``mgmt_clk``    FF      54.2 ps         66.1 ps         58.0 ps
Power           TT      99.48 mW        86.19 mW        105.20 mW
==============  ======  ==============  ==============  ==============

2 Outline and keep-outs
=======================

The origin of the block is the southwest corner of its bounding box. The
outline of releases 1.0 to 2.1 and that of release 3.0 are given below.

==============================  ==============================  ==============================
Quantity                        Releases 1.0 to 2.1             Release 3.0
==============================  ==============================  ==============================
Bounding box, LEF SIZE          232.74 x 185.76 um              213.84 x 171.18 um
Notch, northeast corner         69.82 x 92.88 um                64.15 x 85.59 um
Inner corner of the L           (162.92, 92.88) um              (149.688, 85.59) um
Area of the L                   36,748.9 um2                    31,114.4 um2
Outline to the standard rows    1.08 um on every edge           1.08 um on every edge
==============================  ==============================  ==============================

Because a LEF macro has only a rectangular size, the abstract gives the
bounding box as its SIZE and shows the L by its obstructions. These cover
the L on every layer and leave the notch open on every layer. Around every
signal pin they are cut back by the widest spacing of the pin's layer,
0.072 um on M4 to M7, so that the top reaches each pin from outside the
block (run 008).

The notch belongs to the top, which places the MACs' transmit FIFOs there.
In the block's database and DEF the die is the bounding box, and the core
and its rows are the L. The notch is closed on M1 to M9 and Pad by
obstructions that stand 0.08 um off the notch edges inside the notch, clear
of the 0.072 um that wide metal needs from the pins on those edges. A
polygonal die was not used, because every reader of such a DEF draws an
obstruction flush with the notch edges, against which the router draws a
short and an end-of-line marker at every notch pin (run 008). A FIFO in the notch must keep its metal at least 0.072 um from
the pins on the notch edges, and must leave room in front of both notch
segments for the 614 routes into them.

The top must not route signals over the L on any layer. M1 to M7 carry the
block's signals and are obstructed in the abstract. M8 and M9 carry the
block's supply meshes and are obstructed over the whole L, the M9 straps
included, which are the VDD and VSS pins. M8 and M9 are therefore not open
to the top for routing between the straps (run 008).

3 Pins
======

Each interface has its pins in one segment, and every signal pin is
0.096 um long and reaches inward from its edge. The segments are given
below, from the abstract of run 008. Positions are pin centres in um from
the origin.

=========================  ================  =====  ============  =============  ==================  ========================
Segment                    Ports             Pins   Layer         Edge           Span                Pitch (um)
=========================  ================  =====  ============  =============  ==================  ========================
West, south half           ``sch0_*``        307    M4            x = 0          y 2.988 to 89.868   0.288 or 0.240,
                                                                                                     mean 0.284
West, north half           ``sch1_*``        307    M4            x = 0          y 95.868 to         0.288 or 0.240,
                                                                                 182.748             mean 0.284
Notch, vertical edge       ``mac0_*``        307    M4            x = 162.92     y 95.868 to         0.288 or 0.240,
                                                                                 182.748             mean 0.284
Notch, horizontal edge     ``mac1_*``        307    M5 and M7     y = 92.88      x 165.900 to        mean 0.150, 0.288 to
                                                    in turn                      211.932             0.336 on M5, 0.256 to
                                                                                                     0.320 on M7
North, northwest corner    clocks, resets,   121    M5            y = 185.76     x 2.988 to 31.788   0.240
                           ``reg_*``,
                           ``scan_*``
Total                                        1,349
=========================  ================  =====  ============  =============  ==================  ========================

Each stream segment spreads its pins evenly over its stretch of edge,
3.0 um in from either end, and snaps each pin to a track of its layer
(0.048 um on M4 and M5, 0.064 um on M7), which gives the mix of pitches.
The horizontal notch segment ends 3.0 um short of the column of lane 1
counter banks below the east part of the notch. The north segment starts
3.0 um from the west edge at a fixed pitch. The pins are 0.024 um wide on
M4 and M5 and 0.032 um wide on M7.

Within a stream segment the pins stand in dictionary order of their names,
from south to north on a vertical edge and from west to east on a
horizontal one: ``tdata[0]`` to ``tdata[255]``, ``tkeep[0]`` to
``tkeep[31]``, ``tlast``, ``tready``, ``tuser[0]`` to ``tuser[15]`` and
``tvalid``. On the horizontal notch edge the layers alternate from M5 at
``mac1_tdata[0]``. The north segment runs from west to east with
``core_clk``, ``core_rst_n``, ``mgmt_clk`` and ``mgmt_rst_n`` first, then
the ``reg_*`` ports and the ``scan_*`` ports, each group in dictionary
order. The supply pins are the M9 straps of section 8.

Release 3.0 keeps every segment's edge, ports and order, and the
floorplan and scan check holds each of them to release 2.1's. Its pins
stand at the positions below (run 017, trial 3).

=========================  ================  =====  ============  =============  ==================  ========================
Segment                    Ports             Pins   Layer         Edge           Span                Pitch (um)
=========================  ================  =====  ============  =============  ==================  ========================
West, south half           ``sch0_*``        307    M4            x = 0          y 2.988 to 82.572   0.240 or 0.288,
                                                                                                     mean 0.260
West, north half           ``sch1_*``        307    M4            x = 0          y 88.572 to         0.240 or 0.288,
                                                                                 168.204             mean 0.260
Notch, vertical edge       ``mac0_*``        307    M4            x = 149.688    y 88.572 to         0.240 or 0.288,
                                                                                 168.204             mean 0.260
Notch, horizontal edge     ``mac1_*``        307    M5 and M7     y = 85.59      x 152.700 to        mean 0.190
                                                    in turn                      210.828
North, northwest corner    clocks, resets,   121    M5            y = 171.18     x 2.988 to 31.788   0.240
                           ``reg_*``,
                           ``scan_*``
=========================  ================  =====  ============  =============  ==================  ========================

No macro stands below the horizontal notch edge in release 3.0, so its
segment runs to 3.0 um from the east edge.

4 Clocks
========

``core_clk`` and ``mgmt_clk`` enter on the north edge at x = 2.988 um and
x = 3.468 um, on M5 (run 008). Each drives a separate tree inside the block, and
the top must deliver each clock with a transition within the 50 ps clock
limit. Above the leaf buffers the clock nets run on M6 and M7, apart from
pin access. In run 008 they held 2,039.7 um of wire on M6 and 2,295.5 um on
M7, and no wire below M6 outside pin access (``clock_wiring.txt``).

The insertion delay of each clock in run 008 is given below, from the
clock pin to the registers and SRAM clock pins. The mean is the arrival at
the registers that sign-off reports. The earliest and latest sinks are from
the flow's latency report on the extracted layout, which applies the early
derate to the earliest and the late derate to the latest. Their spread
therefore holds the derates and is not the skew, which sign-off puts at
18.1 ps.

==============  ======  =======================  ==============  ==============
Clock           Corner  Mean at the registers    Earliest sink   Latest sink
==============  ======  =======================  ==============  ==============
``core_clk``    SS      279.0 ps                 228.4 ps        320.9 ps
``core_clk``    TT      213.9 ps                 not reported    not reported
``core_clk``    FF      177.4 ps                 143.9 ps        203.7 ps
``mgmt_clk``    SS      145.6 ps                 129.7 ps        160.3 ps
``mgmt_clk``    TT      110.8 ps                 not reported    not reported
``mgmt_clk``    FF      91.0 ps                  81.2 ps         100.1 ps
==============  ======  =======================  ==============  ==============

The flow reports the earliest and latest sinks at SS and FF only.

The port budgets of section 5 count from the mean arrival. The top must
therefore balance the clock of each of its registers that launches into or
captures from a block port to the block's clock pin plus the mean of the
table. The block's 2,371 ``core_clk`` port registers lie within 7.8 ps of
the mean at SS, and its 83 ``mgmt_clk`` port registers within 2.6 ps
(run 008). Because the two clocks are asynchronous and no scan chain
crosses between them, the top needs no balance between ``core_clk`` and
``mgmt_clk`` in either mode.

5 Port budgets
==============

Each port group has a budget of its clock period, which the top may use
outside the block for an input or an output alike. Budgets count from the
mean clock arrival at the block's registers (section 4). An input must
arrive at the block pin at most its budget after that arrival and must not
change before it (minimum input delay 0). For an output, the path in the
top from the block pin to its capturing register, setup included, must fit
within the budget, and its hold requirement at the pin must not exceed 0 ps
(minimum output delay 0). Every input was timed with a
``BUFx2_ASAP7_75t_L`` driving it and every output with a load of 4 fF, and
input transitions must stay within the 80 ps data limit. A weaker driver or
a larger load is not covered by the block's sign-off and must be timed with
the models.

The budgets are given below with the worst slack inside the block, setup at
SS and hold at FF, from the closure report of run 008. The structure behind
each group is given in the block specification, section 6.3.

==========================  ============  ========  ========  ============  ============
Ports                       Clock         Period    Budget    Setup slack   Hold slack
==========================  ============  ========  ========  ============  ============
``sch*`` inputs             ``core_clk``  1000 ps   400 ps    +86.1 ps      +20.0 ps
``sch*_tready``             ``core_clk``  1000 ps   400 ps    +207.6 ps     +70.2 ps
``mac*`` outputs            ``core_clk``  1000 ps   350 ps    +182.0 ps     +29.3 ps
``mac*_tready``             ``core_clk``  1000 ps   350 ps    +76.2 ps      +39.0 ps
``reg_*`` inputs            ``mgmt_clk``  4000 ps   2000 ps   +1478.6 ps    +16.2 ps
``reg_ack``, ``reg_rdata``  ``mgmt_clk``  4000 ps   2000 ps   +1529.2 ps    +79.0 ps
==========================  ============  ========  ========  ============  ============

The worst ``mac*`` output path is the core reset's bound to ``mac1_tvalid``,
and ``mac0_tready`` into lane 0's output slice is the worst path of the
whole block.

The scan ports carry chain data in the functional mode as well.
``scan_in[14:0]`` and ``scan_out[14:0]`` are timed there with 400 ps against
``core_clk``, and ``scan_in[15]`` and ``scan_out[15]`` with 2000 ps against
``mgmt_clk``. In the shift mode ``scan_en``, ``scan_in`` and ``scan_out``
have 2000 ps of the 10 ns test clock, and the stream and register ports
keep the budgets of the table. The resets have no budget and are covered in section 6.

6 Resets and register port
==========================

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer inside the block. The top may therefore release
them without regard to either clock. Each clock must run during its reset.
Inside the block each reset reaches the synchronizer clears and the gated
port outputs within one period of its domain, and the worst recovery slack
of ``core_rst_n`` against that bound was +830.5 ps at SS in run 006. The
minimum lengths and what each reset alone does at the ports are given
below.

==============  ========================  ==============================================================
Reset           Minimum length            At the ports, alone
==============  ========================  ==============================================================
``core_rst_n``  4 ``core_clk`` cycles     ``sch*_tready`` and ``mac*_tvalid`` fall at once.
                (4 ns)                    ``sch*_tready`` stays low until the sweep of 256 cycles after
                                          the release has ended. A frame cut on the MAC side ends
                                          without ``tlast``, and the scheduler must restart its frames.
                                          An access that the core completed just before the reset can
                                          still pulse ``reg_ack`` in the first three ``mgmt_clk``
                                          cycles. A pending access is kept and carried out after the
                                          sweep.
``mgmt_rst_n``  4 ``mgmt_clk`` cycles     ``reg_ack`` falls at once. Traffic, tables and counters are
                (16 ns)                   unaffected. A request that the core has not taken is dropped,
                                          and one that it has taken completes without ``reg_ack``.
==============  ========================  ==============================================================

The block specification gives the full behaviour in sections 4.2 to 4.5,
and the sweep in section 2.11. After a core reset every VF is transparent
with a class mask of 0, so every frame is dropped until software has
written the tables. Both resets together act as a core reset with no
register request pending.

At the boundary the register port is a request and acknowledge pair on
``mgmt_clk``. The master
holds ``reg_req`` and its fields until it samples ``reg_ack`` high, and
``reg_ack`` is high for exactly one cycle with ``reg_rdata`` valid in it.
``reg_req`` may stay high into the next access. The interface
specification gives the protocol in section 2, the outcome of requests that
meet in section 4, and the latency bounds (16 ``mgmt_clk`` cycles with no
frame in the block, 40 under any traffic) in section 5.

7 Scan
======

The block has full scan in 16 chains, 15 on ``core_clk`` and one on
``mgmt_clk``, and no chain mixes clocks. Chain *i* runs from ``scan_in[i]``
to ``scan_out[i]``, all on the north segment. The chain lengths of run 008
are given below.

=========  ============  ==========  ===========================
Chain      Clock         Length      Ports
=========  ============  ==========  ===========================
0 to 13    ``core_clk``  801 each    ``scan_in[i]``, ``scan_out[i]``
14         ``core_clk``  795         ``scan_in[14]``, ``scan_out[14]``
15         ``mgmt_clk``  90          ``scan_in[15]``, ``scan_out[15]``
Total                    12,099
=========  ============  ==========  ===========================

Each flip-flop takes its scan input from the inverted output of the one
before it. ``scan_out[i]`` therefore returns the bit shifted into
``scan_in[i]`` a chain length earlier, inverted on chains 0 to 14, whose
lengths are odd, and true on chain 15.

Release 3.0 holds 11,976 scan flip-flops in the same 16 chains: 793 each
on chains 0 to 13, 784 on chain 14 and 90 on chain 15 (run 018). Chain 14
has an even length there, so ``scan_out[14]`` returns its bit true, and
only chains 0 to 13 invert.

In the functional mode the top must hold ``scan_mode`` and ``scan_en`` low.
A test runs as follows:

1. ``scan_mode`` is raised and held high for the whole test. It bypasses
   the reset synchronizers and holds the SRAM enables off.
2. Both clocks run with a 10 ns period, and both resets are held high while
   the chains shift.
3. ``scan_en`` is raised to shift. As the test enable of every clock
   gate, it also runs every gated clock during the shift.
4. ``scan_en`` is lowered for the capture cycles and raised again to shift
   the result out.
5. Both resets are applied before the block returns to the functional
   mode.

``scan_en`` is timed in the shift mode as an input of ``core_clk`` with a
budget of 2000 ps, so that its change reaches every scan flip-flop and every
clock gate within one test cycle. Towards the ``mgmt_clk`` chain it is
bounded by one test cycle from the pin, with no hold relation, so the
tester must hold it through the test cycle around each ``mgmt_clk`` edge.
Over its 12,120 SE and test-enable pins the setup slack is +7.29 ns at SS
and the hold slack +29.5 ps at FF (run 008).

Five flip-flops stand outside the chains, because they have an asynchronous
clear and ASAP7 has no scan flip-flop with one. They are given below.

==============================  ============  ==========================================
Instance                        Clock         Function
==============================  ============  ==========================================
``u_core_reset.meta``           ``core_clk``  core reset synchronizer, first stage
``u_core_reset.sync``           ``core_clk``  core reset synchronizer, second stage
``u_mgmt_reset.meta``           ``mgmt_clk``  management reset synchronizer, first stage
``u_mgmt_reset.sync``           ``mgmt_clk``  management reset synchronizer, second stage
``u_reg_mgmt.ready_first``      ``mgmt_clk``  core-ready level, first flip-flop, cleared
                                              by ``core_rst_n``
==============================  ============  ==========================================

8 Power
=======

The block has one supply net of each kind, VDD and VSS, and the top
connects them on the M9 straps, which are the supply pins of the abstract.
The straps run north to south, 1.6 um wide at a pitch of 5.4 um for each
net, and the two nets interleave 2.7 um apart. VDD has 42 straps and VSS
43 (run 008), full height west of the notch and up to the notch in the arm
below it. A mesh of the same straps on M8 runs east to west beneath them.
The abstract obstructs M9 and Pad over the whole L, the straps included,
and the top joins the straps from above through V9. How the bumps reach
the straps must be agreed with integration (run 008).

The drop analysis assumes bumps at a pitch of 40 um for each net, the two
nets staggered by half a pitch (VDD at 10 um plus steps of 40 um in x and
y, VSS at 30 um plus the same), each an assumed pad of 16 um that feeds
every strap of its net beneath it. This gives 26 VDD and 20 VSS bump sites
inside the L, feeding 78 and 56 points on the straps (run 008). Integration
must confirm the pitch, the pad size and the sites, because a sparser feed
raises the drop.

Release 3.0 has the same grid on its own outline, and its bump sites
follow the same rule from its own origin: they feed 70 points on the VDD
straps and 48 on the VSS straps (``signoff/power_sources_ways4.toml``,
generated from its grid stage). Its static drop is 1.26% (8.80 mV, run
017, trial 3) on the worst rail, and its power at the workload 86.03 mW,
of which the 17 SRAMs take 55.88 mW.

The limit is a static drop of 2% on each rail, or 14 mV at the nominal
0.7 V, for the supply path as a whole. The drops of the levels add, and
the top must deliver the supply at the bump sites within what the block
leaves of that limit. The figures of run 008 are given below. They rest on the
assumed 3 mW a macro for the 21 SRAMs and are estimates.

=========================================  ====================================
Figure                                     Run 008
=========================================  ====================================
Static drop, VDD                           0.89% (6.26 mV)
Static drop, VSS                           0.97% (6.81 mV)
Left to the top, worst rail                1.03% (7.2 mV)
Power on the bench workload, TT, ``func``  100.3 mW
of which in the SRAMs                      69.2 mW
of which leakage                           2.7 mW
=========================================  ====================================

The SRAM power is the assumed 3 mW a macro and what the kit's typical views
state. Glitch power is left out, because the activity comes from a
simulation without cell delays.

9 Estimates and partial checks
==============================

Every figure that rests on the SRAMs' typical-only views is an estimate.
These are the timing of every path through an SRAM at every corner, which
carries the derate of 1.144 late and 0.90 early in place of a corner view,
the SRAM power, and with it the workload power and the static drop of
section 8. The models of section 1 use the same typical SRAM view at every
corner.

Sign-off checked some items only in part, as below.

- DRC runs the deck on a fifth of the die's 10 um windows, drawn by seed.
  On the GDS of run 006, seeds 0 to 6 found no marker and together reached
  213 of the 393 windows outside the notch. On the release GDS of runs 008
  and 009, seeds 0 to 6 found no marker either. A run of the flow's deck on the
  whole die, with the GDS cut to M4 and above, found only the rules that
  stock blocks break too. That deck does not report V7.M7.EN.1, so for
  that rule the windows that no draw reached are unchecked.
- LVS takes the SRAMs as black boxes with their LEF pins. Because ASAP7
  has no LVS deck, the metal and vias of the GDS were traced to the cells'
  pins and no device was extracted.
- The antenna check of sign-off did not apply, because the kit has no
  antenna rules.
- Equivalence was proved with ``scan_en`` and ``scan_mode`` at 0, without
  the ``scan_out`` ports. The chains are covered by a shift simulation
  through every chain on the final netlist.
