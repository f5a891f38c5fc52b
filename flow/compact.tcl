# Settings of the compact derivative

# Outline
# A die of 158.544 x 113.400 um (17,978.9 um², aspect 1.398) with the core
# 1.08 um inside it on every side.
set settings(core_size) {156.384 111.240}
set settings(core_margin) 1.08
set settings(die_area_max) 18000
set settings(die_aspect) {1.38 1.42}
set settings(floorplan_utilization) 58.2

# Macro regions, in um from the core's lower left corner
set settings(table_column) {30.0 45.0}
set settings(capture_span) {51.5 145.0}
set settings(result_span) {53.0 76.0}

# Scan pins on the east edge above the correlation memory, in um of the die
set settings(scan_pin_span) {80.0 110.0}

# Signal pins exactly where the released 2.0 abstract has them
set settings(pin_frame) views_compact/dpd.lef

# M7 straps at 8.1 um, 13.9% of the tracks, for margin on the static drop
set settings(m7_strap_pitch) 8.1

# Core scan chains within one flop of each other
set settings(chain_spread) 1

# Spare clusters on a grid of 8 columns and 5 rows, and at the control registers
set settings(spare_grid) {8 5}
