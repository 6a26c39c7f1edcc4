# Lane bits short of hold against their forwarded clock, at SS alone
#
# With several corners loaded a generated clock's latency mixes them, so the
# lane ports are judged in a session that holds only the slow corner. Each
# bit whose hold slack is under LANE_HOLD_MARGIN (ps) is written with its
# slack to ECO_LANE_OUT, as a report: the ECO round leaves the lane pins
# alone (eco.tcl says why).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_LANE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_LANE_SDC)
read_spef $::env(ECO_LANE_SPEF)

set margin $::env(LANE_HOLD_MARGIN)
set short {}
set worst ""
foreach lane {0 1 2 3} {
    set bits [get_ports "lane${lane}_data\[*\]"]
    if {[llength $bits] != 64} {
        utl::error FLW 960 "lane $lane has [llength $bits] data pins, expected 64"
    }
    foreach port $bits {
        set ends [find_timing_paths -to $port -path_delay min]
        if {[llength $ends] != 1} {
            utl::error FLW 961 "[get_full_name $port] has no hold path"
        }
        set slack [get_property [lindex $ends 0] slack]
        set clock [get_name [get_property [lindex $ends 0] endpoint_clock]]
        if {$clock ne "lane_fclk$lane"} {
            utl::error FLW 962 "[get_full_name $port] is checked against $clock"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < $margin} {
            lappend short [list [get_full_name $port] [format %.1f $slack]]
        }
    }
}
set out [open $::env(ECO_LANE_OUT) w]
foreach entry $short {
    puts $out [join $entry " "]
}
close $out
utl::info FLW 963 [format "lane hold at SS: worst %.1f ps, %d bits under %s ps" $worst [llength $short] $margin]
