# Settings of the 1,228.8 MHz speed grade

# Core clock in ps, ten times 122.88 MHz
set settings(core_period) 813.8

# SLVT admitted path by path in a repair step of its own, the run stopped above 20% of cells
set settings(slvt_cap) 20

# Cells barred from synthesis and repair
# The place-and-route timer times inputs that carry one signal as switching
# together, which the sign-off timer does not, and on these cells that parted
# the two by up to 20 ps, so the timing model missed flat timing.
set settings(dont_use) {OA331* OA332* AO331* AO332* OA33x* AO33x*}

# Signal pins exactly where the released 1.x abstract has them
set settings(pin_frame) views/dpd.lef

# Outline of 1.x: die 169.506 x 122.310 um, the slot of the 1.x block
set settings(die_size) {169.506 122.310}
set settings(die_area_max) 20753
set settings(die_aspect) {1.38 1.42}

# Utilization at the floorplan, cells with scan twins, taps and macros over the frozen 1.x core
# The mended RTL synthesizes to 42,548 cells at 813.8 ps, 460 more than 3.0,
# which takes the floorplan from the 1.x plan's 52% to 53.1%.
set settings(floorplan_utilization) 53

# M7 straps at 5.4 um for margin on the static drop at the scaled macro powers
# Every 1.x strap keeps its place, and one more stands between each pair.
set settings(m7_strap_pitch) 5.4

# Core scan chains within one flop of each other
set settings(chain_spread) 1

# Spare clusters on the 1.2 plan's grid of 8 columns and 5 rows, and at the control registers
set settings(spare_grid) {8 5}
