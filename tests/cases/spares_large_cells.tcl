# ----------------------------------------------------------------------
# spares_large_cells.tcl
# Spare-cell case: groups grown with BUFx24 buffers
# ----------------------------------------------------------------------
# expect: spares area:

set block   [ord::get_db_block]
set library [ord::get_db]
set large   [$library findMaster BUFx24_ASAP7_75t_R]

# Each spare buffer becomes a BUFx24, and the groups then take more of
# them in turn until the spare cells hold 4% of the cell area
set cell_area  0
set spare_area 0
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[regexp {^spare_g([0-9]+)_buf$} [$inst getName] -> group]} {
    $inst setDoNotTouch 0
    $inst swapMaster $large
    lappend groups $group
  }
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}

set large_area [expr {[$large getWidth] * [$large getHeight]}]
set added 0
while {$spare_area < 0.04 * $cell_area} {
  set group [lindex $groups [expr {$added % [llength $groups]}]]
  set buffer [[$block findInst spare_g${group}_buf] getLocation]
  set inst [odb::dbInst_create $block $large spare_g${group}_buf_extra$added]
  $inst setLocation {*}$buffer
  $inst setPlacementStatus FIRM
  set cell_area  [expr {$cell_area + $large_area}]
  set spare_area [expr {$spare_area + $large_area}]
  incr added
}
