# ECO stage of the top on its routed database (flow variant eco)
#
# One round, because each detailed route visits the whole top however small
# the change. The lane pins are first judged at SS alone on the routed top,
# as a report. The round then retrims the clock tree on the extracted
# parasitics, repairs slew, hold and setup, routes the changes and splits the
# M9 straps. ORFS takes the result through the final report and the GDS
# merge.

TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/loquat_duc/eco
TOP_ECO_DIR = $(TOP_ROOT)/flow/loquat_duc
# A copy of a finished top can be taken through the ECO alone with
# TOP_ECO_AFTER set empty.
TOP_ECO_AFTER ?= loquat_duc-final

TOP_ECO_LANE_IN = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_ECO_DIR)/eco_lane.tcl \
	$(TOP_BACKEND) $(TOP_BAND_VIEW_FILES) $(TOP_ROOT)/constraints/loquat_duc.sdc
TOP_ECO_IN = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	$(TOP_ECO_DIR)/eco.tcl $(TOP_ECO_DIR)/eco_clock.tcl $(TOP_ECO_DIR)/eco_clock_plan.py \
	$(TOP_ECO_DIR)/eco_power.tcl $(TOP_ECO_DIR)/final_pre.tcl \
	$(TOP_ECO_DIR)/eco_access.txt \
	$(TOP_BACKEND) $(TOP_BAND_VIEW_FILES) $(TOP_BAND_VIEWS)/6_final.gds $(TOP_ROOT)/constraints/loquat_duc.sdc
TOP_ECO_OUT = $(addprefix $(TOP_ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc \
	6_final.spef 6_final.v 6_final.def 6_final.gds)

# Lane pins under this hold slack (ps) at SS get a buffer.
LANE_HOLD_MARGIN = 2
# Hold margin (ps) of the repair. The clock nets that the trim changes have
# no extracted parasitics in the session.
ECO_HOLD_MARGIN = 10
# Setup margin (ps) of the repair at SS, for the same reason.
ECO_SETUP_MARGIN = 10

.PHONY: loquat_duc-eco-lane loquat_duc-eco

# One corner in the session, because a generated clock's latency mixes them.
loquat_duc-eco-lane: $(TOP_ECO_AFTER)
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_STAGE) $(TOP_STAMPS)/eco_lane "$(TOP_ECO_LANE_IN)" "$(TOP_ECO_RESULTS)/lane_hold.txt" \
		$(TOP_ORFS) FLOW_VARIANT=eco CORNERS= ECO_LANE_ODB=$(TOP_RESULTS)/6_final.odb \
		ECO_LANE_SPEF=$(TOP_RESULTS)/6_final.spef ECO_LANE_SDC=$(TOP_ROOT)/constraints/loquat_duc.sdc \
		LANE_HOLD_MARGIN=$(LANE_HOLD_MARGIN) ECO_LANE_OUT=$(TOP_ECO_RESULTS)/lane_hold.txt \
		RUN_SCRIPT=$(TOP_ECO_DIR)/eco_lane.tcl RUN_LOG_NAME_STEM=6_0_eco_lane run

loquat_duc-eco: loquat_duc-eco-lane
	$(TOP_STAGE) $(TOP_STAMPS)/eco "$(TOP_ECO_IN)" "$(TOP_ECO_OUT)" \
		$(TOP_ORFS) FLOW_VARIANT=eco LOQUAT_ECO_ODB=$(TOP_RESULTS)/6_final.odb \
		LOQUAT_ECO_SPEF=$(TOP_RESULTS)/6_final.spef LOQUAT_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LOQUAT_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		LOQUAT_ECO_ACCESS=$(TOP_ECO_DIR)/eco_access.txt \
		'LOQUAT_ECO_HOOKS=$(TOP_ECO_DIR)/eco_clock.tcl $(TOP_ECO_DIR)/eco_power.tcl' \
		ADDITIONAL_GDS=$(TOP_BAND_VIEWS)/6_final.gds \
		RUN_SCRIPT=$(TOP_ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run do-6_report do-gds

# Later rounds
# Each later round runs eco.tcl again on the routed result of the round
# before it, with hooks, edits and settings of its own, and writes the
# flow variant of its name. A copy of a finished earlier round can be taken
# through a round alone with TOP_<round>_AFTER set empty.
TOP_ECO_ROUND_SCRIPTS = $(TOP_ECO_DIR)/eco.tcl $(TOP_ECO_DIR)/eco_clock.tcl \
	$(TOP_ECO_DIR)/eco_clock_plan.py $(TOP_ECO_DIR)/eco_fix.tcl $(TOP_ECO_DIR)/final_pre.tcl
# A later round's route runs again from fresh guides for the nets of its
# violations, up to this many times (eco.tcl).
ECO_ROUND_CLEANUPS = 2

# eco_round(NAME,FROM): the stage rule of round NAME on round FROM's result,
# with the settings ECO_SETTINGS_NAME and the inputs ECO_INPUTS_NAME
define eco_round
TOP_$(1)_AFTER ?= loquat_duc-$(2)
TOP_$(1)_RESULTS = $$(TOP_WORK)/results/asap7/loquat_duc/$(1)
TOP_$(1)_IN = $$(TOP_WORK)/results/asap7/loquat_duc/$(2)/6_final.odb \
	$$(TOP_WORK)/results/asap7/loquat_duc/$(2)/6_final.spef $$(TOP_ECO_ROUND_SCRIPTS) $$(ECO_INPUTS_$(1)) \
	$$(ECO_ACCESS_$(1)) \
	$$(TOP_BACKEND) $$(TOP_BAND_VIEW_FILES) $$(TOP_BAND_VIEWS)/6_final.gds $$(TOP_ROOT)/constraints/loquat_duc.sdc
TOP_$(1)_OUT = $$(addprefix $$(TOP_$(1)_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc \
	6_final.spef 6_final.v 6_final.def 6_final.gds)
ECO_BASE_$(1) = FLOW_VARIANT=$(1) LOQUAT_ECO_ODB=$$(TOP_WORK)/results/asap7/loquat_duc/$(2)/6_final.odb \
	LOQUAT_ECO_SPEF=$$(TOP_WORK)/results/asap7/loquat_duc/$(2)/6_final.spef \
	LOQUAT_ECO_ACCESS=$$(ECO_ACCESS_$(1)) ADDITIONAL_GDS=$$(TOP_BAND_VIEWS)/6_final.gds \
	RUN_SCRIPT=$$(TOP_ECO_DIR)/eco.tcl LOQUAT_ECO_DELAY_CELL=BUFx2_ASAP7_75t_R \
	LOQUAT_ECO_CLEANUPS=$$(ECO_ROUND_CLEANUPS)

.PHONY: loquat_duc-$(1) loquat_duc-$(1)-trial
loquat_duc-$(1): $$(TOP_$(1)_AFTER)
	$$(TOP_STAGE) $$(TOP_STAMPS)/$(1) "$$(TOP_$(1)_IN)" "$$(TOP_$(1)_OUT)" \
		$$(TOP_ORFS) $$(ECO_BASE_$(1)) $$(ECO_SETTINGS_$(1)) RUN_LOG_NAME_STEM=6_0_eco run do-6_report do-gds

# The round up to its repairs, in a folder of its own, to judge a change
# before the route (not part of the build).
loquat_duc-$(1)-trial:
	mkdir -p $$(TOP_ROOT)/build/$(1)_trial
	$$(MAKE) --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$(TOP_ROOT)/flow/loquat_duc/config.mk \
		WORK_HOME=$$(TOP_ROOT)/build/$(1)_trial DUC_BAND_VIEWS=$$(TOP_BAND_VIEWS) NUM_CORES=$$(TOP_THREADS) \
		DONT_USE_CELLS='$$(TOP_DONT_USE)' $$(ECO_BASE_$(1)) $$(ECO_SETTINGS_$(1)) LOQUAT_ECO_TRIAL=1 \
		RUN_LOG_NAME_STEM=6_0_eco_trial run
endef

# Round 2 on round 1 (top-19 eco2, runs/top_eco2.rst)
# The clock trim runs again on the first round's extracted parasitics, now
# with the lane groups, whose pads go ahead of the lane buffer so that data
# and forwarded clock move together. Its cells take their own prefix, and the
# first round's pads may be taken out. eco_fix.tcl then applies
# eco2_edits.txt and takes hold buffers off setup-failing paths where hold
# allows, before the same repairs, route and extraction. The first round
# already split the M9 straps.
#
# Hold margin (ps) of the repairs and of the hold buffer removal, and setup
# margin (ps) at SS. The partition's timing view reads the boundary paths up
# to 16 ps better than the flat check (make checks), so the setup margin
# covers that as well. The trim moves the lanes, registers and SRAM read
# registers that lie more than the tolerance (ps) off the registers' mean
# arrival at SS. The partition pins stay, and so does every group within the
# tolerance, whose nets keep their extracted parasitics.
ECO_INPUTS_eco2 = $(TOP_ECO_DIR)/eco2_edits.txt
ECO_ACCESS_eco2 = $(TOP_ECO_DIR)/eco2_access.txt
ECO_SETTINGS_eco2 = LOQUAT_ECO_HOLD_MARGIN=10 LOQUAT_ECO_SETUP_MARGIN=20 \
	'LOQUAT_ECO_HOOKS=$(TOP_ECO_DIR)/eco_clock.tcl $(TOP_ECO_DIR)/eco_fix.tcl' \
	ECO_CLOCK_LANES=1 'ECO_CLOCK_KINDS=reg read lane' ECO_CLOCK_TOLERANCE=20 \
	'ECO_CLOCK_REMOVABLE=clk_pad clk_eco' ECO_CLOCK_PREFIX=clk_eco2_ \
	LOQUAT_ECO_EDITS=$(TOP_ECO_DIR)/eco2_edits.txt
$(eval $(call eco_round,eco2,eco))

# Round 3 on round 2 (top-19 eco3, runs/top_eco2.rst)
# Round 2's settings with the edits of eco3_edits.txt: lane 0's late bits
# and forwarded clock, and the partition-to-lockup hold of the other seven
# odd chains. The trim, hold buffer removal and repairs run again, the slew
# upsizing now on the second round's extracted wire.
ECO_INPUTS_eco3 = $(TOP_ECO_DIR)/eco3_edits.txt
ECO_ACCESS_eco3 = $(TOP_ECO_DIR)/eco2_access.txt
ECO_SETTINGS_eco3 = LOQUAT_ECO_HOLD_MARGIN=10 LOQUAT_ECO_SETUP_MARGIN=20 \
	'LOQUAT_ECO_HOOKS=$(TOP_ECO_DIR)/eco_clock.tcl $(TOP_ECO_DIR)/eco_fix.tcl' \
	ECO_CLOCK_LANES=1 'ECO_CLOCK_KINDS=reg read lane' ECO_CLOCK_TOLERANCE=20 \
	'ECO_CLOCK_REMOVABLE=clk_pad clk_eco' ECO_CLOCK_PREFIX=clk_eco3_ \
	LOQUAT_ECO_EDITS=$(TOP_ECO_DIR)/eco3_edits.txt
$(eval $(call eco_round,eco3,eco2))

# Round 4 on round 3 (top-19 eco4, runs/top_eco456.rst)
# The tap nets clk_tap1 and clk_tap3 are routed again on M6 and M7, whose
# wire has about 60% of M4's and M5's resistance, with a pad ahead of each
# tap buffer for part of the delay that the shorter RC takes out
# (eco4_edits.txt). The session cannot time the rerouted nets, so the
# repairs and the trim wait for round 5, which reads this round's extracted
# result.
ECO_INPUTS_eco4 = $(TOP_ECO_DIR)/eco4_edits.txt
ECO_ACCESS_eco4 = $(TOP_ECO_DIR)/eco2_access.txt
ECO_SETTINGS_eco4 = LOQUAT_ECO_HOLD_MARGIN=10 LOQUAT_ECO_SETUP_MARGIN=20 \
	LOQUAT_ECO_HOOKS=$(TOP_ECO_DIR)/eco_fix.tcl LOQUAT_ECO_EDITS=$(TOP_ECO_DIR)/eco4_edits.txt \
	LOQUAT_ECO_REPAIR=0 LOQUAT_ECO_CLOCK_LAYERS=M6-M7
$(eval $(call eco_round,eco4,eco3))

# Round 5 on round 4 (top-19 eco5, runs/top_eco456.rst)
# Round 2's trim, hold buffer removal and repairs on round 4's extracted
# result, which moved the two tap subtrees. The tolerance is 12 ps, as in the
# first round, so that the registers and read registers close up for the
# flat skew.
ECO_INPUTS_eco5 = $(TOP_ECO_DIR)/eco5_edits.txt
ECO_ACCESS_eco5 = $(TOP_ECO_DIR)/eco2_access.txt
ECO_SETTINGS_eco5 = LOQUAT_ECO_HOLD_MARGIN=10 LOQUAT_ECO_SETUP_MARGIN=20 \
	'LOQUAT_ECO_HOOKS=$(TOP_ECO_DIR)/eco_clock.tcl $(TOP_ECO_DIR)/eco_fix.tcl' \
	ECO_CLOCK_LANES=1 'ECO_CLOCK_KINDS=reg read lane' ECO_CLOCK_TOLERANCE=12 \
	'ECO_CLOCK_REMOVABLE=clk_pad clk_eco' ECO_CLOCK_PREFIX=clk_eco5_ \
	LOQUAT_ECO_EDITS=$(TOP_ECO_DIR)/eco5_edits.txt
$(eval $(call eco_round,eco5,eco4))

# Round 6 on round 5 (top-19 eco6, runs/top_eco456.rst)
# Delay cells for the hold misses that only the flat check sees
# (eco6_edits.txt, written by scripts/flat_hold_edits.py from the flat
# check's endpoint lists of round 5), then the repairs, with no clock trim.
ECO_INPUTS_eco6 = $(TOP_ECO_DIR)/eco6_edits.txt
ECO_ACCESS_eco6 = $(TOP_ECO_DIR)/eco2_access.txt
ECO_SETTINGS_eco6 = LOQUAT_ECO_HOLD_MARGIN=10 LOQUAT_ECO_SETUP_MARGIN=20 \
	LOQUAT_ECO_HOOKS=$(TOP_ECO_DIR)/eco_fix.tcl LOQUAT_ECO_EDITS=$(TOP_ECO_DIR)/eco6_edits.txt
$(eval $(call eco_round,eco6,eco5))

# Round 7 on round 6 (top-19 eco7), the final round
# One delay cell for the last flat hold miss of round 6, and for the flat
# clock skew faster cells ahead of u_column3.u_stream1's late gated clocks
# and one pad ahead of u_dline3's early read registers (eco7_edits.txt, with
# the figures that size them), then the repairs, with no clock trim.
ECO_INPUTS_eco7 = $(TOP_ECO_DIR)/eco7_edits.txt
ECO_ACCESS_eco7 = $(TOP_ECO_DIR)/eco2_access.txt
ECO_SETTINGS_eco7 = LOQUAT_ECO_HOLD_MARGIN=10 LOQUAT_ECO_SETUP_MARGIN=20 \
	LOQUAT_ECO_HOOKS=$(TOP_ECO_DIR)/eco_fix.tcl LOQUAT_ECO_EDITS=$(TOP_ECO_DIR)/eco7_edits.txt
$(eval $(call eco_round,eco7,eco6))
