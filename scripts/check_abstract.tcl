# ----------------------------------------------------------------------
# check_abstract.tcl
# LEF abstract against the outline and pin edges
# ----------------------------------------------------------------------

set lef_path $::env(CHECK_LEF)
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set file [open $lef_path]
set lef [read $file]
close $file

# A test case edits the abstract's text here, before the checks
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# ======================================================================
# Targets
# ======================================================================

set macro_name    balloch_txas
set aspect_target 0.8
set notch_share_x 0.3
set notch_share_y 0.5
set tolerance     0.005
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# Edge and stretch of each interface
set segments {
  lane0_in  {{sch0_*}                                west             south}
  lane1_in  {{sch1_*}                                west             north}
  lane0_out {{mac0_*}                                notch_vertical   any}
  lane1_out {{mac1_*}                                notch_horizontal any}
  north     {{reg_* scan_* core_clk core_rst_n mgmt_clk mgmt_rst_n} north west_of_notch}
}

# Coordinates may differ from an edge by the LEF's rounding
set snap 0.0015

# ======================================================================
# Findings
# ======================================================================

set failures 0
proc finding {check passed text} {
  global failures
  puts [format "%s  %-9s %s" [expr {$passed ? "PASS" : "FAIL"}] $check $text]
  if {!$passed} {
    incr failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ======================================================================
# Parse
# ======================================================================

# Pins as {name use {layer rect ...}}, obstructions as {layer rect ...}
set macro_found 0
set width  ""
set height ""
set pins   {}
set obstructions {}
set section ""
set layer  ""
set unread {}
foreach line [split $lef \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    set macro_found [expr {$name eq $macro_name}]
    continue
  }
  if {!$macro_found} continue
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
  } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set pins $pin {use SIGNAL shapes {}}
  } elseif {[regexp {^USE\s+(\S+)\s*;} $line -> use] && $section eq "pin"} {
    dict set pins $pin use $use
  } elseif {[regexp {^OBS$} $line]} {
    set section obs
  } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set rect [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    if {$section eq "pin"} {
      dict with pins $pin {
        lappend shapes $layer $rect
      }
    } elseif {$section eq "obs"} {
      lappend obstructions $layer $rect
    }
  } elseif {[regexp {^POLYGON} $line]} {
    lappend unread $line
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $macro_name} {
    break
  }
}

if {$width eq "" || [dict size $pins] == 0} {
  finding abstract 0 "no macro $macro_name with a size and pins in $lef_path"
  error "abstract check: $lef_path holds no abstract of $macro_name"
}
finding abstract [expr {[llength $unread] == 0}] "[llength $unread] polygons that the check does not read"

# ======================================================================
# Outline
# ======================================================================

set aspect [expr {$height / $width}]
finding outline [expr {abs($aspect - $aspect_target) <= $tolerance * $aspect_target}] \
  [format "box %.3f x %.3f um, height over width %.4f (target %.2f)" $width $height $aspect $aspect_target]

# The notch is the northeast corner that no obstruction covers: its
# west side is the east end of the obstructions that reach the top
# edge, and its south side the top of those that reach the east edge
set notch_x 0.0
set notch_y 0.0
foreach {layer rect} $obstructions {
  lassign $rect x0 y0 x1 y1
  if {$y1 >= $height - $snap} {
    set notch_x [expr {max($notch_x, $x1)}]
  }
  if {$x1 >= $width - $snap} {
    set notch_y [expr {max($notch_y, $y1)}]
  }
}
set notch_width [expr {($width - $notch_x) / $width}]
set notch_depth [expr {($height - $notch_y) / $height}]
finding outline [expr {abs($notch_width - $notch_share_x) <= $tolerance
                       && abs($notch_depth - $notch_share_y) <= $tolerance}] \
  [format "notch %.3f of the width by %.3f of the height, corner at (%.3f, %.3f)" \
    $notch_width $notch_depth $notch_x $notch_y]

# No obstruction or pin shape in the notch, on any layer
set notch [list [expr {$notch_x + $snap}] [expr {$notch_y + $snap}] $width $height]
set in_notch {}
foreach {layer rect} $obstructions {
  if {[overlaps $rect $notch]} {
    lappend in_notch "obstruction on $layer"
  }
}
dict for {pin entry} $pins {
  foreach {layer rect} [dict get $entry shapes] {
    if {[overlaps $rect $notch]} {
      lappend in_notch "$pin on $layer"
    }
  }
}
finding outline [expr {[llength $in_notch] == 0}] \
  "[llength $in_notch] shapes in the notch[expr {[llength $in_notch] ? ", first [lindex $in_notch 0]" : ""}]"

# Each signal layer is blocked over the whole L, sampled every micron,
# but for the opening cut round each pin, which a sample falls into
# where a pin edge lies within a spacing of a sample row (run 017)
set opening 0.08
set open_layers {}
set openings_hit 0
foreach layer $signal_layers {
  set rects [lmap {name rect} $obstructions {
    if {$name ne $layer} continue
    set rect
  }]
  set pin_openings {}
  dict for {pin entry} $pins {
    if {[dict get $entry use] ne "SIGNAL"} continue
    foreach {name rect} [dict get $entry shapes] {
      if {$name ne $layer} continue
      lassign $rect x0 y0 x1 y1
      lappend pin_openings [list [expr {$x0 - $opening}] [expr {$y0 - $opening}] \
                                 [expr {$x1 + $opening}] [expr {$y1 + $opening}]]
    }
  }
  set open 0
  for {set x 0.5} {$x < $width} {set x [expr {$x + 1.0}]} {
    for {set y 0.5} {$y < $height} {set y [expr {$y + 1.0}]} {
      if {$x > $notch_x && $y > $notch_y} continue
      set covered 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        foreach rect $pin_openings {
          lassign $rect x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set covered 1
            incr openings_hit
            break
          }
        }
      }
      if {!$covered} {
        incr open
      }
    }
  }
  if {$open} {
    lappend open_layers "$layer ($open points)"
  }
}
finding outline [expr {[llength $open_layers] == 0}] \
  "L blocked on [llength $signal_layers] signal layers, open on: [expr {[llength $open_layers] ? [join $open_layers {, }] : {none}}], $openings_hit points in pin openings"

# ======================================================================
# Pin edges
# ======================================================================

set assigned {}
dict for {segment rule} $segments {
  lassign $rule patterns edge stretch
  set count 0
  set misplaced {}
  dict for {pin entry} $pins {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set match 1
      }
    }
    if {!$match} continue
    dict set assigned $pin $segment
    incr count
    set shapes [dict get $entry shapes]
    if {[llength $shapes] == 0} {
      lappend misplaced "$pin (no shape)"
      continue
    }
    foreach {layer rect} $shapes {
      lassign $rect x0 y0 x1 y1
      set middle_y [expr {($y0 + $y1) / 2}]
      switch $edge {
        west             {set on_edge [expr {abs($x0) <= $snap}]}
        north            {set on_edge [expr {abs($y1 - $height) <= $snap}]}
        notch_vertical   {set on_edge [expr {abs($x1 - $notch_x) <= $snap && $y0 >= $notch_y - $snap}]}
        notch_horizontal {set on_edge [expr {abs($y1 - $notch_y) <= $snap && $x0 >= $notch_x - $snap}]}
      }
      switch $stretch {
        south          {set in_stretch [expr {$middle_y < $height / 2}]}
        north          {set in_stretch [expr {$middle_y > $height / 2}]}
        west_of_notch  {set in_stretch [expr {$x1 <= $notch_x + $snap}]}
        any            {set in_stretch 1}
      }
      if {!$on_edge || !$in_stretch || $layer ni $signal_layers} {
        lappend misplaced "$pin ($layer [format {%.3f %.3f} $x0 $y0])"
        break
      }
    }
  }
  finding pins [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$segment: $count pins on the $edge edge ($stretch), [llength $misplaced] off it[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
}

# Each pin is reached from outside: no obstruction of its layer covers
# it or stands closer than that layer's widest spacing
source [file join [file dirname [info script]] layer_spacing.tcl]
set clearances [layer_clearances $tech_lef]
set by_layer {}
foreach {name obstruction} $obstructions {
  dict lappend by_layer $name $obstruction
}
dict for {segment rule} $segments {
  set patterns [lindex $rule 0]
  set count 0
  set blocked {}
  dict for {pin entry} $pins {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set match 1
      }
    }
    if {!$match} continue
    incr count
    foreach {layer rect} [dict get $entry shapes] {
      set gap [expr {[dict get $clearances $layer] - $snap}]
      lassign $rect x0 y0 x1 y1
      set reach [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
      foreach obstruction [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : {}}] {
        if {[overlaps $obstruction $reach]} {
          lappend blocked "$pin ($layer, obstruction [format {%.3f %.3f %.3f %.3f} {*}$obstruction])"
          break
        }
      }
    }
  }
  finding access [expr {$count > 0 && [llength $blocked] == 0}] \
    "$segment: $count pins, [llength $blocked] blocked[expr {[llength $blocked] ? ", first [lindex $blocked 0]" : ""}]"
}

set strays {}
set supplies 0
dict for {pin entry} $pins {
  if {[dict get $entry use] in {POWER GROUND}} {
    incr supplies
  } elseif {![dict exists $assigned $pin]} {
    lappend strays $pin
  }
}
finding pins [expr {[llength $strays] == 0}] \
  "[llength $strays] signal pins in no segment[expr {[llength $strays] ? ", first [lindex $strays 0]" : ""}]"
finding pins [expr {$supplies > 0}] "$supplies supply pins"

# ======================================================================
# Verdict
# ======================================================================

if {$failures} {
  puts "abstract check: $failures findings failed"
  exit 1
}
puts "abstract check: all findings passed"
