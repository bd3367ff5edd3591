#!/usr/bin/env python3
"""Copy an SDF file with every cell delay of one instance raised, to plant a
timing fault for the delayed simulations' own checks.

usage: plant_sdf.py SDF_IN SDF_OUT INSTANCE ADD_NS
"""
import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
source, target, instance, add = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
cells = text.split("\n (CELL")
raised = 0
for number, cell in enumerate(cells):
    if re.search(rf"\(INSTANCE {re.escape(instance)}\)", cell):

        def shift(match):
            values = [f"{float(value) + add:.3f}" for value in match.group(1).split(":")]
            return "(" + ":".join(values) + ")"

        lines = cell.split("\n")
        for index, line in enumerate(lines):
            if "(IOPATH" in line:
                lines[index], count = re.subn(r"\(([\d.]+:[\d.]+:[\d.]+)\)", shift, line)
                raised += count
        cells[number] = "\n".join(lines)
if raised == 0:
    sys.exit(f"FAIL: no cell delay of {instance} in {source}")
open(target, "w").write("\n (CELL".join(cells))
print(f"plant sdf: {raised} delays of {instance} raised by {add} ns")
