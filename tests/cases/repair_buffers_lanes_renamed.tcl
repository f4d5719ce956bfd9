# ----------------------------------------------------------------------
# repair_buffers_lanes_renamed.tcl
# Repair buffer case: lane instances under another name
# ----------------------------------------------------------------------
# expect: ^FAIL  repair-buffers class "lane crossover" matches no net

# The lanes looked for as u_port0 and u_port1, which the netlist lacks
set unit_patterns [string map {u_lane u_port} $unit_patterns]
