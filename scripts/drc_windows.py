#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC runs have drawn."""

import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    print(f"windows: FAIL: {message}")
    sys.exit(1)


# Centre of a window file: the median of its shapes' centres
# Shapes that touch the window are written whole, so rails and straps reach far
# beyond it; the median of the many small shapes stays inside.
def window_centre(file_name):
    layout = db.Layout()
    layout.read(file_name)
    xs, ys = [], []
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                if box.width() < 1.0 and box.height() < 1.0:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
    if not xs:
        fail(f"{file_name} holds no small shape")
    return statistics.median(xs), statistics.median(ys)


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
        squares = set()
        for file_name in files:
            x, y = window_centre(file_name)
            square = (min(columns - 1, int((x - outline.left) / width)), min(lines - 1, int((y - outline.bottom) / height)))
            squares.add(square)
        if len(squares) != len(files):
            fail(f"{run}: {len(files)} window files fall on {len(squares)} windows")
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
    with open(def_file) as stream:
        for text in stream:
            fields = text.split()
            if fields[:2] == ["UNITS", "DISTANCE"]:
                units = float(fields[3])
            if len(fields) < 3 or fields[0] != "-" or not fields[1].startswith(prefix):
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
