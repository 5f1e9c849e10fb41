# ============================================================================
# pimc_eco.toml    Sign-off configuration of pimc release 1.1, an ECO
# ============================================================================

include = ["signoff/pimc.limits.toml", "signoff/pimc_block.toml"]
design  = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/13_final.odb"
gds   = "build/eco/13_final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------

# The chip's floorplan took the ports, pin shapes, pin order and outline
# from 1.0's abstract, and the placement and the clock tree stay as 1.0
# left them. The exceptions are listed below. The fillers on the sites that
# the new cells take are not start cells of the check, and the swaps of the
# timing ECO are resizes, which the placement check allows.
[frozen]
start  = "build/flow/11_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the saturation alarm to the routed release 1.0 as a functional ECO"
# The 40 cells of the alarm registers' old cones, which eco/cones.tcl removes
# (build/eco/reports/cones.rpt), and the four new flops, which are the only
# new sinks of the clock tree
except = [
    "u_config._2892_", "u_config._2885_", "u_config._2878_", "u_config._3388_",
    "u_config._2864_", "u_config._2868_", "u_config._2889_", "u_config._2891_",
    "u_config._2882_", "u_config._2884_", "u_config._2874_", "u_config._2877_",
    "u_config._3385_", "u_config._3387_", "u_config._2854_", "u_config._2857_",
    "u_config._2861_", "u_config._2863_", "u_config._2865_", "u_config._2867_",
    "u_config._2873_", "u_config._2888_", "u_config._2890_", "u_config._2880_",
    "u_config._2881_", "u_config._2883_", "u_config._2872_", "u_config._2876_",
    "u_config._3384_", "u_config._3386_", "u_config._2852_", "u_config._2853_",
    "u_config._2855_", "u_config._2866_", "u_config._2871_", "u_config._2886_",
    "u_config._2879_", "u_config._2869_", "u_config._3383_", "u_config._2851_",
    "u_loop.u_residual.saturated[0]$_SDFF_PP0_", "u_loop.u_residual.saturated[1]$_SDFF_PP0_", "u_loop.u_residual.saturated[2]$_SDFF_PP0_", "u_loop.u_residual.saturated[3]$_SDFF_PP0_",
]


# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1200

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------

# The abstract, the timing models of the three corners and the clock
# latency table of release 1.1 are committed under views/1.1/ (make
# release-views VIEWS_DIR=views/1.1 HANDOFF_DIR=build/eco/handoff) and must
# equal the ones that the ECO's hand-off builds. The abstract must also
# equal release 1.0's, which the chip's floorplan took.
[[rebuilt]]
committed = "views/1.1/pimc.lef"
built     = "build/eco/handoff/pimc.lef"

[[rebuilt]]
committed = "views/1.0/pimc.lef"
built     = "build/eco/handoff/pimc.lef"

[[rebuilt]]
committed = "views/1.1/pimc_*.lib"
built     = "build/eco/handoff/pimc_*.lib"

[[rebuilt]]
committed = "views/1.1/pimc_clock_latency.rpt"
built     = "build/eco/handoff/pimc_clock_latency.rpt"
