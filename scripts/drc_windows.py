#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC runs have drawn."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    print(f"windows: FAIL: {message}")
    sys.exit(1)


# Small shapes of a window file, by their centres
# Shapes that touch the window are written whole, so rails and straps reach far
# beyond it, and the many small shapes (vias and short wires) mark the window.
def small_shape_centres(file_name):
    layout = db.Layout()
    layout.read(file_name)
    points = []
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                if box.width() < 1.0 and box.height() < 1.0:
                    points.append((box.center().x, box.center().y))
    if not points:
        fail(f"{file_name} holds no small shape")
    return points


# Windows of one run's files, each file on the square that holds most of its small shapes
# A window beside a macro holds few shapes of its own, so the shapes of cells on
# its edge can outnumber them; a file whose best square another file of the same
# run holds better takes its next best square.
def run_squares(files, outline, columns, lines, width, height):
    ranked = []
    for file_name in files:
        counts = {}
        for x, y in small_shape_centres(file_name):
            square = (min(columns - 1, max(0, int((x - outline.left) / width))),
                      min(lines - 1, max(0, int((y - outline.bottom) / height))))
            counts[square] = counts.get(square, 0) + 1
        ranked.append(sorted(counts.items(), key=lambda item: -item[1]))
    taken = {}
    for order in sorted(range(len(files)), key=lambda index: -ranked[index][0][1]):
        for square, count in ranked[order]:
            if square not in taken:
                taken[square] = files[order]
                break
        else:
            fail(f"{files[order]} falls on no window that another file of its run leaves free")
    return set(taken)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the routed GDS, for the outline")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with the drc check")
    parser.add_argument("--cells", nargs=2, metavar=("DEF", "PREFIX"),
                        help="also count the windows that hold cells of the DEF whose names start with PREFIX")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    outline = layout.top_cell().dbbox()
    columns = math.ceil(outline.width() / WINDOW_UM)
    lines = math.ceil(outline.height() / WINDOW_UM)
    width = outline.width() / columns
    height = outline.height() / lines
    print(f"windows: die {outline.width():.3f} x {outline.height():.3f} um, {columns} x {lines} = {columns * lines} windows")

    drawn = {}
    for run in options.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            fail(f"{run} holds no window files")
        squares = run_squares(files, outline, columns, lines, width, height)
        print(f"windows: {run}: {len(files)} windows")
        for square in squares:
            drawn.setdefault(square, []).append(run)

    missed = [(column, line) for line in range(lines) for column in range(columns) if (column, line) not in drawn]
    print(f"windows: {len(drawn)} of {columns * lines} windows drawn by {len(options.runs)} runs, {len(missed)} never")
    for column, line in missed:
        left = outline.left + column * width
        bottom = outline.bottom + line * height
        print(f"windows:   not drawn: x {left:.1f} to {left + width:.1f}, y {bottom:.1f} to {bottom + height:.1f} um")

    if options.cells:
        def_file, prefix = options.cells
        holding = cell_windows(def_file, prefix, outline, columns, lines, width, height)
        reached = [square for square in holding if square in drawn]
        print(f"windows: {len(holding)} windows hold cells named {prefix}*, {len(reached)} of them drawn")
        for square in sorted(set(holding) - set(reached), key=lambda item: (item[1], item[0])):
            column, line = square
            left = outline.left + column * width
            bottom = outline.bottom + line * height
            print(f"windows:   not drawn, with {', '.join(sorted(holding[square])[:3])}: "
                  f"x {left:.1f} to {left + width:.1f}, y {bottom:.1f} to {bottom + height:.1f} um")


# Windows of the cells whose names start with a prefix, by their placed origin
def cell_windows(def_file, prefix, outline, columns, lines, width, height):
    holding = {}
    units = None
    in_components = False
    with open(def_file) as stream:
        for text in stream:
            fields = text.split()
            if fields[:2] == ["UNITS", "DISTANCE"]:
                units = float(fields[3])
            if fields[:1] == ["COMPONENTS"] or fields[:2] == ["END", "COMPONENTS"]:
                in_components = fields[0] == "COMPONENTS"
            if not in_components or len(fields) < 3 or fields[0] != "-" or not fields[1].startswith(prefix):
                continue
            if "(" not in fields:
                fail(f"{fields[1]} in {def_file} has no placement")
            if units is None:
                fail(f"{def_file} gives no distance units before its components")
            at = fields.index("(")
            x, y = float(fields[at + 1]) / units, float(fields[at + 2]) / units
            square = (min(columns - 1, int((x - outline.left) / width)), min(lines - 1, int((y - outline.bottom) / height)))
            holding.setdefault(square, []).append(fields[1])
    if not holding:
        fail(f"{def_file} holds no cell named {prefix}*")
    return holding


if __name__ == "__main__":
    main()
