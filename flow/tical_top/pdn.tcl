# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows of the bands, channels and strip. M5 and M6 straps there are
# cut at the partitions, which own M1 to M6. M7 straps cross the whole die and carry the top's pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# the M6 offset puts one strap pair inside the south band of port buffers
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts at the default pitch break the via spacing rule, so they are spread to 78 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# partitions: the M7 straps land on their M6 power pins
define_pdn_grid -name lane -macro -cells tical_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: the M5 straps land on their M4 rails
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
