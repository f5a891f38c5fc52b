"""Layers whose shapes differ between two GDS files of one block, with the same cells placed."""

import argparse
import os
import sys
import time

import klayout.db as db

from gds_layers import kit_layers


def top_cell(layout, path):
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise ValueError(f"{path} holds {len(tops)} top cells")
    return tops[0]


def is_via(layout, inst):
    return layout.cell(inst.cell_index).name.startswith("VIA_")


def instances(cell):
    """The top cell's placed cells, vias aside, as sorted (cell name, transformation) pairs."""
    layout = cell.layout()
    return sorted((layout.cell(inst.cell_index).name, str(inst.dcplx_trans))
                  for inst in cell.each_inst() if not is_via(layout, inst))


def wiring_only(cell):
    """Take the placed cells out of the top cell and flatten its vias into it."""
    layout = cell.layout()
    placed = [inst for inst in cell.each_inst() if not is_via(layout, inst)]
    for inst in placed:
        inst.delete()
    cell.flatten(True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow", default="", help="comma-separated layer names that may differ")
    parser.add_argument("--regions", help="file to write each differing piece to: layer, then its box in um")
    parser.add_argument("--properties", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp"))
    arguments = parser.parse_args()
    start = time.time()
    allowed = {name for name in arguments.allow.split(",") if name}

    for path in (arguments.properties, arguments.before, arguments.after):
        if not os.path.isfile(path):
            print(f"gds_diff: FAIL: {path} is missing")
            return 1
    names = {}
    for name, numbers in kit_layers(arguments.properties).items():
        for number in numbers:
            names[number] = name

    # Read both files, once whole and once for the wiring alone
    layouts = []
    whole = []
    for path in (arguments.before, arguments.after):
        print(f"gds_diff: reading {path}")
        for kept in (layouts, whole):
            layout = db.Layout()
            layout.read(path)
            kept.append((layout, top_cell(layout, path)))
    (before, before_top), (after, after_top) = layouts
    if before.dbu != after.dbu:
        print(f"gds_diff: FAIL: the files' database units differ ({before.dbu} and {after.dbu} um)")
        return 1
    unit = before.dbu

    # Compare the cells placed, which carry every base layer
    if instances(before_top) != instances(after_top):
        print("gds_diff: FAIL: the placed cells differ")
        return 1
    print(f"gds_diff: the same {len(instances(before_top))} cells in the same places")

    # Compare each layer of the wiring, vias included
    for layout, top in layouts:
        wiring_only(top)
    keys = {(info.layer, info.datatype) for layout in (before, after) for info in
            (layout.get_info(index) for index in layout.layer_indexes())}
    changed = []
    pieces = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(top.shapes(index)))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        for polygon in difference.each():
            box = polygon.bbox()
            pieces.append(f"{name} {box.left * unit:.3f} {box.bottom * unit:.3f} {box.right * unit:.3f} {box.top * unit:.3f}")

        # Compare the whole layer, cells included, where the wiring differs
        # A via's pad that lies within a cell's pin leaves the mask unchanged.
        area = db.Region(difference.bbox())
        masks = []
        for layout, top in whole:
            index = layout.find_layer(layer, datatype)
            masks.append(db.Region() if index is None else
                         db.Region(top.begin_shapes_rec_touching(index, difference.bbox())).merged() & area)
        mask_difference = masks[0] ^ masks[1]
        print(f"gds_diff: {name} ({layer}/{datatype}) wiring differs over {difference.area() * unit * unit:.3f} um2 "
              f"in {difference.count()} pieces, the mask over {mask_difference.area() * unit * unit:.3f} um2")
        if not mask_difference.is_empty():
            changed.append(name)
    print(f"gds_diff: layers whose mask differs: {', '.join(changed) if changed else 'none'}")
    if arguments.regions:
        with open(arguments.regions, "w") as stream:
            stream.write("\n".join(pieces) + "\n")
        print(f"gds_diff: {len(pieces)} differing pieces written to {arguments.regions}")

    # Judge
    outside = sorted(set(changed) - allowed)
    seconds = time.time() - start
    if outside:
        print(f"gds_diff: FAIL: {', '.join(outside)} differ outside {', '.join(sorted(allowed)) or 'no layer'} "
              f"({seconds:.0f} s)")
        return 1
    print(f"gds_diff: PASS: only {', '.join(sorted(allowed))} may differ ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
