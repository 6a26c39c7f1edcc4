# Top pins: band links north, lanes south, ring and scan west and east

source [file join [file dirname [info script]] geometry.tcl]

namespace eval ::loquat_pins {
    # M5 (vertical) pins on the north and south edges, M4 (horizontal) pins
    # on the west and east edges. Both layers have 48 nm tracks from 12 nm.
    variable track_pitch 0.048
    variable track_offset 0.012
    variable die_width 0.0
    variable die_height 0.0
}

proc ::loquat_pins::on_track {value} {
    variable track_pitch
    variable track_offset
    return [expr {round(($value - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
}

proc ::loquat_pins::place {name edge along} {
    variable die_width
    variable die_height
    if {[get_ports -quiet $name] eq ""} {
        utl::error FLW 911 "no port $name"
    }
    switch $edge {
        north { set layer M5; set location [list $along $die_height] }
        south { set layer M5; set location [list $along 0.0] }
        west { set layer M4; set location [list 0.0 $along] }
        east { set layer M4; set location [list $die_width $along] }
    }
    set size [expr {$layer eq "M5" ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Ports in order along one edge, centred on the stretch from first to last,
# at the widest pitch of whole tracks that fits
proc ::loquat_pins::spread {names edge first last} {
    variable track_pitch
    set count [llength $names]
    set tracks [expr {max(1, floor(($last - $first) / max(1, $count - 1) / $track_pitch + 1e-6))}]
    set step [expr {$tracks * $track_pitch}]
    set start [on_track [expr {0.5 * ($first + $last - $step * ($count - 1))}]]
    set index 0
    foreach name $names {
        place $name $edge [expr {$start + $index * $step}]
        incr index
    }
}

set block [ord::get_db_block]
set band_master [[ord::get_db] findMaster duc_band]
set sram_master [[ord::get_db] findMaster fakeram7_2048x39]
if {$band_master eq "NULL" || $sram_master eq "NULL"} {
    utl::error FLW 910 "pins.tcl needs the duc_band and fakeram7_2048x39 masters"
}
set geometry [::loquat_geometry::compute \
    [ord::dbu_to_microns [$band_master getWidth]] [ord::dbu_to_microns [$band_master getHeight]] \
    [ord::dbu_to_microns [$sram_master getWidth]] [ord::dbu_to_microns [$sram_master getHeight]]]
set ::loquat_pins::die_width [dict get $geometry die_width]
set ::loquat_pins::die_height [dict get $geometry die_height]

# Clock and reset pins at the middle of the north edge
# The middle is the seam between SRAMs 3 and 4. The band pins keep 3 um clear
# on either side of it.
set middle [expr {0.5 * [dict get $geometry die_width]}]
set seam_clearance 3.0
::loquat_pins::place core_clk north [::loquat_pins::on_track $middle]
::loquat_pins::place scan_clk north [::loquat_pins::on_track [expr {$middle - 1.5}]]
::loquat_pins::place core_rst_n north [::loquat_pins::on_track [expr {$middle + 1.5}]]

# Band links on the north edge, each above its own SRAM
set sram_width [dict get $geometry sram_width]
foreach stream {0 1 2 3 4 5 6 7} {
    lassign [dict get $geometry sram $stream] x0
    set first [expr {$x0 + 1.0}]
    set last [expr {$x0 + $sram_width - 1.0}]
    if {$stream == 3} {
        set last [expr {min($last, $middle - $seam_clearance)}]
    } elseif {$stream == 4} {
        set first [expr {max($first, $middle + $seam_clearance)}]
    }
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "band${stream}_data\[$bit\]"
    }
    lappend names band${stream}_valid band${stream}_ready
    ::loquat_pins::spread $names north $first $last
}

# DAC lanes on the south edge
# Each lane's 65 pins are centred under its column's centre channel, in the
# DAC's bit order west to east with the forwarded clock in the middle. Nine
# tracks between pins leave room to reach the lane registers.
set lane_pitch [expr {9 * $::loquat_pins::track_pitch}]
foreach lane {0 1 2 3} {
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "lane${lane}_data\[$bit\]"
    }
    lappend names "lane_fclk\[$lane\]"
    for {set bit 32} {$bit < 64} {incr bit} {
        lappend names "lane${lane}_data\[$bit\]"
    }
    set centre [dict get $geometry centre_x $lane]
    ::loquat_pins::spread $names south [expr {$centre - 32 * $lane_pitch}] [expr {$centre + 32 * $lane_pitch}]
}

# Ring and scan on the west and east edges, beside the north region
set north_y [dict get $geometry north_y]
set top_y [lindex [dict get $geometry core] 3]
set names {ring_clk ring_rst_n ring_rx_sof}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend names "ring_rx_data\[$bit\]"
}
lappend names test_mode scan_en
for {set chain 15} {$chain >= 0} {incr chain -1} {
    lappend names "scan_in\[$chain\]"
}
::loquat_pins::spread $names west [expr {$north_y + 1.0}] [expr {$top_y - 1.0}]

set names {ring_tx_sof}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend names "ring_tx_data\[$bit\]"
}
for {set chain 15} {$chain >= 0} {incr chain -1} {
    lappend names "scan_out\[$chain\]"
}
::loquat_pins::spread $names east [expr {$north_y + 1.0}] [expr {$top_y - 1.0}]

# Every port must have a place from the lists above
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 912 "ports without a place: $unplaced"
}
