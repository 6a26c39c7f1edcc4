# Top after routing: M9 supply straps within the deck's maximum width

namespace eval ::eco_power {
    # Strap layout
    # Every M9 strap of 2 um or more becomes four straps of 1.72 um at a 2.76 um
    # pitch, which fill the old 10 um strap exactly and leave 1.04 um between
    # them. Four straps of 1.8 um would need 10.2 um. bumps.py puts the drop
    # analysis' source points on the centre lines of these straps, so the two
    # files must change together.
    variable strap_count 4
    variable strap_width 1.72
    variable strap_pitch 2.76
    variable max_width 2.0
    variable min_spacing 1.0
    variable cut_enclosure 0.020
    variable supply_nets {VDD VSS}
}

proc ::eco_power::box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::eco_power::overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

proc ::eco_power::is_v8 {box} {
    if {![$box isVia]} {
        return 0
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [expr {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"}]
}

# The straps that replace one rectangle, across its short side
proc ::eco_power::split_strap {rect width pitch count} {
    lassign $rect x0 y0 x1 y1
    set vertical [expr {$x1 - $x0 <= $y1 - $y0}]
    set low [expr {$vertical ? $x0 : $y0}]
    set old_width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
    set span [expr {($count - 1) * $pitch + $width}]
    if {$span > $old_width || ($old_width - $span) % 2} {
        error "eco_power: the M9 strap at ($x0 $y0 $x1 $y1) cannot hold $count straps symmetric about its centre"
    }
    set start [expr {$low + ($old_width - $span) / 2}]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        set edge [expr {$start + $index * $pitch}]
        if {$vertical} {
            lappend result [list $edge $y0 [expr {$edge + $width}] $y1]
        } else {
            lappend result [list $x0 $edge $x1 [expr {$edge + $width}]]
        }
    }
    return $result
}

# Cut array for one crossing
# Returns rows, columns and the margins that centre the array, or nothing if
# no cut fits with its enclosure.
proc ::eco_power::via_fit {dx dy cut} {
    dict with cut {
        set columns [expr {($dx - 2 * $enclosure + $space_x) / ($size_x + $space_x)}]
        set rows [expr {($dy - 2 * $enclosure + $space_y) / ($size_y + $space_y)}]
        if {$columns < 1 || $rows < 1} {
            return {}
        }
        set margin_x [expr {($dx - $columns * $size_x - ($columns - 1) * $space_x) / 2}]
        set margin_y [expr {($dy - $rows * $size_y - ($rows - 1) * $space_y) / 2}]
    }
    return [list $rows $columns $margin_x $margin_y]
}

# The M8 and M9 boxes of the array are both the crossing itself, so the array
# adds no metal beyond the straps.
proc ::eco_power::crossing_via {block template dx dy fit} {
    lassign $fit rows columns margin_x margin_y
    set name "via8_9_eco_${dx}_${dy}_${rows}_${columns}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set via [odb::dbVia_create $block $name]
    set params [$template getViaParams]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure $margin_x
    $params setYBottomEnclosure $margin_y
    $params setXTopEnclosure $margin_x
    $params setYTopEnclosure $margin_y
    $params setXOrigin 0
    $params setYOrigin 0
    $params setXBottomOffset 0
    $params setYBottomOffset 0
    $params setXTopOffset 0
    $params setYTopOffset 0
    $via setViaParams $params
    $via setViaGenerateRule [$template getViaGenerateRule]
    return $via
}

proc ::eco_power::run {} {
    variable strap_count
    variable strap_width
    variable strap_pitch
    variable max_width
    variable min_spacing
    variable cut_enclosure
    variable supply_nets

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m8 [$tech findLayer M8]
    set m9 [$tech findLayer M9]

    set width [ord::microns_to_dbu $strap_width]
    set pitch [ord::microns_to_dbu $strap_pitch]
    set limit [ord::microns_to_dbu $max_width]
    if {$width >= $limit || $pitch - $width < [ord::microns_to_dbu $min_spacing]} {
        error "eco_power: $strap_count straps of $strap_width um at $strap_pitch um break the M9 width or spacing rule"
    }

    # Supply shapes on M9
    set m9_count 0
    set wide_wires {}
    set wide_pins {}
    set template {}
    foreach name $supply_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_power: no net $name"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {$template eq "" && [is_v8 $box] && [$box getBlockVia] ne "NULL"
                    && [[$box getBlockVia] hasParams]} {
                    set template [$box getBlockVia]
                }
                if {[$box isVia] || [$box getTechLayer] ne $m9} {
                    continue
                }
                incr m9_count
                if {min([$box getDX], [$box getDY]) >= $limit} {
                    lappend wide_wires [list $net $swire $box]
                }
            }
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m9 && min([$box getDX], [$box getDY]) >= $limit} {
                    lappend wide_pins [list $bpin $box]
                }
            }
        }
    }
    if {$m9_count == 0} {
        error "eco_power: no M9 strap on [join $supply_nets { or }]"
    }

    set wires_replaced [llength $wide_wires]
    set wires_created 0
    set pins_replaced [llength $wide_pins]
    set pins_created 0
    set vias_removed 0
    set vias_created 0

    if {$wires_replaced > 0} {
        if {$template eq ""} {
            error "eco_power: no V8 array with parameters to take the cut size and spacing from"
        }
        set params [$template getViaParams]
        set cut [dict create size_x [$params getXCutSize] size_y [$params getYCutSize] \
            space_x [$params getXCutSpacing] space_y [$params getYCutSpacing] \
            enclosure [ord::microns_to_dbu $cut_enclosure]]
    }

    # Plan
    # Every new strap, crossing and pin box is worked out before the database
    # changes, so an error leaves the block as it was.
    set m8_straps {}
    set new_wires {}
    foreach entry $wide_wires {
        lassign $entry net swire strap
        set name [$net getName]
        if {![dict exists $m8_straps $name]} {
            set rects {}
            foreach other [$net getSWires] {
                foreach box [$other getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $m8} {
                        lappend rects [box_rect $box]
                    }
                }
            }
            dict set m8_straps $name $rects
        }
        set straps {}
        foreach rect [split_strap [box_rect $strap] $width $pitch $strap_count] {
            set vias {}
            foreach m8_rect [dict get $m8_straps $name] {
                set crossing [overlap $rect $m8_rect]
                if {$crossing eq ""} {
                    continue
                }
                lassign $crossing x0 y0 x1 y1
                set fit [via_fit [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cut]
                if {$fit eq ""} {
                    error "eco_power: no V8 cut fits the $name crossing at ($x0 $y0 $x1 $y1)"
                }
                lappend vias [list $crossing $fit]
            }
            lappend straps [list $rect $vias]
        }
        lappend new_wires [list $swire $strap $straps]
    }
    set new_pins {}
    foreach entry $wide_pins {
        lassign $entry bpin box
        lappend new_pins [list $bpin $box [split_strap [box_rect $box] $width $pitch $strap_count]]
    }

    # Old V8 arrays under the wide straps
    set old_vias {}
    foreach entry $wide_wires {
        lassign $entry net swire strap
        set outline [box_rect $strap]
        foreach other [$net getSWires] {
            foreach box [$other getWires] {
                if {[is_v8 $box] && [overlap [box_rect $box] $outline] ne ""} {
                    lappend old_vias $box
                }
            }
        }
    }
    foreach box [lsort -unique $old_vias] {
        odb::dbSBox_destroy $box
        incr vias_removed
    }

    # New straps and their vias
    foreach entry $new_wires {
        lassign $entry swire strap straps
        set shape [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        foreach pair $straps {
            lassign $pair rect vias
            odb::dbSBox_create $swire $m9 {*}$rect $shape
            incr wires_created
            foreach crossing_fit $vias {
                lassign $crossing_fit crossing fit
                lassign $crossing x0 y0 x1 y1
                set via [crossing_via $block $template [expr {$x1 - $x0}] [expr {$y1 - $y0}] $fit]
                set via_box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {$x0 - [$via_box xMin]}] [expr {$y0 - [$via_box yMin]}] $shape
                incr vias_created
            }
        }
    }

    # Supply pins follow the straps
    foreach entry $new_pins {
        lassign $entry bpin box rects
        foreach rect $rects {
            odb::dbBox_create $bpin $m9 {*}$rect
            incr pins_created
        }
        odb::dbBox_destroy $box
    }

    utl::info FLW 970 "M9 supply straps: $wires_replaced replaced by $wires_created,\
        $pins_replaced pin boxes by $pins_created, $vias_removed V8 arrays removed, $vias_created created"
}

::eco_power::run
