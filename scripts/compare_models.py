#!/usr/bin/env python3
"""Arcs of two timing models of the block, value by value."""

import argparse
import re
import statistics
import sys


def blocks(text, pattern):
    """Yield (match, body) for each brace block that starts with pattern."""
    for match in re.finditer(pattern, text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit("compare_models: FAIL: unbalanced braces")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match, text[match.end():index - 1]


def arcs(path):
    """Largest table value of each (pin, related pin, timing type) arc."""
    text = open(path).read()
    found = {}
    for pin, body in blocks(text, r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{'):
        for _, timing in blocks(body, r'\btiming\s*\(\s*\)\s*\{'):
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', timing)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', timing)
            values = [float(number) for table in re.findall(r'values\s*\(([^;]*)\)\s*;', timing)
                      for number in re.findall(r'-?\d+\.?\d*(?:e-?\d+)?', table)]
            if values:
                key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
                found[key] = max(values)
    if not found:
        sys.exit(f"compare_models: FAIL: no timing arc in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="Liberty model of the earlier release")
    parser.add_argument("after", help="Liberty model of the later release")
    parser.add_argument("--threshold", type=float, default=2.0, help="move counted as a change, ps")
    arguments = parser.parse_args()

    before = arcs(arguments.before)
    after = arcs(arguments.after)
    common = sorted(set(before) & set(after))
    print(f"compare_models: {len(common)} arcs in both, {len(set(before) - set(after))} only before, "
          f"{len(set(after) - set(before))} only after")

    # Report the moves by kind of arc
    changes = [(after[key] - before[key], key) for key in common]
    up = sum(1 for change, _ in changes if change > arguments.threshold)
    down = sum(1 for change, _ in changes if change < -arguments.threshold)
    print(f"compare_models: {up} arcs up and {down} down by more than {arguments.threshold} ps, "
          f"mean move {statistics.mean(change for change, _ in changes):+.2f} ps")
    kinds = sorted({key[2] for key in common})
    for kind in kinds:
        moves = [(change, key) for change, key in changes if key[2] == kind]
        low = min(moves)
        high = max(moves)
        print(f"compare_models: {kind:22} {len(moves):4} arcs, from {low[0]:+8.2f} ({low[1][0]}) "
              f"to {high[0]:+8.2f} ({high[1][0]})")
    for key in common:
        if key[2] == "minimum_period":
            print(f"compare_models: minimum period of {key[0]}: {before[key]:.2f} to {after[key]:.2f} ps")


if __name__ == "__main__":
    main()
