#!/usr/bin/env python3
# Wire and clock tree of routed layouts side by side
#
# Usage: scripts/compare_layouts.py OUTPUT_DIR LABEL=DEF_FILE[,SPEF_FILE] ...
import collections
import faulthandler
import json
import math
import os
import subprocess
import sys
import time

MACRO_GROUPS = {
    "fakeram7_64x28": "gain tables",
    "fakeram_256x64": "capture memories",
    "fakeram7_128x64": "correlation memory",
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LENGTH_BINS = [0, 5, 10, 20, 50, 100, 1e9]
SQUARE = 10.0
START = time.time()


def say(message):
    print(f"compare: {time.time() - START:6.0f} s: {message}", flush=True)


def fail(message):
    print(f"compare: FAIL: {message}", flush=True)
    sys.exit(1)


# Measuring one layout, inside OpenROAD

def read_layout(def_file):
    from openroad import Design, Tech
    tech = Tech()
    kit = os.environ.get("KIT_DIR", "build/kit")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    tech.readLef(os.path.join(kit, "tech.lef"))
    for vt in ("R", "L", "SL"):
        tech.readLef(os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in MACRO_GROUPS:
        tech.readLef(os.path.join(platform, f"{macro}.lef"))
    design = Design(tech)
    design.readDef(def_file)
    return tech, design


def pin_point(term, dbu):
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def wire_segments(net, dbu):
    # Walk the wire's paths and return (layer, x0, y0, x1, y1) in um
    # A via leaves the decoder's layer on the far side, so a path that goes on
    # after it lies on that layer.
    import odb
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0] / dbu, point[1] / dbu
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer().getName()
    return segments


def unit_of_name(name):
    if name.startswith(("u_core_rst", "u_ring_rst")):
        return "resets"
    if name.startswith(("u_gate_", "clockgate")):
        return "clock gates"
    if name.startswith("u_corr_mem."):
        return "u_corr"
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return None


ARRIVALS_TCL = """
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_sdc $::env(COMPARE_SDC)
read_spef $::env(COMPARE_SPEF)
report_worst_slack -max
set rows {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "direction == input"] {
    if {![string match */CLK [get_full_name $pin]]} continue
    lappend rows [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \\
        [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]]
}
set rows [lsort -real -index 0 $rows]
set lines [list "count\t[llength $rows]"]
foreach row [concat [lrange $rows 0 2] [lrange $rows end-2 end]] { lappend lines [join $row "\t"] }
join $lines "\n"
"""


def clock_arrivals(design):
    # Latest and earliest register clock pins of core_clk at SS
    result = design.evalTclString(ARRIVALS_TCL)
    rows = [line.split("\t") for line in result.splitlines()]
    if not rows or rows[0][0] != "count" or int(rows[0][1]) == 0:
        fail(f"no register clock pin of core_clk was timed: {result[:200]}")
    return rows


def measure(label, def_file, output_file):
    # keep the Tech and Design alive, or the block goes with them
    tech, design = read_layout(def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_width, die_height = (die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu
    say(f"{label}: read {def_file}, die {die_width:.3f} x {die_height:.3f} um")

    insts = list(block.getInsts())
    macros = []
    for inst in insts:
        master = inst.getMaster()
        if master.getName() in MACRO_GROUPS:
            box = inst.getBBox()
            macros.append((inst.getName(), master.getName(), box.xMin() / dbu, box.yMin() / dbu,
                           box.xMax() / dbu, box.yMax() / dbu))

    # Cell area by 10 um square, for the density of the squares
    columns, rows = math.ceil(die_width / SQUARE), math.ceil(die_height / SQUARE)
    cell_area = [[0.0] * rows for _ in range(columns)]
    free_area = [[SQUARE * SQUARE] * rows for _ in range(columns)]
    for inst in insts:
        master = inst.getMaster()
        if master.getType() not in ("CORE", "BLOCK") or master.getName().startswith(("FILLER", "TAPCELL")):
            continue
        box = inst.getBBox()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getName() in MACRO_GROUPS:
            for column in range(columns):
                for row in range(rows):
                    overlap_x = min(box.xMax() / dbu, (column + 1) * SQUARE) - max(box.xMin() / dbu, column * SQUARE)
                    overlap_y = min(box.yMax() / dbu, (row + 1) * SQUARE) - max(box.yMin() / dbu, row * SQUARE)
                    if overlap_x > 0 and overlap_y > 0:
                        free_area[column][row] -= overlap_x * overlap_y
            continue
        column = min(int((box.xMin() + box.xMax()) / 2 / dbu / SQUARE), columns - 1)
        row = min(int((box.yMin() + box.yMax()) / 2 / dbu / SQUARE), rows - 1)
        cell_area[column][row] += area

    # M7 straps
    straps = collections.Counter()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "M7" and not box.isVia():
                    straps[(box.getDX() / dbu if box.getDX() < box.getDY() else box.getDY() / dbu)] += 1

    # Clock network, traced from the clock ports through buffers and gates
    clock_nets = {}
    queue = []
    for bterm in block.getBTerms():
        if bterm.getName() in ("core_clk", "ring_clk") and bterm.getNet() is not None:
            clock_nets[bterm.getNet().getName()] = {"root": bterm.getName(), "depth": 0, "gated": False}
            queue.append(bterm.getNet())
    while queue:
        net = queue.pop(0)
        record = clock_nets[net.getName()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
                gated = True
            elif master.startswith(("BUF", "INV", "HB")):
                gated = record["gated"]
            else:
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    name = output.getNet().getName()
                    if name not in clock_nets:
                        clock_nets[name] = {"root": record["root"], "depth": record["depth"] + 1,
                                            "gated": gated}
                        queue.append(output.getNet())

    # Scan nets: chain links with scan inputs alone, scan enable, scan ports
    def is_scan(net):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        names = [bterm.getName() for bterm in net.getBTerms()]
        if any(name.startswith("scan_") for name in names):
            return True
        return bool(loads) and all(iterm.getMTerm().getName() in ("SI", "SE") for iterm in loads)

    # Units: named registers give theirs, other cells take their neighbours'
    labels = {}
    for inst in insts:
        unit = unit_of_name(inst.getName())
        if unit:
            labels[inst.getName()] = unit
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.isSpecial() or net.getName() in clock_nets:
            continue
        iterms = list(net.getITerms())
        if len(iterms) > 32:
            continue
        names = [iterm.getInst().getName() for iterm in iterms]
        for name in names:
            neighbours[name].extend(other for other in names if other != name)
    for _ in range(30):
        changed = {}
        for name in sorted(neighbours):
            if name in labels:
                continue
            tally = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if tally:
                changed[name] = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not changed:
            break
        labels.update(changed)

    # Nets: class, length by layer, box of the pins, wire by square
    nets = []
    square_wire = collections.defaultdict(float)
    mixed_scan = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        iterms = list(net.getITerms())
        bterms = list(net.getBTerms())
        macro_masters = {iterm.getInst().getMaster().getName() for iterm in iterms} & set(MACRO_GROUPS)
        driver = next((iterm for iterm in iterms if iterm.isOutputSignal()), None)
        if name in clock_nets:
            kind = "clock"
        elif is_scan(net):
            kind = "scan"
        elif macro_masters:
            kind = MACRO_GROUPS[sorted(macro_masters)[0]]
        elif iterms and all(iterm.getInst().getName().startswith("spare_") for iterm in iterms):
            kind = "spares"
        elif bterms:
            kind = "ports"
        elif driver is not None:
            kind = labels.get(driver.getInst().getName(), "unassigned")
        else:
            kind = "unassigned"
        if kind not in ("clock", "scan") and any(iterm.getMTerm().getName() == "SI" for iterm in iterms):
            mixed_scan += 1
        points = [pin_point(iterm, dbu) for iterm in iterms] + [pin_point(bterm, dbu) for bterm in bterms]
        if not points:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        layer_length = collections.Counter()
        for layer, x0, y0, x1, y1 in wire_segments(net, dbu):
            length = abs(x1 - x0) + abs(y1 - y0)
            layer_length[layer] += length
            # split the segment over the squares it crosses
            pieces = max(1, int(length / 1.0))
            for piece in range(pieces):
                fraction = (piece + 0.5) / pieces
                x = x0 + (x1 - x0) * fraction
                y = y0 + (y1 - y0) * fraction
                square_wire[(kind, layer, min(int(x / SQUARE), columns - 1),
                             min(int(y / SQUARE), rows - 1))] += length / pieces
        pin_units = sorted({labels.get(iterm.getInst().getName(), "?") for iterm in iterms})
        record = {"name": name, "kind": kind, "pins": len(points), "layers": dict(layer_length), "units": pin_units,
                  "box": [min(xs), min(ys), max(xs), max(ys)]}
        if name in clock_nets:
            record.update(clock_nets[name])
            record["driver"] = driver.getInst().getMaster().getName() if driver else "port"
            record["loads"] = collections.Counter(
                "gate" if iterm.getInst().getMaster().getName().startswith("ICG") and iterm.getMTerm().getName() == "CLK"
                else "macro" if iterm.getInst().getMaster().getName() in MACRO_GROUPS
                else "register" if iterm.getMTerm().getSigType() == "CLOCK"
                else "buffer" for iterm in iterms if iterm.isInputSignal() or iterm.getMTerm().getSigType() == "CLOCK")
            record["sinks"] = [[pin_point(iterm, dbu)[0], pin_point(iterm, dbu)[1]] for iterm in iterms
                               if iterm.getMTerm().getSigType() == "CLOCK" and not iterm.isOutputSignal()]
        nets.append(record)

    spares = [[inst.getName(), inst.getBBox().xMin() / dbu, inst.getBBox().yMin() / dbu,
               inst.getBBox().xMax() / dbu, inst.getBBox().yMax() / dbu]
              for inst in insts if inst.getName().startswith("spare_")]
    tree_cells = [[inst.getName(), inst.getMaster().getName(), inst.getBBox().xMin() / dbu,
                   inst.getBBox().yMin() / dbu] for inst in insts
                  if inst.getName().startswith(("clkbuf", "clockgate", "u_gate_"))]
    cells = collections.defaultdict(list)
    for inst in insts:
        if inst.getName() in labels and inst.getMaster().getName() not in MACRO_GROUPS:
            box = inst.getBBox()
            cells[labels[inst.getName()]].append([round((box.xMin() + box.xMax()) / 2 / dbu, 2),
                                                  round((box.yMin() + box.yMax()) / 2 / dbu, 2)])
    result = {"label": label, "def": def_file, "die": [die_width, die_height], "macros": macros,
              "cell_area": cell_area, "free_area": free_area, "straps": {str(k): v for k, v in straps.items()},
              "square_wire": [[*key, value] for key, value in square_wire.items()], "nets": nets,
              "mixed_scan": mixed_scan, "spares": spares, "tree_cells": tree_cells,
              "units": dict(collections.Counter(labels.values())), "cells": cells}
    if os.environ.get("COMPARE_SPEF"):
        say(f"{label}: clock arrivals with {os.environ['COMPARE_SPEF']}")
        result["arrivals"] = clock_arrivals(design)
    with open(output_file, "w") as channel:
        json.dump(result, channel)
    say(f"{label}: {len(nets)} nets measured, {len(clock_nets)} clock nets, written to {output_file}")


# Tables

def half_perimeter(net):
    box = net["box"]
    return box[2] - box[0] + box[3] - box[1]


def routed(net):
    return sum(net["layers"].values())


def table(channel, title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    channel.write(f"{title}\n\n{rule}\n")
    for row in [header, None] + rows:
        if row is None:
            channel.write(rule + "\n")
            continue
        channel.write(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    channel.write(rule + "\n\n")


def um(value):
    return f"{value:,.0f}"


def report(measured, channel):
    labels = [layout["label"] for layout in measured]

    # Totals
    rows = []
    for layout in measured:
        nets = layout["nets"]
        two_pin = [net for net in nets if net["pins"] == 2 and net["kind"] != "clock" and half_perimeter(net) > 0.5]
        rows.append([layout["label"], "%.3f x %.3f" % tuple(layout["die"]), um(sum(map(routed, nets))),
                     um(sum(map(half_perimeter, nets))),
                     "%.3f" % (sum(map(routed, nets)) / sum(map(half_perimeter, nets))),
                     "%.3f" % (sum(map(routed, two_pin)) / sum(map(half_perimeter, two_pin)))])
    table(channel, "Wire and half-perimeter of the pins (um), signal and clock nets",
          ["layout", "die", "wire", "half-perimeter", "ratio", "two-pin ratio"], rows)

    # By class
    kinds = collections.OrderedDict()
    for layout in measured:
        for net in layout["nets"]:
            entry = kinds.setdefault(net["kind"], {}).setdefault(layout["label"], [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += routed(net)
            entry[2] += half_perimeter(net)
    last = labels[-1]
    order = sorted(kinds, key=lambda kind: -kinds[kind].get(last, [0, 0.0])[1])
    rows = []
    for kind in order:
        row = [kind]
        for label in labels:
            count, wire, perimeter = kinds[kind].get(label, [0, 0.0, 0.0])
            row += [count, um(wire), "%.2f" % (wire / perimeter) if perimeter else "--"]
        row.append("%+.0f" % (kinds[kind].get(last, [0, 0.0])[1] - kinds[kind].get(labels[-2], [0, 0.0])[1]))
        rows.append(row)
    header = ["class"] + [f"{label} {what}" for label in labels for what in ("nets", "wire", "ratio")]
    table(channel, "Wire by net class (signal nets by the unit of their driver)",
          header + [f"{last} less {labels[-2]}"], rows)

    # Within one unit or between units
    rows = []
    for layout in measured:
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for net in layout["nets"]:
            if net["kind"] in ("clock", "scan"):
                continue
            units = [unit for unit in net["units"] if unit != "?"]
            entry = sums["one unit" if len(units) <= 1 else "two or more"]
            entry[0] += 1
            entry[1] += routed(net)
            entry[2] += half_perimeter(net)
        rows.append([layout["label"]] + [value for key in ("one unit", "two or more")
                                          for value in (sums[key][0], um(sums[key][1]), um(sums[key][2]))])
    table(channel, "Signal nets whose cells lie in one unit or in several",
          ["layout", "one: nets", "wire", "half-perimeter", "several: nets", "wire", "half-perimeter"], rows)

    # By layer
    rows = []
    for layer in LAYERS[1:]:
        row = [layer]
        for layout in measured:
            row.append(um(sum(net["layers"].get(layer, 0.0) for net in layout["nets"])))
        rows.append(row)
    rows.append(["M7 straps"] + [", ".join(f"{count} x {width} um" for width, count in layout["straps"].items())
                                 for layout in measured])
    table(channel, "Wire by layer (um)", ["layer"] + labels, rows)

    # By half-perimeter
    rows = []
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        row = [f"{low} to {high} um" if high < 1e9 else f"{low} um and more"]
        for layout in measured:
            nets = [net for net in layout["nets"] if net["kind"] != "clock" and low <= half_perimeter(net) < high]
            upper = sum(net["layers"].get(layer, 0.0) for net in nets for layer in ("M6", "M7"))
            row += [len(nets), um(sum(map(routed, nets))), um(upper)]
        rows.append(row)
    table(channel, "Signal nets by half-perimeter",
          ["half-perimeter"] + [f"{label} {what}" for label in labels for what in ("nets", "wire", "M6+M7")], rows)

    # Where: a grid of 4 x 3 regions over each die, and the 10 um squares by density
    rows = []
    for row_index in reversed(range(3)):
        for column in range(4):
            row = [f"column {column + 1}, row {row_index + 1}"]
            for layout in measured:
                width, height = layout["die"]
                wire = sum(value for kind, layer, x, y, value in layout["square_wire"]
                           if min(int((x + 0.5) * SQUARE / width * 4), 3) == column
                           and min(int((y + 0.5) * SQUARE / height * 3), 2) == row_index)
                row.append(um(wire))
            rows.append(row)
    table(channel, "Wire by region of the die (columns west to east, rows south to north)", ["region"] + labels, rows)
    rows = []
    for layout in measured:
        density = []
        for column, areas in enumerate(layout["cell_area"]):
            for row_index, area in enumerate(areas):
                free = layout["free_area"][column][row_index]
                if free > 50:
                    density.append(area / free)
        density.sort(reverse=True)
        rows.append([layout["label"], len(density), "%.1f%%" % (100 * sum(density[:10]) / 10),
                     "%.1f%%" % (100 * density[len(density) // 2]), sum(value > 0.55 for value in density)])
    table(channel, "Cell area over free area of the 10 um squares (macros left out)",
          ["layout", "squares", "densest ten", "median", "above 55%"], rows)
    rows = []
    for unit in ("u_act", "u_basis", "u_solve", "u_corr", "u_regs", "u_build", "u_cap", "u_xing"):
        row = [unit]
        for layout in measured:
            cells = layout["cells"].get(unit, [])
            if not cells:
                row.append("--")
                continue
            x_mean = sum(cell[0] for cell in cells) / len(cells)
            y_mean = sum(cell[1] for cell in cells) / len(cells)
            spread = sum(abs(cell[0] - x_mean) + abs(cell[1] - y_mean) for cell in cells) / len(cells)
            row.append("(%.0f, %.0f) %.1f" % (x_mean, y_mean, spread))
        rows.append(row)
    table(channel, "Units: centre of their cells and mean distance to it (um)", ["unit"] + labels, rows)

    # Clock tree ahead of and behind the clock gates
    rows = []
    for layout in measured:
        for root in ("core_clk", "ring_clk"):
            for gated in (False, True):
                nets = [net for net in layout["nets"] if net["kind"] == "clock" and net["root"] == root
                        and net["gated"] == gated]
                loads = collections.Counter()
                for net in nets:
                    loads.update(net["loads"])
                buffers = sum(1 for net in nets if net["driver"].startswith(("BUF", "INV", "HB")))
                large = sum(1 for net in nets if net["driver"].startswith("BUFx12"))
                leaves = sum(1 for net in nets if net["loads"].get("register") or net["loads"].get("gate"))
                rows.append([layout["label"], root, "behind gates" if gated else "ahead of gates", buffers, large,
                             max((net["depth"] for net in nets), default=0), um(sum(map(routed, nets))), leaves,
                             loads.get("gate", 0), loads.get("register", 0), loads.get("macro", 0)])
    table(channel, "Clock tree ahead of the clock gates (never gated) and behind them",
          ["layout", "clock", "part", "buffers", "of them x12", "levels", "wire", "nets with sinks", "gates",
           "registers", "macros"], rows)

    # Spare cells beside the tree
    rows = []
    for layout in measured:
        spares = layout["spares"]
        near = 0
        for name, master, x, y in layout["tree_cells"]:
            if any(abs(x - spare[1]) < 3.0 and abs(y - spare[2]) < 3.0 for spare in spares):
                near += 1
        ungated = [net for net in layout["nets"] if net["kind"] == "clock" and net["root"] == "core_clk"
                   and not net["gated"] and net["loads"].get("register")]
        rows.append([layout["label"], len(spares), len(layout["tree_cells"]), near, len(ungated),
                     um(sum(map(half_perimeter, ungated))), um(sum(map(routed, ungated)))])
    table(channel, "Spare cells beside the tree cells (within 3 um) and the never-gated register leaves",
          ["layout", "spare cells", "tree cells", "beside a spare", "register leaves", "their half-perimeter",
           "their wire"], rows)

    # Pins that set the skew
    arrival_rows = []
    for layout in measured:
        arrivals = layout.get("arrivals")
        if not arrivals:
            continue
        timed = arrivals[1:]
        for which, row in (("latest", timed[-1]), ("earliest", timed[0])):
            arrival_rows.append([layout["label"], which, row[3], row[2], "%.3f" % float(row[0]), "%.1f" % float(row[1])])
        arrival_rows.append([layout["label"], "difference", f"of {arrivals[0][1]} pins", "",
                             "%.3f" % (float(timed[-1][0]) - float(timed[0][0])), ""])
    if arrival_rows:
        table(channel, "Register clock pins of core_clk that set the skew (SS, ps)",
              ["layout", "pin", "name", "clock net", "arrival", "slew"], arrival_rows)


def main():
    # OpenROAD's Python ends on a stale database pointer with a bare signal, so
    # have Python name the line first.
    faulthandler.enable()
    if os.environ.get("COMPARE_MEASURE"):
        measure(os.environ["COMPARE_LABEL"], os.environ["COMPARE_DEF"], os.environ["COMPARE_MEASURE"])
        return
    if len(sys.argv) < 3 or any("=" not in arg for arg in sys.argv[2:]):
        fail("usage: compare_layouts.py OUTPUT_DIR LABEL=DEF_FILE[,SPEF_FILE] ...")
    output_dir = sys.argv[1]
    os.makedirs(output_dir, exist_ok=True)
    layouts = []
    for arg in sys.argv[2:]:
        label, files = arg.split("=", 1)
        def_file, _, spef_file = files.partition(",")
        for path in (def_file, spef_file):
            if path and not os.path.isfile(path):
                fail(f"{path} of {label} is missing")
        layouts.append((label, def_file, spef_file))

    # Measure the layouts, three at a time
    # Each runs in an OpenROAD of its own, since one process holds one database.
    running = []
    for label, def_file, spef_file in layouts:
        output_file = os.path.join(output_dir, f"{label}.json")
        log = open(os.path.join(output_dir, f"{label}.log"), "w")
        environment = dict(os.environ, COMPARE_MEASURE=output_file, COMPARE_LABEL=label, COMPARE_DEF=def_file,
                           COMPARE_SPEF=spef_file, COMPARE_SDC=os.path.abspath("constraints/dpd_func.sdc"))
        say(f"{label}: measuring {def_file}, log in {log.name}")
        running.append((label, subprocess.Popen(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                                                env=environment, stdout=log, stderr=subprocess.STDOUT)))
        while len([process for _, process in running if process.poll() is None]) >= 3:
            time.sleep(1)
    for label, process in running:
        if process.wait() != 0:
            fail(f"{label}: the measurement ended with exit {process.returncode}")
    measured = []
    for label, _, _ in layouts:
        with open(os.path.join(output_dir, f"{label}.json")) as channel:
            measured.append(json.load(channel))

    with open(os.path.join(output_dir, "tables.txt"), "w") as channel:
        report(measured, channel)
    say(f"tables written to {os.path.join(output_dir, 'tables.txt')}")


if __name__ == "__main__":
    main()
