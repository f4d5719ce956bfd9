# ----------------------------------------------------------------------
# release_3_0_floorplan.tcl
# Release 3.0's L-shaped outline, pins and macros
# ----------------------------------------------------------------------

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

check_constraints $build_dir/reports/floorplan_check_setup.txt

# ======================================================================
# Area to place
# ======================================================================

# Flip-flops are counted at their scan twin's size, because the swap
# follows the floorplan and the outline must already hold it
set database [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> plain flavour]} {
    set master [$database findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ======================================================================
# Outline
# ======================================================================

# Bounding box W by H = 0.8 W with the northeast notch 0.3 W by 0.5 H.
# The core is the die inset by the margin m, so its area is
# (W - 2m)(H - 2m) - 0.15 W H, solved for W at the start utilization.
set utilization  0.52
set aspect       0.8
set notch_share_x 0.3
set notch_share_y 0.5
set margin       1.08
set site_width   0.054
set row_height   0.27

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$aspect - $notch_share_x * $notch_share_y * $aspect}]
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set width_exact [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Width on 10 sites and height on 2 rows, so that the notch corner
# lands on the site and row grid
set grid_x [expr {10 * $site_width}]
set grid_y [expr {2 * $row_height}]
set die_width  [expr {round($width_exact / $grid_x) * $grid_x}]
set die_height [expr {round($aspect * $width_exact / $grid_y) * $grid_y}]
set notch_x [expr {round((1.0 - $notch_share_x) * $die_width / $site_width) * $site_width}]
set notch_y [expr {round((1.0 - $notch_share_y) * $die_height / $row_height) * $row_height}]

# Release 3.0's outline was fixed at the four-way copy's first synthesis
# and is a release setting. The formula above gives the outline that the
# current netlist would take, reported beside it, and a start more than
# a point from the target utilization stops the stage.
set formula_width  $die_width
set formula_height $die_height
lassign [release_setting outline {}] die_width die_height notch_x notch_y
if {$notch_y eq ""} {
  error "the release settings name no outline"
}
set start [expr {($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - ($die_width - $notch_x) * ($die_height - $notch_y))}]
if {abs($start - $utilization) > 0.01} {
  error "start utilization [format %.3f $start] of the outline is more than a point from $utilization"
}

set core_outline [list \
  $margin $margin \
  [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]

# The die is the L's bounding box, and the notch is closed by the
# obstructions below. For a polygonal die, the floorplan and every later
# reader of the DEF draw an obstruction over the notch on every layer,
# flush with the notch edges. The router then draws a short and an
# end-of-line marker at each notch pin that abuts it, and without it the
# router takes wires closer to the edge than the sign-off's reader of the
# L then allows. The core is the L, and the rows follow it, so the notch
# needs no placement blockage.
initialize_floorplan \
  -die_area  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area $core_outline \
  -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The notch belongs to the MAC FIFOs and is closed to routing on every
# layer. The obstruction is wide metal to the router, so it stands off
# the notch edges by more than the 0.072 um that the spacing tables ask
# between wide and minimum-width wires.
set notch_gap 0.08
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
    [expr {round(($notch_x + $notch_gap) * $dbu)}] [expr {round(($notch_y + $notch_gap) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Kept in the database for the later stages and the checks
odb::dbIntProperty_create $block notch_x [expr {round($notch_x * $dbu)}]
odb::dbIntProperty_create $block notch_y [expr {round($notch_y * $dbu)}]
odb::dbDoubleProperty_create $block netlist_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block netlist_macro_area_um2 $macro_area

set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "%-28s %10.1f" "cell area (um2)"        $cell_area]
puts $report [format "%-28s %10.1f" "macro area (um2)"       $macro_area]
puts $report [format "%-28s %10.2f" "die width, formula (um)" $formula_width]
puts $report [format "%-28s %10.2f" "die height, formula (um)" $formula_height]
puts $report [format "%-28s %10.2f" "die width (um)"         $die_width]
puts $report [format "%-28s %10.2f" "die height (um)"        $die_height]
puts $report [format "%-28s %10.2f" "notch width (um)"       [expr {$die_width - $notch_x}]]
puts $report [format "%-28s %10.2f" "notch height (um)"      [expr {$die_height - $notch_y}]]
puts $report [format "%-28s %10.1f" "core area (um2)"        $core_area]
puts $report [format "%-28s %10.1f" "utilization (%)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

# ======================================================================
# Pins, macros and taps
# ======================================================================

source flow/release_3_0_pins.tcl
source flow/release_3_0_macros.tcl

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

save_stage 1_floorplan
