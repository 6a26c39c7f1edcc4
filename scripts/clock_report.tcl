# Clock insertion, skew, lane clock spread and port register arrivals

source [file join [file dirname [info script]] check_load.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set part [check_setting CHECK_PART]
switch $part {
    band {
        set parasitics [check_load_band]
        check_read_sdc duc_band.sdc func
    }
    flat {
        set parasitics [check_load_flat]
        check_read_sdc loquat_duc.sdc func
    }
    top {
        set parasitics [check_load_top]
        check_read_sdc loquat_duc.sdc func
    }
    default {
        check_fail "CHECK_PART is $part, expected band, flat or top"
    }
}
set failures {}

# Register arrivals
# Every edge-triggered register of a clock at its active edge, in ps after
# that edge at the clock's source (scripts/clock_arrivals.tcl).
proc register_arrivals {clock side} {
    set found {}
    foreach edge {rise fall} {
        foreach pin [clock_register_pins $clock $edge] {
            dict set found [get_full_name $pin] [clock_pin_arrival $pin $clock $edge $side]
        }
    }
    return $found
}

proc check_limit {value limit what} {
    if {$value > $limit} {
        lappend ::failures [format "%s %.1f ps over %s ps" $what $value $limit]
    }
}

# Insertion and skew
# Late arrivals at SS, from the core_clk pin to every flop of the level,
# the partitions' own flops included in the flat top.
if {$part in {band flat}} {
    set arrivals [register_arrivals core_clk max]
    if {[dict size $arrivals] == 0} {
        check_fail "no register is clocked by core_clk"
    }
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $ranked 0 1] first_pin first
    lassign [lrange $ranked end-1 end] last_pin last
    set insertion_limit [check_setting CLOCK_INSERTION_LIMIT_PS]
    set skew_limit [check_setting CLOCK_SKEW_LIMIT_PS]
    set lines [list \
        [format "%-10s %8.1f ps   limit %s ps   %s" insertion $last $insertion_limit $last_pin] \
        [format "%-10s %8.1f ps                  %s" earliest $first $first_pin] \
        [format "%-10s %8.1f ps   limit %s ps" skew [expr {$last - $first}] $skew_limit]]
    check_limit $last $insertion_limit "insertion"
    check_limit [expr {$last - $first}] $skew_limit "skew"
    if {$part eq "flat"} {
        foreach band {0 1 2 3 4 5 6 7} {
            set times [dict values [dict filter $arrivals key "u_band$band/*"]]
            lappend lines [format "u_band%d     %5d flops, %6.1f to %6.1f ps" $band [llength $times] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        set times [dict values [dict filter $arrivals script {pin time} {expr {![string match u_band* $pin]}}]]
        lappend lines [format "top        %5d flops, %6.1f to %6.1f ps" [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set title "core_clk insertion and skew, $part, [dict size $arrivals] flops"
}

# Lane clocks and port registers
if {$part eq "top"} {
    set lines {}

    # The falling edge of each lane_fclk at its pin, late, after the
    # core_clk edge that it inverts. The arrivals at a port exist only
    # after a full timing update, which worst_slack runs.
    worst_slack -max
    set fclk {}
    foreach lane {0 1 2 3} {
        set port [get_ports "lane_fclk\[$lane\]"]
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex fall max]
        if {$path eq "NULL"} {
            check_fail "no falling edge of lane_fclk$lane reaches its pin"
        }
        lappend fclk [expr {[sta::time_sta_ui [$path arrival]] - [clock_edge_time lane_fclk$lane fall]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$fclk] - [tcl::mathfunc::min {*}$fclk]}]
    set spread_limit [check_setting LANE_CLOCK_SPREAD_LIMIT_PS]
    lappend lines [format "lane_fclk falling edges at the pins: %s ps" [join [lmap time $fclk {format %.1f $time}] " "]]
    lappend lines [format "lane clock spread %.1f ps   limit %s ps" $spread $spread_limit]
    check_limit $spread $spread_limit "lane clock spread"

    # Registers on port paths
    # The ports that are timed against a register clock: band links, ring
    # and lanes. Scan ports are false paths in func and the resets are only
    # bounded. Each register counts at the midpoint of its early and late
    # arrival, and so does the mean of the top's own registers.
    set inputs [get_ports {band*_data[*] band*_valid ring_rx_data[*] ring_rx_sof}]
    set outputs [get_ports {band*_ready ring_tx_data[*] ring_tx_sof lane*_data[*]}]
    set port_pins {}
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        dict set port_pins [get_full_name $pin] 1
    }
    set captures {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set captures [get_full_name [get_cells -of_objects $pin]] 1
    }
    set offset_limit [check_setting PORT_REGISTER_LIMIT_PS]
    set counted 0
    foreach clock {core_clk ring_clk} {
        set arrivals [register_arrivals $clock {min max}]
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set worst {0 ""}
        set count 0
        set over 0
        dict for {pin time} $arrivals {
            if {![dict exists $port_pins $pin] && ![dict exists $captures [string range $pin 0 [string last / $pin]-1]]} {
                continue
            }
            incr count
            if {abs($time - $mean) > $offset_limit} {
                incr over
            }
            if {abs($time - $mean) > abs([lindex $worst 0])} {
                set worst [list [expr {$time - $mean}] $pin]
            }
        }
        incr counted $count
        lappend lines [format "%-8s mean %6.1f ps over %5d registers, %4d on port paths, %d beyond the limit" \
            $clock $mean [dict size $arrivals] $count $over]
        lappend lines [format "%-8s worst %+6.1f ps   limit %s ps   %s" $clock [lindex $worst 0] $offset_limit [lindex $worst 1]]
        check_limit [expr {abs([lindex $worst 0])}] $offset_limit "$clock port register offset"
    }
    if {$counted == 0} {
        check_fail "found no register on a port path"
    }
    set title "lane clocks and port registers, $check_corner"
}

# Report
puts ""
puts "== $title ($parasitics)"
foreach line $lines {
    puts $line
}
puts "run time: [check_elapsed] s"
if {[llength $failures]} {
    check_fail "clock report $part $check_corner: [join $failures {, }]"
}
puts "PASS clock report $part $check_corner"
