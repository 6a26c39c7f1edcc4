# duc_band timing view of one corner, and the abstract LEF with the slow one
#
# Run through the ORFS "run" target with CORNERS empty, so that only the
# corner's own Liberty is loaded. With several corners in one session,
# every view gets the slow corner's clock-to-output.

set corner $::env(BAND_VIEW)
set view_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {![info exists ::env(BAND_TIMING_VIEW)]} {
    error "abstract: BAND_TIMING_VIEW is unset, so the SDC would set a driving cell"
}

# Design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BAND_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Timing model
# The model carries the clock's propagated latency inside the partition.
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_file
puts "abstract: wrote $view_file"

# Abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
    puts "abstract: wrote $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef"
}
