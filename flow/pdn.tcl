# Power grid
# Rails on M1 and M2, a mesh on M5 and M6 over cells and macros, M7 straps
# where M6 meets M8, and M8 and M9 straps that carry the block's supply pins.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# At a 21.6 um pitch on M7 to M9 the north band dropped 3.9% on VDD, at the
# read data macros under the busy host logic. At 10.8 um it drops 2.0%, for
# 15% of the M7 tracks, which carry little else.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# Every macro's M4 supply pins are caught by M5 straps at twice the core's
# density. The read data macros draw 1.5 mW on 8 um of width, so at the
# core's pitch they had only one strap of each supply.
define_pdn_grid -name staging -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

define_pdn_grid -name other_macros -macro -cells {fakeram_256x128 fakeregfile_64x64} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid other_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid other_macros -layers {M4 M5}
add_pdn_connect -grid other_macros -layers {M5 M6}

pdngen
