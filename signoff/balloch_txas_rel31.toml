# ----------------------------------------------------------------------
# balloch_txas_rel31.toml
# Sign-off configuration of release 3.1, the mended bubble
# ----------------------------------------------------------------------

include = ["signoff/balloch_txas_ways4.limits.toml", "signoff/power_sources_ways4.toml"]
design  = "build/rel31/src/design.json"
patience = 3

# The layout's folder; a trial in another folder is judged with
# -D layout=FOLDER
[vars]
layout = "build/rel31/pd"

# Release 2.2's patched copy with MAC_WAYS = 4, synthesized by the
# released target and script, and laid out anew by release 3.0's flow
[files]
synth = "build/rel31/syn/balloch_txas.v"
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
model = ["build/rel31/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/rel31/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/rel31/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/rel31/src/tb/models/fakeram7_128x64.sv"]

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

# The 45 spare groups (495 cells of 54.456 um2, named spare_*) hold
# every input low through a tie cell and leave every output open. The clock pins of the spare
# flip-flops are tied low off the clock trees, as in release 2.0.

# ----------------------------------------------------------------------
# Frozen footprint
# ----------------------------------------------------------------------

# Integration connects the same nets: the ports are release 2.2's,
# which are release 2.1's. Pin shapes, outline, placement and every layer
# are new, and the floorplan and scan check holds each pin segment to
# release 2.2's by ports, edge and order.
[frozen]
start = "build/rel22/pd/final.def"
keep  = ["ports"]

# ----------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------

# Release 2.0's methods added 10,712 cells to its 39,201 synthesized
# cells; the same on the four-way netlist's 38,805, without the 495 spares
[[goal]]
figure = "function_cells"
value  = "placed_cells - 495"
max    = 49517

# Release 2.1's 9,266.0 um2 without spares, less the 88.0 um2 that ways
# 4 to 7 take in the synthesized netlists (6,436.7 against 6,348.7 um2)
[[goal]]
figure = "function_cell_area_um2"
value  = "cell_area_um2 - 54.456"
max    = 9178.0

# Release 2.1's 99.95 mW less the 13.35 mW that its power report gives
# the four removed fakeram_256x64 (0.34 mW each from Liberty, 3.0 mW
# assumed), so the standard cells take at most release 2.1's 30.73 mW
[[goal]]
figure = "power_mw"
max    = 86.60

# Room for later ECOs at the slow corner, as in release 2.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050
