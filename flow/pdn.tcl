# ----------------------------------------------------------------------
# pdn.tcl
# Rails, M8/M9 mesh and SRAM grids
# ----------------------------------------------------------------------

source flow/setup.tcl

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Standard cell grid
# ======================================================================

# Rails on M1 and M2, M5 straps joining them, and the M8/M9 mesh above,
# all by stacked vias. A rail and an M8 strap run the same way, so the
# rails cannot reach the mesh without a vertical layer between; M5 keeps
# the stacks off M6 and M7 except under the M8 straps. The drop along
# the rails between M5 straps dominates, so the M5 pitch is set by the
# 2% limit; it takes a fifth of the M5 tracks. Pitches are per net, and
# the two nets interleave. Mesh straps of 1.6 um keep the 1.0 um spacing
# that wide M8 and M9 need.
set m5_width    0.12
set m5_pitch    2.7
set mesh_width  1.6
set mesh_pitch  5.4

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset 0.675
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset 2.7

# The kit's deck wants wider cut spacing than pdngen's default arrays
# from V6 upward. A stack from M5 to M8 is held to eight rows of cuts,
# because under a whole mesh strap its M6 pad stands 1.54 um tall
# against the deck's 0.64 um limit, and V7 overhangs the shorter M6-M7
# array. Eight rows give a 0.60 um pad and the same count on every cut
# layer.
set stack_rows 8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# SRAM grids
# ======================================================================

# The fakeram supply pins are M4 bars across the macro. M5 straps cross
# them and rise to the M8 mesh.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen -failed_via_report $build_dir/reports/failed_vias.txt

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ======================================================================
# Supply feed points
# ======================================================================

# Bumps on a 40 um pitch for each net, the two nets staggered by half a
# pitch, each an assumed 16 um pad. A pad feeds every M9 strap of its
# net that crosses it, at the pad's centre.
set bump_pitch 40.0
set bump_pad   16.0
set dbu [$block getDefUnits]
set die [$block getDieArea]
foreach net_name {VDD VSS} offset {10.0 30.0} volts [list $supply_voltage 0.0] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set sources [open $build_dir/$net_name.vsrc w]
  for {set x $offset} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
        if {abs($centre - $x) <= $bump_pad / 2 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
          puts $sources [format "%.3f, %.3f, %.3f, %.2f" $centre $y [expr {($x1 - $x0) / double($dbu)}] $volts]
        }
      }
    }
  }
  close $sources
}

save_stage 2_pdn
