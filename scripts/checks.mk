# Timing and clock checks of both levels, beyond what sign-off measures

CHECK_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECK_ROOT := $(abspath $(dir $(CHECK_MAKEFILE))/..)
CHECK_OUT ?= $(CHECK_ROOT)/build/checks
CHECK_RUN = $(CHECK_ROOT)/scripts/check_run.py
FLOW_HOME ?= /opt/orfs/flow

# Designs
CHECK_TOP_RESULTS ?= $(CHECK_ROOT)/build/loquat_duc/results/asap7/loquat_duc/eco7
CHECK_BAND_RESULTS ?= $(CHECK_ROOT)/build/duc_band/results/asap7/duc_band/base
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TOP_V ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_BAND_ODB ?= $(CHECK_BAND_RESULTS)/6_final.odb
CHECK_BAND_V ?= $(CHECK_BAND_RESULTS)/6_final.v
CHECK_BAND_SPEF ?= $(CHECK_BAND_RESULTS)/6_final.spef
CHECK_BAND_VIEWS ?= $(CHECK_BAND_RESULTS)
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
export CHECK_TOP_ODB CHECK_TOP_V CHECK_TOP_SPEF CHECK_BAND_ODB CHECK_BAND_V CHECK_BAND_SPEF CHECK_PLATFORM

# Limits (ps unless named otherwise)
LANE_WINDOW_PS ?= 40
FLAT_SLACK_LIMIT_PS ?= 0
FLAT_CLASS_WINDOW_PS ?= 100
BAND_INSERTION_LIMIT_PS ?= 350
BAND_SKEW_LIMIT_PS ?= 80
TOP_INSERTION_LIMIT_PS ?= 600
TOP_SKEW_LIMIT_PS ?= 100
LANE_CLOCK_SPREAD_LIMIT_PS ?= 250
PORT_REGISTER_LIMIT_PS ?= 40
SLVT_LIMIT_PCT ?= 32
LANE_STAGES_MAX ?= 4
export LANE_WINDOW_PS FLAT_SLACK_LIMIT_PS FLAT_CLASS_WINDOW_PS LANE_CLOCK_SPREAD_LIMIT_PS \
	PORT_REGISTER_LIMIT_PS SLVT_LIMIT_PCT LANE_STAGES_MAX

# Liberty of a corner (SS, TT or FF)
# The kit's lists for the threshold flavours of a level, as ORFS builds them
# from the platform's config.mk. Both levels load LVT, RVT and SLVT (the top
# for its lane cells alone), and the SRAM has a typical view only.
check_kit = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))
check_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typ,fast))
check_cells = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(CHECK_PLATFORM)/config.mk \
	PLATFORM_DIR=$(CHECK_PLATFORM) ASAP7_USE_VT='$(2)' \
	--eval 'check-libs: ; @echo $$($(call check_kit,$(1))_NLDM_LIB_FILES)' check-libs)
check_sram = $(CHECK_PLATFORM)/lib/NLDM/fakeram7_2048x39.lib
check_top_libs = $(call check_cells,$(1),LVT RVT SLVT) $(check_sram) \
	$(CHECK_BAND_VIEWS)/duc_band_$(call check_view,$(1)).lib
check_flat_libs = $(call check_cells,$(1),LVT RVT SLVT) $(check_sram)
check_band_libs = $(call check_cells,$(1),LVT RVT SLVT)

.PHONY: checks check-lane-skew lane-skew-table check-flat-timing check-clock-report check-netlist \
	checks-trial-inputs checks-trial checks-selftest flat-hold-edits clock-ends

# All four, one after another, each with its own sessions side by side
checks:
	@status=0; \
	for check in lane-skew netlist clock-report flat-timing; do \
		$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-$$check || status=1; \
	done; \
	exit $$status

# Lane skew at SS and FF
# The table of both corners is joined from the sessions' own tables.
check-lane-skew:
	@rm -f $(CHECK_OUT)/lane_skew/lane_skew_*.csv $(CHECK_OUT)/lane_skew/lane_pins_*.csv
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j 2 --output-sync=target \
		check-lane-skew-SS check-lane-skew-FF; status=$$?; \
	{ echo lane,bit,corner,min,max; tail -q -n +2 $(CHECK_OUT)/lane_skew/lane_skew_*.csv; } \
		> $(CHECK_OUT)/lane_skew/lane_skew.csv; \
	echo "table $(CHECK_OUT)/lane_skew/lane_skew.csv"; \
	exit $$status

check-lane-skew-%:
	@CHECK_CORNER=$* CHECK_OUT=$(CHECK_OUT)/lane_skew CHECK_LIBS="$(call check_top_libs,$*)" \
		$(CHECK_RUN) $(CHECK_OUT)/lane_skew/$*.log openroad scripts/lane_skew.tcl

# Lane skew table of both corners, for doc/lane_skew.rst
# The table is written even when bits fall outside the window, and the
# target then fails with the check. Its first line names the databases and
# the commit, so LANE_SKEW_RUN should name the run as the run records do.
LANE_SKEW_TABLE ?= $(CHECK_ROOT)/doc/lane_skew.csv
LANE_SKEW_SUMMARY ?= $(CHECK_ROOT)/doc/lane_skew_summary.rst
LANE_SKEW_RUN ?=
lane_skew_comma := ,
lane_skew_name = $(patsubst $(CHECK_ROOT)/%,%,$(abspath $(1)))

lane-skew-table:
	@test -s $(CHECK_TOP_ODB) && test -s $(CHECK_TOP_SPEF) \
		|| { echo "FAIL lane skew table needs $(CHECK_TOP_ODB) and $(CHECK_TOP_SPEF)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-lane-skew; status=$$?; \
	for corner in SS FF; do \
		test -s $(CHECK_OUT)/lane_skew/lane_pins_$$corner.csv \
			|| { echo "FAIL lane skew table: no pin table for $$corner"; exit 1; }; \
	done; \
	commit=$$(git -C $(CHECK_ROOT) rev-parse --short HEAD) || exit 1; \
	git -C $(CHECK_ROOT) diff --quiet HEAD -- scripts/lane_skew.tcl scripts/check_load.tcl constraints/loquat_duc.sdc \
		|| commit="$$commit with local changes to the lane skew scripts or SDC"; \
	odb_md5=$$(md5sum < $(CHECK_TOP_ODB) | cut -c1-12); \
	{ echo "# loquat_duc lane skew at SS and FF, written by make lane-skew-table (scripts/lane_skew.tcl)" \
		"from $(call lane_skew_name,$(CHECK_TOP_ODB)) (md5 $$odb_md5)," \
		"$(call lane_skew_name,$(CHECK_TOP_SPEF)) and $(call lane_skew_name,$(CHECK_BAND_VIEWS))/duc_band_{slow,fast}.lib," \
		"commit $$commit$(if $(LANE_SKEW_RUN),$(lane_skew_comma) run $(LANE_SKEW_RUN))"; \
	  head -n 1 $(CHECK_OUT)/lane_skew/lane_pins_SS.csv; \
	  tail -q -n +2 $(CHECK_OUT)/lane_skew/lane_pins_SS.csv $(CHECK_OUT)/lane_skew/lane_pins_FF.csv; \
	} > $(LANE_SKEW_TABLE).new || exit 1; \
	rows=$$(grep -c -v -e '^#' -e '^corner,' $(LANE_SKEW_TABLE).new); \
	if [ "$$rows" -ne 520 ]; then \
		echo "FAIL lane skew table has $$rows rows, expected 2 x (256 bits + 4 clocks)"; rm -f $(LANE_SKEW_TABLE).new; exit 1; \
	fi; \
	mv $(LANE_SKEW_TABLE).new $(LANE_SKEW_TABLE); \
	echo "table $(LANE_SKEW_TABLE), $$rows rows"; \
	python3 $(CHECK_ROOT)/scripts/lane_skew_summary.py $(LANE_SKEW_TABLE) $(LANE_SKEW_SUMMARY) || exit 1; \
	exit $$status

# Flat timing, three corners in two modes
# A flat session holds about 4.5 GB, so at most four run at once.
CHECK_FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,SS TT FF,check-flat-timing-$(mode)-$(corner)))

check-flat-timing:
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j 4 --output-sync=target $(CHECK_FLAT_RUNS)

check-flat-timing-%:
	@CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
		CHECK_OUT=$(CHECK_OUT)/flat_timing \
		CHECK_LIBS="$(call check_flat_libs,$(word 2,$(subst -, ,$*)))" \
		$(CHECK_RUN) $(CHECK_OUT)/flat_timing/$*.log sta scripts/flat_timing.tcl

# Clock report
# Insertion and skew at SS in the partition alone and in the flat top, lane
# clocks and port registers on the top database at every corner.
check-clock-report:
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j 4 --output-sync=target \
		check-clock-band-SS check-clock-flat-SS check-clock-top-SS check-clock-top-TT check-clock-top-FF

check-clock-band-%:
	@CHECK_PART=band CHECK_CORNER=$* CHECK_OUT=$(CHECK_OUT)/clock_report \
		CHECK_LIBS="$(call check_band_libs,$*)" \
		CLOCK_INSERTION_LIMIT_PS=$(BAND_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(BAND_SKEW_LIMIT_PS) \
		$(CHECK_RUN) $(CHECK_OUT)/clock_report/band_$*.log sta scripts/clock_report.tcl

check-clock-flat-%:
	@CHECK_PART=flat CHECK_CORNER=$* CHECK_OUT=$(CHECK_OUT)/clock_report \
		CHECK_LIBS="$(call check_flat_libs,$*)" \
		CLOCK_INSERTION_LIMIT_PS=$(TOP_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(TOP_SKEW_LIMIT_PS) \
		$(CHECK_RUN) $(CHECK_OUT)/clock_report/flat_$*.log sta scripts/clock_report.tcl

check-clock-top-%:
	@CHECK_PART=top CHECK_CORNER=$* CHECK_OUT=$(CHECK_OUT)/clock_report \
		CHECK_LIBS="$(call check_top_libs,$*)" \
		$(CHECK_RUN) $(CHECK_OUT)/clock_report/top_$*.log openroad scripts/clock_report.tcl

# SLVT share of both levels, lane latency of the top
check-netlist:
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j 2 --output-sync=target \
		check-netlist-band check-netlist-top

check-netlist-band:
	@CHECK_PART=band CHECK_CORNER=SS CHECK_OUT=$(CHECK_OUT)/netlist CHECK_LIBS="$(call check_band_libs,SS)" \
		$(CHECK_RUN) $(CHECK_OUT)/netlist/band.log openroad scripts/check_netlist.tcl

check-netlist-top:
	@CHECK_PART=top CHECK_CORNER=SS CHECK_OUT=$(CHECK_OUT)/netlist CHECK_LIBS="$(call check_top_libs,SS)" \
		$(CHECK_RUN) $(CHECK_OUT)/netlist/top.log openroad scripts/check_netlist.tcl

# Trial on a placed top
# The netlist and placement-estimated parasitics of CHECK_TRIAL_ODB stand in
# for the routed top's 6_final.v and 6_final.spef.
CHECK_TRIAL_ODB ?= $(CHECK_ROOT)/build/loquat_duc/results/asap7/loquat_duc/base/4_cts.odb
CHECK_TRIAL = $(CHECK_OUT)/trial

checks-trial-inputs:
	@CHECK_CORNER=SS CHECK_OUT=$(CHECK_TRIAL) CHECK_LIBS="$(call check_top_libs,SS)" \
		CHECK_TOP_ODB=$(CHECK_TRIAL_ODB) CHECK_TRIAL_V=$(CHECK_TRIAL)/top.v CHECK_TRIAL_SPEF=$(CHECK_TRIAL)/top.spef \
		$(CHECK_RUN) $(CHECK_TRIAL)/inputs.log openroad scripts/check_estimate.tcl

checks-trial: checks-trial-inputs
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) checks CHECK_TOP_ODB=$(CHECK_TRIAL_ODB) \
		CHECK_TOP_V=$(CHECK_TRIAL)/top.v CHECK_TOP_SPEF=$(CHECK_TRIAL)/top.spef

# Self-tests
# Each check must fail on a bad input made here. The lane check gets a copy
# of the top with one lane bit's port buffer moved far from its pin and no
# SPEF, the flat timing a partition SPEF cut short, and the others limits
# that the design cannot meet.
CHECK_SELFTEST = $(CHECK_OUT)/selftest
CHECK_BAD_LANE ?= 2
CHECK_BAD_BIT ?= 17

checks-selftest:
	@mkdir -p $(CHECK_SELFTEST)
	@status=0; \
	CHECK_CORNER=SS CHECK_OUT=$(CHECK_SELFTEST) CHECK_LIBS="$(call check_top_libs,SS)" \
		CHECK_BAD_ODB=$(CHECK_SELFTEST)/lane_moved.odb CHECK_BAD_LANE=$(CHECK_BAD_LANE) CHECK_BAD_BIT=$(CHECK_BAD_BIT) \
		$(CHECK_RUN) $(CHECK_SELFTEST)/lane_moved.log openroad scripts/check_move_buffer.tcl || status=1; \
	if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-lane-skew-SS CHECK_OUT=$(CHECK_SELFTEST) \
		CHECK_TOP_ODB=$(CHECK_SELFTEST)/lane_moved.odb CHECK_TOP_SPEF=; then \
		echo "FAIL selftest lane skew passed a moved port buffer"; status=1; \
	elif awk -F, -v lane=$(CHECK_BAD_LANE) -v bit=$(CHECK_BAD_BIT) -v limit=$(LANE_WINDOW_PS) \
		'$$1 == lane && $$2 == bit && $$5 > limit { late = 1 } END { exit !late }' \
		$(CHECK_SELFTEST)/lane_skew/lane_skew_SS.csv; then \
		echo "PASS selftest lane skew failed on lane $(CHECK_BAD_LANE) bit $(CHECK_BAD_BIT) changing late"; \
	else \
		echo "FAIL selftest lane skew failed, but the moved bit does not change late"; status=1; \
	fi; \
	awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(CHECK_BAND_SPEF) > $(CHECK_SELFTEST)/band_cut.spef; \
	if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-flat-timing-func-SS CHECK_OUT=$(CHECK_SELFTEST) \
		CHECK_BAND_SPEF=$(CHECK_SELFTEST)/band_cut.spef; then \
		echo "FAIL selftest flat timing passed a partition SPEF cut short"; status=1; \
	elif grep -q "^FAIL .* gaps in the parasitics" $(CHECK_SELFTEST)/flat_timing/func-SS.log; then \
		echo "PASS selftest flat timing failed on the missing parasitics"; \
	else \
		echo "FAIL selftest flat timing failed for another reason"; status=1; \
	fi; \
	if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-clock-band-SS CHECK_OUT=$(CHECK_SELFTEST) \
		BAND_SKEW_LIMIT_PS=1; then \
		echo "FAIL selftest clock report passed a skew limit of 1 ps"; status=1; \
	elif grep -q "^FAIL clock report band SS: skew" $(CHECK_SELFTEST)/clock_report/band_SS.log; then \
		echo "PASS selftest clock report failed on skew"; \
	else \
		echo "FAIL selftest clock report failed for another reason"; status=1; \
	fi; \
	if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k check-netlist-band check-netlist-top \
		CHECK_OUT=$(CHECK_SELFTEST) SLVT_LIMIT_PCT=1 LANE_STAGES_MAX=2; then \
		echo "FAIL selftest netlist passed tightened limits"; status=1; \
	elif grep -q "^FAIL netlist band: SLVT share" $(CHECK_SELFTEST)/netlist/band.log \
		&& grep -q "^FAIL netlist top: .*register stages, over 2" $(CHECK_SELFTEST)/netlist/top.log; then \
		echo "PASS selftest netlist failed on SLVT share and lane stages"; \
	else \
		echo "FAIL selftest netlist failed for another reason"; status=1; \
	fi; \
	exit $$status

# Edit list of an ECO round for the flat hold misses
# The flat timing of func and shift at FF and TT and of func at SS, each
# writing every endpoint under the limit plus the window, the band inputs'
# load pins, and scripts/flat_hold_edits.py on them. The list is written
# into build/checks/flat_hold_edits/edits.txt; a round takes a reviewed copy
# (flow/loquat_duc/eco6_edits.txt was written this way from top-19 eco5).
CHECK_EDITS = $(CHECK_OUT)/flat_hold_edits
CHECK_EDIT_RUNS = func-FF shift-FF func-TT shift-TT func-SS
flat-hold-edits:
	@mkdir -p $(CHECK_EDITS)
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j 5 --output-sync=target \
		$(addprefix flat-hold-list-,$(CHECK_EDIT_RUNS)); \
	for run in $(CHECK_EDIT_RUNS); do \
		test -s $(CHECK_EDITS)/flat_$$run.csv || { echo "FAIL flat-hold-edits: no list for $$run"; exit 1; }; \
	done
	PORT_LOADS_ODB=$(CHECK_TOP_ODB) PORT_LOADS_OUT=$(CHECK_EDITS)/port_loads.csv \
		openroad -no_init -exit $(CHECK_ROOT)/scripts/port_loads.tcl
	python3 $(CHECK_ROOT)/scripts/flat_hold_edits.py \
		--hold $(foreach run,func-FF shift-FF func-TT shift-TT,$(CHECK_EDITS)/flat_$(run).csv) \
		--setup $(CHECK_EDITS)/flat_func-SS.csv --ports $(CHECK_EDITS)/port_loads.csv \
		--out $(CHECK_EDITS)/edits.txt

# The flat check fails while misses remain, so its status is not the list's.
flat-hold-list-%:
	-@CHECK_ENDPOINT_LIST=$(CHECK_EDITS)/flat_$*.csv $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) \
		check-flat-timing-$* CHECK_OUT=$(CHECK_EDITS)

# Flat clock arrivals by register group with their slack in and out, and the
# clock paths of the earliest and latest registers (scripts/clock_ends.tcl),
# at SS and FF in build/checks/clock_ends: a diagnostic for the flat skew,
# with no limit of its own. The report is written only by a complete session.
clock-ends:
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j 2 --output-sync=target clock-ends-SS clock-ends-FF

clock-ends-%:
	@mkdir -p $(CHECK_OUT)/clock_ends
	@rm -f $(CHECK_OUT)/clock_ends/clock_ends_$*.txt
	@cd $(CHECK_ROOT) && CHECK_CORNER=$* CHECK_OUT=$(CHECK_OUT)/clock_ends CHECK_LIBS="$(call check_flat_libs,$*)" \
		sta -threads 1 -no_init -no_splash -exit scripts/clock_ends.tcl > $(CHECK_OUT)/clock_ends/$*.log 2>&1; \
	if ! test -s $(CHECK_OUT)/clock_ends/clock_ends_$*.txt; then \
		tail -20 $(CHECK_OUT)/clock_ends/$*.log; echo "FAIL clock-ends $*: no report"; exit 1; fi
	@cat $(CHECK_OUT)/clock_ends/clock_ends_$*.txt
