# ----------------------------------------------------------------------
# balloch_txas.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = ["signoff/balloch_txas.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/syn/balloch_txas.v"
def   = "build/pd/final.def"
gds   = "build/pd/final.gds"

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
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped and stitched after the floorplan"
