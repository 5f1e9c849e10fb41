# ============================================================================
# pimc_block.toml    Sign-off settings of pimc shared by every release
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pimc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Status outputs share the residuals' budget
[[timing.port]]
name      = ["stat_*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

# Scan ports keep the receive and residual budgets in func, where scan_en
# holds them off the registers' data path
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

# Scan ports in shift, the scan enable timed with them
[[timing.port]]
name     = ["scan_in*", "scan_en"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# In shift, data ports are quiet and bounded at 4 ns of the 10 ns period
[[timing.port]]
name      = ["ref_*", "rx_*", "res_*", "stat_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# Synthesis flattens two unpacked register arrays into groups of other
# indices: the scatter's history (eight entries of four 62-bit words, each
# the inverse of the one before) into history_q[0][k] and history_q[1][k],
# and the loop's sample delay line x_q[1:7] into x_q[0] to x_q[3]. The rtl
# check pairs neither with the RTL's entries (R18's netlist), so what they
# feed rests on its random runs. equiv proves these flops against the
# synthesized netlist by name.
[[retimed]]
registers = ["u_loop.u_scatter.history_q", "u_loop.x_q"]
reason = "synthesis flattens the history array and the sample delay line into groups of other indices"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, both edges through the two-flop synchronizer"

# Shift mode leaves the synchronizer as it is: no bypass in test
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "asynchronous reset, both edges through the same two-flop synchronizer in shift"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Supply bumps at a 40 um pitch for each rail, VSS offset by half a pitch,
# VDD centred on the core over the bank cluster. Each bump has a 16 um
# square pad, which feeds every M9 strap of its rail that it covers at
# points 2 um apart. The source lists below are generated: make bump-map
# prints them from the power grid's database (scripts/bump_map.tcl).
[power]
# VDD: 25 bumps, 280 feed points
sources.VDD = [
    ["M9", 29.760, 3.000], ["M9", 29.760, 5.000], ["M9", 29.760, 7.000], ["M9", 29.760, 9.000],
    ["M9", 72.960, 3.000], ["M9", 72.960, 5.000], ["M9", 72.960, 7.000], ["M9", 72.960, 9.000],
    ["M9", 62.160, 3.000], ["M9", 62.160, 5.000], ["M9", 62.160, 7.000], ["M9", 62.160, 9.000],
    ["M9", 116.160, 3.000], ["M9", 116.160, 5.000], ["M9", 116.160, 7.000], ["M9", 116.160, 9.000],
    ["M9", 105.360, 3.000], ["M9", 105.360, 5.000], ["M9", 105.360, 7.000], ["M9", 105.360, 9.000],
    ["M9", 148.560, 3.000], ["M9", 148.560, 5.000], ["M9", 148.560, 7.000], ["M9", 148.560, 9.000],
    ["M9", 191.760, 3.000], ["M9", 191.760, 5.000], ["M9", 191.760, 7.000], ["M9", 191.760, 9.000],
    ["M9", 180.960, 3.000], ["M9", 180.960, 5.000], ["M9", 180.960, 7.000], ["M9", 180.960, 9.000],
    ["M9", 29.760, 33.000], ["M9", 29.760, 35.000], ["M9", 29.760, 37.000], ["M9", 29.760, 39.000],
    ["M9", 29.760, 41.000], ["M9", 29.760, 43.000], ["M9", 29.760, 45.000], ["M9", 29.760, 47.000],
    ["M9", 29.760, 49.000], ["M9", 72.960, 33.000], ["M9", 72.960, 35.000], ["M9", 72.960, 37.000],
    ["M9", 72.960, 39.000], ["M9", 72.960, 41.000], ["M9", 72.960, 43.000], ["M9", 72.960, 45.000],
    ["M9", 72.960, 47.000], ["M9", 72.960, 49.000], ["M9", 62.160, 33.000], ["M9", 62.160, 35.000],
    ["M9", 62.160, 37.000], ["M9", 62.160, 39.000], ["M9", 62.160, 41.000], ["M9", 62.160, 43.000],
    ["M9", 62.160, 45.000], ["M9", 62.160, 47.000], ["M9", 62.160, 49.000], ["M9", 116.160, 33.000],
    ["M9", 116.160, 35.000], ["M9", 116.160, 37.000], ["M9", 116.160, 39.000], ["M9", 116.160, 41.000],
    ["M9", 116.160, 43.000], ["M9", 116.160, 45.000], ["M9", 116.160, 47.000], ["M9", 116.160, 49.000],
    ["M9", 105.360, 33.000], ["M9", 105.360, 35.000], ["M9", 105.360, 37.000], ["M9", 105.360, 39.000],
    ["M9", 105.360, 41.000], ["M9", 105.360, 43.000], ["M9", 105.360, 45.000], ["M9", 105.360, 47.000],
    ["M9", 105.360, 49.000], ["M9", 148.560, 33.000], ["M9", 148.560, 35.000], ["M9", 148.560, 37.000],
    ["M9", 148.560, 39.000], ["M9", 148.560, 41.000], ["M9", 148.560, 43.000], ["M9", 148.560, 45.000],
    ["M9", 148.560, 47.000], ["M9", 148.560, 49.000], ["M9", 191.760, 33.000], ["M9", 191.760, 35.000],
    ["M9", 191.760, 37.000], ["M9", 191.760, 39.000], ["M9", 191.760, 41.000], ["M9", 191.760, 43.000],
    ["M9", 191.760, 45.000], ["M9", 191.760, 47.000], ["M9", 191.760, 49.000], ["M9", 180.960, 33.000],
    ["M9", 180.960, 35.000], ["M9", 180.960, 37.000], ["M9", 180.960, 39.000], ["M9", 180.960, 41.000],
    ["M9", 180.960, 43.000], ["M9", 180.960, 45.000], ["M9", 180.960, 47.000], ["M9", 180.960, 49.000],
    ["M9", 29.760, 73.000], ["M9", 29.760, 75.000], ["M9", 29.760, 77.000], ["M9", 29.760, 79.000],
    ["M9", 29.760, 81.000], ["M9", 29.760, 83.000], ["M9", 29.760, 85.000], ["M9", 29.760, 87.000],
    ["M9", 29.760, 89.000], ["M9", 72.960, 73.000], ["M9", 72.960, 75.000], ["M9", 72.960, 77.000],
    ["M9", 72.960, 79.000], ["M9", 72.960, 81.000], ["M9", 72.960, 83.000], ["M9", 72.960, 85.000],
    ["M9", 72.960, 87.000], ["M9", 72.960, 89.000], ["M9", 62.160, 73.000], ["M9", 62.160, 75.000],
    ["M9", 62.160, 77.000], ["M9", 62.160, 79.000], ["M9", 62.160, 81.000], ["M9", 62.160, 83.000],
    ["M9", 62.160, 85.000], ["M9", 62.160, 87.000], ["M9", 62.160, 89.000], ["M9", 116.160, 73.000],
    ["M9", 116.160, 75.000], ["M9", 116.160, 77.000], ["M9", 116.160, 79.000], ["M9", 116.160, 81.000],
    ["M9", 116.160, 83.000], ["M9", 116.160, 85.000], ["M9", 116.160, 87.000], ["M9", 116.160, 89.000],
    ["M9", 105.360, 73.000], ["M9", 105.360, 75.000], ["M9", 105.360, 77.000], ["M9", 105.360, 79.000],
    ["M9", 105.360, 81.000], ["M9", 105.360, 83.000], ["M9", 105.360, 85.000], ["M9", 105.360, 87.000],
    ["M9", 105.360, 89.000], ["M9", 148.560, 73.000], ["M9", 148.560, 75.000], ["M9", 148.560, 77.000],
    ["M9", 148.560, 79.000], ["M9", 148.560, 81.000], ["M9", 148.560, 83.000], ["M9", 148.560, 85.000],
    ["M9", 148.560, 87.000], ["M9", 148.560, 89.000], ["M9", 191.760, 73.000], ["M9", 191.760, 75.000],
    ["M9", 191.760, 77.000], ["M9", 191.760, 79.000], ["M9", 191.760, 81.000], ["M9", 191.760, 83.000],
    ["M9", 191.760, 85.000], ["M9", 191.760, 87.000], ["M9", 191.760, 89.000], ["M9", 180.960, 73.000],
    ["M9", 180.960, 75.000], ["M9", 180.960, 77.000], ["M9", 180.960, 79.000], ["M9", 180.960, 81.000],
    ["M9", 180.960, 83.000], ["M9", 180.960, 85.000], ["M9", 180.960, 87.000], ["M9", 180.960, 89.000],
    ["M9", 29.760, 113.000], ["M9", 29.760, 115.000], ["M9", 29.760, 117.000], ["M9", 29.760, 119.000],
    ["M9", 29.760, 121.000], ["M9", 29.760, 123.000], ["M9", 29.760, 125.000], ["M9", 29.760, 127.000],
    ["M9", 29.760, 129.000], ["M9", 72.960, 113.000], ["M9", 72.960, 115.000], ["M9", 72.960, 117.000],
    ["M9", 72.960, 119.000], ["M9", 72.960, 121.000], ["M9", 72.960, 123.000], ["M9", 72.960, 125.000],
    ["M9", 72.960, 127.000], ["M9", 72.960, 129.000], ["M9", 62.160, 113.000], ["M9", 62.160, 115.000],
    ["M9", 62.160, 117.000], ["M9", 62.160, 119.000], ["M9", 62.160, 121.000], ["M9", 62.160, 123.000],
    ["M9", 62.160, 125.000], ["M9", 62.160, 127.000], ["M9", 62.160, 129.000], ["M9", 116.160, 113.000],
    ["M9", 116.160, 115.000], ["M9", 116.160, 117.000], ["M9", 116.160, 119.000], ["M9", 116.160, 121.000],
    ["M9", 116.160, 123.000], ["M9", 116.160, 125.000], ["M9", 116.160, 127.000], ["M9", 116.160, 129.000],
    ["M9", 105.360, 113.000], ["M9", 105.360, 115.000], ["M9", 105.360, 117.000], ["M9", 105.360, 119.000],
    ["M9", 105.360, 121.000], ["M9", 105.360, 123.000], ["M9", 105.360, 125.000], ["M9", 105.360, 127.000],
    ["M9", 105.360, 129.000], ["M9", 148.560, 113.000], ["M9", 148.560, 115.000], ["M9", 148.560, 117.000],
    ["M9", 148.560, 119.000], ["M9", 148.560, 121.000], ["M9", 148.560, 123.000], ["M9", 148.560, 125.000],
    ["M9", 148.560, 127.000], ["M9", 148.560, 129.000], ["M9", 191.760, 113.000], ["M9", 191.760, 115.000],
    ["M9", 191.760, 117.000], ["M9", 191.760, 119.000], ["M9", 191.760, 121.000], ["M9", 191.760, 123.000],
    ["M9", 191.760, 125.000], ["M9", 191.760, 127.000], ["M9", 191.760, 129.000], ["M9", 180.960, 113.000],
    ["M9", 180.960, 115.000], ["M9", 180.960, 117.000], ["M9", 180.960, 119.000], ["M9", 180.960, 121.000],
    ["M9", 180.960, 123.000], ["M9", 180.960, 125.000], ["M9", 180.960, 127.000], ["M9", 180.960, 129.000],
    ["M9", 29.760, 153.000], ["M9", 29.760, 155.000], ["M9", 29.760, 157.000], ["M9", 29.760, 159.000],
    ["M9", 72.960, 153.000], ["M9", 72.960, 155.000], ["M9", 72.960, 157.000], ["M9", 72.960, 159.000],
    ["M9", 62.160, 153.000], ["M9", 62.160, 155.000], ["M9", 62.160, 157.000], ["M9", 62.160, 159.000],
    ["M9", 116.160, 153.000], ["M9", 116.160, 155.000], ["M9", 116.160, 157.000], ["M9", 116.160, 159.000],
    ["M9", 105.360, 153.000], ["M9", 105.360, 155.000], ["M9", 105.360, 157.000], ["M9", 105.360, 159.000],
    ["M9", 148.560, 153.000], ["M9", 148.560, 155.000], ["M9", 148.560, 157.000], ["M9", 148.560, 159.000],
    ["M9", 191.760, 153.000], ["M9", 191.760, 155.000], ["M9", 191.760, 157.000], ["M9", 191.760, 159.000],
    ["M9", 180.960, 153.000], ["M9", 180.960, 155.000], ["M9", 180.960, 157.000], ["M9", 180.960, 159.000],
]
# VSS: 24 bumps, 324 feed points
sources.VSS = [
    ["M9", 6.160, 13.000], ["M9", 6.160, 15.000], ["M9", 6.160, 17.000], ["M9", 6.160, 19.000],
    ["M9", 6.160, 21.000], ["M9", 6.160, 23.000], ["M9", 6.160, 25.000], ["M9", 6.160, 27.000],
    ["M9", 6.160, 29.000], ["M9", 49.360, 13.000], ["M9", 49.360, 15.000], ["M9", 49.360, 17.000],
    ["M9", 49.360, 19.000], ["M9", 49.360, 21.000], ["M9", 49.360, 23.000], ["M9", 49.360, 25.000],
    ["M9", 49.360, 27.000], ["M9", 49.360, 29.000], ["M9", 92.560, 13.000], ["M9", 92.560, 15.000],
    ["M9", 92.560, 17.000], ["M9", 92.560, 19.000], ["M9", 92.560, 21.000], ["M9", 92.560, 23.000],
    ["M9", 92.560, 25.000], ["M9", 92.560, 27.000], ["M9", 92.560, 29.000], ["M9", 81.760, 13.000],
    ["M9", 81.760, 15.000], ["M9", 81.760, 17.000], ["M9", 81.760, 19.000], ["M9", 81.760, 21.000],
    ["M9", 81.760, 23.000], ["M9", 81.760, 25.000], ["M9", 81.760, 27.000], ["M9", 81.760, 29.000],
    ["M9", 135.760, 13.000], ["M9", 135.760, 15.000], ["M9", 135.760, 17.000], ["M9", 135.760, 19.000],
    ["M9", 135.760, 21.000], ["M9", 135.760, 23.000], ["M9", 135.760, 25.000], ["M9", 135.760, 27.000],
    ["M9", 135.760, 29.000], ["M9", 124.960, 13.000], ["M9", 124.960, 15.000], ["M9", 124.960, 17.000],
    ["M9", 124.960, 19.000], ["M9", 124.960, 21.000], ["M9", 124.960, 23.000], ["M9", 124.960, 25.000],
    ["M9", 124.960, 27.000], ["M9", 124.960, 29.000], ["M9", 168.160, 13.000], ["M9", 168.160, 15.000],
    ["M9", 168.160, 17.000], ["M9", 168.160, 19.000], ["M9", 168.160, 21.000], ["M9", 168.160, 23.000],
    ["M9", 168.160, 25.000], ["M9", 168.160, 27.000], ["M9", 168.160, 29.000], ["M9", 211.360, 13.000],
    ["M9", 211.360, 15.000], ["M9", 211.360, 17.000], ["M9", 211.360, 19.000], ["M9", 211.360, 21.000],
    ["M9", 211.360, 23.000], ["M9", 211.360, 25.000], ["M9", 211.360, 27.000], ["M9", 211.360, 29.000],
    ["M9", 200.560, 13.000], ["M9", 200.560, 15.000], ["M9", 200.560, 17.000], ["M9", 200.560, 19.000],
    ["M9", 200.560, 21.000], ["M9", 200.560, 23.000], ["M9", 200.560, 25.000], ["M9", 200.560, 27.000],
    ["M9", 200.560, 29.000], ["M9", 6.160, 53.000], ["M9", 6.160, 55.000], ["M9", 6.160, 57.000],
    ["M9", 6.160, 59.000], ["M9", 6.160, 61.000], ["M9", 6.160, 63.000], ["M9", 6.160, 65.000],
    ["M9", 6.160, 67.000], ["M9", 6.160, 69.000], ["M9", 49.360, 53.000], ["M9", 49.360, 55.000],
    ["M9", 49.360, 57.000], ["M9", 49.360, 59.000], ["M9", 49.360, 61.000], ["M9", 49.360, 63.000],
    ["M9", 49.360, 65.000], ["M9", 49.360, 67.000], ["M9", 49.360, 69.000], ["M9", 92.560, 53.000],
    ["M9", 92.560, 55.000], ["M9", 92.560, 57.000], ["M9", 92.560, 59.000], ["M9", 92.560, 61.000],
    ["M9", 92.560, 63.000], ["M9", 92.560, 65.000], ["M9", 92.560, 67.000], ["M9", 92.560, 69.000],
    ["M9", 81.760, 53.000], ["M9", 81.760, 55.000], ["M9", 81.760, 57.000], ["M9", 81.760, 59.000],
    ["M9", 81.760, 61.000], ["M9", 81.760, 63.000], ["M9", 81.760, 65.000], ["M9", 81.760, 67.000],
    ["M9", 81.760, 69.000], ["M9", 135.760, 53.000], ["M9", 135.760, 55.000], ["M9", 135.760, 57.000],
    ["M9", 135.760, 59.000], ["M9", 135.760, 61.000], ["M9", 135.760, 63.000], ["M9", 135.760, 65.000],
    ["M9", 135.760, 67.000], ["M9", 135.760, 69.000], ["M9", 124.960, 53.000], ["M9", 124.960, 55.000],
    ["M9", 124.960, 57.000], ["M9", 124.960, 59.000], ["M9", 124.960, 61.000], ["M9", 124.960, 63.000],
    ["M9", 124.960, 65.000], ["M9", 124.960, 67.000], ["M9", 124.960, 69.000], ["M9", 168.160, 53.000],
    ["M9", 168.160, 55.000], ["M9", 168.160, 57.000], ["M9", 168.160, 59.000], ["M9", 168.160, 61.000],
    ["M9", 168.160, 63.000], ["M9", 168.160, 65.000], ["M9", 168.160, 67.000], ["M9", 168.160, 69.000],
    ["M9", 211.360, 53.000], ["M9", 211.360, 55.000], ["M9", 211.360, 57.000], ["M9", 211.360, 59.000],
    ["M9", 211.360, 61.000], ["M9", 211.360, 63.000], ["M9", 211.360, 65.000], ["M9", 211.360, 67.000],
    ["M9", 211.360, 69.000], ["M9", 200.560, 53.000], ["M9", 200.560, 55.000], ["M9", 200.560, 57.000],
    ["M9", 200.560, 59.000], ["M9", 200.560, 61.000], ["M9", 200.560, 63.000], ["M9", 200.560, 65.000],
    ["M9", 200.560, 67.000], ["M9", 200.560, 69.000], ["M9", 6.160, 93.000], ["M9", 6.160, 95.000],
    ["M9", 6.160, 97.000], ["M9", 6.160, 99.000], ["M9", 6.160, 101.000], ["M9", 6.160, 103.000],
    ["M9", 6.160, 105.000], ["M9", 6.160, 107.000], ["M9", 6.160, 109.000], ["M9", 49.360, 93.000],
    ["M9", 49.360, 95.000], ["M9", 49.360, 97.000], ["M9", 49.360, 99.000], ["M9", 49.360, 101.000],
    ["M9", 49.360, 103.000], ["M9", 49.360, 105.000], ["M9", 49.360, 107.000], ["M9", 49.360, 109.000],
    ["M9", 92.560, 93.000], ["M9", 92.560, 95.000], ["M9", 92.560, 97.000], ["M9", 92.560, 99.000],
    ["M9", 92.560, 101.000], ["M9", 92.560, 103.000], ["M9", 92.560, 105.000], ["M9", 92.560, 107.000],
    ["M9", 92.560, 109.000], ["M9", 81.760, 93.000], ["M9", 81.760, 95.000], ["M9", 81.760, 97.000],
    ["M9", 81.760, 99.000], ["M9", 81.760, 101.000], ["M9", 81.760, 103.000], ["M9", 81.760, 105.000],
    ["M9", 81.760, 107.000], ["M9", 81.760, 109.000], ["M9", 135.760, 93.000], ["M9", 135.760, 95.000],
    ["M9", 135.760, 97.000], ["M9", 135.760, 99.000], ["M9", 135.760, 101.000], ["M9", 135.760, 103.000],
    ["M9", 135.760, 105.000], ["M9", 135.760, 107.000], ["M9", 135.760, 109.000], ["M9", 124.960, 93.000],
    ["M9", 124.960, 95.000], ["M9", 124.960, 97.000], ["M9", 124.960, 99.000], ["M9", 124.960, 101.000],
    ["M9", 124.960, 103.000], ["M9", 124.960, 105.000], ["M9", 124.960, 107.000], ["M9", 124.960, 109.000],
    ["M9", 168.160, 93.000], ["M9", 168.160, 95.000], ["M9", 168.160, 97.000], ["M9", 168.160, 99.000],
    ["M9", 168.160, 101.000], ["M9", 168.160, 103.000], ["M9", 168.160, 105.000], ["M9", 168.160, 107.000],
    ["M9", 168.160, 109.000], ["M9", 211.360, 93.000], ["M9", 211.360, 95.000], ["M9", 211.360, 97.000],
    ["M9", 211.360, 99.000], ["M9", 211.360, 101.000], ["M9", 211.360, 103.000], ["M9", 211.360, 105.000],
    ["M9", 211.360, 107.000], ["M9", 211.360, 109.000], ["M9", 200.560, 93.000], ["M9", 200.560, 95.000],
    ["M9", 200.560, 97.000], ["M9", 200.560, 99.000], ["M9", 200.560, 101.000], ["M9", 200.560, 103.000],
    ["M9", 200.560, 105.000], ["M9", 200.560, 107.000], ["M9", 200.560, 109.000], ["M9", 6.160, 133.000],
    ["M9", 6.160, 135.000], ["M9", 6.160, 137.000], ["M9", 6.160, 139.000], ["M9", 6.160, 141.000],
    ["M9", 6.160, 143.000], ["M9", 6.160, 145.000], ["M9", 6.160, 147.000], ["M9", 6.160, 149.000],
    ["M9", 49.360, 133.000], ["M9", 49.360, 135.000], ["M9", 49.360, 137.000], ["M9", 49.360, 139.000],
    ["M9", 49.360, 141.000], ["M9", 49.360, 143.000], ["M9", 49.360, 145.000], ["M9", 49.360, 147.000],
    ["M9", 49.360, 149.000], ["M9", 92.560, 133.000], ["M9", 92.560, 135.000], ["M9", 92.560, 137.000],
    ["M9", 92.560, 139.000], ["M9", 92.560, 141.000], ["M9", 92.560, 143.000], ["M9", 92.560, 145.000],
    ["M9", 92.560, 147.000], ["M9", 92.560, 149.000], ["M9", 81.760, 133.000], ["M9", 81.760, 135.000],
    ["M9", 81.760, 137.000], ["M9", 81.760, 139.000], ["M9", 81.760, 141.000], ["M9", 81.760, 143.000],
    ["M9", 81.760, 145.000], ["M9", 81.760, 147.000], ["M9", 81.760, 149.000], ["M9", 135.760, 133.000],
    ["M9", 135.760, 135.000], ["M9", 135.760, 137.000], ["M9", 135.760, 139.000], ["M9", 135.760, 141.000],
    ["M9", 135.760, 143.000], ["M9", 135.760, 145.000], ["M9", 135.760, 147.000], ["M9", 135.760, 149.000],
    ["M9", 124.960, 133.000], ["M9", 124.960, 135.000], ["M9", 124.960, 137.000], ["M9", 124.960, 139.000],
    ["M9", 124.960, 141.000], ["M9", 124.960, 143.000], ["M9", 124.960, 145.000], ["M9", 124.960, 147.000],
    ["M9", 124.960, 149.000], ["M9", 168.160, 133.000], ["M9", 168.160, 135.000], ["M9", 168.160, 137.000],
    ["M9", 168.160, 139.000], ["M9", 168.160, 141.000], ["M9", 168.160, 143.000], ["M9", 168.160, 145.000],
    ["M9", 168.160, 147.000], ["M9", 168.160, 149.000], ["M9", 211.360, 133.000], ["M9", 211.360, 135.000],
    ["M9", 211.360, 137.000], ["M9", 211.360, 139.000], ["M9", 211.360, 141.000], ["M9", 211.360, 143.000],
    ["M9", 211.360, 145.000], ["M9", 211.360, 147.000], ["M9", 211.360, 149.000], ["M9", 200.560, 133.000],
    ["M9", 200.560, 135.000], ["M9", 200.560, 137.000], ["M9", 200.560, 139.000], ["M9", 200.560, 141.000],
    ["M9", 200.560, 143.000], ["M9", 200.560, 145.000], ["M9", 200.560, 147.000], ["M9", 200.560, 149.000],
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Every register is a scan flop on a chain and the reset synchronizer needs
# no bypass in shift, so no logic reads the test-mode input
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "test-mode input of the interface, held by both modes and read by no logic"
