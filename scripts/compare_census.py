#!/usr/bin/env python3
"""Timer census: the router's timer against the sign-off timer, cell by cell."""

import argparse
import collections
import fnmatch
import re
import sys

LAYOUTS = ("own", "pair", "all")
EDGE_MARKS = {"^": "rise", "v": "fall"}
EDGE_LETTERS = {"r": "rise", "f": "fall"}
BUFFERS = ("BUFx*", "HB*")


def fail(message):
    print(f"compare_census: FAIL: {message}")
    sys.exit(1)


def read_arcs(path):
    """Conditions of each (cell, from, to, from edge, to edge), in Liberty order."""
    conditions = {}
    chained = set()
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[3].isdigit() or fields[5] not in ("chained", "direct"):
                fail(f"{path}:{number}: unparsed line")
            cell, source, sink, count, groups, kind = fields
            if kind == "chained":
                chained.add(cell)
            groups = groups.split("|")
            if len(groups) != int(count):
                fail(f"{path}:{number}: {count} timing groups announced, {len(groups)} listed")
            for group in groups:
                edges, _, when = group.partition(":")
                if not edges or not when:
                    fail(f"{path}:{number}: unparsed timing group {group}")
                for pair in edges.split(","):
                    edge = (EDGE_LETTERS[pair[0]], EDGE_LETTERS[pair[1]])
                    conditions.setdefault((cell, source, sink) + edge, []).append(when)
    if not conditions:
        fail(f"{path}: no pin pair")
    return conditions, chained


def read_log(path, label):
    """Path delays and conditional arc delays of one timer's census log."""
    delays = {}
    dcalc = collections.defaultdict(list)
    section = None
    arc = None
    start = end = None
    census = re.compile(r"^census: (own|pair|all) (\S+) (\S+) (\S+) (rise|fall) (rise|fall) (none|-?\d+\.\d+)$")
    header = re.compile(r"^(\S+) ([v^]) -> (\S+) ([v^])$")
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if line.startswith("census: start "):
                start = line
                continue
            if line.startswith("census: end "):
                end = line
                section = None
                continue
            if line.startswith("census-dcalc: "):
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{label} {path}:{number}: unparsed line: {line}")
                section = tuple(fields[1:])
                arc = None
                continue
            if line.startswith("census"):
                match = census.match(line)
                if not match:
                    fail(f"{label} {path}:{number}: unparsed line: {line}")
                layout, cell, pins, sink, from_edge, to_edge, value = match.groups()
                key = (layout, cell, pins, sink, from_edge, to_edge)
                if key in delays:
                    fail(f"{label} {path}:{number}: arc timed twice: {' '.join(key)}")
                delays[key] = None if value == "none" else float(value)
                continue
            if section is None:
                continue
            match = header.match(line)
            if match:
                if arc is not None:
                    fail(f"{label} {path}:{number}: arc {arc} of {' '.join(section)} has no delay")
                arc = (EDGE_MARKS[match.group(2)], EDGE_MARKS[match.group(4)])
                continue
            if line.startswith("Delay = ") and arc is not None:
                try:
                    dcalc[section + arc].append(float(line.split("=")[1]))
                except ValueError:
                    fail(f"{label} {path}:{number}: unparsed line: {line}")
                arc = None
    if start is None:
        fail(f"{label} {path}: no start line, the timer did not run the census")
    if end is None:
        fail(f"{label} {path}: no end line, the log is cut short")
    counted = re.search(r" (\d+) arcs (\d+) pin pairs$", end)
    if not counted:
        fail(f"{label} {path}: unparsed end line: {end}")
    if len(delays) != 4 * int(counted.group(1)):
        fail(f"{label} {path}: {len(delays)} edge pairs timed, {4 * int(counted.group(1))} announced")
    print(f"compare_census: {label}: {len(delays)} edge pairs, {len(dcalc)} conditional arc lists from {path}")
    return delays, dcalc


def read_design(path, label):
    """Stage delay and slack of each probe instance in the routed block."""
    probes = {}
    start = end = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if not line.startswith("census-design: "):
                continue
            fields = line.split()[1:]
            if fields[0] == "start":
                start = line
            elif fields[0] == "end":
                end = fields
            elif fields[0] == "FAIL:":
                fail(f"{label} {path}:{number}: the probe run failed: {line.strip()}")
            elif len(fields) == 6 and fields[4] in ("rise", "fall") and fields[5] in ("none", "ends"):
                probes[(fields[0], fields[4])] = (fields[1], fields[3], None, None)
            elif len(fields) == 7 and fields[4] in ("rise", "fall"):
                try:
                    probes[(fields[0], fields[4])] = (fields[1], fields[3], float(fields[5]), float(fields[6]))
                except ValueError:
                    fail(f"{label} {path}:{number}: unparsed line: {line.strip()}")
            else:
                fail(f"{label} {path}:{number}: unparsed line: {line.strip()}")
    if start is None or end is None:
        fail(f"{label} {path}: the probe log has no {'start' if start is None else 'end'} line")
    if len(end) != 4 or not end[2].isdigit() or 2 * int(end[2]) != len(probes):
        fail(f"{label} {path}: {len(probes)} probe edges timed, the end line says {' '.join(end[1:])}")
    print(f"compare_census: {label}: {len(probes)} probe edges of the routed block from {path}")
    return probes


def read_netlist(path, buffers):
    """Cell kind and nets of every instance, each buffer's input net and the tie nets."""
    text = open(path).read()
    instances = {}
    driven_by = {}
    constants = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", body))
        instances[name] = (kind, pins)
        if any(fnmatch.fnmatch(kind, pattern) for pattern in buffers):
            if "A" in pins and "Y" in pins:
                driven_by[pins["Y"]] = pins["A"]
        if kind.startswith(("TIEHI", "TIELO")):
            constants.update(pins.values())
    if not instances:
        fail(f"{path}: no instance read")
    return instances, driven_by, constants


def root(net, driven_by):
    seen = set()
    while net in driven_by and net not in seen:
        seen.add(net)
        net = driven_by[net]
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arcs", help="the corner's census_arcs_CORNER.tsv of the generator")
    parser.add_argument("router", help="census log of the router's timer")
    parser.add_argument("signoff", help="census log of the sign-off timer")
    parser.add_argument("--table", required=True, help="per-cell table to write")
    parser.add_argument("--barred", default="OA33x* AO33x* OA331* OA332* AO331* AO332*",
                        help="cell patterns that must part, the check of the method")
    parser.add_argument("--netlist", help="routed netlist whose instances are counted")
    parser.add_argument("--probes", help="instances to time in the design, joined ones and every 20th other")
    parser.add_argument("--design", nargs=2, metavar=("ROUTER", "SIGNOFF"),
                        help="probe logs of the routed block from the two timers")
    arguments = parser.parse_args()

    conditions, chained = read_arcs(arguments.arcs)
    router, router_dcalc = read_log(arguments.router, "router")
    signoff, signoff_dcalc = read_log(arguments.signoff, "sign-off")
    if set(router) != set(signoff):
        fail(f"the logs time different arcs ({len(set(router) ^ set(signoff))} only in one)")

    # Check that each timer's path delay is its largest conditional arc
    print("compare_census: own layout, the conditional arc that each timer's path delay matches")
    for label, delays, dcalc in (("router", router, router_dcalc), ("sign-off", signoff, signoff_dcalc)):
        largest = other = through = 0
        choices = collections.Counter()
        for (layout, cell, pins, sink, from_edge, to_edge), value in delays.items():
            if layout != "own" or value is None:
                continue
            listed = dcalc.get((cell, pins, sink, from_edge, to_edge))
            whens = conditions.get((cell, pins, sink, from_edge, to_edge))
            if not listed or whens is None:
                fail(f"{label}: no conditional arcs listed for {cell} {pins} {sink} {from_edge} {to_edge}")
            if len(listed) != len(whens):
                fail(f"{label}: {cell} {pins} {sink} {from_edge} {to_edge}: {len(listed)} arcs listed, "
                     f"{len(whens)} in the Liberty")
            if cell in chained and value > max(listed) + 0.01:
                through += 1
                continue
            if abs(value - max(listed)) <= 0.01:
                largest += 1
            else:
                other += 1
            if len(listed) > 1:
                choices["largest" if abs(value - max(listed)) <= 0.01 else "another"] += 1
        print(f"compare_census: {label}: {largest} edge pairs take the largest conditional arc, {other} another, "
              f"{through} run through a second output; {choices['largest']} of {sum(choices.values())} "
              f"with more than one condition take the largest")
        if other:
            fail(f"{label}: {other} edge pairs took an arc other than the largest")
    for key in router_dcalc:
        if key not in signoff_dcalc or len(router_dcalc[key]) != len(signoff_dcalc[key]):
            fail(f"the timers list other arcs for {' '.join(key)}")
        spread = max(abs(a - b) for a, b in zip(router_dcalc[key], signoff_dcalc[key]))
        if spread > 0.5:
            fail(f"the timers' conditional arcs of {' '.join(key)} differ by {spread:.3f} ps")
    print(f"compare_census: every conditional arc of {len(router_dcalc)} lists agrees within 0.5 ps")

    # Find each cell's largest difference by layout
    worst = {}
    for key, value in router.items():
        layout, cell, pins, sink, from_edge, to_edge = key
        other = signoff[key]
        if (value is None) != (other is None):
            fail(f"only one timer has a path for {' '.join(key)}")
        if value is None:
            continue
        difference = value - other
        if (layout, cell) not in worst or abs(difference) > abs(worst[(layout, cell)][0]):
            worst[(layout, cell)] = (difference, f"{pins}->{sink} {from_edge}/{to_edge}", value, other)
    cells = sorted({cell for _, cell in worst})

    # Count the instances of the netlist, and those with inputs on one signal
    used = collections.Counter()
    joined = collections.Counter()
    joined_worst = {}
    if arguments.netlist:
        instances, driven_by, constants = read_netlist(arguments.netlist, BUFFERS)
        probes = []
        input_pins = {(key[0], key[1]) for key in conditions}
        pair_differences = {}
        for key, value in router.items():
            if key[0] == "pair" and value is not None:
                entry = (key[1], frozenset(key[2].split("+")))
                pair_differences[entry] = max(pair_differences.get(entry, 0.0), value - signoff[key])
        for name, (kind, pins) in instances.items():
            if kind not in cells:
                continue
            used[kind] += 1
            groups = collections.defaultdict(list)
            for pin, net in pins.items():
                if (kind, pin) in input_pins and root(net, driven_by) not in constants:
                    groups[root(net, driven_by)].append(pin)
            shared = [sorted(group) for group in groups.values() if len(group) > 1]
            if not shared and groups and used[kind] % 20 == 1:
                probes.append(f"{name} {kind} {sorted(groups.values())[0][0]} free")
            if shared:
                probes.append(f"{name} {kind} {shared[0][0]} joined")
                joined[kind] += 1
                estimate = max(pair_differences.get((kind, frozenset((first, second))), 0.0)
                               for group in shared for first in group for second in group if first < second)
                joined_worst[kind] = max(joined_worst.get(kind, 0.0), estimate)
        print(f"compare_census: {arguments.netlist}: {sum(used.values())} instances of census cells, "
              f"{sum(joined.values())} with two or more inputs on one signal")
        if arguments.probes:
            with open(arguments.probes, "w") as channel:
                channel.write("\n".join(probes) + "\n")
            print(f"compare_census: wrote {len(probes)} probe instances to {arguments.probes}")

    # Compare the probes of the routed block
    design = collections.defaultdict(lambda: {"joined": 0, "parted": 0, "joined_ps": 0.0, "free": 0, "free_parted": 0,
                                              "free_ps": 0.0})
    if arguments.design:
        router_probes = read_design(arguments.design[0], "router")
        signoff_probes = read_design(arguments.design[1], "sign-off")
        if set(router_probes) != set(signoff_probes):
            fail(f"the probe logs hold different instances ({len(set(router_probes) ^ set(signoff_probes))} in one only)")
        for name, (kind, state, delay, _) in router_probes.items():
            other = signoff_probes[name]
            if (delay is None) != (other[2] is None):
                fail(f"only one timer has a stage for probe {' '.join(name)}")
            if delay is None:
                continue
            entry = design[kind]
            difference = delay - other[2]
            if state == "joined":
                entry["joined"] += 1
                entry["parted"] += difference > 2.0
                entry["joined_ps"] = max(entry["joined_ps"], difference, key=abs)
            else:
                entry["free"] += 1
                entry["free_parted"] += abs(difference) > 2.0
                entry["free_ps"] = max(entry["free_ps"], difference, key=abs)
        joined_probes = sum(entry["joined"] for entry in design.values())
        parted = sum(entry["parted"] for entry in design.values())
        free = sum(entry["free"] for entry in design.values())
        free_parted = sum(entry["free_parted"] for entry in design.values())
        print(f"compare_census: routed block: {parted} of {joined_probes} joined probe edges part by more than 2 ps, "
              f"largest {max((entry['joined_ps'] for entry in design.values()), key=abs, default=0.0):+.3f} ps; "
              f"{free_parted} of {free} free probe edges, largest "
              f"{max((entry['free_ps'] for entry in design.values()), key=abs, default=0.0):+.3f} ps")

    # Write the table
    with open(arguments.table, "w") as channel:
        channel.write("cell\t" + "\t".join(f"{layout}_ps\t{layout}_arc" for layout in LAYOUTS)
                      + "\tinstances\tjoined\tjoined_ps\tprobed_joined\tprobed_parted\tprobed_joined_ps"
                        "\tprobed_free\tprobed_free_ps\n")
        for cell in cells:
            row = [cell]
            for layout in LAYOUTS:
                entry = worst.get((layout, cell))
                row += [f"{entry[0]:.3f}", entry[1]] if entry else ["", ""]
            row += [str(used[cell]), str(joined[cell]), f"{joined_worst.get(cell, 0.0):.3f}"]
            entry = design[cell]
            row += [str(entry["joined"]), str(entry["parted"]), f"{entry['joined_ps']:.3f}",
                    str(entry["free"]), f"{entry['free_ps']:.3f}"]
            channel.write("\t".join(row) + "\n")
    print(f"compare_census: wrote {arguments.table}")

    # Summarize by cell kind over the thresholds, without the suffix of the threshold voltage
    families = collections.defaultdict(lambda: {"pair": 0.0, "all": 0.0, "instances": 0, "joined": 0, "probed": 0.0})
    for cell in cells:
        family = families[re.sub(r"_ASAP7_75t_\w+$", "", cell)]
        for layout in ("pair", "all"):
            if (layout, cell) in worst:
                family[layout] = max(family[layout], abs(worst[(layout, cell)][0]))
        family["instances"] += used[cell]
        family["joined"] += joined[cell]
        family["probed"] = max(family["probed"], design[cell]["joined_ps"], key=abs)
    print(f"compare_census: {'kind':12} {'pair ps':>8} {'all ps':>8} {'3.0 used':>9} {'joined':>7} {'block ps':>9}")
    for name, family in sorted(families.items(), key=lambda item: (-item[1]["instances"], item[0])):
        if family["instances"] or any(fnmatch.fnmatch(name + "_", pattern) for pattern in arguments.barred.split()):
            print(f"compare_census: {name:12} {family['pair']:8.2f} {family['all']:8.2f} {family['instances']:9} "
                  f"{family['joined']:7} {family['probed']:+9.2f}")

    # Count the cells that part
    for layout in LAYOUTS:
        values = [abs(worst[(layout, cell)][0]) for cell in cells if (layout, cell) in worst]
        counts = ", ".join(f"{sum(1 for value in values if value > bound)} over {bound} ps" for bound in (1, 2, 5))
        largest = max(values) if values else 0.0
        print(f"compare_census: {layout:4} layout: {len(values)} cells, {counts}, largest {largest:.3f} ps")

    # Check the method on the cells barred for parting
    barred = [cell for cell in cells if any(fnmatch.fnmatch(cell, pattern) for pattern in arguments.barred.split())]
    if not barred:
        fail(f"no census cell matches the barred patterns {arguments.barred}")
    quiet = [cell for cell in barred
             if max(abs(worst.get((layout, cell), (0.0,))[0]) for layout in LAYOUTS) <= 2.0]
    if quiet:
        fail(f"{len(quiet)} of {len(barred)} barred cells part by 2 ps or less, so the census misses "
             f"the known parting: {' '.join(quiet[:8])}")
    print(f"compare_census: every one of {len(barred)} barred cells parts by more than 2 ps")
    print("compare_census: PASS")


if __name__ == "__main__":
    main()
