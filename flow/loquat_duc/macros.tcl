# Partitions and delay-line SRAMs in their columns

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# Find the macros by master
set srams {}
set bands {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_2048x39"} {
        if {![regexp {u_dline([0-7])\M} $name -> stream]} {
            utl::error FLW 901 "SRAM $name is in no u_dline<s> wrapper"
        }
        dict set srams $stream $inst
    } elseif {$master eq "duc_band"} {
        if {![regexp {^u_band([0-7])$} $name -> stream]} {
            utl::error FLW 902 "partition $name is not u_band<s>"
        }
        dict set bands $stream $inst
    }
}
if {[dict size $srams] != 8 || [dict size $bands] != 8} {
    utl::error FLW 903 "found [dict size $srams] SRAMs and [dict size $bands] partitions, expected 8 of each"
}

set band_master [[dict get $bands 0] getMaster]
set sram_master [[dict get $srams 0] getMaster]
set geometry [::loquat_geometry::compute \
    [ord::dbu_to_microns [$band_master getWidth]] [ord::dbu_to_microns [$band_master getHeight]] \
    [ord::dbu_to_microns [$sram_master getWidth]] [ord::dbu_to_microns [$sram_master getHeight]]]

# Place and fix
# place_macro puts each macro's pins on the routing tracks, so a mirrored copy
# may move by part of a pitch from the nominal place.
foreach stream {0 1 2 3 4 5 6 7} {
    lassign [dict get $geometry sram $stream] x y orientation
    place_macro -macro_name [[dict get $srams $stream] getName] -location [list $x $y] -orientation $orientation
    lassign [dict get $geometry band $stream] x y orientation
    place_macro -macro_name [[dict get $bands $stream] getName] -location [list $x $y] -orientation $orientation
}

foreach inst [concat [dict values $srams] [dict values $bands]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 904 [format "%-24s %-4s %9.3f %8.3f %9.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
