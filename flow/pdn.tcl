# Power grid of trf_slice
# M1 and M2 rails, M5 and M6 straps, an M7 landing layer and the power-only
# M8 and M9 mesh, whose M9 straps are the block's supply pins.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The core starts one row above the die's south edge, so the M6 and M8
# offsets are one row less than the straps' places over the die (0.513 and
# 2.0 um).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.243
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 13.5 -offset 1.73
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 27.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cuts at the deck's spacing, wider than the LEF's
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# The supply pins run east to west on M4 across each SRAM. Denser M5 straps
# over the macro cross all of them and land on the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0} -starts_with GROUND
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.552 -pitch 1.344 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

