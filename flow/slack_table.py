"""Setup and hold slack of sign-off reports, by mode and corner, as a table.

Prints a reStructuredText list table with the worst setup and hold slack of
each mode at each corner in each report, read from the items of the slack
check. Setup is the least of the register
setup, output setup and recovery items; hold the least of the register hold,
output hold and removal items.
"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reports", nargs="+")
parser.add_argument("--labels", nargs="+", required=True)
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


if len(args.labels) != len(args.reports):
    sys.exit("slack table: give one label for each report")
tables = [slack(path) for path in args.reports]
if any(set(table) != set(tables[0]) for table in tables):
    sys.exit("slack table: the reports time different modes or corners")

print(f".. list-table:: Worst slack in ns, {', '.join(args.labels[:-1])} and {args.labels[-1]}")
print("   :header-rows: 1")
print()
headings = ["Mode", "Corner"] + [f"Setup {label}" for label in args.labels] + [f"Hold {label}" for label in args.labels]
for heading in headings:
    print(f"   {'*' if heading == 'Mode' else ' '} - {heading}")
modes = sorted({key[0] for key in tables[0]}, key=["func", "bist", "capture", "shift"].index)
corners = sorted({key[1] for key in tables[0]}, key=lambda name: ("slow", "typ", "fast").index(name.split("_")[0]))
for mode in modes:
    for corner in corners:
        row = [mode, corner.split("_")[0]]
        for kind in ("setup", "hold"):
            row += [f"{table[(mode, corner, kind)]:+.3f}" for table in tables]
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")
