# Antenna slice power grid

add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails on M1, doubled on M2 for the via stacks, straps on M5 and M6
# The M6 straps are the slice's supply pins, which the top reaches from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Fine straps over each SRAM
# The IR solver feeds an SRAM at its centre through its thin M4 bars, so a strap
# pair every 1.08 um keeps the nearest M4 to M5 via within half a micron.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
