# ----------------------------------------------------------------------
# layer_spacing.tcl
# Widest spacing rule of each routing layer
# ----------------------------------------------------------------------

# Largest spacing that a layer's plain SPACING lines or its spacing table
# ask for, in microns. An obstruction is wide metal, so a pin must keep
# the table's widest value from it, not the minimum spacing.
proc layer_clearances {tech_lef} {
  set file [open $tech_lef]
  set text [read $file]
  close $file

  set clearances {}
  set layer ""
  set in_table 0
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set in_table 0
      continue
    }
    if {$layer eq ""} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      continue
    }
    set values {}
    if {[regexp {^\s*SPACINGTABLE\s*$} $line]} {
      set in_table 1
      continue
    }
    if {$in_table} {
      if {[regexp {^\s*WIDTH\s+\S+\s+(.*)$} $line -> rest]} {
        set values [regexp -all -inline {[0-9]*\.?[0-9]+} $rest]
      }
      if {[string first ";" $line] >= 0} {
        set in_table 0
      }
    } elseif {[regexp {^\s*SPACING\s+([0-9.]+)} $line -> value]} {
      set values [list $value]
    }
    foreach value $values {
      if {![dict exists $clearances $layer] || $value > [dict get $clearances $layer]} {
        dict set clearances $layer $value
      }
    }
  }
  return $clearances
}
