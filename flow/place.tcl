# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan stitch, repair, detailed placement
# ----------------------------------------------------------------------

source flow/setup.tcl

set block [ord::get_db_block]

# ======================================================================
# Global placement
# ======================================================================

# Timing weights the nets but leaves the netlist alone. The placer's own
# repair passes added some 22,000 inverters and buffers, three in ten
# cells of the layout, that setup did not need. Slew and load are
# repaired below, and setup after the tree.
set place_density [release_setting place_density 0.65]
release_step before_global_placement
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

source flow/scan_stitch.tcl
save_stage 4_global

# ======================================================================
# Repair and legalization
# ======================================================================

# A release may size or buffer ahead of the repair
release_step before_repair

# A second round mends the slews that legalization moved past the limit
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
check_placement -verbose
check_macros

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints $build_dir/reports/place_check_setup.txt

save_stage 5_place

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $build_dir/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/place_design_rules.txt

# ======================================================================
# Static drop estimate
# ======================================================================

# Cell power from the timer's default activity, plus the 3 mW that the
# specification gives each SRAM, fed at the bump points of the grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
report_power > $build_dir/reports/place_power.txt
set worst_drop {}
foreach net_name {VDD VSS} {
  set voltages $build_dir/reports/place_ir_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $build_dir/$net_name.vsrc -voltage_file $voltages
  set drop 0.0
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {max($drop, $net_name eq "VDD" ? $supply_voltage - $volts : $volts)}]
  }
  close $csv
  lappend worst_drop $net_name [format "%.1f%%" [expr {100.0 * $drop / $supply_voltage}]]
}

# ======================================================================
# Summary
# ======================================================================

set dbu [$block getDefUnits]
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

# The database keeps the core as its bounding box, so the notch is
# taken off
set die_box [$block getDieArea]
set core    [$block getCoreArea]
lassign [notch_corner] notch_x notch_y
set margin [expr {[$core xMin] - [$die_box xMin]}]
set core_area [expr {(double([$core dx]) * [$core dy]
  - double([$core xMax] - $notch_x + $margin) * ([$core yMax] - $notch_y + $margin)) / ($dbu * $dbu)}]

set summary $build_dir/reports/place_summary.txt
set report [open $summary w]
foreach {label value} [list \
  "instances"        [llength [$block getInsts]] \
  "SLVT cells (%)"   [format %.1f [expr {100.0 * $slvt_cells / $cells}]] \
  "cell area (um2)"  [format %.1f $cell_area] \
  "macro area (um2)" [format %.1f $macro_area] \
  "core area (um2)"  [format %.1f $core_area] \
  "utilization (%)"  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  "static drop VDD"  [dict get $worst_drop VDD] \
  "static drop VSS"  [dict get $worst_drop VSS]] {
  puts $report [format "%-20s %12s" $label $value]
}
close $report

report_wns                 -digits 1 >> $summary
report_tns                 -digits 1 >> $summary
report_worst_slack -max    -digits 1 >> $summary
report_worst_slack -min    -digits 1 >> $summary
