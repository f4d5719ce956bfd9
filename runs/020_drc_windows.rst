..
   ----------------------------------------------------------------------
   020_drc_windows.rst
   DRC windows of releases 2.1 and 3.0
   ----------------------------------------------------------------------

=====================================
Run 020: DRC windows
=====================================

The sign-off's drc judges a draw of a fifth of the die's windows of about
10 um, chosen by seed. This record holds the project's own check of the
two windows of release 2.1 that 40 draws never judged, and the further
draws of release 3.0's GDS as far as they ran. Both ran on the layouts
that this machine built again from commit 6c7d672's stage scripts, whose
final DEF, GDS and netlist hash equal to run 018 (release 2.1's GDS
25fead8d8a393804, release 2.0's ac6e23f7151490ed, release 3.0's
055cb2bd27256625).

1 Release 2.1: two windows by clips
===================================

``make eco2-drc-clips`` is the project's own check and not the sign-off's
drc. It cuts the three by three windows around (3,0) and (8,6) from
release 2.1's GDS and the same box from release 2.0's, flat, runs the
flow's KLayout deck as installed on each clip, and compares the markers by
rule within 1 nm. A marker that release 2.1's clip has and release 2.0's
lacks fails the check. Clip edges cut shapes, so both clips break the same
stock rules there, and those are listed with their counts.

======  ================================  ==========  ==============  ===========
Window  Clip, um                          Shapes 2.1  Only in 2.1     New markers
======  ================================  ==========  ==============  ===========
3,0     (19.40, 0.00) to (48.49, 19.55)   11,816      9 (M3, V3, M4)  0
8,6     (67.88, 48.88) to (96.98, 78.22)  1,004,778   0               0
======  ================================  ==========  ==============  ===========

The check passed with 0 new markers. Window (3,0) holds nine new shapes of
net ``_12667_``, the policy read data net that ECO 2 routed along the south
edge; its clips break ten stock rules alike, such as V4.M5.AUX.2 (1,152
each) and M5.W.1 (5 each). Window (8,6) holds no changed shape: ECO 2
split the M5 wire of ``clknet_leaf_373_core_clk`` at y = 46.38 um, and the
wire's unchanged end reaches 19 nm into the window, so the two clips are
equal and cannot differ; they break 70 stock rules alike. The deck does
not report, or reports only in part, 27 rules, which the report lists from
the deck's own comments: FIN.W.1c, V0.W.1 to V7.W.1 along the length of
the metal above, M4.W.4 to M7.W.4, M4 to M7 AUX.2 and AUX.4, and the
off-grid and non-orthogonal checks that it runs only with its OFFGRID
switch. Each deck run took 7 to 13 s on window (3,0) and 12 to 13 minutes
on window (8,6), on one pinned core. The case
``tests/cases/drc_clip_wire_moved.py`` moves one new M4 wire of window
(3,0) to 10 nm from a neighbour and gives 28 new markers (26 M4.S.1, 2
M4.W.5), so ``make eco2-drc-clips-fail-case`` fails it as it must.

2 Release 3.0: further draws
============================

``make ways4-drc-more`` runs the unseeded draw, which the whole run makes,
and seeds 1 to 39 of the sign-off's drc on release 3.0's GDS, three or
five side by side with three threads each, and takes a draw whose log
holds a verdict as it is. Release 3.0's die gives a grid of 22 by 18
windows of 9.72 by 9.51 um (396), and each draw judges 80 of them. 16
draws ran before the rest were stopped to free the machine (the unseeded
draw, seeds 1 to 11 and 36 to 39), each in 30 to 81 minutes on a loaded
machine and each without a marker. Together they judged 249 of the 396
windows, as below (``build/ways4/pd/reports/ways4_drc_windows.txt``).

==================================  ==================================
Item                                After 16 draws
==================================  ==================================
Windows judged                      249 of 396
Spare groups wholly judged          35 of 45
Spare groups in part                40
Spare groups in no judged window    1, 6, 23, 28, 29, 30, 37, 38, 39
Lane 1 bank columns                 25 windows, 18 judged; 18,1 18,2
                                    19,1 20,0 20,1 21,1 21,2 unjudged
South VLAN row (ways 2 and 3)       15 windows, 5 judged; 12,0 to 12,3
                                    13,0 13,1 14,0 to 14,3 unjudged
==================================  ==================================

The other 24 draws had not run, so the windows above that no draw judged
are unchecked. The make target resumes where the logs end.
