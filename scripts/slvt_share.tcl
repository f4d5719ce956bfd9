# ----------------------------------------------------------------------
# slvt_share.tcl
# Cell count by threshold flavour
# ----------------------------------------------------------------------

read_db $::env(CHECK_DB)

# A test case edits the layout here, before the count
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set report $::env(CHECK_REPORT)

set slvt_limit 25.0

# ======================================================================
# Count
# ======================================================================

# Macros are left out, and so are taps, fillers and decaps, which have
# no signal pin and would only dilute the share
set counts {SL 0 L 0 R 0}
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr skipped
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown "[$inst getName] ([$master getName])"
  }
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]

# ======================================================================
# Report
# ======================================================================

set out [open $report w]
puts $out "Layout  $::env(CHECK_DB)"
puts $out ""
puts $out [format "%-36s %8s %8s" Flavour Cells Share]
foreach {name suffix} {SLVT SL LVT L RVT R} {
  set count [dict get $counts $suffix]
  puts $out [format "%-36s %8d %7.1f%%" "$name (_$suffix)" $count \
    [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts $out [format "%-36s %8d" Total $total]
puts $out [format "%-36s %8d" "Not counted (macros, taps, fillers)" $skipped]
puts $out [format "%-36s %8d" "No flavour in the name" [llength $unknown]]
foreach name [lrange $unknown 0 9] {
  puts $out "  $name"
}
close $out

set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 100.0}]
set text [format "SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $slvt_limit]
if {$total == 0 || [llength $unknown] || $share > $slvt_limit} {
  puts "FAIL  slvt-share $text[expr {[llength $unknown] ? ", [llength $unknown] cells of no flavour" : ""}]"
  error "SLVT share check failed"
}
puts "PASS  slvt-share $text"
