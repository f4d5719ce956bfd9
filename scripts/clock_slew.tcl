# ----------------------------------------------------------------------
# clock_slew.tcl
# Slew at every clock tree pin, one corner and mode
# ----------------------------------------------------------------------

read_db $::env(CHECK_DB)

# A test case edits the layout here, before the timer reads it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)

set clock_ports {core_clk mgmt_clk}
set slew_limit  50.0

# ======================================================================
# Views of the corner
# ======================================================================

source scripts/corner_views.tcl
read_corner_views $corner

# ======================================================================
# Constraints and parasitics
# ======================================================================

set ::clock_tree_built 1
set constraints constraints/balloch_txas_$mode.sdc
if {$mode eq "func" && [info exists ::env(CHECK_FUNC_SDC)] && $::env(CHECK_FUNC_SDC) ne ""} {
  set constraints $::env(CHECK_FUNC_SDC)
}
read_sdc $constraints

source $platform_dir/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set parasitics "extracted from the routed layout"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, the layout has no routing"
}

# ======================================================================
# Clock tree pins
# ======================================================================

# Forward from each clock port through buffers, inverters, logic such
# as muxes, and clock gates, down to register and macro clock pins
proc pin_kind {pin} {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    return sram
  } elseif {[get_property $inst is_clock_gate]} {
    return gate
  } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    return buffer
  } elseif {[get_property $inst is_sequential]} {
    return register
  }
  return logic
}

set tree_pins {}
set visited {}
set pending {}
foreach port_name $clock_ports {
  set port [get_ports $port_name]
  dict set tree_pins $port_name [list port $port_name [get_property $port slew_max]]
  lappend pending [get_nets -of_objects $port] $port_name
}
while {[llength $pending]} {
  set pending [lassign $pending net clock]
  set net_name [get_full_name $net]
  if {[dict exists $visited $net_name]} continue
  dict set visited $net_name 1
  foreach pin [get_pins -of_objects $net] {
    set kind [pin_kind $pin]
    dict set tree_pins [get_full_name $pin] [list $kind $clock [get_property $pin slew_max]]
    if {[get_property $pin direction] ne "input" || $kind in {register sram}} continue
    if {$kind eq "gate" && [get_property $pin lib_pin_name] ne "CLK"} continue
    set inst [get_cells -of_objects $pin]
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      dict set tree_pins [get_full_name $output] [list $kind $clock [get_property $output slew_max]]
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend pending $next $clock
      }
    }
  }
}

# ======================================================================
# Report
# ======================================================================

# A slew of zero means that the timer carried no transition there, so
# the pin is not measured and counts against the check
set rows {}
set worst_kind {}
set unmeasured {}
dict for {name entry} $tree_pins {
  lassign $entry kind clock slew
  if {$slew eq "" || $slew <= 0.0} {
    lappend unmeasured $name
    set slew 0.0
  }
  lappend rows [list $name $kind $clock $slew]
  if {![dict exists $worst_kind $kind] || $slew > [lindex [dict get $worst_kind $kind] 1]} {
    dict set worst_kind $kind [list $name $slew]
  }
}
set rows [lsort -real -decreasing -index 3 $rows]
set over {}
foreach row $rows {
  if {[lindex $row 3] > $slew_limit} {
    lappend over $row
  }
}

lassign [lindex $rows 0] worst_name worst_kind_name worst_clock worst_slew
set srams [llength [lsearch -all -index 1 -exact $rows sram]]
set text [format "%s %s: %d pins, %d SRAM clock pins, worst %.1f ps at %s (%s)" \
  $corner $mode [llength $rows] $srams $worst_slew $worst_name $worst_kind_name]
set passed [expr {[llength $over] == 0 && [llength $unmeasured] == 0 && $srams > 0}]
if {!$passed} {
  append text ", [llength $over] over [format %.0f $slew_limit] ps, [llength $unmeasured] not measured"
}
set verdict [expr {$passed ? "PASS" : "FAIL"}]

set out [open $report w]
puts $out "Layout       $::env(CHECK_DB)"
puts $out "Corner       $corner, mode $mode"
puts $out "Parasitics   $parasitics"
puts $out "Limit        [format %.0f $slew_limit] ps at every pin of the clock trees"
puts $out "Verdict      $verdict  $text"
puts $out ""
puts $out "Worst slew by kind of pin"
puts $out [format "%-9s %7s %9s  %s" Kind Pins "Slew (ps)" Pin]
foreach kind {port buffer gate logic register sram} {
  if {![dict exists $worst_kind $kind]} continue
  set count [llength [lsearch -all -index 1 -exact $rows $kind]]
  lassign [dict get $worst_kind $kind] name slew
  puts $out [format "%-9s %7d %9.1f  %s" $kind $count $slew $name]
}
puts $out ""
puts $out "SRAM clock pins"
puts $out [format "%-9s %9s  %s" Clock "Slew (ps)" Pin]
foreach row [lsort -index 0 [lsearch -all -inline -index 1 -exact $rows sram]] {
  lassign $row name kind clock slew
  puts $out [format "%-9s %9.1f  %s" $clock $slew $name]
}
puts $out ""
puts $out "Pins over the limit: [llength $over]"
puts $out "Pins not measured: [llength $unmeasured]"
foreach name [lrange $unmeasured 0 19] {
  puts $out "  $name"
}
puts $out ""
puts $out "Every clock tree pin, worst first"
puts $out [format "%-9s %-9s %9s  %s" Kind Clock "Slew (ps)" Pin]
foreach row $rows {
  lassign $row name kind clock slew
  puts $out [format "%-9s %-9s %9.1f  %s" $kind $clock $slew $name]
}
close $out


# ======================================================================
# Verdict
# ======================================================================

puts "$verdict  clock-slew $text"
if {!$passed} {
  error "clock slew check failed at $corner $mode"
}
