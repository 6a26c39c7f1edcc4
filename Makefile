# Loquat-DUC build and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_OUT := build/ci

.PHONY: all filters xcheck bench bench-counter-limit signoff ci ci-filters ci-xcheck ci-lane-summary ci-band-function \
	ci-top-function ci-band-place ci-top-early ci-counter-limit

all: loquat_duc-eco7

-include flow/duc_band/level.mk
-include flow/loquat_duc/level.mk
-include tests/scan/scan.mk
-include scripts/checks.mk
-include scripts/handoff.mk

# Filter design and NCO figures
filters:
	$(PYTHON) model/duc_filters.py --check

# Four-state run of the top RTL
xcheck:
	scripts/xcheck.sh

# Both testbenches through sign-off
bench:
	$(SIGNOFF) run signoff/duc_band.toml --only lock,design,bench --out build/bench_band
	$(SIGNOFF) run signoff/loquat_duc.toml --only lock,design,bench --out build/bench_top

# Top bench run that loads the partition counters through the hierarchy
# Sign-off builds the bench from the pins only, so this run of the RTL is a
# build of its own with BENCH_LOAD_COUNTERS set.
bench-counter-limit:
	mkdir -p build/bench_counter_limit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DBENCH_LOAD_COUNTERS --Mdir build/bench_counter_limit/obj \
		--prefix Vbench --top-module loquat_duc_tb -o bench -j 2 -Imodel -Itb -Irtl \
		tb/fakeram7_2048x39.sv tb/cells/*.sv \
		$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
		model/duc_model_pkg.sv tb/duc_bench_pkg.sv tb/loquat_duc_tb.sv
	build/bench_counter_limit/obj/bench +test=counter_limit | tee build/bench_counter_limit/counter_limit.log
	tail -n 5 build/bench_counter_limit/counter_limit.log | grep -q '^BENCH PASS'

# Every level to GDS, then the full sign-off of each
signoff: duc_band-abstract loquat_duc-eco7
	$(SIGNOFF) run signoff/duc_band.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/loquat_duc.toml -j $(SIGNOFF_JOBS)
	scripts/xcheck.sh
	$(MAKE) duc_band-check-floorplan loquat_duc-check-floorplan loquat_duc-check-floorplan-selftest loquat_duc-check-scan
	$(MAKE) scan-shift-selftest scan-shift-band scan-shift-top
	$(MAKE) checks-selftest checks

# Continuous integration
# The function checks and the partition's flow run side by side, each with
# its own log under build/ci. The flow steps run with -j 1, because the
# ORFS stages of one level must not start side by side.
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) -j 4 --output-sync=target ci-filters ci-xcheck ci-band-function ci-top-function ci-top-early \
		ci-counter-limit ci-lane-summary

ci-filters:
	$(PYTHON) model/duc_filters.py --check > $(CI_OUT)/filters.log 2>&1 || { tail -40 $(CI_OUT)/filters.log; exit 1; }
	tail -3 $(CI_OUT)/filters.log

ci-xcheck:
	scripts/xcheck.sh > $(CI_OUT)/xcheck.log 2>&1 || { tail -20 $(CI_OUT)/xcheck.log; exit 1; }
	grep '^XCHECK' $(CI_OUT)/xcheck.log

# The committed lane summary must be what its generator makes of the committed
# table, and the generator must refuse a table with a bit row missing.
ci-lane-summary:
	python3 scripts/lane_skew_summary.py doc/lane_skew.csv $(CI_OUT)/lane_skew_summary.rst
	diff -u doc/lane_skew_summary.rst $(CI_OUT)/lane_skew_summary.rst
	grep -v '^SS,lane2_data\[17\],' doc/lane_skew.csv > $(CI_OUT)/lane_skew_short.csv
	if python3 scripts/lane_skew_summary.py $(CI_OUT)/lane_skew_short.csv $(CI_OUT)/lane_skew_short.rst; then \
		echo "FAIL lane summary accepted a table without lane 2 bit 17 at SS"; exit 1; \
	fi
	echo "PASS lane summary matches doc/lane_skew.csv and refuses a short table"

ci-counter-limit:
	$(MAKE) bench-counter-limit > $(CI_OUT)/counter_limit.log 2>&1 || { tail -40 $(CI_OUT)/counter_limit.log; exit 1; }
	tail -1 $(CI_OUT)/counter_limit.log

ci-band-function:
	$(SIGNOFF) run signoff/duc_band.toml --only lock,design,bench,coverage,mutants -j 2 --out $(CI_OUT)/duc_band_function

ci-top-function:
	$(SIGNOFF) run signoff/loquat_duc.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI_OUT)/loquat_duc_function

# Partition through global placement, its floor plan check and its early sign-off
ci-band-place:
	$(MAKE) -j 1 duc_band-place BAND_THREADS=6 > $(CI_OUT)/duc_band_place.log 2>&1 || { tail -40 $(CI_OUT)/duc_band_place.log; exit 1; }
	$(MAKE) -j 1 duc_band-check-floorplan BAND_THREADS=6
	$(SIGNOFF) run signoff/duc_band.toml --early build/duc_band/results/asap7/duc_band/base/3_place.odb --out $(CI_OUT)/duc_band_early

# Placed views of the partition, one session a corner, and the top's
# synthesis and early sign-off on them
BAND_PLACED_VIEWS := $(CURDIR)/build/duc_band/placed_views
BAND_PLACED_VIEW = $(BAND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/duc_band/placed_view.tcl CORNERS= \
	BAND_TIMING_VIEW=1 BAND_PLACED_VIEWS=$(BAND_PLACED_VIEWS)

duc_band-placed-views: duc_band-place
	$(BAND_PLACED_VIEW) CORNER=WC BAND_VIEW=slow RUN_LOG_NAME_STEM=3_placed_view_slow
	$(BAND_PLACED_VIEW) CORNER=TC BAND_VIEW=typ RUN_LOG_NAME_STEM=3_placed_view_typ
	$(BAND_PLACED_VIEW) CORNER=BC BAND_VIEW=fast RUN_LOG_NAME_STEM=3_placed_view_fast

ci-top-early: ci-band-place
	$(MAKE) -j 1 duc_band-placed-views BAND_THREADS=6 > $(CI_OUT)/duc_band_placed_views.log 2>&1 || { tail -40 $(CI_OUT)/duc_band_placed_views.log; exit 1; }
	$(MAKE) -j 1 loquat_duc-synth TOP_BAND_VIEWS=$(BAND_PLACED_VIEWS) TOP_BAND_TARGET= > $(CI_OUT)/loquat_duc_synth.log 2>&1 || { tail -40 $(CI_OUT)/loquat_duc_synth.log; exit 1; }
	$(SIGNOFF) run signoff/loquat_duc.toml --early build/loquat_duc/results/asap7/loquat_duc/base/1_2_yosys.v \
		-D band_views=$(BAND_PLACED_VIEWS) --out $(CI_OUT)/loquat_duc_early
