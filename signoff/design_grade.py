"""Write the design file of a speed grade from design.json.

The grade's file differs only in the core clock's period and in the period
that every bench run is given, so it is generated rather than kept by hand.
"""
import argparse
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--limits", required=True, help="the grade's limits, whose func core_clk period is taken")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.limits, "rb") as source:
    clocks = tomllib.load(source)["timing"]["clock"]
periods = [clock["period_ns"] for clock in clocks if clock["name"] == "core_clk" and "func" in clock.get("modes", [])]
if len(periods) != 1:
    sys.exit(f"FAIL: {args.limits} gives {len(periods)} func periods of core_clk")
period = periods[0]

with open(args.design) as source:
    design = json.load(source)

base = design["clocks"][0]
if base["port"] != "core_clk":
    sys.exit(f"FAIL: the first clock of {args.design} is {base['port']}, not core_clk")
old = base["period_ns"]
base["period_ns"] = period
base["target_ns"] = period

setting = re.compile(r"\+period_ns=([0-9.]+)")
runs = design["bench"]["plusargs"]
for index, run in enumerate(runs):
    found = setting.findall(run)
    if found != [f"{old:g}"]:
        sys.exit(f"FAIL: bench run '{run}' must give +period_ns={old:g} once")
    runs[index] = setting.sub(f"+period_ns={period:g}", run)

note = f"generated from {args.design} by signoff/design_grade.py; do not edit"
with open(args.out, "w") as target:
    json.dump({"note": note, **design}, target, indent=2)
    target.write("\n")
