# Settings of the two-lane derivative

# Signal pins exactly where the released 1.x abstract has them
set settings(pin_frame) views/dpd.lef

# Outline of 1.x: die 169.506 x 122.310 um, the slot of the 1.x block
set settings(die_size) {169.506 122.310}
set settings(die_area_max) 20753
set settings(die_aspect) {1.38 1.42}

# Utilization at the floorplan, cells with scan twins, taps and macros over the core
# The second lane raises it from the 1.x plan's 52% to 56.5%.
set settings(floorplan_utilization) 56.5

# Hold on global routes aims 4 ps past the flow's margin instead of 2
# On the first layout sign-off's extraction read hold 0.8 ps worse at FF
# than the flow's (9.3 against 10.1 ps), under the 10 ps that the ECO stage
# keeps, so that stage would have changed the layout once sign-off's
# parasitics were there.
set settings(groute_hold_margin) 14

# Core scan chains within one flop of each other
set settings(chain_spread) 1

# Spare clusters on the 1.2 plan's grid of 8 columns and 5 rows, and at the control registers
set settings(spare_grid) {8 5}
