# ----------------------------------------------------------------------
# balloch_txas_eco2.toml
# Sign-off configuration of release 2.1, the metal-only ECO
# ----------------------------------------------------------------------

include = ["signoff/balloch_txas_eco2.limits.toml", "signoff/power_sources.toml"]
design  = "build/eco2/src/design.json"
patience = 3

# The ECO layout's folder; a trial in another folder is judged with
# -D layout=FOLDER
[vars]
layout = "build/eco2/pd"

# The reference netlist is release 2.1's patched copy, synthesized by the
# released target and script
[files]
synth = "build/eco2/syn/balloch_txas.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/balloch_txas_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/balloch_txas_shift.sdc"]

# ----------------------------------------------------------------------
# Ports that the specification gives no budget
# ----------------------------------------------------------------------

# Clocks, resets and scan ports; the locked entries bind every stream and
# register port first
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco2/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco2/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco2/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco2/src/tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched after the floorplan"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# Scan shift bypasses the reset synchronizers, so there the raw resets
# reach the registers directly
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "mgmt_rst_n"]
reason = "in scan_mode the reset synchronizers are bypassed and both clocks run at 10 ns"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.sync", "u_reg_mgmt.ready_first"]
reason = "asserted asynchronously, released through a two-stage synchronizer; it also clears the first flip-flop of the core-ready synchronizer"

[[crossing]]
scheme = "reset"
from   = ["mgmt_rst_n"]
to     = ["u_mgmt_reset.meta", "u_mgmt_reset.sync"]
reason = "asserted asynchronously, released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_mgmt.req_level", "u_reg_core.ack_level", "u_reg_core.busy_level", "u_reg_core.ready_level"]
reason = "register-port handshake levels: request in two stages, acknowledge in three, busy in two, core-ready through one asynchronously cleared flip-flop and two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_mgmt.req_we", "u_reg_mgmt.req_addr", "u_reg_mgmt.req_wdata"]
to     = ["u_reg_core.take_we", "u_reg_core.take_addr", "u_reg_core.take_wdata"]
reason = "request fields held while the request level is high, copied when the synchronized level is taken"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.core_rdata"]
to     = ["u_reg_mgmt.reg_rdata"]
reason = "read data held until the acknowledge falls, registered at the edge that raises reg_ack"

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "txas_counters"
text   = ["default: count_bank = BANK_TAG;"]
reason = "the lookup gives only the pass, spoof and tag kinds, so no counter update carries kind 3"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The change takes spare_g3_flop as the register entry_spoof_check_off
# and spare_g3_and2 as a gate (flow/eco2.tcl writes the list). The other
# 48 groups hold every input low through their tie cell and leave every
# output open, as in release 2.0, and need no entry here.

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------

# A metal-only change: the cells, fill included, stand where release 2.0
# put them, and so do its ports, pins, outline, clock tree and supply
# straps. Only the flip-flop taken from the spares joins the tree.
[frozen]
start  = "build/rev2/pd/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["spare_g3_flop"]
reason = "the spare flip-flop that becomes entry_spoof_check_off joins the leaf net clknet_leaf_373_core_clk"

# ----------------------------------------------------------------------
# ECO bounds
# ----------------------------------------------------------------------

# Spare cells only
[[goal]]
figure = "cells_added"
max    = 0

# Unused spare cells stay in place, tied
[[goal]]
figure = "cells_removed"
max    = 0

# No master changes, so the base layers stay
[[goal]]
figure = "cells_resized"
max    = 0

# Every cell keeps its place
[[goal]]
figure = "cells_moved"
max    = 0

# Only the 8 nets whose pins the change alters (build/eco2/pd/changed_nets.txt)
[[goal]]
figure = "nets_rerouted"
max    = 8

# Release 2.0's room for later ECOs at the slow corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050

# Release 2.0's bound, below release 1.0's power at the workload
[[goal]]
figure = "power_mw"
max    = 100.2
