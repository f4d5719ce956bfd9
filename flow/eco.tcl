# ----------------------------------------------------------------------
# eco.tcl
# Post-route repair on the extracted routed layout
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# ======================================================================
# Extracted timing
# ======================================================================

# Extraction drops the router's patches from the wires in memory, so a
# session that extracts never writes the layout. The first step extracts
# and writes the parasitics alone; the second reads them and repairs.
set step $::env(ECO_STEP)
set spef $build_dir/9_eco_input.spef

# Both corners take the kit's one set of extraction rules
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# The constraints are read again on the extracted wires, so that the
# port budgets count from the extracted mean arrival, as in sign-off
foreach corner $corners {
  read_spef -corner $corner $spef
}
source constraints/balloch_txas_func.sdc

# Setup and hold are repaired where they fail, at zero margin: the
# layout was closed with margins before routing, and a post-route
# margin would pad paths that already pass
set eco_setup_margin 0
set eco_hold_margin  0

proc violations {} {
  global corners
  set counts {}
  foreach corner $corners {
    dict set counts "setup worst $corner (ps)" [format %.1f [worst_slack -max -corner $corner]]
    dict set counts "hold worst $corner (ps)"  [format %.1f [worst_slack -min -corner $corner]]
  }
  dict set counts "slew violations"        [sta::max_slew_violation_count]
  dict set counts "capacitance violations" [sta::max_capacitance_violation_count]
  dict set counts "fanout violations"      [sta::max_fanout_violation_count]
  return $counts
}

proc needs_repair {counts} {
  global corners eco_setup_margin eco_hold_margin
  foreach corner $corners {
    if {[dict get $counts "setup worst $corner (ps)"] < $eco_setup_margin
        || [dict get $counts "hold worst $corner (ps)"] < $eco_hold_margin} {
      return 1
    }
  }
  expr {[dict get $counts "slew violations"] + [dict get $counts "capacitance violations"]
        + [dict get $counts "fanout violations"] > 0}
}

# Master and location of every instance
proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# ======================================================================
# Repair
# ======================================================================

set before   [violations]
set original [cell_snapshot]

if {[needs_repair $before]} {
  global_route -start_incremental

  repair_design_with_scan_controls
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap vt_swap buffer}
  repair_timing -hold -hold_margin $eco_hold_margin

  # Cells that kept master and place are locked while the new and
  # resized ones are legalized, so that nothing else moves
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name]
        && [lindex [dict get $original $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins changed or moved are taken up, and
  # only those nets are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name]
        || [dict get $original $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set drc_report $build_dir/reports/eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set markers [regexp -all {violation type} [read [set file [open $drc_report]]]]
  close $file
  if {$markers > 0} {
    error "$markers routing violations after the ECO, see $drc_report"
  }
}

# Written before the figures after the ECO are extracted
check_placement -verbose
check_macros
save_stage 9_eco
if {[info exists touched]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  source constraints/balloch_txas_func.sdc
}

# ======================================================================
# Record
# ======================================================================

set after [violations]

set added   {}
set resized {}
set moved   {}
set current [cell_snapshot]
dict for {name entry} $current {
  if {![dict exists $original $name]} {
    lappend added "$name [lindex $entry 0]"
  } elseif {[lindex [dict get $original $name] 0] ne [lindex $entry 0]} {
    lappend resized "$name [lindex [dict get $original $name] 0] -> [lindex $entry 0]"
  } elseif {[dict get $original $name] ne $entry} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $original] {
  if {[dict exists $current $name]} continue
  set name
}]

set report [open $build_dir/reports/eco.txt w]
puts $report [format "%-28s %10s %10s" "" Before After]
dict for {label value} $before {
  puts $report [format "%-28s %10s %10s" $label $value [dict get $after $label]]
}
puts $report ""
puts $report [format "%-28s %10d" "cells added"   [llength $added]]
puts $report [format "%-28s %10d" "cells removed" [llength $removed]]
puts $report [format "%-28s %10d" "cells resized" [llength $resized]]
puts $report [format "%-28s %10d" "cells moved"   [llength $moved]]
if {[info exists touched]} {
  puts $report [format "%-28s %10d" "nets routed again" [dict size $touched]]
} else {
  puts $report "nothing violated, so nothing was changed"
}
foreach line [concat [lmap entry $added {string cat "added   " $entry}] \
                     [lmap entry $removed {string cat "removed " $entry}] \
                     [lmap entry $resized {string cat "resized " $entry}] \
                     [lmap entry $moved {string cat "moved   " $entry}]] {
  puts $report "  $line"
}
close $report

if {[needs_repair $after]} {
  puts "ECO: violations remain, see $build_dir/reports/eco.txt"
}

