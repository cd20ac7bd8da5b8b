# Power grid: the kit's lower grid in the columns and channels, M7 to M9 over the whole die

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# Bumps sit on a 50 um grid (x = 41 + 50i, y = 45 + 50j) with VDD and VSS alternating, so
# an M9 pair 8 um apart lies under each bump column, inside a 16 um pad, and an M8 pair
# under each bump row. Three more pairs of each run between them, at the layers' widest
# strap (2 um), because the drop at 1.25 times peak was mostly in M8 and M9 with one pair
# every 25 um. The tool wants a pitch of 16 um or more for one set, so
# each layer takes two sets at 25 um, 12.5 um apart. Offsets count from the core edge at 1.08 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 6.0 -pitch 25.0 -offset 1.62
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 6.0 -pitch 25.0 -offset 14.12
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 6.0 -pitch 25.0 -offset 10.12
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 6.0 -pitch 25.0 -offset 22.62

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's V6 and V8 spacing rules need cut pitches wider than the default via arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply straps join the M7 straps that pass over them
define_pdn_grid -macro -cells pbuf_slice -name slice -voltage_domains CORE -halo {1.08 1.08}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
