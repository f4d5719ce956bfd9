# ----------------------------------------------------------------------
# spares_groups_moved_away.tcl
# Spare-cell case: southwest groups moved into the notch
# ----------------------------------------------------------------------
# expect: spares flip-flop reach: worst ([5-9][0-9]|[1-9][0-9]{2,})\.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cells of each group, with the group's box
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}

# Every group whose centre lies below 90 um in x and y moves, shape
# kept, to (200, 140) in the notch, so the lane 0 input strip and the
# policy SRAM's side are left without one
set target_x [expr {round(200.0 * $dbu)}]
set target_y [expr {round(140.0 * $dbu)}]
set limit    [expr {round(90.0 * $dbu)}]
dict for {group cells} $groups {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {($x0 + $x1) / 2 >= $limit || ($y0 + $y1) / 2 >= $limit} continue
  set dx [expr {$target_x - ($x0 + $x1) / 2}]
  set dy [expr {$target_y - ($y0 + $y1) / 2}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
  }
}
