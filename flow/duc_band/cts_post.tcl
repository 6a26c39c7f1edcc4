# duc_band after the clock tree: port budgets against the built tree, then repair
#
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(BAND_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree by corner, then slack
# report_clock_skew counts the clock gate's own pin as a sink, which the
# tree reaches about 150 ps before the registers, so the spread between
# registers is read from the latency report of each corner.
foreach scene {slow fast} {
    report_clock_latency -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
