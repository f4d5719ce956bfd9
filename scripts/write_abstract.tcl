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
# Notch of the die
# ======================================================================

# The inner corner of the L is the one point of the die polygon that
# lies on no side of its bounding box
set die [$block getDieArea]
set notch_x ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {double($x) / $dbu}]
    set notch_y [expr {double($y) / $dbu}]
  }
}
if {$notch_x eq ""} {
  error "the die of $name has no inner corner, so it is no L"
}

# ======================================================================
# Abstract
# ======================================================================

# The writer blocks every used layer over the whole bounding box, the
# notch included, because a LEF macro has only a rectangular size and
# the kit's technology LEF has no OVERLAP layer. Each obstruction is cut
# back to the L, so that the notch stays free for the MAC FIFOs on
# every layer; the size stays the bounding box.
set raw $folder/work/$name.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

proc cut_notch {x0 y0 x1 y1} {
  global notch_x notch_y
  set pieces {}
  if {$x1 <= $notch_x || $y1 <= $notch_y} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  if {$y0 < $notch_y} {
    lappend pieces [list $x0 $y0 $x1 $notch_y]
  }
  if {$x0 < $notch_x} {
    lappend pieces [list $x0 [expr {max($y0, $notch_y)}] $notch_x $y1]
  }
  return $pieces
}

set input  [open $raw]
set output [open $folder/$name.lef w]
set in_obstruction 0
set cut 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {POLYGON} $line]} {
    error "obstruction polygon in $raw cannot be cut to the L: $line"
  }
  if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set pieces [cut_notch $x0 $y0 $x1 $y1]
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
      incr cut
    }
    foreach piece $pieces {
      puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
    }
    continue
  }
  puts $output $line
}
close $input
close $output
puts [format "abstract: %d obstructions cut to the L, notch from (%.3f, %.3f)" $cut $notch_x $notch_y]
