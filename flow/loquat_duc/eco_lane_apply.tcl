# A buffer ahead of each lane pin that eco_lane.tcl found short of hold
#
# The buffer drives the port's net and sits at the old driver, which now
# drives a net of its own. Its delay moves the bit later against the
# forwarded clock. The bits listed are the earliest of their lane, so their
# setup side has room.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lines [split [string trim [read [open $::env(ECO_LANE_OUT)]]] "\n"]
set count 0
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    set port [lindex [split $line " "] 0]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 964 "lane hold: no port $port"
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 965 "lane hold: $port has no driver"
    }
    # The lane flops and their nets are held against the repairs. The hold
    # is lifted for the edit and put on the buffer and its net as well.
    set held_inst [[$driver getInst] isDoNotTouch]
    set held_net [$net isDoNotTouch]
    [$driver getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    set name lane_hold[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_net]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    [$driver getInst] setDoNotTouch $held_inst
    $buffer setDoNotTouch $held_inst
    $net setDoNotTouch $held_net
    $inner setDoNotTouch $held_net
}
utl::info FLW 966 "lane hold: $count buffers ahead of lane pins"
