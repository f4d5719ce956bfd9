# ----------------------------------------------------------------------
# floorplan_pin_off_segment.tcl
# Floorplan check case: a lane 0 output on the west edge
# ----------------------------------------------------------------------
# expect: pins lane0_out:

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

place_pin -pin_name {mac0_tdata[0]} -layer M4 -location {0.048 60.012} -pin_size {0.096 0.024}
