# Floorplan and scan check of the placed duc_band partition
#
#   openroad -no_init -no_splash -exit scripts/check_floorplan_band.tcl
#
# BAND_CHECK_ODB names the database (default: the placed one) and
# BAND_CHECK_STAGE is "place" or "final", which sets the utilization window.
# The final standard-cell area must be 58% of the core. Clock tree and hold
# buffers still come after placement, so a placed partition must lie between
# 50% and 58%, and a finished one within 4 points of 58%.

set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/duc_band/results/asap7/duc_band/base
set odb_file [expr {[info exists ::env(BAND_CHECK_ODB)] ? $::env(BAND_CHECK_ODB) : "$results/3_place.odb"}]
set config_file [expr {[info exists ::env(BAND_CHECK_CONFIG)] ? $::env(BAND_CHECK_CONFIG) : "$root/flow/duc_band/config.mk"}]
set stage [expr {[info exists ::env(BAND_CHECK_STAGE)] ? $::env(BAND_CHECK_STAGE) : "place"}]
set windows {place {50.0 58.0} final {54.0 62.0}}

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}
proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Inputs
foreach file [list $odb_file $config_file] {
    if {![file readable $file]} {
        result 0 inputs "$file is missing"
        finish
    }
}
if {![dict exists $windows $stage]} {
    result 0 inputs "unknown stage $stage"
    finish
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Flow settings, from config.mk and the files that it includes from its own folder
set settings {}
set setting_files [list $config_file]
while {[llength $setting_files]} {
    set setting_files [lassign $setting_files file]
    set config [open $file]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        } elseif {[regexp {^\s*include\s+\$\(BAND_FLOW_DIR\)/(\S+)\s*$} $line -> included]} {
            lappend setting_files [file join [file dirname $config_file] $included]
        }
    }
    close $config
}
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6} {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    result [expr {$value eq $expected}] "setting $name" "$value, expected $expected"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_text [format "%g %g %g %g" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_text [format "%g %g %g %g" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach {name actual} [list DIE_AREA $die_text CORE_AREA $core_text] {
    set value [expr {[dict exists $settings $name] ? [join [dict get $settings $name]] : "unset"}]
    set same [expr {[llength $value] == 4}]
    foreach a $actual v $value {
        if {$v eq "" || ![string is double $v] || abs($a - $v) > 0.001} {
            set same 0
        }
    }
    result $same "outline $name" "database $actual, setting $value"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {$aspect > 0.55 && $aspect < 0.70}] "outline aspect" [format "core %.3f wide to tall, plan 0.62" $aspect]

# Utilization
set cell_area 0.0
set unplaced 0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill and decap cells are not logic, and a finished database is full of them.
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend blocks [$inst getName]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign [dict get $windows $stage] low high
result [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
    [format "%.1f%% of %.0f um2 at %s, window %.0f%% to %.0f%%" $utilization $core_area $stage $low $high]
result [expr {$unplaced == 0}] "placement" "$unplaced instances not placed"
result [expr {[llength $blocks] == 0}] "macros" "[llength $blocks] macros in a partition that has none"

# Pin sides
# Edges are those of the R0 copy. The sample inputs sit in the lower half,
# beside the SRAM's read pins.
set sides {
    {^s_(data|valid)} west_lower
    {^m_data} south
    {^(core_clk|rst_n|cfg_|test_mode|scan_)} east
    {^(VDD|VSS)$} supply
}
set wrong {}
set unknown {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach port [$block getBTerms] {
    set name [$port getName]
    set side ""
    foreach {pattern expected} $sides {
        if {[regexp $pattern $name]} {
            set side $expected
            break
        }
    }
    if {$side eq ""} {
        lappend unknown $name
        continue
    }
    if {$side eq "supply"} {
        continue
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend wrong "$name (no pin)"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                west_lower {set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $middle && $layer eq "M4"}]}
                south {set ok [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]}
                east {set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}]}
            }
            if {!$ok} {
                lappend wrong "$name ($layer at [um [$box xMin]] [um [$box yMin]])"
            }
        }
    }
}
result [expr {![llength $wrong]}] "pin sides" \
    [expr {[llength $wrong] ? "[llength $wrong] off their edge: [lrange $wrong 0 5]" : "every signal pin on its edge"}]
result [expr {![llength $unknown]}] "pin list" \
    [expr {[llength $unknown] ? "ports without a planned edge: $unknown" : "every port has a planned edge"}]

# Layers
# Signal and supply shapes stop at M6, and the supply pins are on M6.
set top_level [[$tech findLayer M6] getRoutingLevel]
set above {}
set supply_pin_layers {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "pin [$port getName] on [$layer getName]"
            }
            if {[$port getSigType] in {POWER GROUND}} {
                dict set supply_pin_layers [$port getName] [$layer getName] 1
            }
        }
    }
}
set strap_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                continue
            }
            dict set strap_layers [$layer getName] 1
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] strap on [$layer getName]"
            }
        }
    }
}
result [expr {![llength $above]}] "top layer" \
    [expr {[llength $above] ? "shapes above M6: [lrange $above 0 5]" : "no pin or supply shape above M6"}]
set supply_ok [expr {[dict size $supply_pin_layers] == 2}]
dict for {name layers} $supply_pin_layers {
    if {[dict keys $layers] ne "M6"} {
        set supply_ok 0
    }
}
set supply_text {}
dict for {name layers} $supply_pin_layers {
    lappend supply_text "$name on [join [dict keys $layers] /]"
}
result $supply_ok "supply pins" [expr {[llength $supply_text] ? [join $supply_text ", "] : "none"}]
set grid_ok 1
foreach layer {M1 M2 M5 M6} {
    if {![dict exists $strap_layers $layer]} {
        set grid_ok 0
    }
}
result $grid_ok "power grid" "supply shapes on [lsort [dict keys $strap_layers]], planned M1 M2 M5 M6"

# Scan chains
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, with any
# buffers or inverters that repair put on it.
proc passes_through {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc chain_loads {net} {
    set found {}
    set seen {}
    set frontier [list $net]
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach port [$current getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} {
                    lappend found [list port [$port getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[passes_through [$inst getMaster]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {![llength $plain_flops] && [dict size $scan_flops]}] "scan flops" \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] flops without scan: [lrange $plain_flops 0 5]"

set lengths {}
for {set chain 0} {$chain < 2} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        result 0 "chain $chain" "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set problem ""
    set last ""
    while {1} {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0 1]
            if {[dict get $scan_flops [$inst getName]]} {
                set problem "[$inst getName] is reached twice"
                break
            }
            dict set scan_flops [$inst getName] 1
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set problem "[$inst getName] has no QN net"
                break
            }
        } elseif {[llength $flops] == 0 && [lsearch -exact $ports [list port "scan_out\[$chain\]"]] >= 0} {
            break
        } else {
            set problem "[llength $flops] next flops and ports [lsort -unique $ports] after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
    }
    if {$problem eq "" && $last ne ""} {
        # The last flop must not be a synchronizer's first stage, whose output
        # feeds a single flop's D and nothing else.
        set functional {}
        foreach iterm [[[$last findITerm QN] getNet] getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set inst [$iterm getInst]
            if {[passes_through [$inst getMaster]]} {
                set out [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {[lsearch -index 0 [chain_loads [$out getNet]] port] >= 0} {
                    continue
                }
            }
            lappend functional $iterm
        }
        if {[llength $functional] == 1} {
            set load [lindex $functional 0]
            if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                set problem "ends on [$last getName], whose output feeds only [[$load getInst] getName]"
            }
        }
    }
    result [expr {$problem eq "" && $length > 0}] "chain $chain" \
        [expr {$problem eq "" ? "$length flops from scan_in\[$chain\] to scan_out\[$chain\]" : $problem}]
    lappend lengths $length
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
result [expr {$missed == 0}] "chain coverage" "$missed scan flops on no chain"
if {[llength $lengths] == 2} {
    set difference [expr {abs([lindex $lengths 0] - [lindex $lengths 1])}]
    result [expr {$difference <= 1}] "chain balance" "lengths $lengths"
}

finish
