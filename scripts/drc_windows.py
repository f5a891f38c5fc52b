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
    parser.add_argument("--boxes", metavar="FILE",
                        help="also count the windows that boxes of the file touch (name, then left bottom right top in um)")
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

    groups = []
    if options.cells:
        def_file, prefix = options.cells
        groups.append((f"cells named {prefix}*", cell_windows(def_file, prefix, outline, columns, lines, width, height)))
    if options.boxes:
        groups.append((f"boxes of {options.boxes}", box_windows(options.boxes, outline, columns, lines, width, height)))
    for what, holding in groups:
        reached = [square for square in holding if square in drawn]
        print(f"windows: {len(holding)} windows hold {what}, {len(reached)} of them drawn")
        for square in sorted(set(holding) - set(reached), key=lambda item: (item[1], item[0])):
            column, line = square
            left = outline.left + column * width
            bottom = outline.bottom + line * height
            print(f"windows:   not drawn, with {', '.join(sorted(set(holding[square]))[:3])}: "
                  f"x {left:.1f} to {left + width:.1f}, y {bottom:.1f} to {bottom + height:.1f} um")


# Windows that named boxes touch, one box a line: name, then left bottom right top in um
def box_windows(file_name, outline, columns, lines, width, height):
    holding = {}
    try:
        rows = [line.split() for line in open(file_name) if line.strip()]
    except OSError as error:
        fail(f"{file_name}: {error.strerror}")
    for fields in rows:
        if len(fields) != 5:
            fail(f"unread line in {file_name}: {' '.join(fields)}")
        name = fields[0]
        left, bottom, right, top = (float(value) for value in fields[1:])
        first_column = max(0, int((left - outline.left) / width))
        last_column = min(columns - 1, int((right - outline.left) / width))
        first_line = max(0, int((bottom - outline.bottom) / height))
        last_line = min(lines - 1, int((top - outline.bottom) / height))
        for column in range(first_column, last_column + 1):
            for line in range(first_line, last_line + 1):
                holding.setdefault((column, line), []).append(name)
    if not holding:
        fail(f"{file_name} holds no box")
    return holding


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
