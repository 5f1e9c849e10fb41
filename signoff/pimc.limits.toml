# ----------------------------------------------------------------------------
# pimc.limits.toml    Specification targets of the pimc block
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Mapped-cell ceiling, twice the planned size
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static drop at the slow corner, as for every other target
[power]
corner   = "SS"
macro_mw = { fakeram_256x64 = 1.0, fakeregfile_64x64 = 2.0 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Compute clock
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Reference streams and configuration words
[[timing.port]]
name     = ["ref_*"]
modes    = ["func"]
input_ns = [0.0, 0.355]

# Receive streams
[[timing.port]]
name     = ["rx_*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

# Residuals
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

# Drive and load of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Sustained four-path workload
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_workload_msps"
min    = 245.5

[[goal]]
figure = "bench_dropped_samples"
max    = 0

[[goal]]
figure = "bench_residual_latency_cycles"
max    = 18

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die of run R08's netlist at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 35200
