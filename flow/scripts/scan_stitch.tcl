# Scan chain stitch by location, run after global placement
#
# There is one chain for each scan_in bit, from scan_in[i] to scan_out[i].
# The scan flops are split by height into equal groups, the lowest group on
# chain 0, and each group is walked in horizontal bands that alternate in
# direction, starting on the side of the chain's scan_in pin. An even number
# of bands brings the chain back to that side for its scan_out pin. ASAP7's
# scan flops have only QN, so every stage inverts, which the shift test
# allows for.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height 6.0

# Port nets
proc port_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
        $port connect $net
    }
    return $net
}

proc port_location {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer placed just inside the core next to its pin
proc add_port_buffer {name input output port} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set core [$block getCoreArea]
    lassign [port_location $port] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Drop a tie cell or buffer whose output no longer drives anything, and
# whatever drove only it.
proc remove_dead_driver {net} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
        return
    }
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# True when a flop's output feeds one flop's D and nothing else, possibly
# through one buffer or inverter, as a synchronizer's first stage does. A
# chain must not end on such a flop.
proc feeds_one_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set hop 0} {$hop < 2} {incr hop} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return 0
        }
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {[$master isSequential]} {
            return [expr {[[$load getMTerm] getName] eq "D"}]
        }
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            return 0
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return 0
}

# Scan ports
set scan_inputs {}
set scan_outputs {}
foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
        dict set scan_inputs $index $port
    }
    if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
        dict set scan_outputs $index $port
    }
}
set chain_count [dict size $scan_inputs]
if {$chain_count == 0 || $chain_count != [dict size $scan_outputs]} {
    error "scan_stitch: $chain_count scan_in bits against [dict size $scan_outputs] scan_out bits"
}

# Scan flops by height
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    lassign [inst_location $inst] x y
    lappend flops [list $inst $x $y]
}
if {[llength $flops] < 2 * $chain_count} {
    error "scan_stitch: only [llength $flops] scan flops for $chain_count chains"
}
set flops [lsort -integer -index 2 $flops]
set core [$block getCoreArea]
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]

# Chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    set group [lrange $flops $first $last]

    set scan_in [dict get $scan_inputs $chain]
    set scan_out [dict get $scan_outputs $chain]
    set eastward [expr {[lindex [port_location $scan_in] 0] < $core_centre}]

    # Bands of equal count, an even number of them
    set height [expr {([lindex $group end 2] - [lindex $group 0 2]) / double($dbu)}]
    set bands [expr {max(2, 2 * round($height / $band_height / 2.0))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $group [expr {$band * [llength $group] / $bands}] \
            [expr {($band + 1) * [llength $group] / $bands - 1}]]
        if {$eastward == ($band % 2 == 0)} {
            set members [lsort -integer -increasing -index 1 $members]
        } else {
            set members [lsort -integer -decreasing -index 1 $members]
        }
        foreach member $members {
            lappend order [lindex $member 0]
        }
    }

    # Chain end
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [feeds_one_flop [lindex $order $end]]} {
        incr end -1
    }
    if {[feeds_one_flop [lindex $order $end]]} {
        error "scan_stitch: chain $chain has no flop to end on"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # Scan input buffer
    set head_net [odb::dbNet_create $block "scan_chain${chain}_head"]
    add_port_buffer "scan_in${chain}_buffer" [port_net $scan_in] $head_net $scan_in

    # Stitch
    set previous $head_net
    set length 0.0
    set last_location [port_location $scan_in]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
        }
        set previous [$output getNet]
        set location [inst_location $inst]
        set length [expr {$length + abs([lindex $location 0] - [lindex $last_location 0]) \
            + abs([lindex $location 1] - [lindex $last_location 1])}]
        set last_location $location
    }

    # Scan output buffer
    # The RTL ties scan_out low. Its driver is cut off and removed.
    set out_net [port_net $scan_out]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_net [odb::dbNet_create $block "scan_out${chain}_tie"]
            set driver_term $iterm
            $driver_term disconnect
            $driver_term connect $old_net
            remove_dead_driver $old_net
        }
    }
    add_port_buffer "scan_out${chain}_buffer" $previous $out_net $scan_out

    puts [format "scan_stitch: chain %d has %d flops in %d bands, %.0f um of scan wire, ends on %s" \
        $chain [llength $order] $bands [expr {$length / double($dbu)}] [[lindex $order end] getName]]
}
