# ----------------------------------------------------------------------
# floorplan_macro_facing_back.tcl
# Floorplan check case: SRAM pins against a neighbour
# ----------------------------------------------------------------------
# expect: macros 1 of (21|17) macros face another macro

set block [ord::get_db_block]

# The second MAC way faces its channel; mirrored, it faces the third
# way's back
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend ways $inst
  }
}
set way [lindex [lsort -dictionary -command {apply {{a b} {
  string compare [$a getName] [$b getName]
}}} $ways] 1]
set box [$way getBBox]
set dbu [$block getDefUnits]
$way setPlacementStatus PLACED
place_macro -macro_name [$way getName] \
  -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
  -orientation [expr {[$way getOrient] eq "R0" ? "MY" : "R0"}] -exact -allow_overlap
