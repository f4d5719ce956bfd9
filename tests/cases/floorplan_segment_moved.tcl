# ----------------------------------------------------------------------
# floorplan_segment_moved.tcl
# Floorplan check case: a lane 1 output among lane 1 inputs
# ----------------------------------------------------------------------
# expect: segments lane1_out:

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Free M4 track halfway between two neighbouring lane 1 inputs
set lower [[$block findBTerm {sch1_tdata[100]}] getBBox]
set upper [[$block findBTerm {sch1_tdata[101]}] getBBox]
lassign [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridPatternY 0] offset count pitch
set middle [expr {([$lower yMin] + [$lower yMax] + [$upper yMin] + [$upper yMax]) / 4.0}]
set track  [expr {$offset + round(($middle - $offset) / $pitch) * $pitch}]

place_pin -pin_name {mac1_tdata[0]} -layer M4 \
  -location [list 0.048 [expr {double($track) / $dbu}]] -pin_size {0.096 0.024}
