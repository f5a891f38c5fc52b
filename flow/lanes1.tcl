# Settings of the one-lane layout in the 1.x slot

# Signal pins exactly where the released 1.x abstract has them
set settings(pin_frame) views/dpd.lef

# Outline of 1.x: die 169.506 x 122.310 um
set settings(die_size) {169.506 122.310}
set settings(die_area_max) 20753
set settings(die_aspect) {1.38 1.42}

# Core scan chains within one flop of each other
set settings(chain_spread) 1

# Spare clusters on the 1.2 plan's grid of 8 columns and 5 rows, and at the control registers
set settings(spare_grid) {8 5}
