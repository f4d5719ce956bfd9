# ----------------------------------------------------------------------
# write_abstract.tcl
# LEF abstract with the L outline
# ----------------------------------------------------------------------

read_db $::env(VIEW_DB)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set folder $::env(VIEW_DIR)
set name   [$block getName]

# ======================================================================
# Notch of the L
# ======================================================================

# The die is the L's bounding box, and the floorplan keeps the inner
# corner of the L
foreach coordinate {notch_x notch_y} {
  set property [odb::dbIntProperty_find $block $coordinate]
  if {$property eq "NULL"} {
    error "$::env(VIEW_DB) holds no $coordinate from the floorplan"
  }
  set $coordinate [expr {double([$property getValue]) / $dbu}]
}

# ======================================================================
# Abstract
# ======================================================================

# The writer blocks every used layer over the whole bounding box, pins
# included, because a LEF macro has only a rectangular size and the
# kit's technology LEF has no OVERLAP layer. Each obstruction is cut
# back to the L, so that the notch stays free for the MAC FIFOs on every
# layer, and around each pin shape by the widest spacing of its layer,
# so that the top reaches every signal pin from outside; the size stays
# the bounding box. Supply pins stay covered, since the top joins the
# M9 straps from above.
set raw $folder/work/$name.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

source scripts/layer_spacing.tcl
set clearances [layer_clearances $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]

# Pieces of rectangle a outside rectangle b
proc subtract {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set pieces {}
  if {$by0 > $ay0} {
    lappend pieces [list $ax0 $ay0 $ax1 $by0]
  }
  if {$by1 < $ay1} {
    lappend pieces [list $ax0 $by1 $ax1 $ay1]
  }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} {
    lappend pieces [list $ax0 $y0 $bx0 $y1]
  }
  if {$bx1 < $ax1} {
    lappend pieces [list $bx1 $y0 $ax1 $y1]
  }
  return $pieces
}

set input [open $raw]
set lines [split [read $input] \n]
close $input

# Pin shapes and obstructions by layer
set windows      {}
set obstructions {}
set section ""
set layer   ""
foreach line $lines {
  if {[regexp {^\s*PIN\s} $line]} {
    set section pin
  } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line] && $section eq "pin"} {
    set section supply
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {POLYGON} $line] && $section ne ""} {
    error "polygon in $raw cannot be cut: $line"
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$section eq "pin"} {
      if {![dict exists $clearances $layer]} {
        error "no spacing rule for pin layer $layer"
      }
      set gap [dict get $clearances $layer]
      dict lappend windows $layer [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    } elseif {$section eq "obs"} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }
}

set notch [list $notch_x $notch_y 1e9 1e9]
set cut_layers {}
dict for {layer rects} $obstructions {
  set pieces {}
  foreach rect $rects {
    lappend pieces {*}[subtract $rect $notch]
  }
  if {[dict exists $windows $layer]} {
    lappend cut_layers $layer
    foreach window [dict get $windows $layer] {
      set next {}
      foreach piece $pieces {
        lappend next {*}[subtract $piece $window]
      }
      set pieces $next
    }
  }
  dict set obstructions $layer $pieces
}

# The obstruction section is written anew
set output [open $folder/$name.lef w]
set skipping 0
foreach line $lines {
  if {[regexp {^(\s*)OBS\s*$} $line -> indent]} {
    puts $output $line
    dict for {layer rects} $obstructions {
      puts $output "$indent  LAYER $layer ;"
      foreach rect $rects {
        puts $output [format "%s   RECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
      }
    }
    set skipping 1
    continue
  }
  if {$skipping && [regexp {^\s*END\s*$} $line]} {
    set skipping 0
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $output
puts [format "abstract: obstructions cut to the L at (%.3f, %.3f) and around the pins on %s" \
  $notch_x $notch_y [join $cut_layers {, }]]
