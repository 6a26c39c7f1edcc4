# OpenROAD-flow-scripts configuration of the top, loquat_duc

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = loquat_duc
export DESIGN_NICKNAME = loquat_duc
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/loquat_duc

# Partition views
# The partition's own flow writes its abstract and one Liberty view per corner.
DUC_BAND_VIEWS ?= $(PROJECT_ROOT)/build/duc_band/results/asap7/duc_band/base
export DUC_BAND_LEF ?= $(DUC_BAND_VIEWS)/duc_band.lef
export DUC_BAND_SLOW_LIB ?= $(DUC_BAND_VIEWS)/duc_band_slow.lib
export DUC_BAND_FAST_LIB ?= $(DUC_BAND_VIEWS)/duc_band_fast.lib

SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib

# Synthesis
# duc_band and the SRAM are black boxes, taken from their Liberty views. In
# place of the partition's own module, which would bring its parameters onto
# a Liberty cell that has none, slang reads a port-only stub written from
# that Liberty view (make target loquat_duc-band-stub).
TOP_RTL_FILES := $(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/duc_band.sv,$(TOP_RTL_FILES))) \
    $(WORK_HOME)/duc_band_stub.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/loquat_duc.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(SRAM_LEF) $(DUC_BAND_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(DUC_BAND_SLOW_LIB)
export SYNTH_HIERARCHICAL = 0
# The reset and apply trees keep one flop per column only if their branches
# stay modules of their own through synthesis. slang names every instance's
# module after its path, so each of the eight branches is listed by that name.
export SYNTH_KEEP_MODULES = $(foreach column,0 1 2 3, \
    duc_reset_branch$$loquat_duc.u_core_reset.g_column[$(column)].u_branch \
    duc_apply_branch$$loquat_duc.u_ctrl.g_column[$(column)].u_branch)
# The kit's full-adder map builds the merge's 17-bit sums as ripple chains of
# FAx1 cells, about 830 ps from the partition pin at SS. Without it ABC maps
# the adds for the clock. The period is given here because ORFS does not read
# it from an SDC that computes it.
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 930

# Timing corners
# The SRAM has a typical view only, which serves both corners with a wider derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(DUC_BAND_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(DUC_BAND_FAST_LIB)

# Floorplan
# The outline follows from the partition's and the SRAM's sizes.
LOQUAT_OUTLINE := $(shell tclsh $(TOP_FLOW_DIR)/geometry.tcl $(DUC_BAND_LEF) $(SRAM_LEF))
ifeq ($(LOQUAT_OUTLINE),)
  $(error the outline needs $(DUC_BAND_LEF) and $(SRAM_LEF))
endif
export DIE_AREA = $(wordlist 1,4,$(subst ;, ,$(LOQUAT_OUTLINE)))
export CORE_AREA = $(wordlist 5,8,$(subst ;, ,$(LOQUAT_OUTLINE)))
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# The macro placer only finds our fixed macros, so it needs no halo of its own.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Clock tree
# Our own trunk goes in ahead of the stock builder, which then builds only
# below the four column taps. Timing is repaired after the SDC has been read
# again against the built tree, so the stock repair in the stage is skipped.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LOQUAT_SDC = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The top's own cells fill a few percent of the free area. A moderate density
# keeps each stream's, column's and lane's logic near the pins it serves.
export PLACE_DENSITY = 0.55
# Over the partitions only M7 is left to the top, which the routability mode
# counts as overflow that spreading cells cannot mend. In the first placements
# it reverted to its starting point every time and took most of the run.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/report.tcl
export SKIP_REPORT_METRICS = 1
