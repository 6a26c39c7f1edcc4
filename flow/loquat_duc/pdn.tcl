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
# 10.8 um gives each M7 strap 10.8 x 50 um of load between the M8 straps
# of its net, 1.5 mA, which loses about 7 mV over the 25 um it runs at
# 0.74 ohm/um (0.544 um wide). It also leaves 90% of M7 to signals. These
# widths are first estimates, to be set from the first measured drop.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8/M9 mesh
# Each rail's bumps sit on a 50 um grid, VDD at 25 + 50k um and VSS at 50k um
# from the die origin, the two rails 25 um apart. The M9 straps run under the
# bump columns and the M8 straps under the bump rows, so no point is more
# than 25 um along a strap from a bump of its rail. At 1.6 um a strap carries
# each bump's 8 mA with about 5 mV of drop. Strap offsets count from the core
# origin, and a strap's offset is its centre.
set core [[ord::get_db_block] getCoreArea]
set first_column [expr {25.0 - [ord::dbu_to_microns [$core xMin]]}]
set first_row [expr {25.0 - [ord::dbu_to_microns [$core yMin]]}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset $first_row -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset $first_column -starts_with POWER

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
