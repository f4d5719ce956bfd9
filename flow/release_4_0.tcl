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
