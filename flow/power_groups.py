"""Group the power check's instance powers by unit and by cell class.

Flops, clock gates and other named cells take the unit of their instance
name. Synthesis leaves gates without a hierarchical name, so each unnamed cell
is given to the units of the registers that its output reaches, and a clock
tree cell is split over the units of the sinks below it. The spare cells are
a class and a unit of their own, so the unit also takes the share of the
clock tree that drives the spare flops.
"""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "A_DOUT"}
REGISTER = re.compile(r"sg13g2_s?dfr|sg13g2_dll|sg13g2_dlh")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
PAD = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad")
MACRO = re.compile(r"RM_IHPSG13")
FILL = re.compile(r"sg13g2_(fill|decap|antenna)")
CLOCK_TREE = re.compile(r"(^|\.)(clkbuf|clkload)|clock_root|^sram_clock|^sram_bist_clock|_clkbuf_")
DELAY_CHAIN = re.compile(r"^wrapper_delay")
SPARE = re.compile(r"^spare_\d+_")

CLASSES = ["flops", "clock gates", "clock tree", "delay chains", "logic", "spares", "fill and antenna", "macros", "pads"]


def cell_class(name, cell):
    if SPARE.search(name):
        return "spares"
    if PAD.search(cell):
        return "pads"
    if MACRO.search(cell):
        return "macros"
    if REGISTER.search(cell):
        return "flops"
    if CLOCK_GATE.search(cell):
        return "clock gates"
    if FILL.search(cell):
        return "fill and antenna"
    if DELAY_CHAIN.search(name):
        return "delay chains"
    if CLOCK_TREE.search(name):
        return "clock tree"
    return "logic"


def named_unit(name, depth):
    if name.startswith("u_pad_") or name.startswith("IO_") or name.startswith("bond"):
        return "pads"
    if SPARE.search(name):
        return "spares"
    parts = name.split(".")
    if len(parts) < 2 or parts[0] != "u_core":
        return None
    # a register's own name is the last part, and wrapper cells of a track
    # or table macro count to that macro
    path = [part for part in parts[1:-1] if not part.endswith("_clock_gate")][:depth]
    return ".".join(path) if path else "u_core"


def read_netlist(path):
    """Cells with their output and input nets, from a flat Verilog netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    cells = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in {"module", "input", "output", "inout", "wire", "assign"}:
            continue
        name = name[1:] if name.startswith("\\") else name
        outputs, inputs = [], []
        for pin, net in connection.findall(body):
            net = net.strip()
            if not net:
                continue
            net = net[1:] if net.startswith("\\") else net
            (outputs if pin in OUTPUT_PINS else inputs).append((pin, net))
        cells[name] = (cell, outputs, inputs)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", type=Path, help="default: layout/final.v beside the power folder")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy below u_core in a unit")
    args = parser.parse_args()

    netlist = args.netlist or args.instances.parent.parent / "layout" / "final.v"
    for path in (args.instances, netlist):
        if not path.is_file():
            sys.exit(f"power groups: {path} is missing")

    rows = list(csv.DictReader(args.instances.open(), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power groups: {args.instances} has no total_w column")
    cells = read_netlist(netlist)

    loads = collections.defaultdict(list)
    for name, (cell, outputs, inputs) in cells.items():
        for pin, net in inputs:
            loads[net].append(name)

    units = {}
    for row in rows:
        unit = named_unit(row["instance"], args.depth)
        if unit is not None:
            units[row["instance"]] = unit

    # units reached from a net: registers end the walk, other cells pass it on
    reach = {}

    def reached(net, stack=()):
        if net in reach:
            return reach[net]
        if net in stack:
            return collections.Counter()
        total = collections.Counter()
        for load in loads.get(net, []):
            if load in units:
                total[units[load]] += 1
                continue
            for pin, out in cells[load][1]:
                total.update(reached(out, stack + (net,)))
        reach[net] = total
        return total

    sys.setrecursionlimit(100000)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    unplaced = 0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        power = float(row["total_w"]) * 1e3
        kind = cell_class(name, cell)
        counts[kind]["cells"] += 1
        if name in units:
            shares = {units[name]: 1.0}
        else:
            total = collections.Counter()
            for pin, out in cells.get(name, (None, [], []))[1]:
                total.update(reached(out))
            if not total:
                shares = {"chip level": 1.0}
                unplaced += kind not in ("fill and antenna", "pads")
            else:
                count = sum(total.values())
                shares = {unit: number / count for unit, number in total.items()}
        for unit, share in shares.items():
            by_unit[unit][kind] += power * share

    grand = collections.defaultdict(float)
    for unit in by_unit:
        for kind, power in by_unit[unit].items():
            grand[kind] += power

    print(f"instances: {len(rows)} in {args.instances}; netlist {netlist} ({len(cells)} cells)")
    print(f"cells that reach no register, kept at chip level: {unplaced} (fill, antenna and pad cells not counted)")
    print()
    print(f"{'class':<18} {'cells':>8} {'mW':>8}")
    for kind in CLASSES:
        print(f"{kind:<18} {counts[kind]['cells']:>8} {grand[kind]:>8.2f}")
    print(f"{'total':<18} {len(rows):>8} {sum(grand.values()):>8.2f}")
    core = sum(power for kind, power in grand.items() if kind != "pads")
    print(f"{'core':<18} {'':>8} {core:>8.2f}")
    print()
    header = "".join(f"{kind[:10]:>11}" for kind in CLASSES if kind != "pads")
    print(f"{'unit (mW)':<34}{header}{'core':>9}")
    for unit in sorted(by_unit, key=lambda u: -sum(v for k, v in by_unit[u].items() if k != "pads")):
        values = by_unit[unit]
        line = "".join(f"{values.get(kind, 0.0):>11.3f}" for kind in CLASSES if kind != "pads")
        print(f"{unit:<34}{line}{sum(v for k, v in values.items() if k != 'pads'):>9.3f}")


if __name__ == "__main__":
    main()
