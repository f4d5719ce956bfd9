..
   ----------------------------------------------------------------------
   002_first_placement.rst
   First placement of the full-size design
   ----------------------------------------------------------------------

====================================
Run 002: first placement
====================================

The netlist of run 001 was taken through the floorplan, grid, scan swap,
global placement, chain stitching and detailed placement at commit
``065ee11``. The outline came from the measured area at 52% starting
utilization. The figures below are from ``build/pd/reports``.

=============================  ==================
Item                           Value
=============================  ==================
Bounding box                   235.44 x 187.92 um
Notch                          70.63 x 93.96 um
L-shaped core                  36,698 um2
Starting utilization           52.0%
Placed utilization             57.0%
SLVT share                     2.0%
Scan flip-flops                12,815 in 16 chains
Worst setup slack (SS, func)   -21.5 ps
Total negative slack           -21.5 ps
Worst hold slack               +14.5 ps
=============================  ==================

The clocks were ideal. One endpoint failed. The path starts at the SA held
in the lookup pipeline and runs through the 8-way MAC compare on registered
SRAM read data to the spoof result. The report shows the stages below.

::

    0.0   u_lookup.entry_request[52]/CLK (SDFHx1_ASAP7_75t_R)
   84.8   u_lookup.entry_request[52]/QN
  354.3   rebuffer2738/Y (INVx1_ASAP7_75t_R)     wire buffering to the row
  590.2   _047085_/Y (OR5x2_ASAP7_75t_R)         compare and way OR
  952.6   u_lookup.check_spoof_pass/D
  -21.5   slack (VIOLATED)

The eight MAC ways stand in a row about 180 um long on the south edge, and
one SA register fans out to a comparator beside every way. About 330 ps of
the path is repeaters. The result is inside the 5% aim for placement, but
the clock tree and the aging derate will take more, so the compare moves
into the read cycle at each way, with one registered hit bit per way and a
copy of the comparand for each facing pair of ways, whose pins share one
channel. Run 003 records the result.
