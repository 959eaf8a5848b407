# =============================================================================
# config.mk  Synthesis settings for OpenROAD-flow-scripts
# =============================================================================

export PROJECT_ROOT            := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME              = mxu
export DESIGN_NICKNAME          = mxu
export PLATFORM                 = asap7

# =============================================================================
# Sources
# =============================================================================

# The macro model in macros/ is for simulation only. Synthesis takes the
# bank from its Liberty view as a black box.
export VERILOG_FILES            = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND       = slang
export ADDITIONAL_LEFS          = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS          = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ORFS copies the SDC to its results folder, where the flow SDC could not
# find the functional one that it reads. Synthesis needs only the period.
export SDC_FILE                 = $(PROJECT_ROOT)/flow/mxu_func.sdc
export ABC_CLOCK_PERIOD_IN_PS   = 1111

# =============================================================================
# Synthesis
# =============================================================================

# Every unit stays a module of its own, because the floorplan and the
# register file report find cells by instance path.
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0

# Mapped at the slow corner. Adders are left to ABC's speed script rather
# than the stock full-adder map, which favours area.
export CORNER                   = WC
export ADDER_MAP_FILE           =
export SYNTH_ARGS               = -noabc
export ABC_AREA                 = 0

# LVT comes first, so flops, ties and clock buffers are LVT. With SLVT in
# the mapping ABC made 31% of the cells SLVT, over the 25% allowed, so SLVT
# is left to timing repair after placement.
export ASAP7_USE_VT             = LVT RVT
