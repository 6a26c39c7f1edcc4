# Flat clock arrivals by register group, the clock paths of the earliest and
# latest registers, and each group's slack in and out
#
# A diagnostic, not a check: it says how far each group of registers could
# move in the flat clock tree, for the flat skew of the top. It reads both
# netlists linked flat (check_load_flat) at one corner in func mode and
# writes CHECK_OUT/clock_ends_<corner>.txt.
#
# Groups: each partition u_bandN, each stream's SRAM read registers
# (u_dlineN read), the rest of each delay line, each stream FIFO
# (u_columnN.u_streamM fifo), the rest of each column, each lane, and the
# other top registers by their first name. Arrivals are late, after the
# core_clk edge, as in clock_report.tcl. The slack columns are the worst
# setup and hold slack of the paths that start and that end at the group's
# registers; a group can move later by about its setup-from and hold-to
# slack, and earlier by its setup-to and hold-from slack.

source [file join [file dirname [info script]] check_load.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set parasitics [check_load_flat]
check_read_sdc loquat_duc.sdc func
set ends [expr {[info exists ::env(CLOCK_ENDS_COUNT)] ? $::env(CLOCK_ENDS_COUNT) : 5}]

proc group_of {name} {
    if {[regexp {^u_band(\d)/} $name -> n]} {
        return "u_band$n"
    }
    if {[regexp {^u_dline(\d)\.read_data} $name -> n]} {
        return "u_dline$n read"
    }
    if {[regexp {^u_column(\d)\.u_stream(\d)\.u_fifo} $name -> c s]} {
        return "u_column$c.u_stream$s fifo"
    }
    if {[regexp {^(u_[a-z_]+\d*)[./]} $name -> first]} {
        return $first
    }
    return "other"
}

# Arrivals (scripts/clock_arrivals.tcl), late, on core_clk's rising edge
set edge_time [clock_edge_time core_clk rise]
set arrivals {}
set groups {}
foreach pin [clock_register_pins core_clk rise] {
    set time [clock_pin_arrival $pin core_clk rise max]
    set name [get_full_name $pin]
    dict set arrivals $name $time
    dict lappend groups [group_of $name] $pin $time
}
if {[dict size $arrivals] == 0} {
    check_fail "no register is clocked by core_clk"
}

# Clock path of one register pin, from the clock port: each driver with its
# output arrival
proc clock_path {pin} {
    set path {}
    set current [get_pins $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        # The net's driver at the pin's own level; the path stops at a
        # partition's clock pin
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set time [get_property $driver arrival_max_rise]
        set path [linsert $path 0 [format "    %-58s %-26s %7.1f" [get_full_name $driver] \
            [get_property $cell ref_name] [expr {$time - $::edge_time}]]]
        set next ""
        foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
            if {[get_property $input lib_pin_name] in {A CLK}} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set current $next
    }
    return $path
}

proc worst_slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "-"
    }
    # The kit's Liberty is in ps, so the path's slack is too.
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set report [file join $check_out clock_ends_$check_corner.txt]
file delete $report
set out [open $report.tmp w]
puts $out "core_clk arrivals by group, flat, $check_corner, func ($parasitics)"
puts $out [format "%-26s %6s %8s %8s %8s   %9s %9s %9s %9s" group flops min mean max \
    setup-from setup-to hold-from hold-to]
set ranked_groups {}
dict for {group items} $groups {
    set times {}
    set pins {}
    foreach {pin time} $items {
        lappend pins $pin
        lappend times $time
    }
    lappend ranked_groups [list $group [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] $pins]
}
foreach row [lsort -real -index 1 $ranked_groups] {
    lassign $row group low mean high pins
    # Partitions are timed through their flops like the top's; their internal
    # paths are left out of the slack columns, which only the boundary moves.
    if {[string match u_band* $group]} {
        set slacks {- - - -}
    } else {
        set cells [get_cells -of_objects $pins]
        set slacks [list [worst_slack_of -from $cells -path_delay max] [worst_slack_of -to $cells -path_delay max] \
            [worst_slack_of -from $cells -path_delay min] [worst_slack_of -to $cells -path_delay min]]
    }
    puts $out [format "%-26s %6d %8.1f %8.1f %8.1f   %9s %9s %9s %9s" $group [llength $pins] $low $mean $high {*}$slacks]
}
set ranked [lsort -real -stride 2 -index 1 $arrivals]
set count [expr {[llength $ranked] / 2}]
puts $out ""
puts $out [format "skew %.1f ps over %d flops" [expr {[lindex $ranked end] - [lindex $ranked 1]}] $count]
foreach {title from} [list earliest 0 latest [expr {max(0, $count - $ends)}]] {
    puts $out ""
    puts $out "$title $ends, with the clock path (driver, cell, output arrival in ps)"
    foreach {pin time} [lrange $ranked [expr {2 * $from}] [expr {2 * ($from + $ends) - 1}]] {
        puts $out [format "  %-60s %7.1f" $pin $time]
        foreach line [clock_path $pin] {
            puts $out $line
        }
    }
}
close $out
# Renamed only once complete, so that a session that stops midway leaves none.
file rename -force $report.tmp $report
puts "clock ends: $report, $count flops, [check_elapsed] s"
