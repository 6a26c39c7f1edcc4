# Power grid of the top: own cells, SRAM grids, M7 over everything, M8/M9 mesh

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails and the M5/M6 straps are the kit's usual ones. They serve the top's
# own cells in the north region, the strip and the channels, and stop at the
# partitions, whose abstracts block M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over everything
# They land on the partitions' M6 supply pins and on the SRAM grids' M6. The
# top needs about 2.9 mA per 1,000 um2 at 2 W/mm2 and 0.7 V. A pair every
# 10.8 um leaves 90% of M7 to signals. With an M8 strap of its net every
# 16.7 um, each M7 strap carries about 0.5 mA between two of them and loses
# under 1 mV at 0.74 ohm/um (0.544 um wide).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8/M9 mesh
# The bumps are those of bumps.py: each rail on a 50 um grid of 16 um pads,
# the two rails 25 um apart, the pattern centred on the die with VDD in the
# west column and VSS in the south row. pdn.tcl, eco_power.tcl and bumps.py
# must change together.
# Offsets count from the core origin, and a strap's offset is its centre.
proc first_bump {extent} {
    set count [expr {int(floor(($extent - 25.0) / 50.0)) + 1}]
    return [expr {($extent - 50.0 * ($count - 1) - 25.0) / 2}]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set west_column [expr {[first_bump [ord::dbu_to_microns [$die dx]]] - [ord::dbu_to_microns [$core xMin]]}]
set south_row [expr {[first_bump [ord::dbu_to_microns [$die dy]]] - [ord::dbu_to_microns [$core yMin]]}]

# M9 under the bump columns, 10 um wide: inside the 16 um pad and 12 um clear
# of the other rail's pads. eco_power.tcl splits each into four straps of
# 1.72 um after routing, because the deck allows M9 at most 2 um (M9.W.5).
add_pdn_stripe -grid top -layer M9 -width 10.0 -spacing 15.0 -pitch 50.0 -offset $west_column -starts_with POWER

# The M8 straps of the two rails alternate every 8.33 um, so each rail has one
# under each of its bump rows and two between them. 2 um is M8's maximum width.
# The first strap is the one nearest the core edge, of whichever rail.
set m8_step [expr {50.0 / 6}]
set steps_below [expr {int(floor($south_row / $m8_step))}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing [expr {$m8_step - 2.0}] -pitch [expr {2 * $m8_step}] \
    -offset [expr {$south_row - $steps_below * $m8_step}] -starts_with [expr {$steps_below % 2 ? "POWER" : "GROUND"}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 at the default pitch stand 34 nm apart, and the rule
# deck wants 45 nm between V6 cuts.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays break the layout check of the GDS: spread them.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAM's supply pins are horizontal M4 stripes on a 0.768 um pitch. M5
# straps cross them, M6 straps cross the M5, and the top's M7 lands on the M6.
define_pdn_grid -name sram -macro -cells fakeram7_2048x39 -voltage_domains CORE \
    -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partition grid
# The partitions bring their own grid up to M6 pins: the top only adds vias.
define_pdn_grid -name band -macro -cells duc_band -voltage_domains CORE -orient {R0 MY}
add_pdn_connect -grid band -layers {M6 M7} -cut_pitch {0.078 0.078}
