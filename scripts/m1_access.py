#!/usr/bin/env python3
"""Router M1 at the cells' V0 cuts, over the whole die."""

import sys

import klayout.db as db

# Layers of the kit's GDS map
V0 = (18, 0)
M1 = (19, 0)
RAIL_WIDTH_UM = 1.0


def fail(message):
    print(f"m1: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: m1_access.py GDS")
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        fail(f"{sys.argv[1]}: {error}")
    top = layout.top_cell()
    v0_layer = layout.find_layer(*V0)
    m1_layer = layout.find_layer(*M1)
    if v0_layer is None or m1_layer is None:
        fail(f"{sys.argv[1]} has no V0 or no M1 layer")
    print(f"m1: reading {sys.argv[1]}, top cell {top.name}")

    # Split M1 into the cells' own shapes and the router's
    cuts = db.Region(top.begin_shapes_rec(v0_layer))
    cell_metal = db.Region()
    router_metal = db.Region()
    shapes = top.begin_shapes_rec(m1_layer)
    while not shapes.at_end():
        polygon = shapes.shape().polygon.transformed(shapes.trans())
        if "_ASAP7_75t_" in layout.cell(shapes.cell_index()).name:
            cell_metal.insert(polygon)
        else:
            router_metal.insert(polygon)
        shapes.next()
    cell_metal.merge()
    router_metal.merge()
    if cuts.is_empty() or cell_metal.is_empty():
        fail("no cell V0 or M1 found")

    # Leave out the follow-pin rails, which run the width of the core
    rail_limit = int(RAIL_WIDTH_UM / layout.dbu)
    router_metal = db.Region([polygon for polygon in router_metal.each() if polygon.bbox().width() < rail_limit])
    print(f"m1: {cuts.count()} V0 cuts, {router_metal.count()} router M1 shapes besides the rails")

    # Find router M1 over a V0 that reaches beyond the cell's M1 there
    over_cuts = router_metal.overlapping(cuts)
    beyond = over_cuts - cell_metal
    widened = over_cuts.overlapping(beyond)
    print(f"m1: {over_cuts.count()} router M1 shapes lie over a V0, {widened.count()} of them reach beyond the cell's M1")
    for polygon in list(widened.each())[:10]:
        centre = polygon.bbox().center()
        print(f"m1:   at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um")
    if widened.count():
        fail(f"{widened.count()} router M1 shapes widen the M1 round a V0")
    print("m1: PASS: every router M1 shape over a V0 lies within the cell's own M1")


if __name__ == "__main__":
    main()
