# ----------------------------------------------------------------------
# route.tcl
# Global route with repair, then detailed route
# ----------------------------------------------------------------------

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# The Makefile runs the global step (7_grt) and the detailed step
# (8_route) as stages of their own
set step $::env(ROUTE_STEP)

# ======================================================================
# Global route
# ======================================================================

# The clock range binds the trunk in global routing alone, and the
# detailed route then takes short trunk nets down to M4 and M5. Each
# trunk net, the nets into the SRAM clock gates included, is known by its
# rule and held to M6 and M7 by the router's own per-net range, which the
# tool hooks name.
source $::env(PNR_HOOKS)
set trunk {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk [$net getName]
  }
}
hold_net_layers $trunk $clock_layers

# Signals on M2 to M7 and trunks on M6 and M7 come from the setup. No
# layer adjustment is set, because the congestion map of the first route
# peaks only in front of the SRAM pins, no layer is over 26% used in
# all, and the detailed route closes on the unadjusted guides.
if {$step eq "global"} {
  global_route -verbose -congestion_report_file $build_dir/reports/grt_congestion.rpt

  estimate_parasitics -global_routing
  repair_design_with_scan_controls
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin

  # Moved and new cells are legalized and their nets routed again
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # The kit's LEF states no antenna rules, so the check must find
  # nothing. Bridges on the upper layers would mend what it found.
  if {[check_antennas -report_file $build_dir/reports/grt_antenna.txt] > 0} {
    repair_antennas -jumper_only
    if {[check_antennas] > 0} {
      error "antenna violations remain after repair"
    }
  }

  check_placement -verbose
  check_supplies
  check_constraints $build_dir/reports/grt_check_setup.txt
  write_guides $build_dir/7_grt.guide
  save_stage 7_grt

  estimate_parasitics -global_routing
  stage_reports grt
}

# ======================================================================
# Detailed route
# ======================================================================

if {$step eq "detailed"} {
  set drc_report $build_dir/reports/route_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1

  # Every marker fails the stage
  set markers {}
  set report [open $drc_report]
  while {[gets $report line] >= 0} {
    if {[regexp {violation type: (.*)} $line -> kind]} continue
    if {[regexp {srcs: (.*)} $line -> sources]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $line -> x0 y0 x1 y1 layer]} {
      lappend markers "$kind $layer ($x0, $y0) $sources"
    } elseif {[string trim $line] ne ""} {
      error "unread line in $drc_report: $line"
    }
  }
  close $report

  set summary [open $build_dir/reports/route_summary.txt w]
  puts $summary [format "%-32s %8d" "router markers" [llength $markers]]
  foreach marker [lrange $markers 0 19] {
    puts $summary "  $marker"
  }
  close $summary
  if {[llength $markers]} {
    error "[llength $markers] routing violations, first: [lindex $markers 0]"
  }

  check_antennas -report_file $build_dir/reports/route_antenna.txt
  report_held_layers $build_dir/reports/route_trunk_layers.txt
  save_stage 8_route
}
