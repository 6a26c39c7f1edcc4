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
BAND_SETTINGS = $(BAND_ROOT)/flow/duc_band/config.mk $(BAND_ROOT)/flow/duc_band/level.mk

# Stage inputs
BAND_SYNTH_IN = $(BAND_DESIGN) $(BAND_RTL) $(BAND_ROOT)/constraints/duc_band.sdc $(BAND_SETTINGS)
BAND_FLOORPLAN_IN = $(BAND_RESULTS)/1_synth.odb $(BAND_RESULTS)/1_synth.sdc $(BAND_SETTINGS) \
	$(BAND_ROOT)/flow/duc_band/floorplan.tcl $(BAND_ROOT)/flow/duc_band/pdn.tcl \
	$(BAND_ROOT)/flow/scripts/scan_swap.tcl
BAND_PLACE_IN = $(BAND_RESULTS)/2_floorplan.odb $(BAND_RESULTS)/2_floorplan.sdc $(BAND_SETTINGS) \
	$(BAND_ROOT)/flow/duc_band/place.tcl $(BAND_ROOT)/flow/scripts/scan_stitch.tcl \
	$(BAND_ROOT)/flow/duc_band/report.tcl
BAND_CTS_IN = $(BAND_RESULTS)/3_place.odb $(BAND_RESULTS)/3_place.sdc $(BAND_SETTINGS) \
	$(BAND_ROOT)/constraints/duc_band.sdc \
	$(BAND_ROOT)/flow/duc_band/cts_pre.tcl $(BAND_ROOT)/flow/duc_band/cts_post.tcl
BAND_ROUTE_IN = $(BAND_RESULTS)/4_cts.odb $(BAND_RESULTS)/4_cts.sdc $(BAND_SETTINGS)
BAND_FINAL_IN = $(BAND_RESULTS)/5_route.odb $(BAND_RESULTS)/5_route.sdc $(BAND_SETTINGS)
BAND_ABSTRACT_IN = $(BAND_RESULTS)/6_final.odb $(BAND_RESULTS)/6_final.sdc $(BAND_SETTINGS)

.PHONY: duc_band-synth duc_band-floorplan duc_band-place duc_band-cts \
	duc_band-route duc_band-final duc_band-abstract duc_band-check-floorplan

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

duc_band-route: duc_band-cts
	$(BAND_STAGE) $(BAND_STAMPS)/route "$(BAND_ROUTE_IN)" \
		"$(BAND_RESULTS)/5_route.odb $(BAND_RESULTS)/5_route.sdc" \
		$(BAND_ORFS) do-route

duc_band-final: duc_band-route
	$(BAND_STAGE) $(BAND_STAMPS)/final "$(BAND_FINAL_IN)" \
		"$(BAND_RESULTS)/6_final.odb $(BAND_RESULTS)/6_final.gds $(BAND_RESULTS)/6_final.v" \
		$(BAND_ORFS) do-finish do-gds

duc_band-abstract: duc_band-final
	$(BAND_STAGE) $(BAND_STAMPS)/abstract "$(BAND_ABSTRACT_IN)" \
		"$(BAND_RESULTS)/duc_band.lef" \
		$(BAND_ORFS) do-generate_abstract

duc_band-check-floorplan: duc_band-place
	$(BAND_OPENROAD) $(BAND_ROOT)/scripts/check_floorplan_band.tcl
