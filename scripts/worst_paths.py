#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, as a table for a run record."""

import argparse
import re
import sys


def fail(message):
    print(f"paths: FAIL: {message}")
    sys.exit(1)


# Split a report into paths
def read_paths(file_name):
    try:
        text = open(file_name).read()
    except OSError as error:
        fail(f"{file_name}: {error.strerror}")
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = [block for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        fail(f"{file_name} holds no path")
    return [parse_path(block, file_name) for block in paths]


# Read one path: its ends, slack, clock arrivals and data stages
def parse_path(block, file_name):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and group and slack):
        fail(f"unread path in {file_name}: {block.splitlines()[0]}")
    rows = []
    for line in block.splitlines():
        match = re.match(r"^[\s\d.]*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$", line)
        if match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
    arrival = re.search(r"^\s+(-?\d+\.\d+)\s+data arrival time", block, re.M)
    pessimism = re.search(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism", block, re.M)
    if not rows or not arrival:
        fail(f"path to {end.group(1)} in {file_name} has no stages")

    # The launch clock reaches the startpoint's clock pin, then data follows
    launch = None
    capture = None
    data = []
    end_pin = ""
    arrival_time = float(arrival.group(1))
    seen_arrival = False
    for delay, time, point, cell in rows:
        if point.endswith("/CLK") or point.endswith("/clk"):
            if launch is None:
                launch = time
            elif time > arrival_time or seen_arrival:
                capture = time
            continue
        if launch is not None and time <= arrival_time + 1e-9 and capture is None:
            if cell and not seen_arrival:
                data.append((delay, point, cell))
            if not seen_arrival and abs(time - arrival_time) < 1e-9:
                end_pin = point
        if abs(time - arrival_time) < 1e-9:
            seen_arrival = True
    # An input port launches with no clock pin: every stage up to the arrival is data
    if launch is None:
        data = []
        for delay, time, point, cell in rows:
            if cell:
                data.append((delay, point, cell))
            if abs(time - arrival_time) < 1e-9:
                end_pin = point
                break
    return {
        "start": start.group(1),
        "end": end.group(1),
        "group": group.group(1).strip(),
        "slack": float(slack.group(1)),
        "launch": launch,
        "capture": capture,
        "arrival": arrival_time,
        "data": data,
        "end_pin": end_pin,
        "pessimism": float(pessimism.group(1)) if pessimism else 0.0,
    }


# Name what dominates a path
def dominant(path, kind, period):
    cells = [stage for stage in path["data"] if not stage[1].endswith(("/QN", "/Q"))]
    logic = sum(delay for delay, _, _ in cells)
    if path["launch"] is None:
        return f"input port, {len(cells)} cells ({logic * 1000:.0f} ps)"
    skew = None
    if path["capture"] is not None:
        skew = path["capture"] - path["launch"] - (period if kind == "setup" else 0.0)
        skew += path["pessimism"]
    largest = max(cells, default=None)
    text = f"{len(cells)} cells ({logic * 1000:.0f} ps)"
    if largest:
        text += f", largest {largest[2].split('_ASAP7')[0]} {largest[0] * 1000:.0f} ps"
    if skew is not None:
        text += f", clock skew {skew * 1000:+.0f} ps after pessimism removal"
    if kind == "hold" and len(cells) <= 1:
        first = "scan path, QN straight to SI" if path["end_pin"].endswith("/SI") else "flop to flop, no logic"
        text = first + ("" if skew is None else f", clock skew {skew * 1000:+.0f} ps after pessimism removal")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("kind", choices=["setup", "hold"])
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--period", type=float, default=0.909)
    options = parser.parse_args()

    paths = sorted(read_paths(options.report), key=lambda path: path["slack"])
    print(f"paths: {len(paths)} paths read from {options.report}, the {options.count} worst {options.kind} paths")
    print()
    rows = [("Start point", "End point", "Slack (ps)", "Dominated by")]
    for path in paths[: options.count]:
        rows.append((path["start"], path["end"], f"{path['slack'] * 1000:+.1f}", dominant(path, options.kind, options.period)))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
