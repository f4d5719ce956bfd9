# ----------------------------------------------------------------------
# balloch_txas_eco1.toml
# Sign-off configuration of release 1.1, the first ECO
# ----------------------------------------------------------------------

include = ["signoff/balloch_txas_eco1.limits.toml", "signoff/power_sources.toml"]
design  = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/eco1/syn/balloch_txas.v"
def   = "build/eco1/pd/final.def"
gds   = "build/eco1/pd/final.gds"

# ----------------------------------------------------------------------
# Modes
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
model = ["build/eco1/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco1/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco1/src/tb/models/fakeram7_128x64.sv"]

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
# Frozen layout
# ----------------------------------------------------------------------

# The ECO starts from release 1.0's routed and repaired layout before
# fill, so every filler is new. The supply straps on M8 and M9 and the
# vias between them carry no signal and must not change.
[frozen]
start  = "build/pd/9_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]

# ----------------------------------------------------------------------
# ECO bounds
# ----------------------------------------------------------------------

# One AND2 for each pair of MAC ways
[[goal]]
figure = "cells_added"
max    = 4

# The change adds gates and rewires pins, and removes nothing
[[goal]]
figure = "cells_removed"
max    = 0

# No start cell changes its master
[[goal]]
figure = "cells_resized"
max    = 0

# Every start cell is locked while the new gates are legalized
[[goal]]
figure = "cells_moved"
max    = 0

# The 12 nets whose pins change and the 3 neighbours that the recorded
# trial's detailed route moved (runs/010)
[[goal]]
figure = "nets_rerouted"
max    = 15
