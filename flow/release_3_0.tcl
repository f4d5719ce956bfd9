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
# Hold repair
# ======================================================================

# Hold repair aims 5 ps past the checks, against release 2.0's 10. At 10
# ps the second trial held 3,150 hold buffers against release 2.0's
# 2,625 and missed the cell goal by 128 cells. The ECO stage still
# repairs at zero margin on the extracted layout what the step from
# estimated to extracted wires takes.
set hold_margin 5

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

# ======================================================================
# Spare groups beside the SRAM clock pins
# ======================================================================

# The spots beside the SRAM clock pins stay open to legalization, which
# may put a flip-flop there. In the first trial one of lane 0's counter
# flip-flops stood at the top of its bank channel, 26.8 um from the
# nearest group. A group is therefore added beside every spot whose far
# corner lies beyond the reach of all groups.
proc release_step_after_scan_swap {} {
  set count [place_spare_groups]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set rows  [spare_rows]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set mix [release_setting spare_mix {}]
  set tie_master [release_setting spare_tie {}]
  set tie_width [[[ord::get_db] findMaster $tie_master] getWidth]
  set group_width $tie_width
  set mix_widths [dict create]
  foreach {role master} $mix {
    set width [[[ord::get_db] findMaster $master] getWidth]
    dict set mix_widths $role $width
    if {![string match SDF* $master]} {
      incr group_width $width
    }
  }
  incr group_width [expr {4 * $site}]
  set strips {}
  foreach strip [release_setting spare_strips {}] {
    lappend strips [lmap value $strip {expr {round($value * $dbu)}}]
  }
  set ctx [dict create rows $rows site $site row_height $row_height \
             macros [spare_macro_boxes [expr {round([release_setting spare_halo 2.0] * $dbu)}]] \
             strips $strips channel [expr {round([release_setting spare_channel 10.0] * $dbu)}] \
             group_width $group_width mix $mix tie_master $tie_master \
             tie_pin [release_setting spare_tie_pin L] tie_width $tie_width mix_widths $mix_widths]
  set reach [expr {round([release_setting spare_reach 25.0] * $dbu)}]

  # Group places are their flip-flops'
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match [release_setting spare_prefix spare_]g*_flop [$inst getName]]} {
      set box [$inst getBBox]
      lappend groups [list [$box xMin] [$box yMin]]
    }
  }

  set taken [spare_occupied]
  set spot_x [expr {round(6.0 * $dbu)}]
  set spot_y [expr {round(1.5 * $dbu)}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [[$inst findITerm clk] getBBox]
    set far 0
    foreach x [list [expr {[$pin xMin] - $spot_x}] [expr {[$pin xMax] + $spot_x}]] {
      foreach y [list [expr {[$pin yMin] - $spot_y}] [expr {[$pin yMax] + $spot_y}]] {
        set nearest {}
        foreach group $groups {
          lassign $group gx gy
          set distance [expr {hypot($x - $gx, $y - $gy)}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
        set far [expr {max($far, $nearest)}]
      }
    }
    if {$far <= $reach - 2 * $dbu} continue
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set place [spare_nearest $ctx $taken $x $y $reach]
    if {$place eq {}} {
      error "no spare group fits within reach of the clock pin of [$inst getName]"
    }
    spare_make_group $ctx $count $place taken
    lappend groups [list [lindex $place 0] [lindex $place 1]]
    puts "spare group $count added beside the clock pin of [$inst getName], [format %.2f [expr {$far / double($dbu)}]] um from the nearest group before"
    incr count
    incr added
  }
  puts "release 3.0: $added spare groups added beside SRAM clock pins, $count in all"
}
