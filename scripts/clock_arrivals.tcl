# Register clock arrivals, shared by clock_report.tcl and clock_ends.tcl
#
# Sourced after check_load.tcl (for check_fail). Arrivals are in ps after the
# clock's edge at its source. The partitions' and the SRAM macros' own clock
# pins are left out: a partition is counted through its flops when linked
# flat, and through its timing view otherwise.

proc clock_edge_time {clock edge} {
    return [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
}

# Clock pins of the edge-triggered registers that capture on one edge
# (rise or fall) of the clock
proc clock_register_pins {clock edge} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ni {duc_band fakeram7_2048x39}} {
            lappend pins $pin
        }
    }
    return $pins
}

# Arrival of the clock's edge at one register clock pin, the mean of the
# listed sides (max, min); a pin with no arrival fails the check
proc clock_pin_arrival {pin clock edge sides} {
    set edge_time [clock_edge_time $clock $edge]
    set times {}
    foreach side $sides {
        set time [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            check_fail "[get_full_name $pin] has no $side arrival of $clock"
        }
        lappend times [expr {$time - $edge_time}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
