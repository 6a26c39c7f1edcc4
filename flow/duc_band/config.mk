# OpenROAD-flow-scripts settings for the band partition duc_band

export DESIGN_NAME     = duc_band
export DESIGN_NICKNAME = duc_band
export PLATFORM        = asap7

BAND_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BAND_DESIGN ?= $(BAND_ROOT)/designs/duc_band.json
export BAND_FLOW_DIR   = $(BAND_ROOT)/flow/duc_band
export BAND_SCRIPT_DIR = $(BAND_ROOT)/flow/scripts

# Sources
# The file list is the one in the design description, so the flow and
# signoff always read the same RTL.
ifeq ($(wildcard $(BAND_DESIGN)),)
  $(error duc_band: design description $(BAND_DESIGN) not found)
endif
BAND_JSON = python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(BAND_DESIGN)
export VERILOG_FILES        = $(addprefix $(BAND_ROOT)/,$(shell $(BAND_JSON) files))
export VERILOG_INCLUDE_DIRS = $(addprefix $(BAND_ROOT)/,$(shell $(BAND_JSON) inc))
export SDC_FILE             = $(BAND_ROOT)/constraints/duc_band.sdc
# ORFS drops SDC_FILE after synthesis; the tree hook reads the SDC again.
export BAND_SDC             = $(SDC_FILE)

# Libraries and corners
# LVT comes first, so flops, clock buffers and tie cells are LVT, matching
# the LVT clock gates that the RTL instantiates.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# The stock full-adder map gives slow carry chains on this kit, so it is
# left out, and synth's own ABC pass is skipped in favour of the flow's
# timing-driven mapping at 930 ps.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 930

# Floorplan, placement, clock tree, routing and finishing
# Each group sits in a file of its own, which only the stages from its own
# on hash, so that a change there does not rebuild the stages before it.
include $(BAND_FLOW_DIR)/layout.mk
include $(BAND_FLOW_DIR)/backend.mk
