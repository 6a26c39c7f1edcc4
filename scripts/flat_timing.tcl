# Flat timing of the top with every partition's own netlist, one corner and mode

source [file join [file dirname [info script]] check_load.tcl]

set mode [check_setting CHECK_MODE]
set sdc_files {func loquat_duc.sdc shift loquat_duc_shift.sdc}
if {![dict exists $sdc_files $mode]} {
    check_fail "CHECK_MODE is $mode, expected func or shift"
}
set limit [check_setting FLAT_SLACK_LIMIT_PS]
set window [check_setting FLAT_CLASS_WINDOW_PS]

set parasitics [check_load_flat]
check_read_sdc [dict get $sdc_files $mode] $mode

# Path classes
# A path lies inside a partition when it starts and ends in the same copy,
# in the top when neither end is in a partition, and across the boundary
# otherwise. Each class is read from the worst path to every endpoint whose
# slack lies below the limit plus a window, so a class that does not show
# there has no path below that.
proc path_side {object} {
    if {[regexp {^u_band([0-7])/} [get_full_name $object] -> band]} {
        return $band
    }
    return top
}

proc path_class {end} {
    set start [path_side [get_property $end startpoint]]
    set finish [path_side [get_property $end endpoint]]
    if {$start eq "top" && $finish eq "top"} {
        return top
    }
    if {$start eq $finish} {
        return inside
    }
    return boundary
}

set lines {}
set failures {}
# With CHECK_ENDPOINT_LIST set, every endpoint below the limit plus the
# window is also written there, one a line (check, class, slack in ps,
# startpoint, endpoint), as the input of an ECO's edit list.
set endpoint_list {}
if {[info exists ::env(CHECK_ENDPOINT_LIST)] && $::env(CHECK_ENDPOINT_LIST) ne ""} {
    # Written under a temporary name, so that a session that stops leaves no list.
    set endpoint_list [open $::env(CHECK_ENDPOINT_LIST).part w]
    puts $endpoint_list "check,class,slack_ps,startpoint,endpoint"
}
foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        check_fail "no constrained $check path in $mode at $check_corner"
    }
    lappend lines [format "%-6s %-9s %8.1f" $check all $worst]
    if {$worst < $limit} {
        lappend failures [format "%s %.1f ps" $check $worst]
    }

    set ceiling [expr {$limit + $window}]
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $ceiling -sort_by_slack]
    if {[llength $ends] >= 100000} {
        check_fail "too many $check endpoints below $ceiling ps to sort into classes"
    }
    set found {}
    foreach end $ends {
        set class [path_class $end]
        if {$endpoint_list ne ""} {
            puts $endpoint_list [format "%s,%s,%.1f,%s,%s" $check $class [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        if {![dict exists $found $class]} {
            dict set found $class [list [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    foreach class {inside boundary top} {
        if {[dict exists $found $class]} {
            lassign [dict get $found $class] slack start finish
            lappend lines [format "%-6s %-9s %8.1f   %s -> %s" $check $class $slack $start $finish]
        } else {
            lappend lines [format "%-6s %-9s %8s   none below %s ps" $check $class "" $ceiling]
        }
    }
}

if {$endpoint_list ne ""} {
    close $endpoint_list
    file rename -force $::env(CHECK_ENDPOINT_LIST).part $::env(CHECK_ENDPOINT_LIST)
}

# Report
puts ""
puts "== flat timing, $mode at $check_corner ($parasitics)"
puts [format "%-6s %-9s %8s   %s" check class "slack ps" "startpoint -> endpoint"]
foreach line $lines {
    puts $line
}
puts "limit: worst setup and hold slack at least $limit ps"
puts "run time: [check_elapsed] s"
if {[llength $failures]} {
    check_fail "flat timing $mode $check_corner: [join $failures {, }]"
}
puts "PASS flat timing $mode $check_corner"
