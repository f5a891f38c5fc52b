# Power grid

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its pins on M7
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7

# Follow-pin rails
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# Straps, about 17% of the M6 and 13% of the M7 tracks
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch [setting m6_strap_pitch 5.4] -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.64 -pitch [setting m7_strap_pitch 10.8] -offset 2.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Space the V6 cuts 46 nm apart, since the default arrays break the deck's V6 spacing.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# M5 straps cross the macros' M4 supply pins, and M6 joins them to the core grid.
# Its halo stays inside the rows' halo, so the rails beside a macro keep their vias.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $macro_names \
    -halo {0.3 0.3 0.3 0.3} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen
