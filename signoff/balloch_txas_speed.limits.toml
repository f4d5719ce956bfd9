# ----------------------------------------------------------------------
# balloch_txas_speed.limits.toml
# Sign-off limits of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

# The released limits with the core clock at 1.2 GHz. The port budgets
# stay in nanoseconds, so the faster clock takes its time from inside
# the block.

kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_slew_ns = 0.080

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "sch*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[limits]
ir_drop_pct = 2
clock_slew_ps = 50

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 3.0

[[goal]]
figure = "bench_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# The released block's outline: the speed grade keeps its footprint
[[goal]]
figure = "die_area_um2"
max = 43234
