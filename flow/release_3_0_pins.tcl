# ----------------------------------------------------------------------
# release_3_0_pins.tcl
# Release 3.0's pin segments on the west, notch and north edges
# ----------------------------------------------------------------------

set pin_length  0.096
set pin_end_gap 3.0

# Track grid of a layer: {offset pitch} across its preferred direction
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set layer [[$block getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  list [expr {double([lindex $pattern 0]) / $dbu}] [expr {double([lindex $pattern 2]) / $dbu}]
}

# Spreads the named ports evenly from (x0, y0) to (x1, y1) along one
# edge, on tracks of the given layers in turn. Each pin reaches inward
# from the edge, in the direction inward {dx dy}.
proc place_segment {ports layers x0 y0 x1 y1 inward} {
  global pin_length
  set count [llength $ports]
  if {$count == 0} {
    error "empty pin segment from ($x0, $y0) to ($x1, $y1)"
  }
  set step_x [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  set step_y [expr {$count > 1 ? ($y1 - $y0) / ($count - 1) : 0}]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[[$block getTech] findLayer $layer] getWidth]) / $dbu}]
    lassign [track_grid $layer] offset pitch
    set x [expr {$x0 + $index * $step_x}]
    set y [expr {$y0 + $index * $step_y}]
    if {$x0 == $x1} {
      set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
      set x [expr {$x + [lindex $inward 0] * $pin_length / 2}]
      set size [list $pin_length $width]
    } else {
      set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
      set y [expr {$y + [lindex $inward 1] * $pin_length / 2}]
      set size [list $width $pin_length]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

proc port_names {ports} {
  lsort -dictionary [lmap port $ports {get_full_name $port}]
}

# ======================================================================
# Segments
# ======================================================================

# The segments keep release 2.1's edges, ports and order. Layers come
# from the release settings.
set segment_layers [release_setting segment_layers {}]

# West edge: lane 0 input in the south half, lane 1 in the north half
set lane0_in [port_names [get_ports sch0_*]]
set lane1_in [port_names [get_ports sch1_*]]
place_segment $lane0_in [dict get $segment_layers lane0_in] \
  0 $pin_end_gap 0 [expr {$die_height / 2 - $pin_end_gap}] {1 0}
place_segment $lane1_in [dict get $segment_layers lane1_in] \
  0 [expr {$die_height / 2 + $pin_end_gap}] 0 [expr {$die_height - $pin_end_gap}] {1 0}

# Notch, vertical edge: lane 0 output
set lane0_out [port_names [get_ports mac0_*]]
place_segment $lane0_out [dict get $segment_layers lane0_out] \
  $notch_x [expr {$notch_y + $pin_end_gap}] $notch_x [expr {$die_height - $pin_end_gap}] {-1 0}

# Notch, horizontal edge: lane 1 output over the whole edge, since lane
# 1's counter banks stand in the arm's southeast corner, not below it
set lane1_out [port_names [get_ports mac1_*]]
place_segment $lane1_out [dict get $segment_layers lane1_out] \
  [expr {$notch_x + $pin_end_gap}] $notch_y [expr {$die_width - $pin_end_gap}] $notch_y {0 -1}

# North edge at the northwest corner: clocks, resets, register port, test
set north_ports [concat \
  {core_clk core_rst_n mgmt_clk mgmt_rst_n} \
  [port_names [get_ports reg_*]] \
  [port_names [get_ports scan_*]]]
set north_pitch 0.24
set north_end [expr {$pin_end_gap + ([llength $north_ports] - 1) * $north_pitch}]
place_segment $north_ports [dict get $segment_layers north] \
  $pin_end_gap $die_height $north_end $die_height {0 -1}

# Every port belongs to one segment
set placed [concat $lane0_in $lane1_in $lane0_out $lane1_out $north_ports]
set all_names [port_names [get_ports *]]
if {[llength $placed] != [llength $all_names]
    || [llength [lsort -unique $placed]] != [llength $placed]} {
  error "pin segments hold [llength $placed] pins for [llength $all_names] ports"
}

# Segment ends for the macro rules
set north_segment_end [expr {$north_end + $pin_end_gap}]
