# duc_band placement summary: size, threshold voltage mix and the slow corner's worst paths

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/3_band_summary.rpt

# Cell counts and area
set counts [dict create all 0 taps 0 buffers 0 inverters 0 flops 0 gates 0 slvt 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts all
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    } elseif {[regexp {^INV} $name]} {
        dict incr counts inverters
    } elseif {[$master isSequential]} {
        dict incr counts flops
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]


set out [open $report_file w]
puts $out "duc_band after detailed placement, slow corner (SS 0.63 V 100 C)"
puts $out ""
puts $out [format "%-34s %10s" "item" "value"]
puts $out [format "%-34s %10d" "cells, taps excluded" [dict get $counts all]]
puts $out [format "%-34s %10d" "cells without buffers" [expr {[dict get $counts all] - [dict get $counts buffers]}]]
puts $out [format "%-34s %10d" "buffers" [dict get $counts buffers]]
puts $out [format "%-34s %10d" "inverters" [dict get $counts inverters]]
puts $out [format "%-34s %10d" "flops" [dict get $counts flops]]
puts $out [format "%-34s %10d" "tap cells" [dict get $counts taps]]
puts $out [format "%-34s %10.0f" "cell area with taps (um2)" $cell_area]
puts $out [format "%-34s %10.0f" "core area (um2)" $core_area]
puts $out [format "%-34s %10.1f" "utilization (%)" [expr {100.0 * $cell_area / $core_area}]]
puts $out [format "%-34s %10.1f" "SLVT share of cells (%)" [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
puts $out [format "%-34s %10.1f" "worst setup slack (ps)" [worst_slack -max -corner slow]]
puts $out [format "%-34s %10.1f" "total negative slack (ps)" [total_negative_slack -max -corner slow]]
puts $out ""
puts $out "Worst paths, one per endpoint (depth: cells between the launching and capturing registers)"
puts $out [format "%9s %6s  %-50s %s" "slack" "depth" "startpoint" "endpoint"]
# Worst paths
# Any later timing query frees these path objects, so they are found last.
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -corner slow]
foreach path_end $paths {
    # Pins run from the endpoint back to the clock source; the logic levels are
    # the cells passed before the launching register.
    set start [get_property $path_end startpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    set cells {}
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} {
            continue
        }
        if {[llength $start_cell] && [get_full_name $cell] eq [get_full_name $start_cell]} {
            break
        }
        if {[lindex $cells end] ne [get_full_name $cell]} {
            lappend cells [get_full_name $cell]
        }
    }
    set depth [expr {max(0, [llength $cells] - 1)}]
    puts $out [format "%9.1f %6d  %-50s %s" [get_property $path_end slack] $depth \
        [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap fanout} -digits 1 \
    >> $report_file
puts "report: [dict get $counts all] cells, [format %.1f [expr {100.0 * $cell_area / $core_area}]]% utilization, summary in $report_file"
