#!/usr/bin/env python3
"""Cells and area of a synthesized netlist by unit."""

import argparse
import collections
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
UNITS = ("u_act", "u_solve", "u_basis", "u_corr", "u_regs", "u_build", "u_cap", "u_ring", "u_xing", "u_seq")
SKIPPED_PINS = {"CLK", "clk", "GCLK", "SI", "SE"}


def fail(message):
    print(f"unit_area: FAIL: {message}")
    sys.exit(1)


def read_cells(lef_dir):
    """Size and output pins of every standard cell."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for flavour in FLAVOURS:
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.exists(path):
            continue
        macro = pin = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not sizes:
        fail(f"no cell LEF in {lef_dir}")
    return sizes, outputs


def read_netlist(path):
    """Instances as (cell, name, {pin: [nets]}) in netlist order."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s+\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,|$)", re.S)
    net = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
    instances = []
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: [re.sub(r"\s+", "", n) for n in net.findall(value)]
                for pin, value in connection.findall(body)}
        instances.append((cell, name.lstrip("\\").replace("\\", ""), pins))
    if not instances:
        fail(f"no instance in {path}")
    return instances


def unit_of(name):
    if name.startswith("u_corr.g_lane["):
        return "u_corr lane " + name[len("u_corr.g_lane[")]
    if name.startswith("u_corr_mem."):
        return "u_corr"
    if name.startswith(("w1_", "w2_")):
        return "u_act"
    for unit in UNITS:
        if name == unit or name.startswith(unit + ".") or name.startswith(unit + "_"):
            return unit
    return "top"


def is_sequential(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "fakeram"))


def scan_area(cell, sizes):
    """Area of a cell, a flop taken at the size of its scan twin."""
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell)
    if match:
        cell = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    if cell not in sizes:
        fail(f"no LEF size for {cell}")
    return sizes[cell]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes, outputs = read_cells(args.lef_dir)
    instances = read_netlist(args.netlist)
    print(f"unit_area: {len(instances)} instances in {args.netlist}")

    # Map nets to their drivers
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        if not cell.startswith("fakeram") and cell not in sizes:
            fail(f"no LEF for {cell} ({name})")
        driven = {"rd_out"} if cell.startswith("fakeram") else outputs[cell]
        for pin, nets in pins.items():
            if pin in driven:
                for net in nets:
                    driver[net] = index
    sinks = [index for index, (cell, _, _) in enumerate(instances) if is_sequential(cell)]
    if not sinks:
        fail(f"no register in {args.netlist}")
    print(f"unit_area: {len(driver)} driven nets, {len(sinks)} registers, clock gates and macros")

    # Find the register loads of each gated clock
    loads = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        if is_sequential(cell) and not cell.startswith("ICG"):
            for net in pins.get("CLK", []) + pins.get("clk", []):
                loads[net].append(index)

    # Name the unit of each register, an inferred clock gate taking that of its first load
    owner = {}
    sinks.sort(key=lambda index: instances[index][1])
    for index in sinks:
        cell, name, pins = instances[index]
        unit = unit_of(name)
        if cell.startswith("ICG") and unit == "top" and not name.startswith("u_gate_"):
            clocked = sorted(loads.get(pins.get("GCLK", [""])[0], []), key=lambda load: instances[load][1])
            if clocked:
                unit = unit_of(instances[clocked[0]][1])
        owner[index] = unit

    # Walk back from all registers at once, a gate going to the nearest
    # Ties go to the register first in name order.
    frontier = []
    for index in sinks:
        cell, _, pins = instances[index]
        driven = {"rd_out"} if cell.startswith("fakeram") else outputs[cell]
        frontier += [(net, owner[index]) for pin, nets in pins.items()
                     if pin not in driven and pin not in SKIPPED_PINS for net in nets]
    while frontier:
        following = []
        for net, unit in frontier:
            index = driver.get(net)
            if index is None or index in owner or is_sequential(instances[index][0]):
                continue
            owner[index] = unit
            cell, _, pins = instances[index]
            following += [(source, unit) for pin, nets in pins.items() if pin not in outputs[cell] for source in nets]
        frontier = following

    # Sum cells and area by unit
    cells = collections.Counter()
    area = collections.Counter()
    macros = 0
    for index, (cell, name, _) in enumerate(instances):
        if cell.startswith("fakeram"):
            macros += 1
            continue
        unit = owner.get(index, "top")
        cells[unit] += 1
        area[unit] += scan_area(cell, sizes)
    print(f"unit_area: {macros} macros left out, {sum(cells.values())} standard cells counted")
    print(f"{'unit':16} {'cells':>7} {'area um2':>9}")
    for unit in sorted(cells, key=lambda unit: -area[unit]):
        print(f"{unit:16} {cells[unit]:7d} {area[unit]:9.1f}")
    print(f"{'total':16} {sum(cells.values()):7d} {sum(area.values()):9.1f}")


if __name__ == "__main__":
    main()
