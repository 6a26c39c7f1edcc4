# duc_band floorplan: pins by edge, then the scan flop swap
#
# The partition is placed R0 west of its column's centre channel and MY east
# of it. Edges below are named for the R0 copy: its inputs face the stream
# channel and SRAM on the west, its outputs face the merge strip on the
# south, and clock, reset, register ring and test pins face the centre
# channel on the east. The SRAM's read pins lie beside the lower half of the
# partition, so the sample inputs are kept there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

# Bits of a bus, least significant first
proc bus_ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    if {![llength $names]} {
        error "floorplan: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Spread ports evenly over one stretch of an edge, first port at "from".
# Horizontal edges take M5 pins and vertical edges M4 pins, each snapped to
# its routing track by place_pin.
proc spread_pins {ports edge from to} {
    upvar 1 die_left die_left die_right die_right die_bottom die_bottom
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west {
                set location [list $die_left $along]
                set layer M4
            }
            east {
                set location [list $die_right $along]
                set layer M4
            }
            south {
                set location [list $along $die_bottom]
                set layer M5
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# West edge, lower half: band samples from the stream channel
spread_pins [concat [bus_ports s_data*] [bus_ports s_valid]] west \
    [expr {$core_bottom + 2.0}] [expr {$core_middle - 2.0}]

# South edge: mixer outputs, bit 0 at the west end
spread_pins [bus_ports m_data*] south [expr {$core_left + 1.0}] [expr {$core_right - 1.0}]

# East edge, upper half: register ring, apply and the upper scan chain.
# The list runs south to north.
set ring_ports [concat \
    [bus_ports cfg_out_data*] [bus_ports cfg_out_sof] [bus_ports cfg_apply] \
    [bus_ports cfg_in_data*] [bus_ports cfg_in_sof] \
    [bus_ports {scan_out[1]}] [bus_ports {scan_in[1]}]]
spread_pins $ring_ports east [expr {$core_middle + 4.0}] [expr {$core_top - 2.0}]

# East edge, middle: the clock, so the tree starts at the centre of the core
spread_pins [bus_ports core_clk] east [expr {$core_middle - 0.5}] [expr {$core_middle + 0.5}]

# East edge, lower half: reset, test controls and the lower scan chain
set control_ports [concat \
    [bus_ports {scan_in[0]}] [bus_ports {scan_out[0]}] \
    [bus_ports test_mode] [bus_ports scan_en] [bus_ports rst_n]]
spread_pins $control_ports east [expr {$core_bottom + 2.0}] [expr {$core_middle - 4.0}]

# Every port must have been placed by the lists above.
set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

# Scan flops
source $::env(BAND_SCRIPT_DIR)/scan_swap.tcl

# Expected final utilization
# Repair at placement removes most of the ABC buffers counted here, and the
# taps, the tree and its hold buffers bring the area back to about 1% above
# this figure (5,581 um2 here, 5,646 um2 at global routing, NTAPS = 7).
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: cell area %.0f um2 with scan, core %.0f um2, %.1f%% now, %.1f%% expected at the end" \
    $cell_area $core_area [expr {100.0 * $cell_area / $core_area}] [expr {101.2 * $cell_area / $core_area}]]
