# ----------------------------------------------------------------------
# balloch_txas_speed_func.sdc
# Functional mode constraints of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Test controls
# ======================================================================

# Scan and its reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_mode]
# Chains capture and clock gates follow their enables, since shift is
# timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Grade set-up
# ======================================================================

source constraints/grade.tcl

# ======================================================================
# Port drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         4                                  [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# ======================================================================
# core_clk: scheduler side, lanes 0 and 1
# ======================================================================

set sch_inputs  [get_ports -filter "direction == input"  sch*]
set sch_outputs [get_ports -filter "direction == output" sch*]

set_input_delay  {*}$core_outside -max 400 $sch_inputs
set_input_delay  {*}$core_outside -min   0 $sch_inputs
set_output_delay {*}$core_outside -max 400 $sch_outputs
set_output_delay {*}$core_outside -min   0 $sch_outputs

# ======================================================================
# core_clk: MAC side, lanes 0 and 1
# ======================================================================

set mac_inputs  [get_ports -filter "direction == input"  mac*]
set mac_outputs [get_ports -filter "direction == output" mac*]

set_input_delay  {*}$core_outside -max 350 $mac_inputs
set_input_delay  {*}$core_outside -min   0 $mac_inputs
set_output_delay {*}$core_outside -max 350 $mac_outputs
set_output_delay {*}$core_outside -min   0 $mac_outputs

# ======================================================================
# mgmt_clk: register port
# ======================================================================

set reg_inputs  [get_ports -filter "direction == input"  reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$mgmt_outside -max 2000 $reg_inputs
set_input_delay  {*}$mgmt_outside -min    0 $reg_inputs
set_output_delay {*}$mgmt_outside -max 2000 $reg_outputs
set_output_delay {*}$mgmt_outside -min    0 $reg_outputs

# ======================================================================
# Scan ports
# ======================================================================

# Chains 0 to 14 are clocked by core_clk and chain 15 by mgmt_clk. Here
# the ports carry only chain data, timed like their clock's interface.
set core_scan_in  [get_ports {scan_in[14:0]}]
set core_scan_out [get_ports {scan_out[14:0]}]
set mgmt_scan_in  [get_ports {scan_in[15]}]
set mgmt_scan_out [get_ports {scan_out[15]}]

set_input_delay  {*}$core_outside -max  400 $core_scan_in
set_input_delay  {*}$core_outside -min    0 $core_scan_in
set_output_delay {*}$core_outside -max  400 $core_scan_out
set_output_delay {*}$core_outside -min    0 $core_scan_out
set_input_delay  {*}$mgmt_outside -max 2000 $mgmt_scan_in
set_input_delay  {*}$mgmt_outside -min    0 $mgmt_scan_in
set_output_delay {*}$mgmt_outside -max 2000 $mgmt_scan_out
set_output_delay {*}$mgmt_outside -min    0 $mgmt_scan_out

# ======================================================================
# Resets
# ======================================================================

# Both resets assert asynchronously and are released through their own
# two-stage synchronizers. The assertion must reach the synchronizer
# clears and the pin gates within one cycle of its domain.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# Release is synchronized, so the port has no hold relation
set_false_path -hold -from [get_ports core_rst_n]
# Management reset, bounded like the core reset
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# Release is synchronized, so the port has no hold relation
set_false_path -hold -from [get_ports mgmt_rst_n]

# ======================================================================
# Register port crossing
# ======================================================================

# The clocks are asynchronous and the register-port handshake is the
# only path between them. Levels pass two-stage synchronizers and fields
# cross as held data, so one core cycle keeps the data ahead of its
# synchronized qualifier.
set_max_delay 833 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Acknowledge, busy and read data, bounded the same way
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# Capture across the crossing has no hold relation
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Capture across the crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
