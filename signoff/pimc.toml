# ============================================================================
# pimc.toml    Sign-off configuration of pimc release 1.2
# ============================================================================

include = ["signoff/pimc.limits.toml", "signoff/pimc_block.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/11_final.odb"
gds   = "build/flow/11_final.gds"

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------

# The abstract, the timing models of the three corners and the clock
# latency table are committed under views/1.2/ (make release-views) and must
# equal the ones that make handoff builds from the final database
[[rebuilt]]
committed = "views/1.2/pimc.lef"
built     = "build/flow/handoff/pimc.lef"

[[rebuilt]]
committed = "views/1.2/pimc_*.lib"
built     = "build/flow/handoff/pimc_*.lib"

[[rebuilt]]
committed = "views/1.2/pimc_clock_latency.rpt"
built     = "build/flow/handoff/pimc_clock_latency.rpt"
