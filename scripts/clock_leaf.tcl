# ----------------------------------------------------------------------
# clock_leaf.tcl
# Load, slews and sink skew of one clock leaf net
# ----------------------------------------------------------------------

# One corner a session, on extracted wires, so that each corner's clock
# arrivals are its own
set corner_names {SS slow FF fast}
set corner [dict get $corner_names $::env(LEAF_CORNER)]
set corners [list $corner]
set ::clock_tree_built 1
set ::env(STAGE_IN) $::env(CHECK_DB)
set ::env(PD_DIR) [file dirname $::env(CHECK_DB)]
source flow/setup.tcl

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source constraints/balloch_txas_func.sdc

set block [ord::get_db_block]
set net [$block findNet $::env(LEAF_NET)]
if {$net eq "NULL"} {
  error "no net $::env(LEAF_NET) in $::env(CHECK_DB)"
}

# ======================================================================
# Load
# ======================================================================

with_output_to_variable text {report_net -digits 2 $::env(LEAF_NET)}
foreach kind {Pin Wire Total} {
  if {![regexp "$kind capacitance: (\[0-9.\]+)" $text -> value]} {
    error "report_net gave no $kind capacitance for $::env(LEAF_NET)"
  }
  set capacitance($kind) $value
}

# ======================================================================
# Slews and arrivals
# ======================================================================

set out [open $::env(LEAF_REPORT) w]
puts $out "# Clock leaf $::env(LEAF_NET) of $::env(CHECK_DB), corner $::env(LEAF_CORNER), func, extracted"
puts $out [format "load: %d sinks, pins %.2f fF, wire %.2f fF, total %.2f fF" \
  [expr {[llength [$net getITerms]] - 1}] $capacitance(Pin) $capacitance(Wire) $capacitance(Total)]
puts $out [format "%-44s %10s %12s" Pin "Slew (ps)" "Arrival (ps)"]
set arrivals {}
set worst_slew 0.0
foreach iterm [$net getITerms] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {[$iterm isOutputSignal]} {
    puts $out [format "%-44s %10.1f %12s" $name $slew driver]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  puts $out [format "%-44s %10.1f %12.1f" $name $slew $arrival]
}
set early [tcl::mathfunc::min {*}$arrivals]
set late  [tcl::mathfunc::max {*}$arrivals]
puts $out [format "worst slew %.1f ps, sink arrivals %.1f to %.1f ps, skew %.1f ps" $worst_slew $early $late [expr {$late - $early}]]
close $out
puts [format "clock leaf: %s %s worst slew %.1f ps, skew %.1f ps" $::env(LEAF_NET) $::env(LEAF_CORNER) $worst_slew [expr {$late - $early}]]
