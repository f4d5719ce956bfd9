..
   ----------------------------------------------------------------------
   005_repair_cells.rst
   Timing repair that the design did not need
   ----------------------------------------------------------------------

====================================
Run 005: cells added by repair
====================================

The layout of run 003 held 69,615 cells against 39,495 from synthesis, and
26,267 of the added cells were named ``rebuffer``. Counting cells in the
DEF of each stage located them.

==========  ========  ===============
Stage       Cells     Rebuffer cells
==========  ========  ===============
3_scan      39,495    0
4_global    61,259    22,011
6_cts       68,599    26,267
9_final     69,615    26,267
==========  ========  ===============

Timing-driven global placement kept the netlist changes of its own repair
passes (its log gave a repair_design area change of +22.25%). The setup
repair after the tree started at +18 ps with no failing endpoint, and its
buffering passes still removed 6,343 buffers and inserted 9,897. Neither
was needed once the per-way compare had removed the path of run 002.

Placement now keeps its timing weights but no netlist change, and the
repair after the tree sizes cells without buffering. Extraction at FF
shortened the input paths into the input slices by up to 12 ps against the
global-route estimate, so the hold margin rose from 10 to 20 ps. The
experiments are given below, with the flow's figures in ps on extracted
wires.

======  ============================================  ======  ========  =======  =======
Run     Change                                        Cells   Setup SS  Hold SS  Hold FF
======  ============================================  ======  ========  =======  =======
base    run 003                                       69,615  +113.7    +38.1    +9.4
area1   placement keeps no netlist change             58,482  +96.3     +32.8    +7.3
area2   placement without timing weights              59,127  +58.0     +40.3    +10.2
area4   area1, post-tree repair without buffering     54,465  +94.6     +26.1    +4.4
area5   area4, hold margin 15                         54,550  +65.9     +29.7    +7.0
area6   area5 on the current floorplan                54,448  +116.3    +14.9    +3.0
area7   area6, hold margin 20                         56,042  +60.6     +33.0    +11.4
======  ============================================  ======  ========  =======  =======

The sign-off's slack and electrical checks passed on area7 with setup
+77.8 ps at SS, hold +33.1 ps at SS and +11.4 ps at FF. The remaining added
cells are 11,347 transition-repair buffers at placement, 3,315 hold
buffers, 663 output and 179 input buffers, a scan-enable tree of 546 and
517 clock buffers. The transition-repair buffers serve 2,937 drivers whose
nets missed the 80 ps limit, and no setting was found that sizes those
drivers instead. Area4 and area6 missed the hold margin at FF and were not
used.
