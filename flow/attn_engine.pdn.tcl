# Attention engine power grid

source flow/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 in the band and the spine, where the top has cells
# The tiles' obstructions cut M1 to M6 over them, so there the grid is M7, M8 and M9 alone.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7, M8 and M9 over the whole die, the M9 pairs on the 40 um bump pitch
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0

# Connect the layers
# pdngen's default cut arrays break the V6 and V8 spacing rules, so those two get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M6 supply pins to the M7 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {bank_tile} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the sink macros' M4 supply pins to the M5 straps above them
define_pdn_grid -name sinks -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sinks -layers {M4 M5}

# Build and check the grid
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT)
