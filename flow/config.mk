# ============================================================================
# config.mk    ORFS synthesis settings of pimc
# ============================================================================
# VERILOG_FILES, TAPS and DONT_USE_CELLS come from the Makefile. The platform
# overwrites DONT_USE_CELLS, so it must be given on make's command line.

export DESIGN_NAME         = pimc
export DESIGN_NICKNAME     = pimc
export PLATFORM            = asap7

export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = TAPS $(TAPS)
export SDC_FILE            = constraints/pimc_func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is named first, so flops, clock buffers and tie cells are LVT
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) is slow at this clock. Without it and
# with Yosys's own ABC pass skipped, ORFS maps the arithmetic for delay once.
# Booth encoding takes 4% of the cells out of the multipliers.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc -booth
export ABC_AREA            = 0

# ABC maps each unit on its own. On the same RTL the netlist's worst slack
# was 54 ps better than with one flat mapping, for 8% more cells (run R13).
# flow/flatten.tcl then joins the units under the flat instance names.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
