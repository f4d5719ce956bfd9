..
   ----------------------------------------------------------------------
   014_eco2.rst
   Release 2.1 metal-only ECO: trials and the recorded run
   ----------------------------------------------------------------------

========================================
Run 014: ECO 2, the metal-only change
========================================

Release 2.1 adds the ``spoof_check_off`` bit of the policy entry
(specification, sections 2.4 and 12.5). The RTL change is one flip-flop
that loads policy read bit 50 in every cycle and a ninth term of the way
OR that sets ``check_spoof_pass``. The ECO is made on release 2.0's final
layout from its spare cells, with no cell added, removed, resized or
moved. The stages are ``flow/eco2.tcl`` (the gate change),
``flow/eco2_route.tcl`` (the route) and ``flow/eco2_final.tcl`` (the new
wires and the views), run by ``make eco2-final`` in about 30 s on eight
threads. Trials A to E ran from working copies of these scripts and are
not rebuildable one by one. Trial F is commit ``e573571``, and the
sign-off's record run was made on it.

1 The gate change
=================

The reference netlist, release 2.1's copy synthesized by the released
script (39,325 cells against 39,222), holds the register
``u_lookup.entry_spoof_check_off`` with D on the policy SRAM's
``rd_out[50]`` and QN into an AND3 beside two inverted way hits. The
AND tree above it holds exactly the eight inverted hits and the new QN,
and its output reaches ``check_spoof_pass/D`` in two gates. The released
layout builds the way OR as AND4 and AND5 gates of the inverted hits,
through load buffers, into input A1 of the OAI22 select in front of
``check_spoof_pass``. The patch stage checks both structures and stops
on any other.

The new term is ANDed into that tree. A spare AND2 goes in on one net of
the tree's cone, and a spare flip-flop holds the bit. Both come from one
group, chosen by the Manhattan wire from the SRAM pin to the flip-flop,
from the flip-flop to the AND2 and from the cut net's driver through the
AND2 to its load. The first lines of the stage's ranking are below.

==========  ============================  ========  =========  =============  ============
Group       Cut at                        Total um  Read data  Flip-flop to   Cut net
                                                    to flop    AND2           through AND2
==========  ============================  ========  =========  =============  ============
spare_g3    ``_66869_/E``                 148.2     87.8       0.6            59.8
spare_g3    ``_66869_/D``                 154.1     87.8       0.6            65.7
spare_g4    ``_66869_/E``                 162.3     117.8      0.6            43.9
spare_g3    ``_66869_/A``                 164.8     87.8       0.6            76.4
==========  ============================  ========  =========  =============  ============

Group 3 lies between the policy SRAM's read data pins and the hit tree,
with the entry stage's registers 10 to 15 um away. Its flip-flop joins
``clknet_leaf_373_core_clk``, the nearest ungated ``core_clk`` leaf (3.0
um to its nearest sink), which also clocks ``entry_mac_hit[0]`` and
the class table bits of the entry stage. SE joins
``scan_en_tree_0_32_net`` beside ``entry_mac_hit[0]``, and the flip-flop
goes on chain 0 between ``entry_mac_hit[0]`` and ``mac_we[1]``, which
adds 2.7 um.

2 Trials
========

Each trial ran the three stages on release 2.0's final database. The
layers column counts the GDS layers with changed shapes
(``scripts/gds_layer_diff.py``).

=====  ==========================================  ======  ======  ==========================================
Trial  Change to the stages                        Wire    Layers  Result
                                                   um
=====  ==========================================  ======  ======  ==========================================
A      every changed net routed again on M2 to     247     13      whole sign-off: 29 passed, only the record
       M7, the select's input A1 cut                               missing; leaf skew 1.4 to 4.1 ps at SS
B      as A, the clock leaf and the scan enable    250     13      the router kept 168 of the leaf's 170
       net keep their wires                                        wire lines and added its branch
C      M2 to M4 for every changed net, and only    --      --      the nearest leaf has M5 wires, so the
       nets whose wires lie there                                  stage took one 14.4 um away: not the
                                                                   nearest leaf, dropped
D      as B on M2 to M4, cut at the AND5's         292     9       the router took the leaf's M5 wires down
       output                                                      to M4 (14 M5 and 8 V4 shapes removed)
E      as D, kept nets held to their own top       272     9       the AND5 drives 38 um to the AND2: slew
       layer                                                       91.4 ps against 80 ps at SS, stopped
F      as E, cut only on a net that a buffer       272     9       kept: 7 layers with a changed drawing
       drives (way 0's hit into the AND5)
=====  ==========================================  ======  ======  ==========================================

Trial A's first full reroute took the select's input, whose wires ran on
M6 and M7, and the clock leaf, whose wires ran up to M5. Both lost their
old shapes, so 13 layers changed. Nets that only gain a pin (the clock
leaf and the scan enable net) keep their wires from trial B on, and the
router adds the new branch, which also kept the leaf's skew. Holding the
change to M2 to M4 needs a cut net whose old wires lie there (trial D).
The first such net was the AND5's output, which the AND5 itself drives
over the new 38 um (trial E, 91.4 ps). Trial F takes only nets driven by
a buffer and cuts way 0's buffered hit into input E of the AND5.

3 Layers
========

Trial F changes shapes on nine GDS layers. On M1 and M5 only the shapes
change, not the drawing: the vias' M1 pads lie on the cells' pins, and
the router split the leaf's M5 wire in two where it added the branch.
So seven masks change (run 015 holds the release build's figures).

=============  ======  =======  ========  ==========
Layer          Shapes  Shapes   Drawing   Drawing
               A       F        changed   area um2
=============  ======  =======  ========  ==========
M1             34      14       no        0
V1             34      14       yes       0.0045
M2             176     67       yes       0.4637
V2             69      24       yes       0.0078
M3             203     83       yes       1.3372
V3             51      26       yes       0.0112
M4             118     42       yes       2.6334
V4             18      1        yes       0.0006
M5             54      4        no        0
V5             10      --       --        --
M6             18      --       --        --
V6             2       --       --        --
M7             3       --       --        --
=============  ======  =======  ========  ==========

Holding the change to M2 to M4 cost wire and nothing else measured: the
read data net runs 118.7 um on M2 to M4 against 88.3 um with M5 and M6
(trial B), and the changed nets hold 272 um of wire against 250 um. The
flow's worst slacks were the same in every trial (setup +101.8 ps at SS,
hold +8.3 ps at FF). M4 is the lowest top layer that can reach the
policy SRAM's pins, which lie on M4. The clock leaf's new via on V4 is
the one shape above M4, so a leaf without M5 wires would have saved that
mask, but the leaf must be the nearest one (trial C).

4 Recorded run
==============

The whole sign-off of ``signoff/balloch_txas_eco2.toml`` ran on trial F
with ``--record`` and wrote the configuration's row of ``signoff.csv``
(commit ``714b6f3``). Its verdict:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS balloch_txas_eco2: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The frozen table kept ports, pins, pin order, outline, base layers, the
clock tree (one change, the excepted ``spare_g3_flop``) and M8, V8 and M9
with 0 changes. ``equiv`` proved 12,126 registers of the ECO netlist
against the reference netlist, the spare flip-flop matched to
``entry_spoof_check_off`` by its function, and ``rtl`` the same against
release 2.1's RTL. The figures against release 2.0 (run 013) are below.

=============================================  ==============  ==============
Figure                                         Release 2.0     ECO 2
=============================================  ==============  ==============
Setup at SS, ``func``                          +109.9 ps       +109.8 ps
Hold at SS and FF, both modes                  +30.6, +7.7 ps  +30.6, +7.6 ps
Power at the workload                          99.95 mW        99.95 mW
Static IR drop, VDD and VSS                    0.90%, 0.97%    0.90%, 0.97%
Clock slew, worst sink at TT                   28.7 ps         28.7 ps
Cells added, removed, resized, moved           --              0, 0, 0, 0
Nets routed again                              --              8
Wire length                                    486,472 um      486,640 um
Mutants, all and control                       30/30, 19/20    30/30, 19/20
Coverage, lines and branches                   99.87, 99.71%   99.87, 99.71%
=============================================  ==============  ==============

The paths through the used cells, from the ECO stage's own report on the
extracted layout, are far from their limits:

=================================  ========  =======  =======
Path                               Setup SS  Hold SS  Hold FF
=================================  ========  =======  =======
into ``spare_g3_flop/D``           +670.7    +148.1   +171.2
from ``spare_g3_flop``             +569.5    +64.1    +21.0
through ``spare_g3_and2/Y``        +569.5    +237.8   +108.3
=================================  ========  =======  =======

No hold fix was needed, so no spare buffer was used. The clock leaf
``clknet_leaf_373_core_clk`` gained one sink (``make eco2-leaf``):

======  ======  ============  ============  ==========  ==========
Corner  When    Load          Worst slew    Skew of     Sinks
                                            the sinks
======  ======  ============  ============  ==========  ==========
SS      before  13.27 fF      25.1 ps       1.4 ps      25
SS      after   13.89 fF      26.2 ps       1.7 ps      26
FF      before  15.44 fF      15.9 ps       1.4 ps      25
FF      after   16.15 fF      16.8 ps       1.8 ps      26
======  ======  ============  ============  ==========  ==========

Not run on trial F before the release build: the own checks, which ran on
trial D's layout with the same spare cells and chain (all passed, the
spare-cell check's 14 cases failed as they must), and further DRC seeds.
Run 015 ran both on the released layout.
