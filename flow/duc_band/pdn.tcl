# duc_band power grid: M1/M2 rails, M5/M6 straps, block pins on M6
#
# Nothing is drawn above M6. The top lands its M7 straps on the M6 straps,
# which are the partition's supply pins over their whole length, so the copy
# placed MY connects the same way.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name band -voltage_domains CORE -pins M6

# Rails on both metals of the cell rows, one pair of rows per 0.54 um
add_pdn_stripe -grid band -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid band -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# A VDD/VSS pair every 5.4 um (20 rows) on each layer. The core is 14 pitches
# wide and 24 tall, so every pair lies whole inside it.
add_pdn_stripe -grid band -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid band -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}
