# ----------------------------------------------------------------------------
# config.mk
# Synthesis settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

export PLATFORM                = asap7
export DESIGN_NAME             = lauter
export DESIGN_NICKNAME         = lauter

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES          ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE                = $(PROJECT)/constraints/lauter_func.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 888.8
export SYNTH_HDL_FRONTEND      = slang

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Hierarchy is kept down to the smallest module so that the regions and the
# span report can find every unit by instance path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The slow corner sets the mapping, and flops and clock buffers are LVT.
# SLVT is kept out of mapping, which made 44% of the cells SLVT, and comes
# only from the setup repair's threshold swaps on critical paths.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT

# The stock adder map (FAx1, HAxp5) is too slow for 888.8 ps at SS, and the
# generic ABC pass ahead of the Liberty mapping only costs delay.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
