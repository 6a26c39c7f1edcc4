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

# Floorplan
# The core is sized for 58% utilization at the end of the flow. Synthesis
# at 930 ps with NTAPS = 7 gives 5,247 um2 in 40,958 cells, 4,581 of them
# flops and 4,042 ABC buffers. The scan swap adds 0.073 um2 a flop, and on
# the 11-tap netlist the placed area with taps came out at 0.98 of the
# swapped one, which puts this netlist near 5,420 um2 placed. Clock tree,
# hold buffers on the 4,581 scan paths and timing repair are expected to
# add about 8%, which gives 5,850 um2 and a core of 10,090 um2 at 58%. At
# the plan's aspect of about 0.6 wide to tall the core is 78.3 x 129.6 um
# (1,450 sites, 480 rows, 10,148 um2, 57.7% expected at the end), inside a
# 1.08 um ring for the pins. The height is 24 strap pitches of 5.4 um, and
# the width leaves every strap pair whole inside the core.
export DIE_AREA           = 0 0 80.46 131.76
export CORE_AREA          = 1.08 1.08 79.38 130.68
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export PDN_TCL            = $(BAND_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BAND_FLOW_DIR)/floorplan.tcl

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(BAND_FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(BAND_FLOW_DIR)/report.tcl

# Timing repair at the floorplan, and every later repair
export SETUP_SLACK_MARGIN = 0

# Clock tree, routing and finishing
# These settings sit in their own file so that a change to them does not
# rebuild synthesis, floorplan and placement.
include $(BAND_FLOW_DIR)/backend.mk
