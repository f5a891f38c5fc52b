#!/usr/bin/env python3
"""Timer census netlist of the ASAP7 combinational cells."""

import argparse
import gzip
import os
import re
import sys

GROUPS = (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120"))
FLAVOURS = ("RVT", "LVT", "SLVT")


def fail(message):
    print(f"census_netlist: FAIL: {message}")
    sys.exit(1)


def library_path(lib_dir, group, flavour, tag, date):
    return os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{tag}_nldm_{date}.lib.gz")


def edge_pairs(arc):
    """Input and output edges that one timing group times, as rr, rf, fr, ff."""
    sense = arc["sense"]
    pairs = []
    for output in ("rise", "fall"):
        if output not in arc["tables"]:
            continue
        inputs = {"positive_unate": [output], "negative_unate": ["fall" if output == "rise" else "rise"]}.get(
            sense, ["rise", "fall"])
        pairs += [f"{source[0]}{output[0]}" for source in inputs]
    return ",".join(sorted(pairs))


def read_cells(path):
    """Pins, functions and timing groups of every cell in one Liberty file."""
    cells = {}
    stack = []
    cell = pin = timing = None
    opener = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with gzip.open(path, "rt") as channel:
        for line in channel:
            match = opener.match(line)
            if match:
                group, name = match.groups()
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "arcs": [], "sequential": False})
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                elif group == "pin" and cell is not None and len(stack) == 3:
                    pin = cell["pins"].setdefault(name, {"direction": "", "function": ""})
                    pin["name"] = name
                elif group == "timing" and pin is not None:
                    timing = {"to": pin["name"], "from": "", "type": "combinational", "sense": "", "when": "",
                              "tables": set()}
                elif group in ("cell_rise", "cell_fall") and timing is not None:
                    timing["tables"].add(group[5:])
                continue
            if "}" in line and "{" not in line:
                group = stack.pop() if stack else fail(f"{path}: unbalanced braces")
                if group == "timing" and timing is not None:
                    cell["arcs"].append(timing)
                    timing = None
                elif group == "pin":
                    pin = None
                elif group == "cell" and len(stack) == 1:
                    cell = None
                continue
            match = attribute.match(line)
            if not match:
                continue
            key, value = match.groups()
            if timing is not None:
                if key == "related_pin":
                    timing["from"] = value.strip()
                elif key == "timing_type":
                    timing["type"] = value.strip()
                elif key == "timing_sense":
                    timing["sense"] = value.strip()
                elif key == "when":
                    timing["when"] = value.strip()
            elif pin is not None and key in ("direction", "function"):
                pin[key] = value.strip()
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if not cells:
        fail(f"{path}: no cell read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output_dir")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--flavours", default="RVT,LVT,SLVT")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--slew", type=float, default=30.0, help="input transition, ps")
    parser.add_argument("--load", type=float, default=3.0, help="output load, fF")
    arguments = parser.parse_args()
    flavours = arguments.flavours.split(",")
    os.makedirs(arguments.output_dir, exist_ok=True)

    # Read each corner's libraries for the cells and their arcs
    # The netlist comes from SS, and each corner keeps an arc list of its own,
    # since the corners' libraries do not give every cell the same timing groups.
    corners = {}
    files = []
    for corner in arguments.corners.split(","):
        cells = corners.setdefault(corner, {})
        for flavour in flavours:
            if flavour not in FLAVOURS:
                fail(f"unknown flavour {flavour}")
            for group, date in GROUPS:
                path = library_path(arguments.lib_dir, group, flavour, corner.upper(), date)
                if not os.path.exists(path):
                    fail(f"{path} is missing")
                if corner == "ss":
                    files.append((group, flavour, date))
                read = read_cells(path)
                print(f"census_netlist: {os.path.basename(path)}: {len(read)} cells")
                cells.update(read)
    if "ss" not in corners:
        fail("the corners must hold ss, whose libraries give the netlist")
    cells = corners["ss"]

    # Keep combinational cells with an input and a timed output
    kept = []
    skipped = []
    for name in sorted(cells):
        cell = cells[name]
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        arcs = [arc for arc in cell["arcs"] if arc["from"] in inputs and arc["to"] in outputs
                and arc["type"].startswith("combinational")]
        if cell["sequential"]:
            skipped.append((name, "sequential"))
        elif not inputs or not outputs or not arcs:
            skipped.append((name, "no input to output arc"))
        else:
            chained = any(arc["from"] in outputs for arc in cell["arcs"])
            kept.append((name, inputs, outputs, arcs, chained))
    print(f"census_netlist: {len(kept)} combinational cells kept, {len(skipped)} left out")
    for name, reason in skipped:
        print(f"census_netlist: left out {name}: {reason}")

    # Lay out the instances
    # Each cell appears once with every input on a port of its own, once for
    # each pair of inputs joined on one port, and once with all inputs joined.
    # The joined layouts are where a timer may treat inputs as switching
    # together, which the own layout never shows.
    instances = []
    for name, inputs, outputs, _, _ in kept:
        instances.append(("own", name, f"u_{name}", {pin: f"{name}_{pin}" for pin in inputs}, outputs))
        if len(inputs) < 2:
            continue
        for first in range(len(inputs)):
            for second in range(first + 1, len(inputs)):
                pair = (inputs[first], inputs[second])
                tag = f"{pair[0]}_{pair[1]}"
                ports = {pin: f"p_{name}_{tag}_{pin}" for pin in inputs}
                ports[pair[0]] = ports[pair[1]] = f"p_{name}_{tag}_joint"
                instances.append(("pair", name, f"p_{name}_{tag}", ports, outputs))
        if len(inputs) > 2:
            instances.append(("all", name, f"a_{name}", {pin: f"a_{name}_joint" for pin in inputs}, outputs))

    # Write the netlist
    port_list = []
    seen = set()
    body = []
    for layout, name, instance, ports, outputs in instances:
        connections = []
        for pin, port in ports.items():
            if port not in seen:
                seen.add(port)
                port_list.append(("input", port))
            connections.append(f".{pin}({port})")
        for pin in outputs:
            port = f"{instance}_{pin}"
            port_list.append(("output", port))
            connections.append(f".{pin}({port})")
        body.append(f"  {name} {instance} ({', '.join(connections)});")
    with open(os.path.join(arguments.output_dir, "census.v"), "w") as channel:
        channel.write("module census (\n  " + ",\n  ".join(port for _, port in port_list) + "\n);\n")
        for direction, port in port_list:
            channel.write(f"  {direction} {port};\n")
        channel.write("\n".join(body) + "\nendmodule\n")

    # Write the constraints
    with open(os.path.join(arguments.output_dir, "census.sdc"), "w") as channel:
        channel.write(f"set_input_transition {arguments.slew} [all_inputs]\n")
        channel.write(f"set_load {arguments.load} [all_outputs]\n")

    # Write each corner's arc list, one line per pin pair with its edges and conditions in Liberty order
    # A chained cell also times one output from another (the half and full
    # adders), so a path to its output can be longer than any single arc.
    pairs = []
    for corner in sorted(corners, key=lambda name: name != "ss"):
        corner_cells = corners[corner]
        corner_pairs = []
        with open(os.path.join(arguments.output_dir, f"census_arcs_{corner}.tsv"), "w") as channel:
            for name, inputs, outputs, _, chained in kept:
                if name not in corner_cells:
                    fail(f"{name} is missing from the {corner} libraries")
                order = []
                conditions = {}
                for arc in corner_cells[name]["arcs"]:
                    if arc["from"] not in inputs or arc["to"] not in outputs \
                            or not arc["type"].startswith("combinational"):
                        continue
                    key = (arc["from"], arc["to"])
                    if key not in conditions:
                        order.append(key)
                        conditions[key] = []
                    conditions[key].append(f"{edge_pairs(arc)}:{arc['when'] or '-'}")
                for source, sink in order:
                    corner_pairs.append((name, source, sink))
                    channel.write(f"{name}\t{source}\t{sink}\t{len(conditions[(source, sink)])}\t"
                                  f"{'|'.join(conditions[(source, sink)])}\t{'chained' if chained else 'direct'}\n")
        if corner == "ss":
            pairs = corner_pairs
        elif sorted(corner_pairs) != sorted(pairs):
            fail(f"the {corner} libraries time other pin pairs than SS")
        print(f"census_netlist: {corner}: {len(corner_pairs)} pin pairs")

    # Write the timing script
    # Each arc is timed from an input port to an output port for the four
    # edge pairs. A pair with no path prints "none", so that the two timers'
    # lists have the same lines.
    lines = [
        "# Timer census: delay of every combinational arc",
        "",
        "if {[info commands set_thread_count] ne \"\"} { set_thread_count 2 }",
        "set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM",
        "set corner $::env(CENSUS_CORNER)",
        "set tag [string toupper $corner]",
        "set here [file dirname [info script]]",
        "",
        "# Read the corner's libraries, the netlist and the constraints",
    ]
    for group, flavour, date in files:
        lines.append(f"read_liberty $lib_dir/asap7sc7p5t_{group}_{flavour}_${{tag}}_nldm_{date}.lib.gz")
    lines += [
        "read_verilog $here/census.v",
        "link_design census",
        "read_sdc $here/census.sdc",
        "",
        "# Time the four edge pairs from one input port to one output port",
        "proc arc {layout cell from to from_port to_port} {",
        "    foreach from_edge {rise fall} {",
        "        foreach to_edge {rise fall} {",
        "            set paths [find_timing_paths -${from_edge}_from [get_ports $from_port] \\",
        "                -${to_edge}_to [get_ports $to_port] -unconstrained]",
        "            set delay none",
        "            if {[llength $paths]} {",
        "                set end [lindex [get_property [lindex $paths 0] points] end]",
        "                set delay [format %.3f [get_property $end arrival]]",
        "            }",
        "            puts \"census: $layout $cell $from $to $from_edge $to_edge $delay\"",
        "        }",
        "    }",
        "}",
        "",
        "# Time every arc of every layout",
        f"puts \"census: start $corner {len(instances)} instances\"",
    ]
    count = 0
    for layout, name, instance, ports, outputs in instances:
        sources = {}
        for pin, port in ports.items():
            sources.setdefault(port, []).append(pin)
        for port, pins in sources.items():
            if layout != "own" and len(pins) < 2:
                continue
            for sink in outputs:
                lines.append(f"arc {layout} {name} {'+'.join(pins)} {sink} {port} {instance}_{sink}")
                count += 1

    # List the conditional arcs of the own layout
    for name, source, sink in pairs:
        lines.append(f"puts \"census-dcalc: {name} {source} {sink}\"")
        lines.append(f"report_dcalc -from u_{name}/{source} -to u_{name}/{sink} -digits 3")
    lines.append(f"puts \"census: end $corner {count} arcs {len(pairs)} pin pairs\"")
    with open(os.path.join(arguments.output_dir, "census.tcl"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"census_netlist: wrote {len(instances)} instances, {len(port_list)} ports, {count} timed arcs "
          f"and {len(pairs)} pin pairs to {arguments.output_dir}")


if __name__ == "__main__":
    main()
