# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

read_db $::env(CHECK_DB)

# A test case edits the layout here, before the checks
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDefUnits]

# ======================================================================
# Targets
# ======================================================================

# Outline, utilization and keep-outs. Placement adds scan, taps and
# repair to the start; 62% leaves the rest of the core to the clock
# tree and hold repair.
set aspect_target      0.8
set notch_share_x      0.3
set notch_share_y      0.5
set outline_tolerance  0.005
set start_utilization  0.52
set start_tolerance    0.01
set placed_utilization 0.62
set macro_halo         1.08
set channel_width      8.0

# Pins: no macro within 8% of the width in front of a segment, and the
# north segment within the west fifth of the north edge
set front_share        0.08
set corner_share       0.2
set top_signal_layer   7

# Scan
set core_chains        15
set mgmt_chains        1
set unscanned_flops    5
set spare_prefix       spare_
set spare_flops_expected [expr {[info exists ::env(CHECK_SPARE_FLOPS)] ? $::env(CHECK_SPARE_FLOPS) : 0}]

# Spare cells that a metal ECO took into use, one instance a line in the
# first column of the ECO's list; a used flip-flop belongs on a chain
set spares_used {}
if {[info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) ne ""} {
  set used_file [open $::env(CHECK_SPARE_USED)]
  foreach line [split [read $used_file] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lappend spares_used [lindex [split $line "\t"] 0]
  }
  close $used_file
  if {![llength $spares_used]} {
    error "$::env(CHECK_SPARE_USED) lists no used spare cell"
  }
}

# ======================================================================
# Findings
# ======================================================================

set failures 0
proc finding {check passed text} {
  global failures
  if {$passed} {
    puts [format "PASS  %-14s %s" $check $text]
  } else {
    puts [format "FAIL  %-14s %s" $check $text]
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ======================================================================
# Outline
# ======================================================================

# The die is the L's bounding box, and the floorplan keeps the inner
# corner of the L; rows and the notch obstructions follow it
set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [$die dx]
set height [$die dy]
set die_points [lsort -unique [[$block getDieAreaPolygon] getPoints]]
set notch_x ""
set notch_y ""
foreach name {notch_x notch_y} {
  set property [odb::dbIntProperty_find $block $name]
  if {$property ne "NULL"} {
    set $name [$property getValue]
  }
}
set is_l [expr {[llength $die_points] == 4 && $notch_x ne "" && $notch_y ne ""
                && $notch_x > [$die xMin] && $notch_x < [$die xMax]
                && $notch_y > [$die yMin] && $notch_y < [$die yMax]}]
finding outline $is_l "die of [llength $die_points] corners, [expr {$is_l ? {notch corner inside it} : {no notch corner inside a rectangle}}]"
if {!$is_l} {
  error "the outline is not an L, so no further check applies"
}

# No row reaches into the notch
set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr rows_in_notch
  }
}
finding outline [expr {$rows_in_notch == 0}] "$rows_in_notch rows in the notch"

set aspect      [expr {double($height) / $width}]
set notch_width [expr {double([$die xMax] - $notch_x) / $width}]
set notch_depth [expr {double([$die yMax] - $notch_y) / $height}]
finding outline [expr {abs($aspect - $aspect_target) <= $outline_tolerance * $aspect_target}] \
  [format "box %.2f x %.2f um, height over width %.4f (target %.2f)" [um $width] [um $height] $aspect $aspect_target]
finding outline [expr {abs($notch_width - $notch_share_x) <= $outline_tolerance
                       && abs($notch_depth - $notch_share_y) <= $outline_tolerance}] \
  [format "notch %.3f of the width by %.3f of the height, at the northeast" $notch_width $notch_depth]
puts [format "      outline        notch corner at (%.2f, %.2f)" [um $notch_x] [um $notch_y]]

# Core: the die inset by the core margin, less the notch
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set core_notch [list [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] [$core xMax] [$core yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]
  - [um [expr {[$core xMax] - [lindex $core_notch 0]}]] * [um [expr {[$core yMax] - [lindex $core_notch 1]}]]}]

# ======================================================================
# Utilization
# ======================================================================

proc property_value {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    return ""
  }
  $property getValue
}
set netlist_cells  [property_value netlist_cell_area_um2]
set netlist_macros [property_value netlist_macro_area_um2]
if {$netlist_cells eq "" || $netlist_macros eq ""} {
  finding utilization 0 "the floorplan recorded no netlist area"
} else {
  set start [expr {($netlist_cells + $netlist_macros) / $core_area}]
  finding utilization [expr {abs($start - $start_utilization) <= $start_tolerance}] \
    [format "start %.1f%% of the L core (%.0f um2), target %.0f%%" \
      [expr {100 * $start}] $core_area [expr {100 * $start_utilization}]]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]

  # Fill only pads the finished rows and is no placement, so a final
  # layout is judged as placed
  if {[string match FILLER* [$master getName]]} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
finding utilization [expr {$placed <= $placed_utilization}] \
  [format "placed %.1f%% (cells %.0f um2, macros %.0f um2), limit %.0f%%" \
    [expr {100 * $placed}] $cell_area $macro_area [expr {100 * $placed_utilization}]]

# ======================================================================
# Keep-outs
# ======================================================================

set unplaced 0
set in_notch 0
set in_halo  0
set halo [expr {round($macro_halo * $dbu) - 1}]
set macro_halos [lmap macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [box_of $inst]
  if {[boxes_overlap $box $core_notch]} {
    incr in_notch
  }
  foreach keep_out $macro_halos {
    if {[boxes_overlap $box $keep_out]} {
      incr in_halo
      break
    }
  }
}
finding keep-out [expr {$unplaced == 0}] "$unplaced cells unplaced"
finding keep-out [expr {$in_notch == 0}] "$in_notch cells in the notch"
finding keep-out [expr {$in_halo == 0}] "$in_halo cells within [format %.2f $macro_halo] um of a macro"

# The notch is closed to routing on every layer
set notch_box [list $notch_x $notch_y [$die xMax] [$die yMax]]
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    lassign [box_of $obstruction] x0 y0 x1 y1
    if {[[$obstruction getBBox] getTechLayer] eq $layer
        && $x0 - $notch_x < $dbu && $y0 - $notch_y < $dbu && $x1 >= [$die xMax] && $y1 >= [$die yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
finding keep-out [expr {[llength $open_layers] == 0}] \
  "notch routing obstruction missing on: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# ======================================================================
# Pin segments
# ======================================================================

# Edge and stretch of each interface
set segments {
  lane0_in  {sch0_*                      west   south}
  lane1_in  {sch1_*                      west   north}
  lane0_out {mac0_*                      notch_vertical   any}
  lane1_out {mac1_*                      notch_horizontal any}
  north     {reg_* scan_* core_* mgmt_*  north  corner}
}
set half_y [expr {[$die yMin] + $height / 2}]
set spans {}
set seen {}
dict for {segment rule} $segments {
  set patterns [lrange $rule 0 end-2]
  set edge     [lindex $rule end-1]
  set stretch  [lindex $rule end]
  set misplaced {}
  set count 0
  set span {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    dict set seen $name 1
    incr count
    lassign [box_of $bterm] x0 y0 x1 y1
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    switch $edge {
      west             {set on_edge [expr {$x0 == [$die xMin]}]}
      north            {set on_edge [expr {$y1 == [$die yMax] && $x1 <= $notch_x}]}
      notch_vertical   {set on_edge [expr {$x1 == $notch_x && $y0 >= $notch_y}]}
      notch_horizontal {set on_edge [expr {$y1 == $notch_y && $x0 >= $notch_x}]}
    }
    switch $stretch {
      south  {set in_stretch [expr {$y1 <= $half_y}]}
      north  {set in_stretch [expr {$y0 >= $half_y}]}
      corner {set in_stretch [expr {$x1 <= [$die xMin] + $corner_share * $width}]}
      any    {set in_stretch 1}
    }
    if {!$on_edge || !$in_stretch || $layer < 1 || $layer > $top_signal_layer} {
      lappend misplaced $name
    }
    if {$span eq ""} {
      set span [list $x0 $y0 $x1 $y1]
    } else {
      lassign $span sx0 sy0 sx1 sy1
      set span [list [expr {min($sx0, $x0)}] [expr {min($sy0, $y0)}] [expr {max($sx1, $x1)}] [expr {max($sy1, $y1)}]]
    }
  }
  finding pins [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$segment: $count pins on the $edge edge ($stretch), [llength $misplaced] off it[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
  dict set spans $segment [list $edge $span]
}
set strays [lmap bterm [$block getBTerms] {
  if {[dict exists $seen [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
finding pins [expr {[llength $strays] == 0}] "[llength $strays] ports in no segment"

# ======================================================================
# Pin segments against a reference layout
# ======================================================================

# Edge of the L nearest to each pin, the pin's place along it and its
# distance from it
proc edge_places {pins die notch} {
  lassign $die x0 y0 x1 y1
  lassign $notch notch_x notch_y
  set edges [list \
    west             [list $x0 $y0 $x0 $y1] \
    south            [list $x0 $y0 $x1 $y0] \
    east             [list $x1 $y0 $x1 $notch_y] \
    notch_horizontal [list $notch_x $notch_y $x1 $notch_y] \
    notch_vertical   [list $notch_x $notch_y $notch_x $y1] \
    north            [list $x0 $y1 $notch_x $y1]]
  set places {}
  dict for {name box} $pins {
    lassign $box px0 py0 px1 py1
    set x [expr {($px0 + $px1) / 2.0}]
    set y [expr {($py0 + $py1) / 2.0}]
    set nearest ""
    dict for {edge line} $edges {
      lassign $line ex0 ey0 ex1 ey1
      set distance [expr {hypot(max($ex0 - $x, 0, $x - $ex1), max($ey0 - $y, 0, $y - $ey1))}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set place [list $edge [expr {$ex0 == $ex1 ? $y : $x}] $distance]
      }
    }
    dict set places $name $place
  }
  return $places
}

# Ports of a segment by edge, from south to north or west to east
proc segment_order {places patterns} {
  set order {}
  dict for {name place} $places {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend order [lindex $place 0] [list $name [lindex $place 1]]
        break
      }
    }
  }
  dict map {edge ports} $order {
    lmap port [lsort -real -index 1 [lsort -index 0 $ports]] {lindex $port 0}
  }
}

# Place of a port among all pins of its edge, from the edge's start
proc order_place {order port} {
  dict for {edge ports} $order {
    set index [lsearch -exact $ports $port]
    if {$index >= 0} {
      set end [expr {$edge in {west east notch_vertical} ? "south" : "west"}]
      return "pin [expr {$index + 1}] from the $end on the $edge edge"
    }
  }
  return "absent"
}

# DEF section from its first line to its END line
proc def_section {text name} {
  set start [string first "\n$name " $text]
  set end   [expr {$start < 0 ? -1 : [string first "\nEND $name" $text $start]}]
  if {$end < 0} {
    error "no $name section"
  }
  string range $text $start $end
}

# Die, notch corner and signal pin boxes of a DEF, read as text because
# the reference is another layout than the one loaded. The notch is
# found from its routing obstructions, which stand 0.08 um off its edges.
proc read_pin_reference {path} {
  set file [open $path]
  set text [read $file]
  close $file

  if {![regexp {\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
    error "no UNITS line"
  }
  if {![regexp {\nDIEAREA\s+([^;]*);} $text -> area]} {
    error "no DIEAREA line"
  }
  set coordinates [regexp -all -inline -- {-?\d+} $area]
  if {[llength $coordinates] < 4 || [llength $coordinates] % 2} {
    error "DIEAREA not read: $area"
  }
  set xs [lmap {x y} $coordinates {set x}]
  set ys [lmap {x y} $coordinates {set y}]
  set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $die x0 y0 x1 y1

  # Notch obstructions
  set notch_x ""
  set notch_y ""
  foreach statement [lrange [split [def_section $text BLOCKAGES] ";"] 1 end] {
    if {[string trim $statement] eq ""} continue
    if {![regexp {^\s*-\s+(LAYER|PLACEMENT)\s} $statement -> kind]} {
      error "BLOCKAGES statement not read: [string trim $statement]"
    }
    if {$kind ne "LAYER"
        || ![regexp {RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> bx0 by0 bx1 by1]} continue
    if {$bx1 >= $x1 && $by1 >= $y1 && $bx0 > $x0 && $by0 > $y0} {
      set notch_x [expr {$notch_x eq "" ? $bx0 : min($notch_x, $bx0)}]
      set notch_y [expr {$notch_y eq "" ? $by0 : min($notch_y, $by0)}]
    }
  }
  if {$notch_x eq ""} {
    error "no routing obstruction at the northeast corner of the die"
  }
  set offset [expr {round(0.08 * $units)}]
  set notch [list [expr {$notch_x - $offset}] [expr {$notch_y - $offset}]]

  # Pins, each port placed and turned by its orientation
  set section [def_section $text PINS]
  if {![regexp {^\nPINS\s+(\d+)\s*$} [lindex [split $section ";"] 0] -> declared]} {
    error "PINS line not read"
  }
  set statements 0
  set pins {}
  foreach statement [lrange [split $section ";"] 1 end] {
    if {[string trim $statement] eq ""} continue
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      error "PINS statement not read: [string range [string trim $statement] 0 60]"
    }
    incr statements
    set use SIGNAL
    regexp {\+\s*USE\s+(\S+)} $statement -> use
    if {$use in {POWER GROUND}} continue
    set ports [lrange [split [regsub -all {\+\s*PORT\M} $statement "\x01"] "\x01"] 1 end]
    if {![llength $ports]} {
      set ports [list $statement]
    }
    set xs {}
    set ys {}
    foreach port $ports {
      if {![regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $port -> px py orient]} {
        error "pin $name is not placed"
      }
      set points {}
      foreach {- rx0 ry0 rx1 ry1} [regexp -all -inline \
          {LAYER\s+\S+[^(;]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $port] {
        lappend points $rx0 $ry0 $rx1 $ry1
      }
      foreach {- corners} [regexp -all -inline {POLYGON\s+\S+[^(;]*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)} $port] {
        lappend points {*}[regexp -all -inline -- {-?\d+} $corners]
      }
      if {![llength $points]} {
        error "pin $name has no shape"
      }
      foreach {x y} $points {
        switch $orient {
          N       {set turned [list $x $y]}
          S       {set turned [list [expr {-$x}] [expr {-$y}]]}
          W       {set turned [list [expr {-$y}] $x]}
          E       {set turned [list $y [expr {-$x}]]}
          FN      {set turned [list [expr {-$x}] $y]}
          FS      {set turned [list $x [expr {-$y}]]}
          FW      {set turned [list $y $x]}
          FE      {set turned [list [expr {-$y}] [expr {-$x}]]}
          default {error "pin $name has orientation $orient"}
        }
        lappend xs [expr {$px + [lindex $turned 0]}]
        lappend ys [expr {$py + [lindex $turned 1]}]
      }
    }
    dict set pins $name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  if {$statements != $declared} {
    error "PINS declares $declared pins, $statements read"
  }
  dict create units $units die $die notch $notch pins $pins
}

set reference [expr {[info exists ::env(CHECK_PIN_REFERENCE)] ? $::env(CHECK_PIN_REFERENCE) : ""}]
if {$reference eq ""} {
  puts [format "SKIP  %-14s %s" segments "not compared, no reference DEF named in CHECK_PIN_REFERENCE"]
} elseif {[catch {read_pin_reference $reference} reference_layout]} {
  finding segments 0 "reference $reference not read: $reference_layout"
} else {
  set reference_units [dict get $reference_layout units]
  set reference_die   [dict get $reference_layout die]
  set reference_notch [dict get $reference_layout notch]
  lassign $reference_die left bottom right top
  finding segments 1 [format "reference %s: %d signal pins, die %.2f x %.2f um, notch corner at (%.2f, %.2f)" \
    $reference [dict size [dict get $reference_layout pins]] \
    [expr {double($right - $left) / $reference_units}] [expr {double($top - $bottom) / $reference_units}] \
    [expr {double([lindex $reference_notch 0] - $left) / $reference_units}] \
    [expr {double([lindex $reference_notch 1] - $bottom) / $reference_units}]]
  set reference_places [edge_places [dict get $reference_layout pins] $reference_die $reference_notch]

  set layout_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set layout_pins [$bterm getName] [box_of $bterm]
  }
  set layout_places [edge_places $layout_pins \
    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [list $notch_x $notch_y]]
  set reference_edges [segment_order $reference_places *]
  set layout_edges    [segment_order $layout_places *]

  # A pin far from every edge would be given to an edge by guess
  set edge_reach 1.0
  set far_pins {}
  foreach {places units} [list $reference_places $reference_units $layout_places $dbu] {
    dict for {name place} $places {
      if {[lindex $place 2] > $edge_reach * $units} {
        lappend far_pins $name
      }
    }
  }
  finding segments [expr {[llength $far_pins] == 0}] \
    "[llength $far_pins] pins of the two layouts more than [format %.1f $edge_reach] um from every edge of their L[expr {[llength $far_pins] ? ", first [lindex $far_pins 0]" : ""}]"

  # Same ports, edges and order in every segment
  dict for {segment rule} $segments {
    set patterns [lrange $rule 0 end-2]
    set expected [segment_order $reference_places $patterns]
    set actual   [segment_order $layout_places $patterns]
    set expected_ports [concat {*}[dict values $expected]]
    set actual_ports   [concat {*}[dict values $actual]]
    set difference ""
    foreach port $expected_ports {
      if {$port ni $actual_ports} {
        set difference "$port is in the reference, not in the layout"
        break
      }
    }
    foreach port $actual_ports {
      if {$difference eq "" && $port ni $expected_ports} {
        set difference "$port is in the layout, not in the reference"
      }
    }
    foreach port $expected_ports {
      if {$difference eq "" && [lindex [dict get $reference_places $port] 0] ne [lindex [dict get $layout_places $port] 0]} {
        set difference "$port is [order_place $reference_edges $port] in the reference, [order_place $layout_edges $port] in the layout"
      }
    }
    if {$difference eq ""} {
      dict for {edge ports} $expected {
        foreach port $ports other [dict get $actual $edge] {
          if {$difference eq "" && $port ne $other} {
            set difference "$port is [order_place $reference_edges $port] in the reference, [order_place $layout_edges $port] in the layout"
          }
        }
      }
    }
    if {![llength $expected_ports]} {
      finding segments 0 "$segment: no port of the segment in the reference"
    } elseif {$difference ne ""} {
      finding segments 0 "$segment: $difference"
    } else {
      finding segments 1 "$segment: [llength $expected_ports] ports on the [join [dict keys $expected] { and }] edge in the reference's order"
    }
  }

  set reference_only [lmap name [dict keys $reference_places] {
    if {[dict exists $layout_places $name]} continue
    set name
  }]
  set layout_only [lmap name [dict keys $layout_places] {
    if {[dict exists $reference_places $name]} continue
    set name
  }]
  set first_only ""
  if {[llength $reference_only] || [llength $layout_only]} {
    set first_only ", first [lindex [concat $reference_only $layout_only] 0]"
  }
  finding segments [expr {[llength $reference_only] == 0 && [llength $layout_only] == 0}] \
    "[expr {[dict size $layout_places] - [llength $layout_only]}] signal ports in both,\
     [llength $reference_only] only in the reference, [llength $layout_only] only in the layout$first_only"
}

# ======================================================================
# Macros
# ======================================================================

# No macro in the strip that a pin segment feeds, measured from the edge
set depth [expr {round($front_share * $width)}]
dict for {segment entry} $spans {
  lassign $entry edge span
  lassign $span x0 y0 x1 y1
  switch $edge {
    west             {set front [list $x0 $y0 [expr {$x0 + $depth}] $y1]}
    north            {set front [list $x0 [expr {$y1 - $depth}] $x1 $y1]}
    notch_vertical   {set front [list [expr {$x1 - $depth}] $y0 $x1 $y1]}
    notch_horizontal {set front [list $x0 [expr {$y1 - $depth}] $x1 $y1]}
  }
  set blocking {}
  foreach macro $macros {
    if {[boxes_overlap [box_of $macro] $front]} {
      lappend blocking [$macro getName]
    }
  }
  finding macros [expr {[llength $blocking] == 0}] \
    "$segment: [llength $blocking] macros within [format %.1f [um $depth]] um in front of its pins[expr {[llength $blocking] ? ", first [lindex $blocking 0]" : ""}]"
}

# Each macro's pin edge faces logic or a channel of at least the channel
# width: the strip in front of it lies in the core and holds no macro
set channel [expr {round($channel_width * $dbu)}]
set walled {}
set outside_core {}
foreach macro $macros {
  lassign [box_of $macro] mx0 my0 mx1 my1
  set pins_x0 $mx1
  set pins_x1 $mx0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pins_x0 [expr {min($pins_x0, [$box xMin])}]
    set pins_x1 [expr {max($pins_x1, [$box xMax])}]
  }
  if {$pins_x1 - $mx0 < $mx1 - $pins_x0} {
    set front [list [expr {$mx0 - $channel}] $my0 $mx0 $my1]
  } else {
    set front [list $mx1 $my0 [expr {$mx1 + $channel}] $my1]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < [$core xMin] || $fx1 > [$core xMax] || [boxes_overlap $front $core_notch]} {
    lappend outside_core [$macro getName]
  }
  foreach other $macros {
    if {$other ne $macro && [boxes_overlap [box_of $other] $front]} {
      lappend walled "[$macro getName] ([$macro getOrient])"
      break
    }
  }
}
finding macros [expr {[llength $walled] == 0}] \
  "[llength $walled] of [llength $macros] macros face another macro closer than [format %.1f $channel_width] um[expr {[llength $walled] ? ", first [lindex $walled 0]" : ""}]"
finding macros [expr {[llength $outside_core] == 0}] \
  "[llength $outside_core] macros face the core edge or the notch[expr {[llength $outside_core] ? ", first [lindex $outside_core 0]" : ""}]"

# ======================================================================
# Scan chains
# ======================================================================

# Clock port behind a clock pin
proc clock_source {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {![info exists clock_of_net($name)]} {
    set bterms [$net getBTerms]
    set driver [$net getFirstOutput]
    if {[llength $bterms]} {
      set clock_of_net($name) [[lindex $bterms 0] getName]
    } elseif {$driver eq "NULL"} {
      set clock_of_net($name) none
    } else {
      set inst  [$driver getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      set clock_of_net($name) [expr {$input eq "NULL" ? "none" : [clock_source $input]}]
    }
  }
  return $clock_of_net($name)
}

# Clocks of the flip-flops that feed a data pin within a few cells
proc fan_in_clocks {iterm {depth 8}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0 || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set inst [[$net getFirstOutput] getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    return [list [clock_source [$inst findITerm CLK]]]
  }
  set clocks {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend clocks {*}[fan_in_clocks $input [expr {$depth - 1}]]
    }
  }
  lsort -unique $clocks
}

# Scan inputs reached from a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    }
  }
  return $found
}

# Whether a net reaches an output port, through buffers and inverters
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

# Spare scan flip-flops are counted apart: they stand on no chain, with
# SE tied low, and their number is the release's (CHECK_SPARE_FLOPS)
set spare_flops {}
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match $spare_prefix* [$inst getName]]
      && [$inst getName] ni $spares_used} {
    lappend spare_flops $inst
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain_flops $inst
  }
}

set chain_count 0
set clocks {}
set broken {}
set mixed {}
set unsettled {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "$chain: no scan_in"
    continue
  }
  set net [$bterm getNet]
  set members {}
  set chain_clocks {}
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
      lappend broken "$chain: [$inst getName] met twice"
      break
    }
    dict set scan_flops [$inst getName] 1
    lappend members $inst
    dict set chain_clocks [clock_source [$inst findITerm CLK]] 1
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {[dict size $chain_clocks] > 1} {
    lappend mixed "$chain: [dict keys $chain_clocks]"
  }
  if {[llength $members] == 0 || $net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend broken "$chain: does not reach scan_out\[$chain\] after [llength $members] flip-flops"
    continue
  }
  incr chain_count
  set last [lindex $members end]
  set own  [clock_source [$last findITerm CLK]]
  if {[llength [lsearch -all -inline -not -exact [fan_in_clocks [$last findITerm D]] $own]]} {
    lappend unsettled "$chain: [$last getName]"
  }
  if {[dict size $chain_clocks] == 1} {
    dict incr clocks [dict keys $chain_clocks]
  }
}
finding chains [expr {$chain_count == 16 && [llength $broken] == 0}] \
  "$chain_count whole chains from scan_in to scan_out[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"
finding chains [expr {[llength $mixed] == 0}] \
  "[llength $mixed] chains mix clocks[expr {[llength $mixed] ? ", chain [lindex $mixed 0]" : ""}]"
finding chains [expr {[llength $unsettled] == 0}] \
  "[llength $unsettled] chains end on a flip-flop that captures from the other clock[expr {[llength $unsettled] ? ", chain [lindex $unsettled 0]" : ""}]"
set core_count [expr {[dict exists $clocks core_clk] ? [dict get $clocks core_clk] : 0}]
set mgmt_count [expr {[dict exists $clocks mgmt_clk] ? [dict get $clocks mgmt_clk] : 0}]
finding chains [expr {$core_count == $core_chains && $mgmt_count == $mgmt_chains}] \
  "$core_count chains on core_clk, $mgmt_count on mgmt_clk"

set left_out [lmap {name used} $scan_flops {
  if {$used} continue
  set name
}]
finding chains [expr {[llength $left_out] == 0}] "[llength $left_out] scan flip-flops in no chain"
set async [lmap inst $plain_flops {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
  set inst
}]
finding chains [expr {[llength $plain_flops] == $unscanned_flops && [llength $async] == [llength $plain_flops]}] \
  "[llength $plain_flops] flip-flops without scan, [llength $async] of them with asynchronous clear (expected $unscanned_flops)"

set tied_spares 0
foreach inst $spare_flops {
  set net [[$inst findITerm SE] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set joined [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[[$iterm getMTerm] getName] eq "QN"} {
      set joined 1
    }
  }
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] && !$joined
      && ![dict exists $scan_flops [$inst getName]]} {
    incr tied_spares
  }
}
finding chains [expr {[llength $spare_flops] == $spare_flops_expected && $tied_spares == [llength $spare_flops]}] \
  "[llength $spare_flops] spare flip-flops apart from the chains, $tied_spares of them with SE tied low (expected $spare_flops_expected)"

# Every scan enable pin hangs on the scan_en tree
set enable_pins 0
set loose {}
foreach name [dict keys $scan_flops] {
  set iterm [[$block findInst $name] findITerm SE]
  incr enable_pins
  if {[clock_source $iterm] ne "scan_en"} {
    lappend loose $name
  }
}
finding chains [expr {[llength $loose] == 0}] \
  "[expr {$enable_pins - [llength $loose]}] of $enable_pins SE pins reach scan_en through buffers"

# ======================================================================
# Routing layers
# ======================================================================

set max_layer [$block getMaxRoutingLayer]
set max_clock [$block getMaxLayerForClock]
finding layers [expr {$max_layer >= 1 && $max_layer <= $top_signal_layer && $max_clock <= $top_signal_layer}] \
  "signal layers up to [[$tech findRoutingLayer $max_layer] getName], clock up to [[$tech findRoutingLayer $max_clock] getName]"

set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer} {
      incr high_wires
      break
    }
  }
}
finding layers [expr {$high_wires == 0}] "$high_wires signal nets with wires above M$top_signal_layer"

set mesh {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set mesh [[$wire getTechLayer] getName] 1
      }
    }
  }
}
finding layers [expr {[dict exists $mesh M8] && [dict exists $mesh M9]}] \
  "supply shapes on [lsort [dict keys $mesh]]"

# ======================================================================
# Verdict
# ======================================================================

if {$failures} {
  error "floorplan check: $failures findings failed"
}
puts "floorplan check: all findings passed"
