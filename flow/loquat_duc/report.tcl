# Placement summary of the top: own cells, channel use, slack and worst paths

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/3_top_summary.rpt
set report [open $report_path w]
proc say {channel text} {
    puts $channel $text
    puts $text
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Own cells
# Taps and end caps are the kit's, not the design's, and are counted apart.
set own_cells 0
set own_area 0.0
set tap_cells 0
set cells_in {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[string match "TAPCELL*" [$master getName]]} {
        incr tap_cells
        continue
    }
    incr own_cells
    set own_area [expr {$own_area + $area}]
    lappend cells_in [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $area]
}
say $report [format "own cells: %d, %.0f um2 (taps and end caps %d)" $own_cells $own_area $tap_cells]

# Channel use
# Each region is bounded by the placed macros, so it follows the real layout.
set srams {}
set bands {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_2048x39" && [regexp {u_dline([0-7])\M} [$inst getName] -> stream]} {
        dict set srams $stream [$inst getBBox]
    } elseif {$master eq "duc_band" && [regexp {^u_band([0-7])$} [$inst getName] -> stream]} {
        dict set bands $stream [$inst getBBox]
    }
}
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set regions {}
foreach column {0 1 2 3} {
    set west [expr {2 * $column}]
    set east [expr {2 * $column + 1}]
    set west_sram [dict get $srams $west]
    set east_sram [dict get $srams $east]
    set west_band [dict get $bands $west]
    set east_band [dict get $bands $east]
    set band_y0 [um [$west_band yMin]]
    set band_y1 [um [$west_band yMax]]
    lappend regions [list "stream channel $west" [um [$west_sram xMax]] $core_y0 [um [$west_band xMin]] $core_y1]
    lappend regions [list "stream channel $east" [um [$east_band xMax]] $core_y0 [um [$east_sram xMin]] $core_y1]
    lappend regions [list "centre channel $column" [um [$west_band xMax]] $band_y0 [um [$east_band xMin]] $band_y1]
    lappend regions [list "south strip $column" [um [$west_band xMin]] $core_y0 [um [$east_band xMax]] $band_y0]
    lappend regions [list "north region $column" [um [$west_band xMin]] $band_y1 [um [$east_band xMax]] $core_y1]
}
say $report "region                      width x height um     cells area um2   use"
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set count 0
    set area 0.0
    foreach cell $cells_in {
        lassign $cell x y cell_area
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            incr count
            set area [expr {$area + $cell_area}]
        }
    }
    set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    say $report [format "%-26s %8.2f x %-8.2f %7d %9.0f %5.1f%%" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
        $count $area [expr {100.0 * $area / $region_area}]]
}

# Slack
# The lane clocks come from the tree, which does not exist yet: until then
# their ideal edge leaves the lane ports about one clock-to-output short, so
# the worst slack is also given without them.
estimate_parasitics -placement
foreach corner {slow fast} {
    say $report [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
set ranked {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ranked [list [get_property $path slack] $path]
}
set ranked [lsort -real -index 0 $ranked]
set inner_worst "none"
foreach entry $ranked {
    lassign $entry slack path
    if {![string match "lane*" [get_full_name [get_property $path endpoint]]]} {
        set inner_worst [format "%.1f" $slack]
        break
    }
}
say $report "slow: setup wns without the lane ports $inner_worst ps"

say $report "ten worst setup paths at slow, lane ports aside (slack ps, start, end):"
set shown 0
foreach entry $ranked {
    lassign $entry slack path
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string match "lane*" $endpoint] || $shown == 10} {
        continue
    }
    say $report [format "  %8.1f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] $endpoint]
    incr shown
}
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_top_worst_paths.rpt
