# duc_band timing view of one corner and the abstract, from the placed database
#
# The top's early stages and CI place the top on these, before the partition
# is routed. The clock is still ideal, so the arcs carry no tree latency, and
# wires are estimated from placement. Each corner runs in a session of its
# own, with only its own Liberty loaded.

set view_dir $::env(BAND_PLACED_VIEWS)
set corner $::env(BAND_VIEW)
file mkdir $view_dir

# Design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(BAND_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
puts "placed view: wrote $corner into $view_dir"
