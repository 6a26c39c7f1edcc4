# Load pin of each band input port of a routed top, for scripts/flat_hold_edits.py
#
#   openroad -no_init -exit scripts/port_loads.tcl   (PORT_LOADS_ODB, PORT_LOADS_OUT)

read_db $::env(PORT_LOADS_ODB)
set out [open $::env(PORT_LOADS_OUT) w]
puts $out "port,load_pin,load_master"
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match band* $name] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port_loads: $name is on no net"
    }
    foreach iterm [$net getITerms] {
        puts $out "$name,[[$iterm getInst] getName]/[[$iterm getMTerm] getName],[[[$iterm getInst] getMaster] getName]"
    }
    incr ports
}
close $out
if {$ports == 0} {
    error "port_loads: no band input port in $::env(PORT_LOADS_ODB)"
}
puts "port_loads: $ports band input ports"
