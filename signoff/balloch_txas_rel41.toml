# ----------------------------------------------------------------------
# balloch_txas_rel41.toml
# Sign-off configuration of release 4.1, the mended bubble
# ----------------------------------------------------------------------

# The speed grade's limits alone: the released file would bind core_clk
# at 1 ns first
include = ["signoff/balloch_txas_speed.limits.toml", "signoff/power_sources.toml"]
design  = "$src/design.json"
patience = 3

# The copy, its netlist and its layout; a trial in other folders is
# judged with -D src=FOLDER, -D synth=NETLIST or -D layout=FOLDER
[vars]
src    = "build/rel41/src"
synth  = "build/rel41/syn/balloch_txas.v"
layout = "build/rel41/pd"

# The reference netlist is the speed grade's copy, synthesized by the
# released target and script at 833 ps
[files]
synth = "$synth"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/balloch_txas_speed_func.sdc"]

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
model = ["$src/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["$src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["$src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["$src/tb/models/fakeram7_128x64.sv"]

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
# constant clock. structure, equiv, rtl, clocks, constrained, lvs and
# frozen judged them on release 2.0's first routed trial, and gatesim too
# on its whole run, with no entry here (runs/012 and runs/013).

# ----------------------------------------------------------------------
# Frozen footprint
# ----------------------------------------------------------------------

# Integration swaps the views and moves nothing: the ports, pin shapes,
# pin order and outline are release 2.2's, which are release 2.1's, and
# so are the supply straps on M8 and M9 and the vias between them, where
# the bumps land. The placement, clock trees and lower layers are new.
[frozen]
start  = "build/rel22/pd/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# ----------------------------------------------------------------------
# Goals of the release
# ----------------------------------------------------------------------

# Release 2.0's methods added 10,712 cells to its 39,201 synthesized
# cells; the same on release 4.1's 41,549, without the 539 spares
[[goal]]
figure = "function_cells"
value  = "placed_cells - 539"
max    = 52261

# Release 2.1's 9,266.0 um2 without spares, plus the 46.7 um2 that
# release 4.1's netlist adds over release 2.1's, each flip-flop counted
# at its scan twin's size (7,365.5 against 7,318.8 um2; an added flip-flop
# at SDFHx1's 0.365 um2, not DFFHQNx1's 0.292 um2)
[[goal]]
figure = "function_cell_area_um2"
value  = "cell_area_um2 - 59.297"
max    = 9312.7

# Release 2.1's SRAM share at 833 ps as its power report gives it
# (69.61 mW), its 30.73 mW of standard cells at 1 GHz scaled by the clock
# (36.88 mW), and the added flip-flops at 2.64 uW each, clock tree
# included, from the unchanged copy's layout at 833 ps (23.23 mW of
# flip-flops and 8.77 mW of tree over 12,105 flip-flops): 118 in release
# 4.1, 0.31 mW
[[goal]]
figure = "power_mw"
max    = 106.80

# 5% of the period for later metal ECOs, as release 2.0's 50 ps was of
# 1,000 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.042
