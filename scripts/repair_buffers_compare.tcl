# ----------------------------------------------------------------------
# repair_buffers_compare.tcl
# Repair buffers of two releases side by side
# ----------------------------------------------------------------------

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/repair_buffers_compare.tcl BEFORE.txt AFTER.txt OUT.txt"
  exit 2
}
lassign $argv before_file after_file out_file

proc fail {text} {
  puts "FAIL  repair-buffers-compare $text"
  exit 1
}

set sides {before after}
foreach side $sides {
  set path [set ${side}_file]
  if {![file isfile $path]} {
    fail "$side report $path does not exist"
  }
  set file [open $path r]
  set text($side) [read $file]
  close $file
}

# A test case spoils the reports' text here, before the parse
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# ======================================================================
# Parse
# ======================================================================

# Class names fill the first 30 columns of the class table, as the
# report writes them; the figures follow
set figures {^\s*(\d+|-)\s+(\d+)\s+(\d+)%\s+(\d+|-|not routed)\s+(\d+\.\d|-)\s*$}
set in_all  {^Transition-repair buffers in all: (\d+) \(layout (\d+), (synthesis [^)]+)\)$}

foreach side $sides {
  set path [set ${side}_file]
  set lines [split $text($side) \n]

  set layout($side) "layout not named"
  foreach line $lines {
    if {[regexp {^Layout\s+(\S+)} $line -> name]} {
      set layout($side) $name
      break
    }
  }

  set head [lsearch -regexp $lines {^Class\s+Nets\s+Buffers\s+Share}]
  if {$head < 0} {
    fail "$path: no class table"
  }
  if {![string match ---* [lindex $lines [expr {$head + 1}]]]} {
    fail "$path: no rule under the class table's head"
  }
  set class_list($side) {}
  set sum 0
  set total ""
  for {set index [expr {$head + 2}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match ---* $line]} {
      set total [lindex $lines [expr {$index + 1}]]
      break
    }
    set class [string trimright [string range $line 0 29]]
    if {$class eq "" || ![regexp $figures [string range $line 30 end] -> nets buffers]} {
      fail "$path: class line cannot be parsed: \"$line\""
    }
    lappend class_list($side) $class
    set count($side,$class) $buffers
    incr sum $buffers
  }
  if {[string trimright [string range $total 0 29]] ne "Total"
      || ![regexp $figures [string range $total 30 end] -> nets buffers]} {
    fail "$path: Total line cannot be parsed: \"$total\""
  }
  set total_count($side) $buffers
  if {$sum != $buffers} {
    fail "$path: the classes add up to $sum buffers, but the Total line gives $buffers"
  }

  set found 0
  foreach line $lines {
    if {[regexp $in_all $line -> all layout_count synthesis]} {
      set found 1
      break
    }
  }
  if {!$found} {
    fail "$path: no line \"Transition-repair buffers in all: N (layout M, ...)\""
  }
  if {$all != $total_count($side)} {
    fail "$path: $all buffers in all, but the Total line gives $total_count($side)"
  }
  set all_count($side) $all
  set all_line($side) "$all (layout $layout_count, $synthesis)"
}

# ======================================================================
# Report
# ======================================================================

proc cell {side class} {
  global count
  expr {[info exists count($side,$class)] ? $count($side,$class) : "-"}
}

proc change {before after} {
  if {![string is integer -strict $before] || ![string is integer -strict $after]} {
    return -
  }
  format %+d [expr {$after - $before}]
}

set classes $class_list(before)
foreach class $class_list(after) {
  if {$class ni $classes} {
    lappend classes $class
  }
}

set out [open $out_file w]
puts $out "Transition repair buffers before and after"
puts $out "Before     $layout(before), from $before_file"
puts $out "After      $layout(after), from $after_file"
puts $out ""
puts $out "Buffers by the class of net that they repair, as each report gives them. A dash marks a"
puts $out "class that the report does not hold."
puts $out ""

set rule [string repeat - 59]
puts $out [format "%-30s %8s %8s %10s" Class Before After Change]
puts $out $rule
foreach class $classes {
  set before [cell before $class]
  set after  [cell after $class]
  puts $out [format "%-30s %8s %8s %10s" $class $before $after [change $before $after]]
}
puts $out $rule
puts $out [format "%-30s %8d %8d %10s" Total $total_count(before) $total_count(after) \
  [change $total_count(before) $total_count(after)]]
puts $out ""
puts $out "Transition-repair buffers in all, before: $all_line(before)"
puts $out "Transition-repair buffers in all, after:  $all_line(after)"
close $out

puts "repair buffers compared: $all_count(before) before, $all_count(after) after, written to $out_file"
