# ----------------------------------------------------------------------
# clock_slew_summary.tcl
# Clock slew over every corner and mode
# ----------------------------------------------------------------------

lassign $argv folder summary
set runs {SS_func SS_shift FF_func FF_shift TT_func TT_shift}

# ======================================================================
# Reports of each run
# ======================================================================

# A run without a report or a verdict line could not measure, and fails
set failed 0
set lines {}
set sram_slews {}
foreach run $runs {
  set path $folder/$run.txt
  if {![file exists $path]} {
    lappend lines [format "%-10s FAIL  no report, the run did not finish" $run]
    incr failed
    continue
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^Verdict +(PASS|FAIL) +(.*)$} $text -> verdict detail]} {
    lappend lines [format "%-10s FAIL  report without a verdict" $run]
    incr failed
    continue
  }
  regexp -line {^Parasitics +(.*)$} $text -> parasitics
  regexp -line {^Layout +(.*)$} $text -> layout
  lappend lines [format "%-10s %s  %s" $run $verdict [regsub {^\S+ \S+: } $detail ""]]
  lappend lines [format "%-10s       parasitics %s" "" $parasitics]
  if {$verdict ne "PASS"} {
    incr failed
  }
  set in_srams 0
  foreach line [split $text \n] {
    if {$line eq "SRAM clock pins"} {
      set in_srams 1
    } elseif {$line eq ""} {
      set in_srams 0
    } elseif {$in_srams && [regexp {^\S+ +([0-9.]+) +(\S+)$} $line -> slew pin]} {
      dict set sram_slews $pin $run $slew
    }
  }
}

# ======================================================================
# Summary
# ======================================================================

set out [open $summary w]
puts $out "Clock slew at every clock tree pin, limit 50 ps"
if {[info exists layout]} {
  puts $out "Layout  $layout"
}
puts $out ""
foreach line $lines {
  puts $out $line
}
puts $out ""
puts $out "SRAM clock pins (ps)"
set header [format "%-50s" Pin]
foreach run $runs {
  append header [format " %9s" $run]
}
puts $out $header
foreach pin [lsort [dict keys $sram_slews]] {
  set line [format "%-50s" $pin]
  foreach run $runs {
    set value [expr {[dict exists $sram_slews $pin $run] ? [format %.1f [dict get $sram_slews $pin $run]] : "-"}]
    append line [format " %9s" $value]
  }
  puts $out $line
}
close $out

set file [open $summary]
puts -nonewline [read $file]
close $file
# Release 3.0 has 17 SRAMs; the others 21
set srams_expected [expr {[info exists ::env(CHECK_SRAMS)] && $::env(CHECK_SRAMS) ne "" ? $::env(CHECK_SRAMS) : 21}]
if {$failed || [dict size $sram_slews] != $srams_expected} {
  puts "FAIL  clock-slew $failed of [llength $runs] runs failed, [dict size $sram_slews] SRAM clock pins found ($srams_expected expected)"
  exit 1
}
puts "PASS  clock-slew every run, $srams_expected SRAM clock pins"
