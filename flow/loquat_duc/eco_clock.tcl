# Clock trim of the routed top on its extracted parasitics
#
# The balance in cts_post.tcl was set on placement parasitics, and the routed
# tree came out up to 60 ps off per leaf. The tree is measured here at SS,
# eco_clock_plan.py chooses pad removals, lifts and new pads, and the edits
# are applied to the database. New cells sit on their node's location until
# the detailed placement of the ECO.

set eco_clock_dir $::env(ECO_CLOCK_DIR)
file mkdir $eco_clock_dir
set block [ord::get_db_block]

proc ::eco_clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc ::eco_clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc ::eco_clock_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tree nodes
set nodes [open $eco_clock_dir/nodes.csv w]
puts $nodes "inst,master,in_net,out_net,in_arr,out_arr,in_slew"
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        continue
    }
    set input [::eco_clock_input $inst]
    set output [::eco_clock_output $inst]
    if {$input eq "NULL" || $output eq "NULL"} {
        continue
    }
    set output_pin [::eco_clock_pin $output]
    if {[lsearch [lmap clock [get_property $output_pin clocks] {get_name $clock}] core_clk] < 0} {
        continue
    }
    set input_pin [::eco_clock_pin $input]
    set in_arrival [get_property $input_pin arrival_max_rise]
    set out_arrival [get_property $output_pin arrival_max_rise]
    if {![string is double -strict $in_arrival] || ![string is double -strict $out_arrival]} {
        utl::error FLW 950 "clock node [$inst getName] has no arrival"
    }
    puts $nodes [join [list [$inst getName] [[$inst getMaster] getName] [[$input getNet] getName] \
        [[$output getNet] getName] $in_arrival $out_arrival [get_property $input_pin slew_max_rise]] ,]
}
close $nodes

# Sink groups, one a net
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock core_clk] {
    set cell [get_cells -of_objects $pin]
    set net [[[sta::sta_to_db_pin $pin] getNet] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
        utl::error FLW 951 "[get_full_name $pin] has no core_clk arrival"
    }
    if {[get_property $cell ref_name] eq "duc_band"} {
        set kind band
    } elseif {[string match "clk_lane*" $net]} {
        set kind lane
    } elseif {[regexp {^u_dline[0-9]+\.read_data} [get_full_name $cell]]} {
        set kind read
    } else {
        set kind reg
    }
    if {![info exists group_kind($net)]} {
        set group_kind($net) $kind
        set group_count($net) 0
        set group_sum($net) 0.0
    }
    incr group_count($net)
    set group_sum($net) [expr {$group_sum($net) + $arrival}]
}
set groups [open $eco_clock_dir/groups.csv w]
puts $groups "net,kind,count,mean"
foreach net [lsort [array names group_kind]] {
    puts $groups [join [list $net $group_kind($net) $group_count($net) [expr {$group_sum($net) / $group_count($net)}]] ,]
}
close $groups

# Plan
exec python3 [file join [file dirname [info script]] eco_clock_plan.py] \
    $eco_clock_dir/nodes.csv $eco_clock_dir/groups.csv $eco_clock_dir/plan.txt $eco_clock_dir/plan.rpt >@ stdout

# Edits
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::eco_clock_count 0

# A later round names its cells apart from those of the rounds before it.
if {[info exists ::env(ECO_CLOCK_PREFIX)]} {
    set ::eco_clock_prefix $::env(ECO_CLOCK_PREFIX)
} else {
    set ::eco_clock_prefix clk_eco
}

proc ::eco_clock_cell {master location} {
    set name $::eco_clock_prefix[incr ::eco_clock_count]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# A chain of pads ahead of one input
proc ::eco_clock_pads {iterm count location} {
    set net [$iterm getNet]
    for {set stage 0} {$stage < $count} {incr stage} {
        set pad [::eco_clock_cell $::eco_clock_pad_master $location]
        [$pad findITerm A] connect $net
        set net [[$pad findITerm Y] getNet]
    }
    $iterm disconnect
    $iterm connect $net
}
set ::eco_clock_pad_master $pad_master

proc ::eco_clock_edit {action name count} {
    set block [ord::get_db_block]
    switch $action {
        remove {
            set pad [$block findInst $name]
            set upper [[$pad findITerm A] getNet]
            set lower [[$pad findITerm Y] getNet]
            foreach iterm [$lower getITerms] {
                if {[$iterm getInst] ne $pad} {
                    $iterm disconnect
                    $iterm connect $upper
                }
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $lower
        }
        lift {
            set inst [$block findInst $name]
            set input [::eco_clock_input $inst]
            set net [$input getNet]
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUFx* [[$driver getMaster] getName]]} {
                utl::error FLW 957 "lift of $name past [$driver getName], which is not a buffer"
            }
            set upper [[::eco_clock_input $driver] getNet]
            $input disconnect
            $input connect $upper
        }
        pad {
            set inst [$block findInst $name]
            ::eco_clock_pads [::eco_clock_input $inst] $count [$inst getLocation]
        }
        split {
            # The registers of a leaf that also feeds later branches move
            # behind a driver of their own, which counts as the first pad.
            set net [$block findNet $name]
            set driver [[$net getFirstOutput] getInst]
            set registers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend registers $iterm
                }
            }
            set split [::eco_clock_cell $::eco_clock_split_master [$driver getLocation]]
            [$split findITerm A] connect $net
            foreach iterm $registers {
                $iterm disconnect
                $iterm connect [[$split findITerm Y] getNet]
            }
            if {$count > 1} {
                ::eco_clock_pads [$split findITerm A] [expr {$count - 1}] [$driver getLocation]
            }
        }
        default {
            utl::error FLW 952 "unknown clock edit '$action'"
        }
    }
}

set ::eco_clock_split_master $split_master
set edits 0
foreach line [split [string trim [read [open $eco_clock_dir/plan.txt]]] "\n"] {
    # Names keep the backslashes of escaped brackets, so the line is not
    # read as a list.
    lassign [split $line " "] action name count
    if {[catch {::eco_clock_edit $action $name $count} message]} {
        utl::error FLW 954 "clock edit '$line': $message"
    }
    incr edits
}
utl::info FLW 953 "clock trim: $edits edits, $::eco_clock_count new cells"
