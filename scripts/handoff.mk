# Hand-off views of both levels, from their final databases

HANDOFF_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_ROOT := $(abspath $(dir $(HANDOFF_MAKEFILE))/..)
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts/handoff
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_JOBS ?= 2
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Databases
HANDOFF_TOP_RESULTS ?= $(HANDOFF_ROOT)/build/loquat_duc/results/asap7/loquat_duc/eco7
HANDOFF_BAND_RESULTS ?= $(HANDOFF_ROOT)/build/duc_band/results/asap7/duc_band/base
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_V ?= $(HANDOFF_TOP_RESULTS)/6_final.v
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_RESULTS)/6_final.spef
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_BAND_V ?= $(HANDOFF_BAND_RESULTS)/6_final.v
HANDOFF_BAND_SPEF ?= $(HANDOFF_BAND_RESULTS)/6_final.spef
HANDOFF_BAND_GDS ?= $(HANDOFF_BAND_RESULTS)/6_final.gds
HANDOFF_BAND_LEF ?= $(HANDOFF_BAND_RESULTS)/duc_band.lef
HANDOFF_BAND_LIBS ?= $(HANDOFF_BAND_RESULTS)
HANDOFF_SDC ?= $(HANDOFF_ROOT)/constraints/loquat_duc.sdc
HANDOFF_SHIFT_SDC ?= $(HANDOFF_ROOT)/constraints/loquat_duc_shift.sdc
HANDOFF_LANES_SDC ?= $(HANDOFF_ROOT)/constraints/loquat_duc_lanes.sdc
export HANDOFF_OUT HANDOFF_TOP_ODB HANDOFF_TOP_V HANDOFF_TOP_SPEF HANDOFF_LANES_SDC

HANDOFF_VIEWS = slow typ fast
HANDOFF_CORNERS = SS TT FF
HANDOFF_INPUTS = $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_V) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_GDS) \
	$(HANDOFF_BAND_V) $(HANDOFF_BAND_SPEF) $(HANDOFF_BAND_GDS) $(HANDOFF_BAND_LEF) \
	$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_BAND_LIBS)/duc_band_$(view).lib) \
	$(HANDOFF_SDC) $(HANDOFF_SHIFT_SDC) $(HANDOFF_LANES_SDC)

# Liberty of a view
# The kit's lists for LVT, RVT and SLVT as ORFS builds them from the
# platform's config.mk, the SRAM's typical view and the partition's own.
handoff_kit = $(if $(filter slow,$(1)),WC,$(if $(filter typ,$(1)),TC,BC))
handoff_libs = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(HANDOFF_PLATFORM)/config.mk \
	PLATFORM_DIR=$(HANDOFF_PLATFORM) ASAP7_USE_VT='LVT RVT SLVT' \
	--eval 'handoff-libs: ; @echo $$($(call handoff_kit,$(1))_NLDM_LIB_FILES)' handoff-libs) \
	$(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_2048x39.lib $(HANDOFF_BAND_LIBS)/duc_band_$(1).lib

HANDOFF_OPENROAD = openroad -threads 1 -no_init -no_splash -exit
HANDOFF_LOGS = $(HANDOFF_OUT)/logs

.PHONY: handoff handoff-inputs handoff-views handoff-gds handoff-lef handoff-netlist handoff-spef \
	handoff-sdc handoff-lanes-sdc handoff-selftest $(foreach view,$(HANDOFF_VIEWS),handoff-lib-$(view))

# Every view is rebuilt into emptied folders, so that nothing stale is handed on.
handoff: handoff-inputs
	rm -rf $(addprefix $(HANDOFF_OUT)/,gds lef lib verilog spef sdc logs work)
	mkdir -p $(addprefix $(HANDOFF_OUT)/,gds lef lib verilog spef sdc logs work)
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -k -j $(HANDOFF_JOBS) --output-sync=target handoff-views
	@echo "hand-off views in $(HANDOFF_OUT)"

handoff-inputs:
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
		test -s $$input || { echo "FAIL handoff: missing input $$input"; missing=1; }; \
	done; \
	exit $$missing

handoff-views: handoff-lanes-sdc handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc \
	$(foreach view,$(HANDOFF_VIEWS),handoff-lib-$(view))

# GDS
# The top's stream already holds the partition's layout, merged in by its
# final stage. The check fails on a partition cell left empty.
handoff-gds:
	python3 $(HANDOFF_SCRIPTS)/gds_check.py $(HANDOFF_TOP_GDS) loquat_duc duc_band:8
	python3 $(HANDOFF_SCRIPTS)/gds_check.py $(HANDOFF_BAND_GDS) duc_band
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_OUT)/gds/loquat_duc.gds
	cp $(HANDOFF_BAND_GDS) $(HANDOFF_OUT)/gds/duc_band.gds

# LEF
# The partition's abstract is the one its flow wrote for the top.
handoff-lef:
	$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	test -s $(HANDOFF_OUT)/lef/loquat_duc.lef
	cp $(HANDOFF_BAND_LEF) $(HANDOFF_OUT)/lef/duc_band.lef

# Liberty, one session a view
# The model SDC is the functional one without a driving cell on the clock
# ports, because write_timing_model adds the clock port's drive to every arc.
# The substitution must match exactly one line.
HANDOFF_MODEL_SDC = $(HANDOFF_OUT)/work/loquat_duc_model.sdc
HANDOFF_DRIVER_LINE = set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

$(HANDOFF_MODEL_SDC): $(HANDOFF_SDC)
	@test "$$(grep -c -F -x '$(HANDOFF_DRIVER_LINE)' $<)" -eq 1 \
		|| { echo "FAIL handoff: $< has no single line '$(HANDOFF_DRIVER_LINE)'"; exit 1; }
	sed 's/^set_driving_cell \(.*\) \[all_inputs\]$$/set_driving_cell \1 [all_inputs -no_clocks]/' $< > $@

$(foreach view,$(HANDOFF_VIEWS),handoff-lib-$(view)): handoff-lib-%: $(HANDOFF_MODEL_SDC)
	HANDOFF_VIEW=$* HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_LIBS="$(call handoff_libs,$*)" \
		$(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(HANDOFF_LOGS)/lib_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/lib_$*.log; exit 1; }
	test -s $(HANDOFF_OUT)/lib/loquat_duc_$*.lib
	cp $(HANDOFF_BAND_LIBS)/duc_band_$*.lib $(HANDOFF_OUT)/lib/

# Netlists
# The final netlists, with the scan flops and chains of the layout.
handoff-netlist:
	cp $(HANDOFF_TOP_V) $(HANDOFF_OUT)/verilog/loquat_duc.v
	cp $(HANDOFF_BAND_V) $(HANDOFF_OUT)/verilog/duc_band.v

# SPEF
# The kit has one extraction rule set, so an extraction per corner gives the
# same network as the final stage's own. Each corner gets a copy of it under
# its name, and a second rule set in the kit stops the target.
handoff-spef:
	@test $$(ls $(HANDOFF_PLATFORM)/*.rules | wc -l) -eq 1 \
		|| { echo "FAIL handoff: $(HANDOFF_PLATFORM) has more than one extraction rule set, extract per corner"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_TOP_SPEF) $(HANDOFF_OUT)/spef/loquat_duc_$$corner.spef && \
		cp $(HANDOFF_BAND_SPEF) $(HANDOFF_OUT)/spef/duc_band_$$corner.spef || exit 1; \
	done

# SDC by mode, and the lane SDC
handoff-sdc:
	cp $(HANDOFF_SDC) $(HANDOFF_OUT)/sdc/loquat_duc_func.sdc
	cp $(HANDOFF_SHIFT_SDC) $(HANDOFF_OUT)/sdc/loquat_duc_shift.sdc
	cp $(HANDOFF_LANES_SDC) $(HANDOFF_OUT)/sdc/loquat_duc_lanes.sdc

handoff-lanes-sdc:
	HANDOFF_LIBS="$(call handoff_libs,slow)" sta -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/lanes_sdc.tcl \
		> $(HANDOFF_LOGS)/lanes_sdc.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/lanes_sdc.log; exit 1; }
	@grep -q '^PASS ' $(HANDOFF_LOGS)/lanes_sdc.log || { tail -20 $(HANDOFF_LOGS)/lanes_sdc.log; exit 1; }
	@grep '^PASS ' $(HANDOFF_LOGS)/lanes_sdc.log

# Self-test
# The lane SDC check must fail on a copy whose lane clocks name a source port
# that does not exist.
HANDOFF_SELFTEST = $(HANDOFF_OUT)/selftest

handoff-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	sed 's/-source \[get_ports core_clk\]/-source [get_ports core_clock]/' $(HANDOFF_LANES_SDC) \
		> $(HANDOFF_SELFTEST)/lanes_misnamed.sdc
	! cmp -s $(HANDOFF_LANES_SDC) $(HANDOFF_SELFTEST)/lanes_misnamed.sdc
	@if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-lanes-sdc \
		HANDOFF_LANES_SDC=$(HANDOFF_SELFTEST)/lanes_misnamed.sdc HANDOFF_LOGS=$(HANDOFF_SELFTEST); then \
		echo "FAIL selftest lane SDC check passed a misnamed port"; exit 1; \
	elif grep -q "port 'core_clock' not found" $(HANDOFF_SELFTEST)/lanes_sdc.log \
		&& grep -q "^FAIL $(HANDOFF_SELFTEST)/lanes_misnamed.sdc" $(HANDOFF_SELFTEST)/lanes_sdc.log; then \
		echo "PASS selftest lane SDC check failed on the misnamed port"; \
	else \
		echo "FAIL selftest lane SDC check failed for another reason"; exit 1; \
	fi
