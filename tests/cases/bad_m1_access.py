#!/usr/bin/env python3
"""Bad case of the M1 access check: a router M1 patch over a cell's V0.

Usage: bad_m1_access.py GOOD_GDS BAD_GDS. The copy gains one 50 x 50 nm M1
square in the top cell, centred on the first V0 of a standard cell that lies
clear of the supply rails, as a router patch there would be.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
v0_layer = layout.find_layer(18, 0)
m1_layer = layout.find_layer(19, 0)

# Rails are the top cell's own wide M1
rails = db.Region([shape.polygon for shape in top.shapes(m1_layer).each() if shape.bbox().width() * layout.dbu > 1.0])
clearance = int(0.06 / layout.dbu)
half = int(0.025 / layout.dbu)

# Find a cell V0 clear of the rails
cuts = top.begin_shapes_rec(v0_layer)
centre = None
while not cuts.at_end():
    if "_ASAP7_75t_" in layout.cell(cuts.cell_index()).name:
        box = cuts.shape().bbox().transformed(cuts.trans())
        if rails.interacting(db.Region(box.enlarged(clearance, clearance))).is_empty():
            centre = box.center()
            break
    cuts.next()
if centre is None:
    sys.exit("bad case: no V0 clear of the rails")

# Add the patch and write the copy
top.shapes(m1_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.update()
layout.write(sys.argv[2])
print(f"bad case: M1 patch at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um, written to {sys.argv[2]}")
