# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM gates, repair at both corners
# ----------------------------------------------------------------------

set corners {slow fast}
source flow/setup.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# ======================================================================
# Port buffers and constant nets
# ======================================================================

# Every switching port meets a buffer of its own before the logic
buffer_ports

# Both modes hold scan_en and scan_mode constant, so repair passes over
# their trees, while sign-off still holds those nets to the 80 ps slew
# limit. Design repair runs with the case analysis lifted.
estimate_parasitics -placement
repair_design_with_scan_controls

# ======================================================================
# SRAM clock gates
# ======================================================================

# Each SRAM clock pin (25 fF) is driven by the ICGx8DC of its wrapper,
# or by that gate and a buffer, which keep the 50 ps slew at SS only
# within about 20 um of the pin. Gate and buffer go beside the pin, just
# outside the macro halo, and are held there once legal.
set pin_gap   [expr {$macro_halo + 0.5}]
set pin_reach 20.0

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Cells from the SRAM clock pin back to its clock gate
proc sram_clock_drivers {pin} {
  set drivers {}
  set net [$pin getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    lappend drivers $driver
    if {[string match ICG* $master]} {
      return $drivers
    }
    if {![string match BUF* $master]} {
      error "[[$pin getInst] getName]/clk is driven by $master, not by a clock gate"
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc place_by_pin {inst pin} {
  global pin_gap
  set dbu   [[ord::get_db_block] getDefUnits]
  set macro [$pin getInst]
  set box   [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  set gap   [expr {round($pin_gap * $dbu)}]
  # The pins face west in R0 and east in MY
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - $width}]
  }
  set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax] - [[$inst getMaster] getHeight]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc hold_by_pins {} {
  global pin_reach
  set dbu [[ord::get_db_block] getDefUnits]
  foreach pin [sram_clock_pins] {
    set pin_box [$pin getBBox]
    foreach driver [sram_clock_drivers $pin] {
      set box [$driver getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0)
                         + abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0)) / $dbu}]
      if {$distance > $pin_reach} {
        error "[$driver getName] stands [format %.1f $distance] um from its SRAM clock pin"
      }
      $driver setPlacementStatus FIRM
    }
  }
}

foreach pin [sram_clock_pins] {
  place_by_pin [lindex [sram_clock_drivers $pin] end] $pin
}
detailed_placement
hold_by_pins

# ======================================================================
# Trees
# ======================================================================

# Both trees from strong LVT buffers. The SRAM gates are sinks of the
# register tree, so each SRAM is clocked with the flip-flops around it.
set clock_buffers {BUFx12f_ASAP7_75t_L}
set root_buffer   BUFx16f_ASAP7_75t_L

# The tree is built to 40 ps, so that the 50 ps clock limit still holds
# on extracted wires. The constraints restore 50 ps after the tree.
set_max_transition 40 -clock_path [all_clocks]

# The trunk rule below replaces the tree's own
clock_tree_synthesis \
  -buf_list  $clock_buffers \
  -root_buf  $root_buffer \
  -apply_ndr none

# The tree builder puts a buffer behind each SRAM gate and may place it
# far from the pin, so it joins the gate
foreach pin [sram_clock_pins] {
  foreach driver [lrange [sram_clock_drivers $pin] 0 end-1] {
    place_by_pin $driver $pin
  }
}
detailed_placement
hold_by_pins

# ======================================================================
# Trunk rule
# ======================================================================

# Nets that reach no register or SRAM clock pin, through tree buffers
# and into the SRAM clock gates, form the trunk. They route on M6 and M7
# at double spacing. The kit's width table on these layers (0.032,
# 0.16, 0.288 um and up) has no double width, and the router writes a
# double-width rule there at the least width as taper, without its
# spacing. The rule therefore keeps the least width.
create_ndr -name clock_trunk -spacing {M6:M7 *2}

proc trunk_nets {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend outputs [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend outputs [$inst findITerm GCLK]
    } else {
      return {}
    }
  }
  if {![llength $outputs]} {
    return {}
  }
  set found [list $net]
  foreach output $outputs {
    lappend found {*}[trunk_nets [$output getNet]]
  }
  return $found
}

set trunk {}
foreach port {core_clk mgmt_clk} {
  lappend trunk {*}[trunk_nets [[$block findBTerm $port] getNet]]
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ======================================================================
# Propagated clocks
# ======================================================================

# Port budgets now count from the registers' mean clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
source constraints/balloch_txas_func.sdc
estimate_parasitics -placement

# ======================================================================
# Repair at both corners
# ======================================================================

# Sizing alone closes setup after the tree. Allowed to buffer, the repair
# traded upsized gates for about 4,000 more buffers at equal slack, and
# -skip_buffering did not stop that once a few ends still missed after
# sizing, so the moves are named. Setup repair on the global routes keeps
# buffering for what sizing misses.
repair_timing -setup -sequence {size swap vt_swap}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

check_placement -verbose
check_macros
check_supplies
check_constraints $build_dir/reports/cts_check_setup.txt

save_stage 6_cts

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
stage_reports cts
