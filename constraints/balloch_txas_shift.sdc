# ----------------------------------------------------------------------
# balloch_txas_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Test controls
# ======================================================================

# Scan mode: reset synchronizers bypassed, SRAM enables held off
set_case_analysis 1 [get_ports scan_mode]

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
# Scan ports
# ======================================================================

# Chains 0 to 14 are clocked by core_clk and chain 15 by mgmt_clk
set core_scan_in  [get_ports {scan_in[14:0]}]
set core_scan_out [get_ports {scan_out[14:0]}]
set mgmt_scan_in  [get_ports {scan_in[15]}]
set mgmt_scan_out [get_ports {scan_out[15]}]

# The tester switches scan_en between shift and capture, so it is timed
# as a signal of the core test clock rather than held. Its change must
# reach every scan flip-flop and clock gate test enable within one test
# cycle, with the scan inputs' budget.
set_input_delay  {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min    0 [get_ports scan_en]
# The mgmt_clk chain takes scan_en across the clocks, which keep no
# phase relation, so one test cycle from the port bounds it there
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mgmt_clk]
# The tester holds scan_en through the whole test cycle around each
# mgmt_clk edge, so that side has no hold relation
set_false_path -hold -from [get_ports scan_en] -to [get_clocks mgmt_clk]

set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min    0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min    0 $core_scan_out
set_input_delay  {*}$mgmt_outside -max 2000 $mgmt_scan_in
set_input_delay  {*}$mgmt_outside -min    0 $mgmt_scan_in
set_output_delay {*}$mgmt_outside -max 2000 $mgmt_scan_out
set_output_delay {*}$mgmt_outside -min    0 $mgmt_scan_out

# ======================================================================
# Functional ports
# ======================================================================

set sch_inputs  [get_ports -filter "direction == input"  sch*]
set sch_outputs [get_ports -filter "direction == output" sch*]
set mac_inputs  [get_ports -filter "direction == input"  mac*]
set mac_outputs [get_ports -filter "direction == output" mac*]
set reg_inputs  [get_ports -filter "direction == input"  reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$core_outside -max  400 $sch_inputs
set_input_delay  {*}$core_outside -min    0 $sch_inputs
set_output_delay {*}$core_outside -max  400 $sch_outputs
set_output_delay {*}$core_outside -min    0 $sch_outputs
set_input_delay  {*}$core_outside -max  350 $mac_inputs
set_input_delay  {*}$core_outside -min    0 $mac_inputs
set_output_delay {*}$core_outside -max  350 $mac_outputs
set_output_delay {*}$core_outside -min    0 $mac_outputs
set_input_delay  {*}$mgmt_outside -max 2000 $reg_inputs
set_input_delay  {*}$mgmt_outside -min    0 $reg_inputs
set_output_delay {*}$mgmt_outside -max 2000 $reg_outputs
set_output_delay {*}$mgmt_outside -min    0 $reg_outputs

# ======================================================================
# Resets
# ======================================================================

# In scan mode each reset bypasses its synchronizer and reaches every
# register of its domain. It is held inactive while the chains shift,
# so one shift cycle bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# The tester releases the reset between shifts, so no hold relation
set_false_path -hold -from [get_ports core_rst_n]
# Management reset, bounded like the core reset
set_max_delay 10000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# The tester releases the reset between shifts, so no hold relation
set_false_path -hold -from [get_ports mgmt_rst_n]

# ======================================================================
# Register port crossing
# ======================================================================

# The clocks keep no phase relation in shift either. No chain crosses
# between them, and the register-port paths keep their functional bound
# of one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Acknowledge, busy and read data, bounded the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# Capture across the crossing has no hold relation
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Capture across the crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
