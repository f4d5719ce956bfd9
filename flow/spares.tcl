# ----------------------------------------------------------------------
# spares.tcl
# Spare-cell groups on a grid over the rows
# ----------------------------------------------------------------------

# Each group is one row of cells side by side, and a second row above
# or below it for the flip-flop. One tie cell holds every input of the
# group low, the flip-flop's clock, data, scan data and scan enable
# included, and every output is left open. The cells are placed and
# fixed before the function's cells, so the placer works round them.
#
# Names: spare_gN_ROLE for the cells of group N, spare_gN_low for its
# tie net. The roles and masters come from the release settings.

proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] $row]
  }
  return $rows
}

# Row that holds the point, or {} if none
proc spare_row_at {rows x y} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $row
    }
  }
  return {}
}

# Macro boxes grown by the halo, in database units
proc spare_macro_boxes {grow} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return $boxes
}

proc spare_box_hits {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# A point lies in a macro channel if macros stand on both sides of it
# within the channel width, along x or along y
proc spare_in_channel {macros x y width} {
  set left  [spare_box_hits $macros [expr {$x - $width}] $y $x [expr {$y + 1}]]
  set right [spare_box_hits $macros $x $y [expr {$x + $width}] [expr {$y + 1}]]
  set below [spare_box_hits $macros $x [expr {$y - $width}] [expr {$x + 1}] $y]
  set above [spare_box_hits $macros $x $y [expr {$x + 1}] [expr {$y + $width}]]
  expr {($left && $right) || ($below && $above)}
}

# Placed instances of each row, as x intervals, for the overlap search
proc spare_row_key {row} {
  lindex $row 1
}

proc spare_occupied {} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc spare_free {taken y x0 x1} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# Pieces of [x0, x1) in the row at y that no placed cell covers, since
# a blockage must not lie over the fixed tap and end cells
proc spare_free_pieces {taken y x0 x1} {
  set cuts {}
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span a b
      if {$a < $x1 && $x0 < $b} {
        lappend cuts [list $a $b]
      }
    }
  }
  set pieces {}
  set from $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut a b
    if {$a > $from} {
      lappend pieces [list $from $a]
    }
    set from [expr {max($from, $b)}]
  }
  if {$from < $x1} {
    lappend pieces [list $from $x1]
  }
  return $pieces
}

# First x from x0 on, in steps of a site, where width fits in the row
proc spare_fit {taken row x0 width site} {
  lassign $row rx0 ry0 rx1
  set x [expr {$rx0 + int(ceil(double($x0 - $rx0) / $site)) * $site}]
  while {$x + $width <= $rx1} {
    if {[spare_free $taken $ry0 $x [expr {$x + $width}]]} {
      return $x
    }
    incr x $site
  }
  return {}
}

# Whether a group fits at (x, y): its row and the next one up hold the
# cells, clear of macros, channels, the keep-out strips and other cells
proc spare_site_ok {ctx x y} {
  dict with ctx {}
  set row [spare_row_at $rows $x $y]
  if {$row eq {}} {
    return {}
  }
  set y0 [lindex $row 1]
  set up [spare_row_at $rows $x [expr {$y0 + $row_height}]]
  if {$up eq {}} {
    return {}
  }
  set x1 [expr {$x + $group_width}]
  set y1 [expr {$y0 + 2 * $row_height}]
  if {[spare_box_hits $macros $x $y0 $x1 $y1] || [spare_box_hits $strips $x $y0 $x1 $y1]} {
    return {}
  }
  if {[spare_in_channel $macros $x $y0 $channel] || [spare_in_channel $macros $x1 $y1 $channel]} {
    return {}
  }
  if {[spare_row_at $rows [expr {$x1 - 1}] $y0] ne $row
      || [spare_row_at $rows [expr {$x1 - 1}] [expr {$y0 + $row_height}]] ne $up} {
    return {}
  }
  list $row $up
}

# Places of the group's cells at (x, y) on the two rows, in the order of
# the tie cell and the mix, or {} where they do not fit within the
# group's width
proc spare_plan {ctx taken x found} {
  dict with ctx {}
  lassign $found row up
  set widths [list [list $tie_width $row]]
  foreach {role master} $mix {
    lappend widths [list [dict get $mix_widths $role] [expr {[string match SDF* $master] ? $up : $row}]]
  }
  set cursor [dict create [lindex $row 1] $x [lindex $up 1] $x]
  set plan {}
  foreach entry $widths {
    lassign $entry width cell_row
    set y0 [lindex $cell_row 1]
    set at [spare_fit $taken $cell_row [dict get $cursor $y0] $width $site]
    if {$at eq {} || $at + $width > $x + $group_width} {
      return {}
    }
    dict lappend taken $y0 [list $at [expr {$at + $width}]]
    dict set cursor $y0 [expr {$at + $width}]
    lappend plan [list $at $y0 [lindex $cell_row 4]]
  }
  return $plan
}

# Nearest place to (x, y) where a group fits, searched in rings of
# rows and sites out to the given reach, or {}
proc spare_nearest {ctx taken x y reach} {
  dict with ctx {}
  set step [expr {2 * $row_height}]
  for {set ring 0} {$ring * $step <= $reach} {incr ring} {
    set best {}
    set best_d {}
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        set found [spare_site_ok $ctx $px $py]
        if {$found eq {}} continue
        set plan [spare_plan $ctx $taken $px $found]
        if {$plan eq {}} continue
        set d [expr {hypot($dx, $dy)}]
        if {$best_d eq {} || $d < $best_d} {
          set best [list $px $py $plan]
          set best_d $d
        }
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  return {}
}

# Makes group number index at the place that spare_nearest found
proc spare_make_group {ctx index place taken_var} {
  upvar $taken_var taken
  dict with ctx {}
  set plan [lindex $place 2]
  set block   [ord::get_db_block]
  set library [ord::get_db]
  set prefix  [release_setting spare_prefix spare_]

  set tie [odb::dbInst_create $block [$library findMaster $tie_master] ${prefix}g${index}_tie]
  set low [odb::dbNet_create $block ${prefix}g${index}_low]
  [$tie findITerm $tie_pin] connect $low
  set cells [list $tie]
  foreach {role master} $mix {
    set inst [odb::dbInst_create $block [$library findMaster $master] ${prefix}g${index}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
  }

  foreach inst $cells spot $plan {
    lassign $spot at y0 orient
    set width [[$inst getMaster] getWidth]
    $inst setOrient $orient
    $inst setLocation $at $y0
    $inst setPlacementStatus FIRM
    dict lappend taken $y0 [list $at [expr {$at + $width}]]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return $cells
}

# Groups on a square grid of the given pitch over the core, each moved
# to the nearest place where it fits; then more groups where a sample
# of a row still lies farther than reach from every group
proc place_spare_groups {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set rows  [spare_rows]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set mix [release_setting spare_mix {}]
  set tie_master [release_setting spare_tie {}]
  set tie_pin    [release_setting spare_tie_pin L]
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
  # Room for a tap cell that the row may hold within the group
  incr group_width [expr {4 * $site}]

  set pitch   [expr {round([release_setting spare_pitch 30.0] * $dbu)}]
  set reach   [expr {round([release_setting spare_reach 25.0] * $dbu)}]
  set channel [expr {round([release_setting spare_channel 10.0] * $dbu)}]
  set halo    [expr {round([release_setting spare_halo 2.0] * $dbu)}]
  set strips {}
  foreach strip [release_setting spare_strips {}] {
    lappend strips [lmap value $strip {expr {round($value * $dbu)}}]
  }
  set ctx [dict create rows $rows site $site row_height $row_height \
             macros [spare_macro_boxes $halo] strips $strips channel $channel \
             group_width $group_width mix $mix tie_master $tie_master tie_pin $tie_pin \
             tie_width $tie_width mix_widths $mix_widths]

  set taken  [spare_occupied]
  set groups {}
  set index  0
  set x0 [expr {[$core xMin] + $pitch / 2}]
  set y0 [expr {[$core yMin] + $pitch / 2}]
  for {set y $y0} {$y < [$core yMax]} {incr y $pitch} {
    for {set x $x0} {$x < [$core xMax]} {incr x $pitch} {
      set place [spare_nearest $ctx $taken $x $y [expr {$pitch / 2}]]
      if {$place eq {}} continue
      spare_make_group $ctx $index $place taken
      lappend groups [list [lindex $place 0] [lindex $place 1]]
      incr index
    }
  }
  set grid_groups $index

  # Every row sample within reach of a group, but in the macro channels,
# which are kept for the SRAM pins' wiring and hold no group
  set sample [expr {round(2.0 * $dbu)}]
  foreach row $rows {
    lassign $row rx0 ry0 rx1
    for {set x $rx0} {$x <= $rx1} {incr x $sample} {
      if {[spare_in_channel [dict get $ctx macros] $x $ry0 $channel]} continue
      set near 0
      foreach group $groups {
        lassign $group gx gy
        if {hypot($x - $gx, $ry0 - $gy) <= $reach - 2 * $sample} {
          set near 1
          break
        }
      }
      if {$near} continue
      set place [spare_nearest $ctx $taken $x $ry0 $reach]
      if {$place eq {}} {
        error "no spare group fits within reach of ([expr {$x / double($dbu)}], [expr {$ry0 / double($dbu)}])"
      }
      spare_make_group $ctx $index $place taken
      lappend groups [list [lindex $place 0] [lindex $place 1]]
      incr index
    }
  }
  puts "place_spare_groups: $grid_groups groups on the grid, [expr {$index - $grid_groups}] added for reach"

  # The channels hold no group, so the parts of them out of a group's
  # reach are closed to placement: a flip-flop there could not be joined
  # by a metal ECO. The spots beside the SRAM clock pins are closed only
  # to global placement, since the clock tree stage puts the SRAM clock
  # gates there. Row pieces are merged into boxes over the rows that
  # share the same span.
  set keep [expr {round([release_setting spare_channel_reach 23.0] * $dbu)}]
  set spot_x [expr {round(6.0 * $dbu)}]
  set spot_y [expr {round(1.5 * $dbu)}]
  set clock_spots {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [[$inst findITerm clk] getBBox]
    lappend clock_spots [list [expr {[$pin xMin] - $spot_x}] [expr {[$pin yMin] - $spot_y}] \
                              [expr {[$pin xMax] + $spot_x}] [expr {[$pin yMax] + $spot_y}]]
  }

  # Each row point is open (0), or blocked hard (1) or, at a clock
  # spot, soft (2), which global placement keeps clear and legalization
  # may still use
  set spans [dict create]
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set start {}
    set kind 0
    for {set x $rx0} {$x <= $rx1 + $dbu} {incr x $dbu} {
      set here 0
      if {$x <= $rx1 && [spare_in_channel [dict get $ctx macros] $x $ry0 $channel]} {
        set here 1
        foreach group $groups {
          lassign $group gx gy
          if {hypot($x - $gx, $ry0 - $gy) <= $keep} {
            set here 0
            break
          }
        }
        if {$here && [spare_box_hits $clock_spots $x $ry0 [expr {$x + 1}] $ry1]} {
          set here 2
        }
      }
      if {$here != $kind} {
        if {$kind != 0} {
          foreach piece [spare_free_pieces $taken $ry0 $start [expr {min($x, $rx1)}]] {
            dict lappend spans [concat $piece $kind] [list $ry0 $ry1]
          }
        }
        set start $x
        set kind $here
      }
    }
  }
  set blocked 0
  set soft 0
  dict for {span bands} $spans {
    lassign $span x0 x1 kind
    set bands [lsort -integer -index 0 $bands]
    lassign [lindex $bands 0] y0 y1
    foreach band [concat [lrange $bands 1 end] [list {{} {}}]] {
      lassign $band b0 b1
      if {$b0 ne {} && $b0 == $y1} {
        set y1 $b1
        continue
      }
      set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      if {$kind == 2} {
        $blockage setSoft
        incr soft
      }
      incr blocked
      lassign $band y0 y1
    }
  }
  puts "place_spare_groups: $blocked placement blockages in macro channels out of reach, $soft of them soft"
  return $index
}
