"""Deliberately wrong abstract for the abstract check.

The abstract check must fail on this case. The script copies the built
abstract and moves tx_out_valid from the west edge to the east edge, as a
pin placement that ignored the frozen sides would.
Usage: python3 tests/cases/bad_abstract.py GOOD_LEF BAD_LEF
"""

import os
import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

width = float(re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY", text, re.M).group(1))
pin = re.search(r"^  PIN tx_out_valid\n.*?^  END tx_out_valid\n", text, re.M | re.S)
if not pin:
    sys.exit(f"bad case: no pin tx_out_valid in {good}")
block = pin.group(0)
shape = re.search(r"RECT\s+0\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*;", block)
if not shape:
    sys.exit("bad case: tx_out_valid has no shape on the west edge")
bottom, depth, top = (float(value) for value in shape.groups())
moved = block.replace(shape.group(0), f"RECT  {width - depth:.3f} {bottom:.3f} {width:.3f} {top:.3f} ;")

os.makedirs(os.path.dirname(os.path.abspath(bad)), exist_ok=True)
with open(bad, "w") as output:
    output.write(text.replace(block, moved))
print(f"bad case: tx_out_valid moved to the east edge in {bad}")
