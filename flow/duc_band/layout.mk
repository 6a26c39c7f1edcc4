# duc_band floorplan and placement settings

# Floorplan
# The core is sized for 58% utilization at the end of the flow. Synthesis
# at 930 ps with NTAPS = 7 gives 5,247 um2 in 40,958 cells, 4,581 of them
# flops, and the scan swap brings the floorplan to 5,581 um2. A first run
# on a 78.3 x 129.6 um core placed 5,454 um2 with taps, the clock tree and
# its hold repair (483 buffers) took that to 5,642 um2, and repair at global
# routing to 5,646 um2, with no overflow and no layer above 40% use. With
# that final area the core needs 9,740 um2 at 58%. At the plan's aspect of
# about 0.6 wide to tall it is 75.6 x 129.6 um (14 x 24 strap pitches of
# 5.4 um, 1,400 sites, 480 rows, 9,798 um2, 57.6% expected), inside a
# 1.08 um ring for the pins. Routed with the 15 ps hold margin of backend.mk,
# it came out at 58.2%.
export DIE_AREA           = 0 0 77.76 131.76
export CORE_AREA          = 1.08 1.08 76.68 130.68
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
