# ----------------------------------------------------------------------
# release_2_0.tcl
# Stage settings and steps of release 2.0
# ----------------------------------------------------------------------

source flow/spares.tcl
source flow/size_drivers.tcl

# ======================================================================
# Spare cells
# ======================================================================

# One group serves the changes that the specification expects (section
# 12.3): two-input gates of each kind for a verdict or enable term, an
# AOI22 and an OAI22 with the inverters for a select, a buffer, and a
# scan flip-flop for a register bit. One tie cell holds every input low.
set release_settings(spare_prefix) spare_
set release_settings(spare_tie)     TIELOx1_ASAP7_75t_R
set release_settings(spare_tie_pin) L
set release_settings(spare_mix) {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}

# A square grid of 30 um leaves no point more than 21 um from a group;
# groups are then added until every row lies within 25 um of one
set release_settings(spare_pitch)   30.0
set release_settings(spare_reach)   25.0
set release_settings(spare_channel) 10.0
set release_settings(spare_halo)    2.0

# Strips in front of the pin segments where the port buffers stand, in
# um: west edge, the notch's vertical and horizontal edges, and the west
# part of the north edge. A group there stands behind the port buffers.
set release_settings(spare_strips) {
  {0.0     0.0    4.5    185.76}
  {158.42  92.88  162.92 185.76}
  {162.92  88.38  232.74 92.88}
  {0.0     181.26 30.0   185.76}
}

# The spare flip-flops' clocks are tied low, off the clock trees: a
# flip-flop on a leaf would load it and shift its skew for a register
# that does nothing, and a metal ECO joins the clock pin to the nearest
# leaf net when the flip-flop is taken into use. The constraint check
# lists these pins apart, with this reason.
set release_settings(tied_clocks) {
  spare_g*_flop/CLK "spare flip-flop, clock tied low off the tree until a metal ECO joins it to a leaf net"
}

proc release_step_after_scan_swap {} {
  place_spare_groups
}

# ======================================================================
# Scan enable tree
# ======================================================================

# Release 1.0's tree of BUFx4 cells, each driving up to 24 scan enables,
# missed the transition limit on all 512 of its leaf nets, and repair
# after the clock tree put a buffer on each. BUFx8 drives them within it.
set release_settings(scan_tree_buffer) BUFx8_ASAP7_75t_R

# ======================================================================
# Transition repair by sizing
# ======================================================================

# Drivers are sized to meet 64 ps on the placement's estimates, 20% under
# the 80 ps limit, because design repair keeps a margin for what routing
# adds and buffers any net inside it. Where no drive meets it, the
# driver keeps the drive that comes nearest. Nets of more than 32 loads
# that still miss get one strong buffer per 30 fF of load. The sized
# drivers are held during the first repair so that it buffers behind
# them rather than size them down again; the flow's own rounds follow.
set release_settings(size_target)    64.0
set release_settings(size_keep_best) 1

# Flip-flops of drive 4 load the clock a third more than those of drives
# 2 and 3, which cost the same. Only the sizing at placement may choose
# them; the repairs of the later stages keep to drives 1 to 3.
if {[info exists ::env(STAGE_IN)]
    && [file tail $::env(STAGE_IN)] in {5_place.odb 6_cts.odb 7_grt.odb 8_route.odb 9_eco.odb}} {
  set_dont_use {SDFHx4_ASAP7_75t_*}
}

# Hold repair aims 10 ps past the checks rather than release 1.0's 20.
# The ECO stage repairs at zero margin on the extracted layout what the
# step from estimated to extracted wires takes.
set hold_margin 10

proc release_step_before_repair {} {
  global build_dir
  set target [release_setting size_target 64.0]
  set report $build_dir/reports/place_sizing.txt
  file delete $report
  set_opt_config -disable_buffer_pruning 1
  estimate_parasitics -placement
  set keep_best [release_setting size_keep_best 1]
  size_drivers -target $target -rounds 3 -keep_best $keep_best -report $report
  estimate_parasitics -placement
  split_high_fanout -target $target -cluster_load 30.0 -report $report
  estimate_parasitics -placement
  size_drivers -target $target -rounds 2 -keep_best $keep_best

  global sized_drivers
  set block [ord::get_db_block]
  set held {}
  foreach name [array names sized_drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  estimate_parasitics -placement
  repair_design
  detailed_placement
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# ======================================================================
# Output slice regions
# ======================================================================

# Each lane's output slice holds the skid registers that the MAC ready
# loads, and in release 1.0 they stood up to 164 um from the ready pin.
# A region in front of each output segment, behind the strip of its
# port buffers, keeps them near their pins. Boxes in um: lane 0 west of
# the notch's vertical edge, below the lane 0 counter banks; lane 1
# south of the notch's horizontal edge, west of the lane 1 counter banks.
set release_settings(slice_regions) {
  lane0_output u_lane0.u_tx_slice. {128.0 93.5 158.0 139.0}
  lane1_output u_lane1.u_tx_slice. {166.0 58.0 211.0 88.0}
}

proc release_step_before_global_placement {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  foreach {name prefix box} [release_setting slice_regions {}] {
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set members 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
        $region addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "region $name holds no cell of $prefix"
    }
    puts "region $name: $members cells"
  }
}
