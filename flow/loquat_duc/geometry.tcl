# Floorplan sizes and places of the top, shared by config.mk and the floorplan hooks

namespace eval ::loquat_geometry {
    variable site_width 0.054
    variable row_height 0.270
    variable stream_channel 8.0
    # place_macro moves each partition by up to half an M5 track (24 nm) to
    # put its pins on the tracks, and the centre channel must stay within 12 um.
    variable centre_channel 11.9
    variable south_strip 16.0
    variable north_region 40.0
    # Room between the die edge and the outer SRAMs for the ring and scan pins' buffers
    variable edge_margin 3.4
    # Five rows between the die edge and the first row, north and south
    variable core_margin_y 1.35
    variable core_margin_x 1.08
}

proc ::loquat_geometry::snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Size of a LEF macro, read from its file: {width height}
proc ::loquat_geometry::lef_size {path macro} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)"
    if {![regexp $pattern $text -> width height]} {
        error "no SIZE for $macro in $path"
    }
    return [list $width $height]
}

# Every place and size of the floorplan, as a dict, from the partition and SRAM sizes
proc ::loquat_geometry::compute {band_width band_height sram_width sram_height} {
    variable site_width
    variable row_height
    variable stream_channel
    variable centre_channel
    variable south_strip
    variable north_region
    variable edge_margin
    variable core_margin_y
    variable core_margin_x

    set column [expr {2 * $sram_width + 2 * $stream_channel + 2 * $band_width + $centre_channel}]
    set die_width [snap_up [expr {4 * $column + 2 * $edge_margin}] $site_width]
    set core_height [snap_up [expr {$south_strip + $band_height + $north_region}] $row_height]
    if {$core_height < $sram_height} {
        error "core height $core_height is below the SRAM's $sram_height"
    }
    set die_height [expr {$core_height + 2 * $core_margin_y}]
    set band_y [expr {$core_margin_y + $south_strip}]

    set geometry [dict create \
        column $column die_width $die_width die_height $die_height \
        core [list $core_margin_x $core_margin_y \
                  [expr {$die_width - $core_margin_x}] [expr {$core_margin_y + $core_height}]] \
        band_width $band_width band_height $band_height \
        sram_width $sram_width sram_height $sram_height \
        band_y $band_y north_y [expr {$band_y + $band_height}]]

    # Each column runs SRAM, stream channel, partition, centre channel,
    # mirrored partition, stream channel and SRAM from west to east.
    foreach a {0 1 2 3} {
        set x0 [expr {$edge_margin + $a * $column}]
        set west_band [expr {$x0 + $sram_width + $stream_channel}]
        set east_band [expr {$west_band + $band_width + $centre_channel}]
        set west_stream [expr {2 * $a}]
        set east_stream [expr {2 * $a + 1}]

        # SRAM pins face the partition: the west SRAM is mirrored, the east one is not.
        dict set geometry sram $west_stream [list $x0 $core_margin_y MY]
        dict set geometry sram $east_stream [list [expr {$x0 + $column - $sram_width}] $core_margin_y R0]
        dict set geometry band $west_stream [list $west_band $band_y R0]
        dict set geometry band $east_stream [list $east_band $band_y MY]
        dict set geometry column_x $a [list $x0 [expr {$x0 + $column}]]
        dict set geometry centre_x $a [expr {$west_band + $band_width + 0.5 * $centre_channel}]
    }
    return $geometry
}

# From config.mk: tclsh geometry.tcl BAND_LEF SRAM_LEF prints the die and core areas
if {[info exists ::argv0] && [file tail $::argv0] eq "geometry.tcl"} {
    lassign $::argv band_lef sram_lef
    lassign [::loquat_geometry::lef_size $band_lef duc_band] band_width band_height
    lassign [::loquat_geometry::lef_size $sram_lef fakeram7_2048x39] sram_width sram_height
    set geometry [::loquat_geometry::compute $band_width $band_height $sram_width $sram_height]
    set format {%.3f %.3f %.3f %.3f}
    puts [format "%s;%s" \
        [format $format 0 0 [dict get $geometry die_width] [dict get $geometry die_height]] \
        [format $format {*}[dict get $geometry core]]]
}
