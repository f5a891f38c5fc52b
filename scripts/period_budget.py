#!/usr/bin/env python3
"""Setup endpoints of a sign-off run that a shorter period would fail."""

import argparse
import collections
import re
import sys


def register_group(pin):
    """Name of a register bank, without bit indices, cell suffix and pin."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_[A-Za-z0-9_]*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def point_kind(pin, macros):
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0]
    if instance in macros:
        return "macro"
    if instance.startswith("clockgate") or pin.endswith("/ENA"):
        return "gate"
    return "register"


def unit_of(pin):
    name = pin.split("/")[0]
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    if "/" not in pin:
        return "ports"
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="sign-off timing table (timing/func/SS/sta.tsv)")
    parser.add_argument("--period", type=float, required=True, help="period of the run, ns")
    parser.add_argument("--new-period", type=float, required=True, help="shorter period, ns")
    parser.add_argument("--margin", type=float, default=0.0, help="setup margin that the flow keeps, ns")
    parser.add_argument("--groups", type=int, default=12, help="register groups to list")
    arguments = parser.parse_args()
    shift = arguments.period - arguments.new_period
    need = shift + arguments.margin

    # Read the setup endpoints and the macro instances
    rows = []
    macros = set()
    with open(arguments.timing) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) > 1:
                macros.add(fields[1].rsplit("/", 1)[0])
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) != 7:
                sys.exit(f"period_budget: FAIL: unparsed line: {line.strip()}")
            rows.append((float(fields[4]), fields[5], fields[6]))

    # Keep each endpoint's worst path
    worst = {}
    for slack, end, start in rows:
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, end, start)
    rows = list(worst.values())
    if not rows:
        sys.exit(f"period_budget: FAIL: no setup slack rows in {arguments.timing}")
    print(f"period_budget: {len(rows)} setup endpoints, {len(macros)} macros, "
          f"period {arguments.period * 1000:.1f} ps to {arguments.new_period * 1000:.1f} ps")

    # Count by unit and path class
    classes = collections.defaultdict(lambda: [0, 0, 0, 1e9])
    groups = collections.defaultdict(lambda: [0, 1e9])
    for slack, end, start in rows:
        path_class = f"{point_kind(start, macros)} to {point_kind(end, macros)}"
        entry = classes[(unit_of(end), path_class)]
        entry[0] += 1
        entry[3] = min(entry[3], slack)
        if slack < need:
            entry[2] += 1
        if slack < shift:
            entry[1] += 1
            group = groups[(register_group(end), register_group(start))]
            group[0] += 1
            group[1] = min(group[1], slack)

    print(f"{'unit':16} {'class':22} {'endpoints':>9} {'failing':>8} {'short of margin':>15} "
          f"{'worst now ps':>12} {'worst new ps':>12}")
    for (unit, path_class), (count, failing, short, worst_slack) in sorted(classes.items()):
        print(f"{unit:16} {path_class:22} {count:9d} {failing:8d} {short:15d} {worst_slack * 1000:12.1f} "
              f"{(worst_slack - shift) * 1000:12.1f}")
    failing = sum(entry[1] for entry in classes.values())
    short = sum(entry[2] for entry in classes.values())
    banks = len({end for end, start in groups})
    print(f"period_budget: {failing} of {len(rows)} endpoints in {banks} register banks fail at "
          f"{arguments.new_period * 1000:.1f} ps, {short} have less than {arguments.margin * 1000:.0f} ps of margin")

    # List the failing register groups
    print(f"{'endpoint group':48} {'start group':40} {'count':>5} {'worst new ps':>12}")
    ranked = sorted(groups.items(), key=lambda item: item[1][1])
    for (end, start), (count, worst) in ranked[:arguments.groups]:
        print(f"{end:48} {start:40} {count:5d} {(worst - shift) * 1000:12.1f}")


if __name__ == "__main__":
    main()
