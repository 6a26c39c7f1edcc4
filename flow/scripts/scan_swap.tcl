# Scan flop swap, run after the floorplan
#
# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold voltage, with SE on scan_en. The DFT commands are not used
# because scan_replace fails on this kit. The ASAP7 scan flops have no pin
# in common with their plain twins beyond CLK, D and QN, so odb cannot swap
# the master in place: each flop is rebuilt under its own name. SI stays
# open until the chains are stitched by location after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Swap
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name] && ![string match SDF* $master_name]} {
            lappend plain "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}${drive}${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# A flop left without a scan twin would drop out of the chains unnoticed.
if {[llength $plain]} {
    error "scan_swap: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops"
