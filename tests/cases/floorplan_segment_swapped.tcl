# ----------------------------------------------------------------------
# floorplan_segment_swapped.tcl
# Floorplan check case: two lane 0 inputs trade places
# ----------------------------------------------------------------------
# expect: segments lane0_in:

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Both pins stay on the west edge in the south half, so only the order
# along the segment changes
set shapes {}
foreach port {sch0_tdata[10] sch0_tdata[200]} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  dict set shapes $port [list [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}
foreach {port other} {sch0_tdata[10] sch0_tdata[200] sch0_tdata[200] sch0_tdata[10]} {
  lassign [dict get $shapes $other] layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
