# ============================================================================
# config.mk : rnc flow settings for ORFS and the own stages
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT   ?= $(PROJECT_ROOT)/build/rnc

export DESIGN_NAME     = rnc
export DESIGN_NICKNAME = rnc
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/rnc_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/rnc_shift.sdc

SRAMS = fakeram7_256x256 fakeram7_256x32 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT first: flops, ties and clock buffers take the first flavor, and LVT meets
# the period with a smaller SLVT share than SLVT first would. RVT next for area
# and leakage recovery, SLVT last for the critical paths only.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner. Repair and timing use both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Delay cells freed for hold repair only (the platform bars every *xp* cell)
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_MEMORY_MAX_BITS  = 16384

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION = 52
export CORE_ASPECT      = 1.3
export CORE_MARGIN      = 2.16
export MACRO_HALO       = 2.0
export MACRO_GAP        = 1.0
export DATA_CHANNEL     = 20.0
export STACK_CHANNEL    = 15.0
export CHANNEL_DENSITY  = 60

# Line macros by instance path: bank digit and high half (half 1)
export DATA_MACROS      ?= *g_data_bank*
export STORE_MACROS     ?= *ray_store*
export DATA_BANK_REGEXP ?= g_data_bank[^0-9]*(\d)
export DATA_HIGH_REGEXP ?= g_data_half[^0-9]*1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY  = 0.62
export SLEW_TARGET_PS = 80

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
export BUILD_ROOT
export FLOW_DIR = $(PROJECT_ROOT)/flow
