"""Setup and hold slack of two sign-off reports, by mode and corner, as a table.

Prints a reStructuredText list table with the worst setup and hold slack of
each mode at each corner in the first report (before) and the second (after),
read from the items of the slack check. Setup is the least of the register
setup, output setup and recovery items; hold the least of the register hold,
output hold and removal items.
"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--labels", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
args = parser.parse_args()


def slack(path):
    report = json.load(open(path))
    items = report["checks"]["slack"]["items"]
    values = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind in ("setup", "output_setup", "recovery"):
            side = "setup"
        elif kind in ("hold", "output_hold", "removal"):
            side = "hold"
        else:
            continue
        match = re.match(r"(-?[\d.]+) ns", item["text"])
        if not match:
            sys.exit(f"slack table: cannot read '{item['text']}' in {path}")
        key = (mode, corner, side)
        values[key] = min(values.get(key, float("inf")), float(match.group(1)))
    return values


before = slack(args.before)
after = slack(args.after)
if set(before) != set(after):
    sys.exit("slack table: the two reports time different modes or corners")

print(f".. list-table:: Worst slack in ns, {args.labels[0]} and {args.labels[1]}")
print("   :header-rows: 1")
print()
before_label, after_label = args.labels
for heading in ("Mode", "Corner", f"Setup {before_label}", f"Setup {after_label}", f"Hold {before_label}", f"Hold {after_label}"):
    print(f"   {'*' if heading == 'Mode' else ' '} - {heading}")
modes = sorted({key[0] for key in before}, key=["func", "bist", "capture", "shift"].index)
corners = sorted({key[1] for key in before}, key=lambda name: ("slow", "typ", "fast").index(name.split("_")[0]))
for mode in modes:
    for corner in corners:
        row = [mode, corner.split("_")[0]]
        for kind in ("setup", "hold"):
            row += [f"{before[(mode, corner, kind)]:+.3f}", f"{after[(mode, corner, kind)]:+.3f}"]
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")
