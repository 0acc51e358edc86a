# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, and wide M7 straps that are the block's supply pins. The chip's
# M8 straps cross the M7 pins and land on them by vias.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Staging macros: their M4 supply pins join M5 straps at 2.16 um, denser than the core grid, because no rails run
# over a macro and its pins reach the grid through M5 alone.
define_pdn_grid -name staging -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

# control macros join the core grid's M5 straps
define_pdn_grid -name control -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid control -layers {M4 M5}
