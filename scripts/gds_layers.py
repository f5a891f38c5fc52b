"""Shapes above M7 in a GDS."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FORBIDDEN = ("M8", "M9", "V7", "V8")


def kit_layers(properties_file):
    """Map each layer name of the kit's KLayout properties to its GDS layer numbers."""
    layers = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        words = name.split()
        number, datatype = source.split("@")[0].split("/")
        if len(words) < 4 or words[1] != "/":
            raise ValueError(f"unread layer entry '{name}' in {properties_file}")
        layers.setdefault(words[3], set()).add((int(number), int(datatype)))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--properties", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp"))
    arguments = parser.parse_args()
    start = time.time()

    # Find the numbers of the removed layers
    for path in (arguments.properties, arguments.gds):
        if not os.path.isfile(path):
            print(f"gds_layers: FAIL: {path} is missing")
            return 1
    layers = kit_layers(arguments.properties)
    missing = [name for name in FORBIDDEN if name not in layers]
    if missing:
        print(f"gds_layers: FAIL: {arguments.properties} names no layer {', '.join(missing)}")
        return 1
    numbers = {}
    for name in FORBIDDEN:
        for number, _ in layers[name]:
            numbers[number] = name
    print("gds_layers: removed layers " + ", ".join(
        f"{name} ({', '.join(str(number) for number in sorted({n for n, _ in layers[name]}))})" for name in FORBIDDEN))

    # Count their shapes in every cell
    print(f"gds_layers: reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    if layout.cells() == 0:
        print(f"gds_layers: FAIL: {arguments.gds} holds no cell")
        return 1
    counts = {name: 0 for name in FORBIDDEN}
    total_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        total_shapes += shapes
        if info.layer in numbers:
            counts[numbers[info.layer]] += shapes
            if shapes:
                print(f"gds_layers: {shapes} shapes on {info.layer}/{info.datatype} ({numbers[info.layer]})")
    print(f"gds_layers: {layout.cells()} cells, {len(layout.layer_indexes())} layers, {total_shapes} shapes")
    if total_shapes == 0:
        print(f"gds_layers: FAIL: {arguments.gds} holds no shape")
        return 1

    # Judge
    found = sum(counts.values())
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    seconds = time.time() - start
    if found:
        print(f"gds_layers: FAIL: {found} shapes above M7 ({summary}) in {seconds:.1f} s")
        return 1
    print(f"gds_layers: PASS: no shape on M8, M9, V7 or V8 ({summary}) in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
