# Make targets of the band partition duc_band

BAND_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BAND_WORK    := $(BAND_ROOT)/build/duc_band
BAND_RESULTS := $(BAND_WORK)/results/asap7/duc_band/base
BAND_REPORTS := $(BAND_WORK)/reports/asap7/duc_band/base
BAND_STAMPS  := $(BAND_WORK)/stamps
BAND_DESIGN  ?= $(BAND_ROOT)/designs/duc_band.json
BAND_THREADS ?= 6
FLOW_HOME    ?= /opt/orfs/flow

# The platform assigns DONT_USE_CELLS with '=', so the partition's list has
# to reach ORFS on its command line. DFFHQx4 and DFFLQx4 have no scan twin.
BAND_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

BAND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BAND_ROOT)/flow/duc_band/config.mk \
	WORK_HOME=$(BAND_WORK) \
	BAND_DESIGN=$(BAND_DESIGN) \
	NUM_CORES=$(BAND_THREADS) \
	DONT_USE_CELLS='$(BAND_DONT_USE)'

BAND_STAGE = $(BAND_ROOT)/flow/scripts/stage.sh
BAND_OPENROAD = openroad -no_init -no_splash -threads $(BAND_THREADS) -exit

BAND_RTL = $(addprefix $(BAND_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BAND_DESIGN) 2>/dev/null))
# Settings
# The ORFS command line is part of every stamp, so level.mk itself is not an
# input. config.mk holds the sources and synthesis, layout.mk the floorplan
# and placement, and backend.mk the rest, and each stage hashes only the
# files up to its own.
BAND_SETTINGS = $(BAND_ROOT)/flow/duc_band/config.mk
BAND_LAYOUT = $(BAND_SETTINGS) $(BAND_ROOT)/flow/duc_band/layout.mk
BAND_BACKEND = $(BAND_LAYOUT) $(BAND_ROOT)/flow/duc_band/backend.mk

# Stage inputs
BAND_SYNTH_IN = $(BAND_DESIGN) $(BAND_RTL) $(BAND_ROOT)/constraints/duc_band.sdc $(BAND_SETTINGS)
BAND_FLOORPLAN_IN = $(BAND_RESULTS)/1_synth.odb $(BAND_RESULTS)/1_synth.sdc $(BAND_LAYOUT) \
	$(BAND_ROOT)/flow/duc_band/floorplan.tcl $(BAND_ROOT)/flow/duc_band/pdn.tcl \
	$(BAND_ROOT)/flow/scripts/scan_swap.tcl
BAND_PLACE_IN = $(BAND_RESULTS)/2_floorplan.odb $(BAND_RESULTS)/2_floorplan.sdc $(BAND_LAYOUT) \
	$(BAND_ROOT)/flow/duc_band/place.tcl $(BAND_ROOT)/flow/scripts/scan_stitch.tcl \
	$(BAND_ROOT)/flow/duc_band/report.tcl
BAND_CTS_IN = $(BAND_RESULTS)/3_place.odb $(BAND_RESULTS)/3_place.sdc $(BAND_BACKEND) \
	$(BAND_ROOT)/constraints/duc_band.sdc \
	$(BAND_ROOT)/flow/duc_band/cts_pre.tcl $(BAND_ROOT)/flow/duc_band/cts_post.tcl
BAND_GRT_IN = $(BAND_RESULTS)/4_cts.odb $(BAND_RESULTS)/4_cts.sdc $(BAND_BACKEND)
BAND_ROUTE_IN = $(BAND_RESULTS)/5_1_grt.odb $(BAND_RESULTS)/5_1_grt.sdc $(BAND_BACKEND)
BAND_FINAL_IN = $(BAND_RESULTS)/5_route.odb $(BAND_RESULTS)/5_route.sdc $(BAND_BACKEND)

.PHONY: duc_band-synth duc_band-floorplan duc_band-place duc_band-cts duc_band-grt \
	duc_band-route duc_band-final duc_band-abstract duc_band-view-slow duc_band-view-typ \
	duc_band-view-fast duc_band-check-floorplan

duc_band-synth:
	$(BAND_STAGE) $(BAND_STAMPS)/synth "$(BAND_SYNTH_IN)" \
		"$(BAND_RESULTS)/1_synth.odb $(BAND_RESULTS)/1_synth.sdc $(BAND_RESULTS)/1_2_yosys.v" \
		$(BAND_ORFS) do-yosys-canonicalize do-yosys do-1_synth

duc_band-floorplan: duc_band-synth
	$(BAND_STAGE) $(BAND_STAMPS)/floorplan "$(BAND_FLOORPLAN_IN)" \
		"$(BAND_RESULTS)/2_floorplan.odb $(BAND_RESULTS)/2_floorplan.sdc" \
		$(BAND_ORFS) do-floorplan

duc_band-place: duc_band-floorplan
	$(BAND_STAGE) $(BAND_STAMPS)/place "$(BAND_PLACE_IN)" \
		"$(BAND_RESULTS)/3_place.odb $(BAND_RESULTS)/3_place.sdc $(BAND_REPORTS)/3_band_summary.rpt" \
		$(BAND_ORFS) do-place

duc_band-cts: duc_band-place
	$(BAND_STAGE) $(BAND_STAMPS)/cts "$(BAND_CTS_IN)" \
		"$(BAND_RESULTS)/4_cts.odb $(BAND_RESULTS)/4_cts.sdc" \
		$(BAND_ORFS) do-cts

# Global routing is a stage of its own, so that congestion and timing can be
# judged before the detailed route.
duc_band-grt: duc_band-cts
	$(BAND_STAGE) $(BAND_STAMPS)/grt "$(BAND_GRT_IN)" \
		"$(BAND_RESULTS)/5_1_grt.odb $(BAND_RESULTS)/5_1_grt.sdc" \
		$(BAND_ORFS) do-5_1_grt

duc_band-route: duc_band-grt
	$(BAND_STAGE) $(BAND_STAMPS)/route "$(BAND_ROUTE_IN)" \
		"$(BAND_RESULTS)/5_route.odb $(BAND_RESULTS)/5_route.sdc" \
		$(BAND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

duc_band-final: duc_band-route
	$(BAND_STAGE) $(BAND_STAMPS)/final "$(BAND_FINAL_IN)" \
		"$(BAND_RESULTS)/6_final.odb $(BAND_RESULTS)/6_final.gds $(BAND_RESULTS)/6_final.v $(BAND_RESULTS)/6_final.spef" \
		$(BAND_ORFS) do-finish do-gds

# Timing views and abstract
# One session a corner, each loading only its own Liberty. The views are
# written from the SDC without its driving cell (BAND_TIMING_VIEW).
BAND_VIEW_IN = $(BAND_RESULTS)/6_final.odb $(BAND_RESULTS)/6_final.spef $(BAND_BACKEND) \
	$(BAND_ROOT)/constraints/duc_band.sdc $(BAND_ROOT)/flow/duc_band/abstract.tcl
BAND_VIEW = $(BAND_ORFS) run RUN_SCRIPT=$(BAND_ROOT)/flow/duc_band/abstract.tcl \
	CORNERS= BAND_TIMING_VIEW=1

duc_band-abstract: duc_band-view-slow duc_band-view-typ duc_band-view-fast

duc_band-view-slow: duc_band-final
	$(BAND_STAGE) $(BAND_STAMPS)/view_slow "$(BAND_VIEW_IN)" \
		"$(BAND_RESULTS)/duc_band_slow.lib $(BAND_RESULTS)/duc_band.lef" \
		$(BAND_VIEW) CORNER=WC BAND_VIEW=slow RUN_LOG_NAME_STEM=7_view_slow

duc_band-view-typ: duc_band-final
	$(BAND_STAGE) $(BAND_STAMPS)/view_typ "$(BAND_VIEW_IN)" \
		"$(BAND_RESULTS)/duc_band_typ.lib" \
		$(BAND_VIEW) CORNER=TC BAND_VIEW=typ RUN_LOG_NAME_STEM=7_view_typ

duc_band-view-fast: duc_band-final
	$(BAND_STAGE) $(BAND_STAMPS)/view_fast "$(BAND_VIEW_IN)" \
		"$(BAND_RESULTS)/duc_band_fast.lib" \
		$(BAND_VIEW) CORNER=BC BAND_VIEW=fast RUN_LOG_NAME_STEM=7_view_fast

duc_band-check-floorplan: duc_band-place
	$(BAND_OPENROAD) $(BAND_ROOT)/scripts/check_floorplan_band.tcl
