# Targeted edits of a later ECO round, ahead of its repairs
#
# Two kinds of edit, each judged on the extracted parasitics of the round
# before:
# - the edits that the round's list (LOQUAT_ECO_EDITS) gives with a reason,
#   one a line:
#     delay PIN COUNT     COUNT BUFx2 cells in series ahead of PIN, for hold
#                         misses that the round's own session cannot see
#                         (scan shift needs its own constraints) or that the
#                         partition's timing view hides (the flat check of
#                         make checks reads them)
#     resize CELL MASTER  CELL takes MASTER
#     pad CELL COUNT      COUNT clock pads ahead of CELL's input A
#     reroute NET         NET routed again, on the round's clock layers if
#                         it is a clock net (LOQUAT_ECO_CLOCK_LAYERS)
# - hold buffers that sit on a setup-failing path are taken out again where
#   every path through them keeps the hold margin without them (not in a
#   round that leaves the repairs to the next, LOQUAT_ECO_REPAIR=0).

namespace eval ::eco_fix {
    variable count 0
}

proc ::eco_fix::name {} {
    variable count
    set block [ord::get_db_block]
    while {[$block findInst eco_fix[incr count]] ne "NULL"} {}
    return eco_fix$count
}

proc ::eco_fix::find_iterm {pin} {
    # The database keeps the bus brackets of a flattened name escaped.
    set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$iterm eq "NULL"} {
        utl::error FLW 970 "eco_fix: no pin $pin"
    }
    return $iterm
}

# Listed edits
# Delay cells go in series between the pin and its net, at the pin's cell,
# and the detailed placement of the round finds them a site. A resized cell
# keeps its place and nets; a held cell (the lane cells) is held again after.
proc ::eco_fix::delay {pin cells master} {
    set block [ord::get_db_block]
    if {![string is integer -strict $cells] || $cells < 1} {
        utl::error FLW 972 "eco_fix: no cell count for $pin"
    }
    set iterm [::eco_fix::find_iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 973 "eco_fix: $pin is on no net"
    }
    set before [::eco_fix::hold_slack [get_pins $pin]]
    set location [[$iterm getInst] getLocation]
    for {set stage 0} {$stage < $cells} {incr stage} {
        set name [::eco_fix::name]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $net
    }
    $iterm disconnect
    $iterm connect $net
    puts [format "eco: delay of %d cells ahead of %s, func hold %.1f -> %.1f ps" \
        $cells $pin $before [::eco_fix::hold_slack [get_pins $pin]]]
}

proc ::eco_fix::resize {name master_name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 974 "eco_fix: no cell $name"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 971 "eco_fix: no master $master_name"
    }
    set old [[$inst getMaster] getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
        utl::error FLW 975 "eco_fix: $name cannot take $master_name"
    }
    $inst setDoNotTouch $held
    puts "eco: $name $old -> $master_name"
}

# Clock pads ahead of a cell's clock input
proc ::eco_fix::pad {name count} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 974 "eco_fix: no cell $name"
    }
    if {![string is integer -strict $count] || $count < 1} {
        utl::error FLW 972 "eco_fix: no pad count for $name"
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 977 "eco_fix: $name has no connected input A"
    }
    set net [$iterm getNet]
    for {set stage 0} {$stage < $count} {incr stage} {
        set pad_name [::eco_fix::name]
        set pad [odb::dbInst_create $block $master $pad_name]
        $pad setLocation {*}[$inst getLocation]
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block ${pad_name}_net]
        $net setSigType CLOCK
        [$pad findITerm Y] connect $net
    }
    $iterm disconnect
    $iterm connect $net
    puts "eco: $count pads ahead of $name"
}

# A net routed again from fresh guides (::eco_reroute_net of eco.tcl). The
# route then holds a clock net to the round's clock layers.
proc ::eco_fix::reroute {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 978 "eco_fix: no routed net $name"
    }
    set net [::eco_reroute_net $net]
    puts "eco: $name ([$net getSigType], [llength [$net getITerms]] pins) to be routed again"
}

proc ::eco_fix::edits {file delay_master_name} {
    set delay_master [[ord::get_db] findMaster $delay_master_name]
    if {$delay_master eq "NULL"} {
        utl::error FLW 971 "eco_fix: no master $delay_master_name"
    }
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set done 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        # Names hold brackets and dollars, so the line is split, not read as
        # a list.
        lassign [split $line] verb object value
        switch $verb {
            delay {
                ::eco_fix::delay $object $value $delay_master
            }
            resize {
                ::eco_fix::resize $object $value
            }
            pad {
                ::eco_fix::pad $object $value
            }
            reroute {
                ::eco_fix::reroute $object
            }
            default {
                utl::error FLW 976 "eco_fix: unknown edit '$line'"
            }
        }
        incr done
    }
    puts "eco: $done listed edits"
}

# Worst hold slack over the loaded corners of the paths through a pin
proc ::eco_fix::hold_slack {pin} {
    set paths [find_timing_paths -through $pin -path_delay min]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

proc ::eco_fix::setup_slack {pin} {
    set paths [find_timing_paths -through $pin -path_delay max]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

# Hold buffers on setup-failing paths
# A buffer of the flow's or an earlier round's hold repair (hold*) on the
# path to an endpoint short of setup is bypassed: its loads move to its
# input net. The bypass stays if every path through those loads keeps the
# hold margin in every loaded corner, and is undone otherwise. The repairs
# that follow size what setup still needs.
proc ::eco_fix::hold_buffers {margin} {
    set block [ord::get_db_block]
    set removed 0
    set kept 0
    # Names first: the paths' pins go stale once a buffer is gone.
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set cell_name [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {[regexp {^hold[0-9]+$} $cell_name] && $cell_name ni $names} {
                lappend names $cell_name
            }
        }
    }
    foreach cell_name $names {
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set setup_before [::eco_fix::setup_slack [lindex $load_pins 0]]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $in_net
        }
        set hold_after 1e6
        foreach pin $load_pins {
            set hold_after [expr {min($hold_after, [::eco_fix::hold_slack $pin])}]
        }
        if {$hold_after >= $margin} {
            set setup_after [::eco_fix::setup_slack [lindex $load_pins 0]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            incr removed
            puts [format "eco: hold buffer %s taken out, setup %.1f -> %.1f ps, hold %.1f ps" \
                $cell_name $setup_before $setup_after $hold_after]
        } else {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $out_net
            }
            incr kept
            puts [format "eco: hold buffer %s kept, hold %.1f ps without it" $cell_name $hold_after]
        }
    }
    puts "eco: $removed hold buffers taken out of setup-failing paths, $kept kept"
}

::eco_fix::edits $::env(LOQUAT_ECO_EDITS) $::env(LOQUAT_ECO_DELAY_CELL)
if {[env_var_equals LOQUAT_ECO_REPAIR 0]} {
    puts "eco: hold buffers left to the next round"
} else {
    ::eco_fix::hold_buffers $::env(LOQUAT_ECO_HOLD_MARGIN)
}
