# ----------------------------------------------------------------------
# floorplan_macro_before_pins.tcl
# Floorplan check case: a macro below the north pins
# ----------------------------------------------------------------------
# expect: macros north:

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set way $inst
    break
  }
}
$way setPlacementStatus PLACED
$way setLocation [expr {round(4.0 * $dbu)}] \
  [expr {[[$block getCoreArea] yMax] - [[$way getMaster] getHeight]}]
