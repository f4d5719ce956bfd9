# ----------------------------------------------------------------------
# release_3_0.tcl
# Stage settings and steps of release 3.0
# ----------------------------------------------------------------------

# Release 2.0's methods carry over: spare groups, scan enable tree,
# driver sizing before repair and the output-slice regions. Every
# setting that names a place on release 2.0's die is replaced below by
# one derived from this outline and its macros.
source flow/release_2_0.tcl
unset release_settings(spare_strips) release_settings(slice_regions)

# ======================================================================
# Outline
# ======================================================================

# Fixed at the first synthesis of the four-way copy by the rule of the
# specification, section 7.1: W x H, notch corner (x, y), in um
set release_settings(outline) {213.84 171.18 149.688 85.59}

# Pin segments on the west and north edges and the notch edges; the
# horizontal edge of the notch has no macro column below it
set release_settings(segment_layers) {
  lane0_in  M4
  lane1_in  M4
  lane0_out M4
  lane1_out {M5 M7}
  north     M5
}

# ======================================================================
# Places derived from the outline
# ======================================================================

# Depth of the strip of port buffers in front of a segment, which spare
# groups keep out of, and of an output-slice region behind it
set release_settings(port_strip_depth) 4.5
set release_settings(slice_depth)      30.0

proc release_3_0_geometry {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  lassign [notch_corner] notch_x notch_y
  set width  [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set margin [expr {double([$core xMin]) / $dbu}]
  list $width $height [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] $margin
}

# Macro boxes of one master and name pattern, in um
proc release_3_0_macro_boxes {master pattern} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
  if {![llength $boxes]} {
    error "no $master macro named $pattern"
  }
  return $boxes
}

proc release_3_0_north_end {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set east 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(reg_|scan_|core_|mgmt_)} [$bterm getName]]} continue
    set east [expr {max($east, [[$bterm getBBox] xMax])}]
  }
  expr {double($east) / $dbu}
}

# The spare strips and slice regions follow the outline once the
# floorplan exists; the floorplan stage itself reads neither
proc release_3_0_places {} {
  global release_settings
  lassign [release_3_0_geometry] width height notch_x notch_y margin
  set strip [release_setting port_strip_depth 4.5]
  set depth [release_setting slice_depth 30.0]
  set end_gap 3.0

  set release_settings(spare_strips) [list \
    [list 0.0 0.0 $strip $height] \
    [list [expr {$notch_x - $strip}] $notch_y $notch_x $height] \
    [list $notch_x [expr {$notch_y - $strip}] $width $notch_y] \
    [list 0.0 [expr {$height - $strip}] [expr {[release_3_0_north_end] + $end_gap}] $height]]

  # Lane 0 behind the vertical notch strip, from the notch corner up to
  # lane 0's counter banks; lane 1 behind the horizontal notch strip
  set bank_bottom $height
  foreach box [release_3_0_macro_boxes fakeram7_128x64 *counters0*] {
    set bank_bottom [expr {min($bank_bottom, [lindex $box 1])}]
  }
  set lane0 [list [expr {$notch_x - $strip - $depth}] [expr {$notch_y + 0.5}] \
                  [expr {$notch_x - $strip}] [expr {$bank_bottom - 1.5}]]
  set lane1 [list [expr {$notch_x + $end_gap}] [expr {$notch_y - $strip - $depth}] \
                  [expr {$width - $margin - $end_gap}] [expr {$notch_y - $strip}]]
  set release_settings(slice_regions) [list \
    lane0_output u_lane0.u_tx_slice. [lmap value $lane0 {format %.3f $value}] \
    lane1_output u_lane1.u_tx_slice. [lmap value $lane1 {format %.3f $value}]]
}

if {[info exists ::env(STAGE_IN)]} {
  release_3_0_places
}
