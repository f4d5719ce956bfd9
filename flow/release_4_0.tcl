# ----------------------------------------------------------------------
# release_4_0.tcl
# Stage settings and steps of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

# Release 2.0's methods, footprint and spare groups
source flow/release_2_0.tcl

# ======================================================================
# Constraints
# ======================================================================

# The stage scripts read the released functional constraints by name.
# The speed grade's file takes their place under that name, and is read
# once here over those that the setup has read already: both files
# constrain the same objects in the same order, so each of its commands
# replaces the released one.
set speed_constraints constraints/balloch_txas_speed_func.sdc

if {[info commands source_released] eq ""} {
  rename source source_released
  proc source {args} {
    if {[lindex $args end] eq "constraints/balloch_txas_func.sdc"} {
      lset args end $::speed_constraints
    }
    uplevel 1 [list source_released {*}$args]
  }
}

source $speed_constraints

if {abs([get_property [get_clocks core_clk] period] - 833.0) > 0.01} {
  error "core_clk is not at the speed grade's period after $speed_constraints"
}

# ======================================================================
# Data-bank clock gates
# ======================================================================

# Each output slice holds two gates whose outputs clock some 300
# flip-flops. The clock is ideal at placement, so the high-fan-out split
# and the transition repair would take such an output for a data net and
# buffer it ahead of the tree builder, which then balances the branch
# behind the gate one level late. The gates and their output nets are
# held from the repair at placement until the clock tree stage.
proc data_bank_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [string match {u_lane*.u_tx_slice.*} [string map {\\ {}} [$inst getName]]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 4} {
    error "expected 4 data-bank clock gates in the output slices, found [llength $gates]"
  }
  return $gates
}

proc hold_data_bank_gates {held} {
  foreach inst [data_bank_gates] {
    $inst setDoNotTouch $held
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch $held
      }
    }
  }
}

rename release_step_before_repair release_2_0_step_before_repair

proc release_step_before_repair {} {
  hold_data_bank_gates 1
  release_2_0_step_before_repair
}

if {[info exists ::env(STAGE_IN)] && [file tail $::env(STAGE_IN)] eq "5_place.odb"} {
  hold_data_bank_gates 0
}

# ======================================================================
# Setup repair margin
# ======================================================================

# The release keeps 42 ps of setup at sign-off, 5% of the period, for
# later metal ECOs. The released stage scripts repair setup at zero
# margin after the tree and on the global routes, so the speed grade
# gives those calls a margin of its own. A call that names a margin, as
# the ECO stage's does, keeps it.
set release_settings(setup_margin) 45.0

if {[info commands repair_timing_released] eq ""} {
  rename repair_timing repair_timing_released
  proc repair_timing {args} {
    if {"-setup" in $args && "-setup_margin" ni $args} {
      lappend args -setup_margin [release_setting setup_margin 0.0]
    }
    uplevel 1 [list repair_timing_released {*}$args]
  }
}
