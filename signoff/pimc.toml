# ============================================================================
# pimc.toml    Sign-off configuration of the pimc block
# ============================================================================

include = "signoff/pimc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/11_final.odb"
gds   = "build/flow/11_final.gds"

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

# Scan ports in shift
[[timing.port]]
name     = ["scan_in*"]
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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, both edges through the two-flop synchronizer"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Supply bumps at a 40 um pitch for each rail, VSS offset by half a pitch,
# VDD centred on the core over the bank cluster. The points land on the M9
# strap of their rail under each bump and are written by
# scripts/bump_map.tcl from the power grid's database.
[power]
sources.VDD = [
    ["M9", 29.760, 6.400], ["M9", 72.960, 6.400], ["M9", 116.160, 6.400], ["M9", 159.360, 6.400],
    ["M9", 202.560, 6.400], ["M9", 29.760, 46.400], ["M9", 72.960, 46.400], ["M9", 116.160, 46.400],
    ["M9", 159.360, 46.400], ["M9", 202.560, 46.400], ["M9", 29.760, 86.400], ["M9", 72.960, 86.400],
    ["M9", 116.160, 86.400], ["M9", 159.360, 86.400], ["M9", 202.560, 86.400], ["M9", 29.760, 126.400],
    ["M9", 72.960, 126.400], ["M9", 116.160, 126.400], ["M9", 159.360, 126.400], ["M9", 202.560, 126.400],
    ["M9", 29.760, 166.400], ["M9", 72.960, 166.400], ["M9", 116.160, 166.400], ["M9", 159.360, 166.400],
    ["M9", 202.560, 166.400],
]
sources.VSS = [
    ["M9", 6.160, 26.400], ["M9", 49.360, 26.400], ["M9", 92.560, 26.400], ["M9", 135.760, 26.400],
    ["M9", 178.960, 26.400], ["M9", 222.160, 26.400], ["M9", 6.160, 66.400], ["M9", 49.360, 66.400],
    ["M9", 92.560, 66.400], ["M9", 135.760, 66.400], ["M9", 178.960, 66.400], ["M9", 222.160, 66.400],
    ["M9", 6.160, 106.400], ["M9", 49.360, 106.400], ["M9", 92.560, 106.400], ["M9", 135.760, 106.400],
    ["M9", 178.960, 106.400], ["M9", 222.160, 106.400], ["M9", 6.160, 146.400], ["M9", 49.360, 146.400],
    ["M9", 92.560, 146.400], ["M9", 135.760, 146.400], ["M9", 178.960, 146.400], ["M9", 222.160, 146.400],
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
