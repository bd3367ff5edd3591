#!/usr/bin/env python3
"""Print the bench plusargs of one run of a sign-off design file. TEST-NS
gives the run alone, without the run chained after it, at a core period of NS.

usage: delayed_args.py DESIGN_JSON TEST[-NS]
"""
import json
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
design_file, test = sys.argv[1:]
test, _, period = test.partition("-")
runs = json.load(open(design_file))["bench"]["plusargs"]
found = [run for run in runs if run.split()[0] == f"+test={test}"]
if len(found) != 1:
    sys.exit(f"FAIL: {design_file} has {len(found)} bench runs of {test}")
words = found[0].split()
if period:
    words = [word for word in words if not word.startswith(("+then=", "+then_seed=", "+period_ns="))]
    words.append(f"+period_ns={period}")
print(" ".join(words))
