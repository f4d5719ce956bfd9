# ----------------------------------------------------------------------
# repair_buffers_lanes_renamed.tcl
# Repair buffer case: lane instances under another name
# ----------------------------------------------------------------------
# expect: ^FAIL  repair-buffers unit lane0_input: pattern \^u_port0.* matches no instance or port

# The lanes looked for as u_port0 and u_port1, which the netlist lacks
set unit_patterns [string map {u_lane u_port} $unit_patterns]
