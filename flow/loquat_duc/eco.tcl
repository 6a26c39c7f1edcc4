# Top ECO on the routed database: clock retrim, repairs, incremental route, fill

source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_clock [clock seconds]

proc ::eco_step {name} {
    set now [clock seconds]
    puts [format "eco: step %-16s %5d s" $name [expr {$now - $::eco_clock}]]
    set ::eco_clock $now
}

proc ::eco_hook {name} {
    foreach script [env_var_or_empty LOQUAT_ECO_HOOKS] {
        if {[file tail $script] eq $name} {
            log_cmd source $script
        }
    }
}

proc ::eco_report {label} {
    foreach corner $::env(CORNERS) {
        foreach key {max min} {
            puts [format "eco: %-15s %-4s %s worst slack %7.1f ps" $label $corner $key \
                [sta::worst_slack -corner $corner -$key]]
        }
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "eco: $label failing endpoints setup [sta::endpoint_violation_count max],\
        hold [sta::endpoint_violation_count min]"
    puts "eco: $label slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
}

# A net routed again from fresh guides. The incremental global route takes
# up new nets only, not a routed net whose wire is gone, so the net's pins
# move to a new net, which takes the old one's name and type once the old
# one, with its wire and guides, is gone.
proc ::eco_reroute_net {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set new [odb::dbNet_create $block ${name}_eco_reroute]
    $new setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $new
    }
    foreach bterm [$net getBTerms] {
        $bterm connect $new
    }
    odb::dbNet_destroy $net
    $new rename $name
    return $new
}

# Load
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(LOQUAT_ECO_ODB)
source $::env(SET_RC_TCL)
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(LOQUAT_ECO_SPEF)
}
# The port budgets are taken against a register chosen by its clock arrival
# when the SDC is read, so the extracted parasitics go in first.
set ::clock_tree_built 1
log_cmd read_sdc $::env(SDC_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
::eco_step load
::eco_report before

# Snapshot
log_cmd remove_fillers
foreach inst [$block getInsts] {
    set ::eco_master([$inst getName]) [[$inst getMaster] getName]
    set ::eco_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}

proc ::eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set ::eco_pins_before([$net getName]) [::eco_pins $net]
    }
}
set instances_before [llength [$block getInsts]]

# A round may hold the clock nets that it routes to a layer range of its own
# (LOQUAT_ECO_CLOCK_LAYERS); the signal nets keep the platform's.
if {[env_var_exists_and_non_empty LOQUAT_ECO_CLOCK_LAYERS]} {
    log_cmd set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(LOQUAT_ECO_CLOCK_LAYERS)
}
log_cmd global_route -start_incremental

# Clock retrim
# The lane pins are left as they are. A BUFx2 ahead of each of the 27 lane
# pins short of hold at SS (up to -1.0 ps) made them pass hold but miss setup
# by up to 15.6 ps in a routed run (runs/top_eco.rst): on those bits the
# window's setup and hold slack add up to about 1 ps, and no cell adds so
# little. The fix is the lane's spread, not a delay.
if {![info exists ::env(ECO_CLOCK_DIR)]} {
    set ::env(ECO_CLOCK_DIR) $::env(REPORTS_DIR)/eco_clock
}
::eco_hook eco_clock.tcl
# Targeted edits of a later round (eco_fix.tcl)
::eco_hook eco_fix.tcl
# The nets that the clock edits change have no parasitics until they
# are routed, and the repairs see them without wire. Those edits keep to the
# short lower nets of the tree (eco_clock_plan.py), and the hold margin
# covers the difference, about 9 ps where an estimate was tried instead.
# Estimates for single nets after the SPEF leave the resizer unable to run
# (EST-0104).

# Slew on the extracted wire
# repair_design sees the nets that keep their SPEF through wire load models
# (EST-0027), which give no wire, so a long signal net over the limit stays
# over it. Its driver is upsized here while the timer reads its SPEF, one
# size at a time, until the worst pin is under 290 ps. Clock nets and drivers
# that are not buffers are left to the report.
proc ::eco_slew_resize {} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set resized 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins $name]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[llength [get_property $driver clocks]] > 0
            || ![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[LR])$} $master -> size vt]} {
            puts "eco: slew of $name left, driver [get_full_name $driver] ($master)"
            continue
        }
        set before [::eco_pin_slew $pin]
        if {$before < 290.0} {
            # An earlier upsize on the same net mended it.
            continue
        }
        foreach next [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
            replace_cell [get_full_name $cell] ${next}_$vt
            if {[::eco_pin_slew $pin] < 290.0} {
                break
            }
        }
        incr resized
        puts [format "eco: slew of %s %.1f -> %.1f ps, %s %s -> %s" $name $before \
            [::eco_pin_slew $pin] [get_full_name $cell] $master [get_property $cell ref_name]]
    }
    puts "eco: $resized slew drivers upsized"
}

proc ::eco_pin_slew {pin} {
    set worst 0.0
    foreach key {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $key]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Repairs
# The lane paths stay as the clock tree hook built them, as in the flow's own
# repair after global routing (grt_pre.tcl). The SDC is read again after the
# repairs, because the lane pins also carry its multicycle paths.
set_false_path -to [get_ports {lane*_data[*]}]
::eco_report before_nolane
# A round whose edits the session cannot time (LOQUAT_ECO_REPAIR=0, nets
# rerouted on other layers) leaves the repairs to the next round, which reads
# its extracted result.
if {[env_var_equals LOQUAT_ECO_REPAIR 0]} {
    puts "eco: repairs left to the next round"
} else {
    repair_design_helper
    ::eco_slew_resize
    # Hold, then setup, then hold again. After the first hold pass the band
    # inputs were 20 to 34 ps short at SS in a trial on top-19, behind hold
    # buffers on their shared nets (runs/top_eco.rst). The setup pass resizes
    # them, and the second hold pass, which keeps every load's setup slack,
    # puts what hold still needs on the short branches.
    log_cmd repair_timing -hold -hold_margin $::env(LOQUAT_ECO_HOLD_MARGIN) -verbose
    log_cmd repair_timing -setup -setup_margin $::env(LOQUAT_ECO_SETUP_MARGIN) -skip_pin_swap -verbose
    log_cmd repair_timing -hold -hold_margin $::env(LOQUAT_ECO_HOLD_MARGIN) -verbose
}
set instances_added [expr {[llength [$block getInsts]] - $instances_before}]
puts "eco: $instances_added cells added by the clock trim, the targeted edits and the repairs"
::eco_report repaired_nolane
unset_path_exceptions -to [get_ports {lane*_data[*]}]
log_cmd read_sdc $::env(SDC_FILE)
::eco_step repair
# A trial stops here, before placement and routing, and writes nothing.
if {[env_var_equals LOQUAT_ECO_TRIAL 1]} {
    exit
}

# Placement
# Cells that kept their master and place are locked, so that the legalizer
# moves only the new and resized ones.
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::eco_master($name)]
        && $::eco_master($name) eq [[$inst getMaster] getName]
        && $::eco_place($name) eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
log_cmd check_placement -verbose

# Changed cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists ::eco_master($name)]
        || $::eco_master($name) ne [[$inst getMaster] getName]
        || $::eco_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells new, resized or moved, [llength $locked] held in place"
::eco_step placement

# Dirty wires
proc ::eco_unroute {net} {
    if {$net eq "NULL" || [$net isSpecial]} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    # A rerouted clock net loses the tree builder's double spacing. Between
    # the wires that stay, the first ECO of top-19 left about 1,200
    # violations of rerouted rule nets against the M1/M2 rails unresolved.
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ::eco_rules_dropped
    }
    return 1
}
set ::eco_rules_dropped 0

set unrouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        incr unrouted [::eco_unroute [$iterm getNet]]
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists ::eco_pins_before($name)] && $::eco_pins_before($name) ne [::eco_pins $net]} {
        incr unrouted [::eco_unroute $net]
    }
}
puts "eco: wires removed from $unrouted nets, non-default rule dropped on $::eco_rules_dropped"

# Pins known to lose their access points (eco_access.txt)
set stream [open $::env(LOQUAT_ECO_ACCESS)]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    # The database keeps the bus brackets of a flattened name escaped.
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $line]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $line (eco_access.txt)"
    }
    incr unrouted [::eco_unroute [$iterm getNet]]
    puts "eco: wire of [[$iterm getNet] getName] removed ahead for $line"
}
close $stream

log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
::eco_step global_route

# Clock wire rules
# The router rips up and reroutes wires that stay, too, where a change near
# them leaves violations. With the tree's rules (clk_wide, CTS_NDR_*) kept,
# the fourth attempt stalled at 971 violations, 458 of them between clock
# nets that the ECO never touched (clk_trunk, clk_tap0) and the M1/M2 rails
# (runs/top_eco.rst). The rules are dropped on every clock net here. Wires
# that stay keep their drawn width and spacing; a clock net rerouted now gets
# the default width, and the final extraction times it as routed.
set rules_dropped 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules_dropped
    }
}
puts "eco: non-default rule dropped on $rules_dropped more nets before the detailed route"

# Detailed route
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
    lappend route_args -drc_report_iter_step 5
}
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# A pin of an untouched net next to a new cell can lose every access point
# that its old wire leaves free, and the router then stops with DRT-1231. The
# wires of the nets it names are removed and the route is run again.
set attempt 0
while {[catch {tee -file $::env(LOG_DIR)/6_eco_drt_$attempt.log \
    [list detailed_route {*}$route_args]} message]} {
    set stream [open $::env(LOG_DIR)/6_eco_drt_$attempt.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![llength $pins] || $attempt >= 3} {
        error "eco: detailed route failed: $message"
    }
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: no pin $pin for the access point retry"
        }
        puts "eco: wire of [[$iterm getNet] getName] removed for $pin"
        ::eco_unroute [$iterm getNet]
    }
    incr attempt
}

set stream [open $drc_report]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
puts "eco: $violations DRC violations after the detailed route"

# Cleanup routes
# The second round's route stalled at 194 violations for 60 passes, 181 of
# them between a rerouted net and a net that kept its wire (runs/top_eco2.rst).
# A net that kept its wire keeps its guides from the round that last routed
# it, and the router does not move it off them. Every net that a violation
# names is therefore given fresh guides (::eco_reroute_net) and the detailed
# route runs again, at most LOQUAT_ECO_CLEANUPS times (default 0).
set cleanups 0
set cleanups_allowed [expr {[info exists ::env(LOQUAT_ECO_CLEANUPS)] ? $::env(LOQUAT_ECO_CLEANUPS) : 0}]
while {$violations > 0 && $cleanups < $cleanups_allowed} {
    incr cleanups
    set stream [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    log_cmd global_route -start_incremental
    set rerouted 0
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        ::eco_reroute_net $net
        incr rerouted
    }
    log_cmd global_route -end_incremental
    puts "eco: cleanup $cleanups, $rerouted nets routed again with fresh guides"
    set drc_report $::env(REPORTS_DIR)/6_eco_drc_cleanup$cleanups.rpt
    set route_args [lreplace $route_args 1 1 $drc_report]
    tee -file $::env(LOG_DIR)/6_eco_drt_cleanup$cleanups.log [list detailed_route {*}$route_args]
    set stream [open $drc_report]
    set violations [regexp -all {violation type:} [read $stream]]
    close $stream
    puts "eco: $violations DRC violations after cleanup $cleanups"
}
if {$violations > 0} {
    log_cmd write_db $::env(RESULTS_DIR)/6_eco_unclean.odb
    error "eco: $violations DRC violations left, see $drc_report and 6_eco_unclean.odb"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
::eco_step detailed_route

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd check_placement
global_connect
::eco_hook eco_power.tcl
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# ORFS copies 6_final.sdc from 5_route.sdc, which this variant never has.
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
::eco_step fill

# Timing on the new wires
# The repairs saw the old parasitics, so the result is extracted here once
# more. The database is already written and keeps no extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
::eco_report routed
set_false_path -to [get_ports {lane*_data[*]}]
::eco_report routed_nolane
::eco_step extraction
