# Make targets of the top, loquat_duc

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    := $(TOP_ROOT)/build/loquat_duc
TOP_RESULTS := $(TOP_WORK)/results/asap7/loquat_duc/base
TOP_STAMPS  := $(TOP_WORK)/stamps
# Thread count of the top's stages. Each stage's stamp counts it, as the
# router's result may depend on it, so a build folder made with one count
# runs every stage again under another. The recorded top (top-19 and its ECO
# rounds) was built with 14.
TOP_THREADS ?= 14
FLOW_HOME   ?= /opt/orfs/flow

# The partition's abstract and one Liberty view per corner, as its flow
# writes them. Views from elsewhere need TOP_BAND_TARGET set empty.
TOP_BAND_VIEWS ?= $(TOP_ROOT)/build/duc_band/results/asap7/duc_band/base
TOP_BAND_TARGET ?= duc_band-abstract
TOP_BAND_VIEW_FILES = $(TOP_BAND_VIEWS)/duc_band.lef $(TOP_BAND_VIEWS)/duc_band_slow.lib \
	$(TOP_BAND_VIEWS)/duc_band_fast.lib

# The platform assigns DONT_USE_CELLS with '=', so the list has to reach ORFS
# on its command line. DFFHQx4 has no scan twin, and SLVT serves only the
# lane cells that the clock tree hook sets.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/loquat_duc/config.mk \
	WORK_HOME=$(TOP_WORK) \
	DUC_BAND_VIEWS=$(TOP_BAND_VIEWS) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_STAGE = $(TOP_ROOT)/flow/scripts/stage.sh
TOP_DESIGN = $(TOP_ROOT)/design.json
TOP_RTL = $(addprefix $(TOP_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null))
# stage.sh hashes the settings on the ORFS command line itself. config.mk
# holds the sources and synthesis, layout.mk the floorplan and placement, and
# backend.mk the rest, and each stage hashes only the files up to its own.
TOP_SETTINGS = $(TOP_ROOT)/flow/loquat_duc/config.mk
TOP_LAYOUT = $(TOP_SETTINGS) $(TOP_ROOT)/flow/loquat_duc/layout.mk
TOP_BACKEND = $(TOP_LAYOUT) $(TOP_ROOT)/flow/loquat_duc/backend.mk

# Stage inputs
# The partition's Liberty views time every stage, so each stage lists them.
TOP_SYNTH_IN = $(TOP_DESIGN) $(TOP_RTL) $(TOP_ROOT)/constraints/loquat_duc.sdc $(TOP_SETTINGS) \
	$(TOP_BAND_VIEW_FILES) $(TOP_WORK)/duc_band_stub.v
TOP_FLOORPLAN_IN = $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_LAYOUT) $(TOP_BAND_VIEW_FILES) \
	$(TOP_ROOT)/flow/loquat_duc/geometry.tcl $(TOP_ROOT)/flow/loquat_duc/macros.tcl $(TOP_ROOT)/flow/loquat_duc/pins.tcl \
	$(TOP_ROOT)/flow/loquat_duc/pdn.tcl $(TOP_ROOT)/flow/loquat_duc/scan_swap.tcl
TOP_PLACE_IN = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_LAYOUT) $(TOP_BAND_VIEW_FILES) \
	$(TOP_ROOT)/flow/loquat_duc/geometry.tcl $(TOP_ROOT)/flow/loquat_duc/report.tcl \
	$(TOP_ROOT)/flow/loquat_duc/scan_chains.tcl $(TOP_ROOT)/flow/loquat_duc/test_nets.tcl
TOP_CTS_IN = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_BACKEND) $(TOP_BAND_VIEW_FILES) \
	$(TOP_ROOT)/constraints/loquat_duc.sdc $(TOP_ROOT)/flow/loquat_duc/geometry.tcl \
	$(TOP_ROOT)/flow/loquat_duc/clock_tree.tcl $(TOP_ROOT)/flow/loquat_duc/cts_post.tcl \
	$(TOP_ROOT)/flow/loquat_duc/shift_hold.tcl $(TOP_ROOT)/constraints/loquat_duc_shift.sdc
TOP_GRT_IN = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_BACKEND) $(TOP_BAND_VIEW_FILES) \
	$(TOP_ROOT)/constraints/loquat_duc.sdc $(TOP_ROOT)/flow/loquat_duc/grt_pre.tcl $(TOP_ROOT)/flow/loquat_duc/grt_post.tcl
TOP_ROUTE_IN = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BACKEND) $(TOP_BAND_VIEW_FILES)
TOP_FINAL_IN = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_BACKEND) $(TOP_BAND_VIEW_FILES) \
	$(TOP_BAND_VIEWS)/6_final.gds $(TOP_ROOT)/flow/loquat_duc/final_pre.tcl

.PHONY: loquat_duc-band-stub loquat_duc-synth loquat_duc-floorplan loquat_duc-place loquat_duc-cts \
	loquat_duc-grt loquat_duc-route loquat_duc-final loquat_duc-check-floorplan loquat_duc-check-floorplan-selftest \
	loquat_duc-check-scan

# Port-only module of the partition for the top's synthesis
loquat_duc-band-stub: $(TOP_BAND_TARGET)
	mkdir -p $(TOP_WORK)
	yosys -q -p "read_liberty -lib $(TOP_BAND_VIEWS)/duc_band_slow.lib; \
		write_verilog -blackboxes $(TOP_WORK)/duc_band_stub.v.new"
	cmp -s $(TOP_WORK)/duc_band_stub.v.new $(TOP_WORK)/duc_band_stub.v \
		|| mv $(TOP_WORK)/duc_band_stub.v.new $(TOP_WORK)/duc_band_stub.v
	rm -f $(TOP_WORK)/duc_band_stub.v.new

loquat_duc-synth: loquat_duc-band-stub
	$(TOP_STAGE) $(TOP_STAMPS)/synth "$(TOP_SYNTH_IN)" \
		"$(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_RESULTS)/1_2_yosys.v" \
		$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

loquat_duc-floorplan: loquat_duc-synth
	$(TOP_STAGE) $(TOP_STAMPS)/floorplan "$(TOP_FLOORPLAN_IN)" \
		"$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc" \
		$(TOP_ORFS) do-floorplan

loquat_duc-place: loquat_duc-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/place "$(TOP_PLACE_IN)" \
		"$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_WORK)/reports/asap7/loquat_duc/base/3_top_summary.rpt" \
		$(TOP_ORFS) do-place

# The shift-mode hold repair runs in a session of its own after the stage,
# because one session holds one mode's constraints.
loquat_duc-cts: loquat_duc-place
	$(TOP_STAGE) $(TOP_STAMPS)/cts "$(TOP_CTS_IN)" \
		"$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc" \
		$(TOP_ORFS) RUN_SCRIPT=$(TOP_ROOT)/flow/loquat_duc/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
		do-cts run

# Global routing is a stage of its own, so that congestion and timing can be
# judged before the detailed route.
loquat_duc-grt: loquat_duc-cts
	$(TOP_STAGE) $(TOP_STAMPS)/grt "$(TOP_GRT_IN)" \
		"$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc" \
		$(TOP_ORFS) do-5_1_grt

loquat_duc-route: loquat_duc-grt
	$(TOP_STAGE) $(TOP_STAMPS)/route "$(TOP_ROUTE_IN)" \
		"$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc" \
		$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

loquat_duc-final: loquat_duc-route
	$(TOP_STAGE) $(TOP_STAMPS)/final "$(TOP_FINAL_IN)" \
		"$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef" \
		$(TOP_ORFS) ADDITIONAL_GDS=$(TOP_BAND_VIEWS)/6_final.gds do-finish do-gds

loquat_duc-check-floorplan: loquat_duc-place
	$(TOP_ROOT)/scripts/check_floorplan_top.sh $(TOP_RESULTS)/3_place.odb

# The same check on a clock tree script whose wide rule doubles the width
loquat_duc-check-floorplan-selftest: loquat_duc-place
	mkdir -p $(TOP_WORK)/selftest
	sed 's/-width {M4:M5 0.072 M6:M7 0.096}/-width *2/' $(TOP_ROOT)/flow/loquat_duc/clock_tree.tcl \
		> $(TOP_WORK)/selftest/clock_tree_double.tcl
	! cmp -s $(TOP_ROOT)/flow/loquat_duc/clock_tree.tcl $(TOP_WORK)/selftest/clock_tree_double.tcl
	if CHECK_CLOCK_SCRIPT=$(TOP_WORK)/selftest/clock_tree_double.tcl $(TOP_ROOT)/scripts/check_floorplan_top.sh \
		$(TOP_RESULTS)/3_place.odb > $(TOP_WORK)/selftest/floorplan_double.log 2>&1; then \
		echo "FAIL selftest floor plan check passed a double-width clock rule"; exit 1; \
	fi
	grep -q "^FAIL clock rule clk_wide widths" $(TOP_WORK)/selftest/floorplan_double.log
	echo "PASS selftest floor plan check failed on a double-width clock rule"

# Scan chains of the placed top, and the same check on planted faults
loquat_duc-check-scan: loquat_duc-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_BAND_ODB=$(TOP_BAND_VIEWS)/6_final.odb \
		openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/check_scan_top.tcl
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_BAND_ODB=$(TOP_BAND_VIEWS)/6_final.odb CHECK_SELFTEST=1 \
		openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/check_scan_top.tcl

# ECO rounds on the routed top
include $(TOP_ROOT)/flow/loquat_duc/eco.mk
