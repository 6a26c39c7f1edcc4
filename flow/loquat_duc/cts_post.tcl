# Top after the clock tree: SRAM clocks on the register tree, constraints again, repair, tree figures

set block [ord::get_db_block]

# SRAM clocks
# Each SRAM's clock pin joins the leaf net of the nearest register of the
# core_clk tree, so the SRAM is clocked with the registers around it rather
# than on a macro tree of its own. A leaf counts only if buffers alone lead
# up from it to a column tap, never a clock gate or the lane net.
proc ::loquat_tap_leaf {net} {
    while {![string match "clk_tap*" [$net getName]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

set leaf_nets {}
foreach inst [$block getInsts] {
    if {![string match "DFF*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![::loquat_tap_leaf $net]} {
        continue
    }
    set box [$inst getBBox]
    lappend leaf_nets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
        continue
    }
    set clock [$inst findITerm clk]
    if {[$clock getNet] ne "NULL"} {
        continue
    }
    set pin_box [$clock getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaf_nets {
        lassign $leaf x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $clock connect $best
    utl::info FLW 930 [format "%s clock on %s, %.1f um from its nearest register" \
        [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Constraints with the built tree
# The port budgets count from the mean clock arrival of the registers, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(LOQUAT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree figures
# Insertion is read at the slow corner from the core_clk pin to every
# register of the top and to each partition's clock pin. The lane figures
# are the forwarded clocks' falling edges at their pins. With both corners
# loaded a generated clock's latency mixes them, so the lane port slacks here
# are only a rough guide and are judged with one corner loaded at a time.
proc ::loquat_tree_report {title} {
    set report [open $::env(REPORTS_DIR)/4_top_clock.rpt a]
    puts $report "== $title"
    report_worst_slack -max
    foreach group {top lane band sram} {
        set ::loquat_arrivals($group) {}
    }
    foreach pin [get_pins -hierarchical */CLK] {
        set name [get_full_name $pin]
        if {![string match "DFF*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} {
            continue
        }
        if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
            continue
        }
        if {[regexp {^u_lane[0-3]\.lane_data} $name]} {
            lappend ::loquat_arrivals(lane) $arrival
        } else {
            lappend ::loquat_arrivals(top) $arrival
        }
    }
    foreach pin [get_pins {u_band*/core_clk}] {
        lappend ::loquat_arrivals(band) [get_property $pin arrival_max_rise]
    }
    foreach pin [get_pins -hierarchical u_dline*/clk] {
        lappend ::loquat_arrivals(sram) [get_property $pin arrival_max_rise]
    }
    foreach group {top lane band sram} {
        set values [lsort -real $::loquat_arrivals($group)]
        if {[llength $values] == 0} {
            puts $report "$group: no sinks"
            continue
        }
        puts $report [format "%-5s %5d sinks, slow arrival %.1f to %.1f ps (spread %.1f)" $group [llength $values] \
            [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
    set fclk {}
    foreach lane {0 1 2 3} {
        set driver [[[[ord::get_db_block] findBTerm "lane_fclk\[$lane\]"] getNet] getFirstOutput]
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        lappend fclk [get_property $pin arrival_max_fall]
    }
    puts $report [format "lane_fclk falling edges at the pins, slow: %s ps (spread %.1f)" \
        [join [lmap value $fclk {format %.1f $value}] " "] \
        [expr {[tcl::mathfunc::max {*}$fclk] - [tcl::mathfunc::min {*}$fclk]}]]
    foreach corner {slow fast} {
        puts $report [format "%s: setup wns %.1f tns %.1f, hold wns %.1f; lane ports setup %.1f hold %.1f" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] \
            [get_property [lindex [find_timing_paths -corner $corner -path_delay max -to [get_ports lane*_data*]] 0] slack] \
            [get_property [lindex [find_timing_paths -corner $corner -path_delay min -to [get_ports lane*_data*]] 0] slack]]
    }
    close $report
}

file delete $::env(REPORTS_DIR)/4_top_clock.rpt
::loquat_tree_report "after the tree"

# Lane paths
# With both corners loaded the forwarded clocks' latency mixes the corners,
# and the repair chased lane figures that sign-off, one corner at a time,
# does not see (over 4,000 hold buffers on the first tree). The paths from
# the lane flops and the lane nets to the lane pins are therefore held as
# built, and the forwarded-clock delay is set in clock_tree.tcl instead.
set held 0
foreach bterm [$block getBTerms] {
    if {![regexp {^lane([0-3]_data|_fclk)} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
        if {[string match "clk_lane*" [$net getName]]} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
}
utl::info FLW 931 "held $held nets between the lane flops and the lane pins"

# Repair against the propagated clocks
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

::loquat_tree_report "after repair"
