# ----------------------------------------------------------------------
# clock_layers_low_trunk.tcl
# Clock layer case: the root trunk on M4
# ----------------------------------------------------------------------
# expect: ^FAIL  clock-layers .* nets above the leaves have wire below M6

set block [ord::get_db_block]
set tech  [$block getTech]

# The net behind the first buffer of core_clk is redrawn on M4 from
# its driver to its farthest sink
set port_net [[$block findBTerm core_clk] getNet]
set root_buffer [[lindex [$port_net getITerms] 0] getInst]
set net [[$root_buffer findITerm Y] getNet]

set driver_box [[$root_buffer findITerm Y] getBBox]
set x0 [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
set y0 [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
set far 0
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $x0) + abs($y - $y0) > $far} {
    set far [expr {abs($x - $x0) + abs($y - $y0)}]
    set x1 $x
    set y1 $y
  }
}

if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y0
$encoder addPoint $x1 $y1
$encoder end
