..
   ----------------------------------------------------------------------
   017_ways4_trials.rst
   Release 3.0 outline, floorplan and layout trials
   ----------------------------------------------------------------------

=====================================
Run 017: release 3.0 trials
=====================================

Release 3.0 is release 2.1's function at ``MAC_WAYS`` = 4 in an outline of
its own (specification, sections 7.4 and 12.6). This record holds the
synthesis that fixed the outline, the placement that moved the bank
blocks off the rails, and three whole trials of the flow from the four-way
netlist to GDS, each in two to five minutes on eight threads. Trials 1 to
3 ran from working copies whose settings were committed in 1bfcd52 (trial
1) and d3e9415 (trials 2 and 3); only trial 3's settings rebuild from a
commit. Cell counts leave the spare cells out unless a column says
otherwise. Slacks are the flow's final report unless a sign-off run is
named.

1 Synthesis and outline
=======================

``make ways4-synth`` ran the released synthesis script on the copy of
release 2.1's sources with the one changed line. The netlists of the same
copy at eight and four ways compare as below (standard cells only; areas
from the kit's LEF views, flip-flops at their own size).

=====================  ===========  ===========  =========
Quantity               8 ways       4 ways       Change
=====================  ===========  ===========  =========
Standard cells         39,304       38,856       -448
Flip-flops             12,105       11,981       -124
Standard-cell area     6,436.7 um2  6,348.7 um2  -88.0 um2
Macros                 21           17           -4
=====================  ===========  ===========  =========

With each flip-flop at its scan twin's size the four-way netlist holds
7,221.7 um2 of cells, and the 17 macros 8,507.1 um2. The rule of section
7.1 (52% of the L, 5:4 box, notch of 30% by 50%, margin 1.08 um) gives a
width of 213.77 um, snapped to 213.84 x 171.18 um with the notch corner at
(149.688, 85.59). The L core is 30,287 um2, the start utilization 51.9%,
and the die 36,605 um2 against the bound of 36,900 um2.

2 Floorplan
===========

At the released gaps three groups do not fit. From the north segment's
end (34.8 um) and its channel, two VLAN pairs reach 92.2 um, while lane
0's bank block must start at 90.1 um to keep clear of the strip in front
of the ``mac0`` segment, so VLAN ways 2 and 3 went to the south edge, after
the two MAC pairs (south row 18.2 to 142.5 um). Lane 1's four banks with
their gaps stand 87.8 um tall in an arm of 83.4 um, so they form a facing
pair of columns of two in the arm's southeast corner (171.3 to 212.7 um,
up to 44.8 um high), and the ``mac1`` segment then takes the whole
horizontal edge of the notch.

The first placement showed a VSS drop of 2.1% under lane 0's banks, at
(100.7, 125.3) um, against 1.2% in release 2.0. The halo edge of the lower
banks lay 0.024 um above the top rail of the row below it, and the core
grid's M5 straps stopped one rail short of it, so that rail was fed only
from beyond the block. The bank blocks and the north VLAN pair now stand
at least 0.06 um from every rail, which moved the lower lane 0 banks down
by 0.048 um and the upper lane 1 banks up by 0.048 um. The drop at
placement fell to 1.3%.

3 Trials
========

==  ===============================================  ======  ======  =====  ========  ============
#   Change from the trial before                     Cells   Trans.  Hold   Area um2  Result
==  ===============================================  ======  ======  =====  ========  ============
1   release 2.0's methods, places from the outline,  49,463  --      --     --        reach 26.8 um
    39 spare groups, hold margin 10 ps
2   a spare group beside each SRAM clock spot out    49,696  5,647   3,150  9,183.2   cell goal
    of reach (45 groups)                                                               missed
3   hold margin 5 ps                                 49,437  5,606   2,932  9,156.5   goals met
==  ===============================================  ======  ======  =====  ========  ============

Trial 1 routed with no marker and met timing in the flow (+72.3 ps setup at
SS, +8.2 ps hold at FF), but the spare-cell check failed: a flip-flop of
lane 0's counters (``data_bytes[62]``) stood at the top of the bank
channel, on a spot beside an SRAM clock pin that is closed only to global
placement, 26.8 um from the nearest group. Two of the own checks also
failed for reasons of their own: the abstract check sampled the L every
micron from 0.5 um, and on this outline the sample row at y = 85.5 um fell
into the openings cut round the pins of the notch's horizontal edge; the
clock slew check expected 21 SRAM clock pins. The abstract check now
counts samples in a pin opening apart (with a case of a real hole, which
fails), and the clock slew check takes the SRAM count from the release.

Trial 2 added a group beside each clock spot whose far corner lay beyond
25 um of every group: six groups, beside four lane 0 banks and two lane 1
banks. The reach then held, but the layout held 3,150 hold buffers
against release 2.0's 2,625 and missed the cell goal by 128 cells and the
area goal by 5.2 um2. Most of the extra hold buffers lie on lane 1's
holding stages and on short paths between logic cells.

Trial 3 aimed hold repair 5 ps past the checks instead of 10. The ECO
stage found nothing to repair. Its sign-off figures (``--only
placement,slack,electrical,power,ir,goals``) are below.

=====================================  ==============  ==============
Figure                                 Trial 3         Goal
=====================================  ==============  ==============
Setup at SS, ``func``                  +67.1 ps        >= +50 ps
Hold at FF                             +4.3 ps         >= 0
Cells without the 495 spare cells      49,437          <= 49,568
Standard-cell area without spares      9,156.5 um2     < 9,178.0 um2
Power at the workload                  86.03 mW        < 86.60 mW
Standard cells' share of the power     30.15 mW        (30.73 mW in 2.1)
Static IR drop                         1.26%           <= 2%
=====================================  ==============  ==============

Global routing ended with no overflow (0.4% of the die above 100% of what
detailed routing can fill, the tightest at (172.1, 22.8) um in lane 1's
bank channel), and detailed routing with no marker.

4 Worst paths
=============

The closure report (``make path-classes``) of trial 3 gives the worst
setup path of each class at SS below, beside release 2.0's.

============================  ========  ========  ==========================================
Class                         3.0       2.0       Worst path of 3.0
============================  ========  ========  ==========================================
All paths                     +58.6     +101.8    ``u_counters0.forward_count`` to
                                                  ``sum_count[63]``
Lane shifter and rewrite      +83.2     +101.8    lane 0's holding stage to the rewrite
MAC compare to verdict        +283.2    +286.5    MAC way 3 to ``entry_mac_hit[3]``
Lookup read to verdict FIFO   +298.4    +304.5    VLAN way 0 to ``entry_vlan_hit[0]``
Counter read-add-write        +58.6     +109.4    as all paths
``sch`` inputs                +83.0     +109.4    ``sch0_tkeep[31]`` into the input slice
``mac`` inputs                +63.8     +104.6    ``mac1_tready`` into lane 1's skid
                                                  registers
============================  ========  ========  ==========================================

The lookup engine and the class table sit over the shorter MAC row with
more than 280 ps to spare, so they need no region of their own. The worst
path is lane 0's counter adder beside its bank block, with 41 um of wire
and a fan-out of 18 behind ``forward_count``, and the second is
``mac1_tready`` across lane 1's output region, 58 um wide on this outline.

5 Not run or unchecked
======================

The trials were judged by the flow's reports, the own checks and the
sign-off subsets named above; the whole sign-off of release 3.0 ran in the
release build (run 018). Trial 2 was not judged by the sign-off.
