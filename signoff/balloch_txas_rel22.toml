# ----------------------------------------------------------------------
# balloch_txas_rel22.toml
# Sign-off configuration of release 2.2, the mended bubble
# ----------------------------------------------------------------------

include = ["signoff/balloch_txas_eco2.limits.toml", "signoff/power_sources.toml"]
design  = "build/rel22/src/design.json"
patience = 3

# The layout's folder; a trial in another folder is judged with
# -D layout=FOLDER
[vars]
layout = "build/rel22/pd"

# Release 2.2 is release 2.1's patched copy with the mend, synthesized
# by release 2.1's target and the released script, and laid out anew by
# release 2.0's flow
[files]
synth = "build/rel22/syn/balloch_txas.v"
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
model = ["build/rel22/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/rel22/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/rel22/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/rel22/src/tb/models/fakeram7_128x64.sv"]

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

# The 49 spare groups (539 cells, named spare_*) hold every input low
# through a tie cell and leave every output open. The clock pins of the
# 49 spare flip-flops are tied low off the clock trees, to be joined to
# the nearest leaf net by the metal ECO that takes one into use; until
# then they are registers that the synthesized netlist lacks, with a
# constant clock, as in release 2.0.

# ----------------------------------------------------------------------
# Frozen footprint
# ----------------------------------------------------------------------

# Integration swaps the views and moves nothing: the ports, pin shapes,
# pin order and outline are those of release 2.0, which release 2.1
# shares, and so are the supply straps on M8 and M9 and the vias between
# them, where the bumps land. The placement, clock trees and lower
# layers are new.
[frozen]
start  = "build/rev2/pd/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# ----------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------

# Release 2.0's goals. The specification's estimate of the block's size,
# without the 539 spare cells (49 groups of 11, counted by the spare-cell
# check)
[[goal]]
figure = "function_cells"
value  = "placed_cells - 539"
max    = 50000

# Below release 1.0's standard-cell area, without the spare cells'
# 59.3 um2
[[goal]]
figure = "function_cell_area_um2"
value  = "cell_area_um2 - 59.297"
max    = 9638.4

# Below release 1.0's power at the workload
[[goal]]
figure = "power_mw"
max    = 100.2

# Room for later ECOs at the slow corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050
