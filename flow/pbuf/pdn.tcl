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

# Bumps sit on a 50 um grid (x = 41 + 50i, y = 45 + 50j) with VDD and VSS alternating.
# Most of the drop from a bump to the cells far from it is spreading in M8 and M9. Neither
# layer carries signals, so each takes a VDD and a VSS strap of 2 um (the layers' widest)
# every 6.25 um, eight pairs to a bump pitch, and every 16 um bump pad covers two straps of
# its own net. The 1.125 um gap clears the kit's 1 um spacing for long wide wires there.
# The offset counts from the core edge at 1.08 um to the centre of the first (VSS) strap.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.982
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.982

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
