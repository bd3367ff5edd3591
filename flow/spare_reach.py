"""Routed distance from every logic cell to the nearest spare cell group.

The distance is a Manhattan path on a grid over the cell rows, so it goes
around the macros, their halos and the gaps between strips, where the rows
are cut. A group stands at the centre of its cells. A group that lost a
cell, a tie net that reaches a cell outside its group or more than one
input, and a spare flop without a clock fail as well.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from eco_picture import write_png

NOT_LOGIC = re.compile(r"sg13g2_(buf|dlygate|tie|fill|decap|antenna)")
SPARE = re.compile(r"^(?P<prefix>[A-Za-z]+)_(?P<group>\d+)_(?P<kind>[a-z]+)_\d+$")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS (\w+)", macro.group(2))
            if size and kind:
                masters[macro.group(1)] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("\nEND COMPONENTS", start)]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                             section, re.M):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", section, re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return rows, cells, nets


class Grid:
    """Open grid squares over the cell rows, where no macro stands, and the
    Manhattan spread over them that gives routed distances around the strips."""

    def __init__(self, rows, cells, masters, step):
        self.left = min(x for x, y, length in rows)
        self.bottom = min(y for x, y, length in rows)
        heights = sorted({y for x, y, length in rows})
        height = min(b - a for a, b in zip(heights, heights[1:]))
        right = max(x + length for x, y, length in rows)
        top = max(y for x, y, length in rows) + height
        self.step = step
        columns = int(numpy.ceil((right - self.left) / step))
        lines = int(numpy.ceil((top - self.bottom) / step))
        centres_x = self.left + (numpy.arange(columns) + 0.5) * step
        centres_y = self.bottom + (numpy.arange(lines) + 0.5) * step
        self.free = numpy.zeros((lines, columns), dtype=bool)
        for x, y, length in rows:
            self.free[numpy.ix_((centres_y >= y) & (centres_y < y + height),
                                (centres_x >= x) & (centres_x < x + length))] = True
        for name, master, x, y, orient in cells:
            kind, width, tall = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            if kind == "BLOCK":
                self.free[numpy.ix_((centres_y > y) & (centres_y < y + tall),
                                    (centres_x > x) & (centres_x < x + width))] = False

    def index(self, x, y):
        lines, columns = self.free.shape
        return (min(lines - 1, max(0, int((y - self.bottom) / self.step))),
                min(columns - 1, max(0, int((x - self.left) / self.step))))

    def spread(self, distance, owner):
        """Grows every square with a distance of 0 one step a round over the
        open squares, marking each with its rounds and the owner it came from."""
        frontier = distance == 0
        rounds = 0
        while frontier.any():
            rounds += 1
            reached = numpy.zeros_like(frontier)
            for axis, shift in ((0, 1), (0, -1), (1, 1), (1, -1)):
                moved = numpy.roll(frontier, shift, axis)
                source = numpy.roll(owner, shift, axis)
                if axis == 0:
                    edge = (0 if shift > 0 else -1, slice(None))
                else:
                    edge = (slice(None), 0 if shift > 0 else -1)
                moved[edge] = False
                new = moved & self.free & (distance < 0)
                distance[new] = rounds
                owner[new] = source[new]
                reached |= new
            frontier = reached

    def distances(self, x, y):
        """Routed distance in um from one point to every square, -1 where unreached."""
        distance = numpy.full(self.free.shape, -1, dtype=numpy.int32)
        owner = numpy.zeros(self.free.shape, dtype=numpy.int32)
        j, i = self.index(x, y)
        distance[j, i] = 0
        self.spread(distance, owner)
        return numpy.where(distance >= 0, distance * self.step, -1.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=150.0, help="bound in um")
    parser.add_argument("--grid", type=float, default=2.0, help="grid step in um")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--picture", type=Path, help="PNG of the groups over the floorplan")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"FAIL: no layout at {args.def_file}")
    masters = read_lef(args.lef)
    rows, cells, nets = read_def(args.def_file)
    if not rows or not cells:
        sys.exit(f"FAIL: {args.def_file} has no rows or no cells")
    missing = sorted({master for _, master, *_ in cells} - set(masters))
    if missing:
        sys.exit(f"FAIL: no LEF size for {', '.join(missing[:5])}")

    grid = Grid(rows, cells, masters, args.grid)
    free, step, left, bottom = grid.free, grid.step, grid.left, grid.bottom
    lines, columns = free.shape
    macros = []
    groups = defaultdict(list)
    kinds = defaultdict(list)
    flops = []
    logic = []
    for name, master, x, y, orient in cells:
        kind, width, tall = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if kind == "BLOCK":
            macros.append((x, y, x + width, y + tall))
            continue
        if kind != "CORE":
            continue
        spare = SPARE.match(name)
        if spare and spare.group("prefix") == args.prefix:
            groups[int(spare.group("group"))].append((x + width / 2, y + tall / 2))
            kinds[int(spare.group("group"))].append(spare.group("kind"))
            if spare.group("kind") == "flop":
                flops.append(name)
        elif not NOT_LOGIC.match(master):
            logic.append((name, x + width / 2, y + tall / 2))
    if not groups:
        print(f"FAIL: no cell named {args.prefix}_GROUP_KIND_INDEX in {args.def_file}")
        sys.exit(1)

    # every group keeps its cells, and its tie nets reach no cell outside it
    failed = False
    mix = list(Counter(tuple(sorted(members)) for members in kinds.values()).most_common(1)[0][0])
    for group, members in sorted(kinds.items()):
        if sorted(members) != mix:
            print(f"FAIL: group {group} holds {' '.join(sorted(members))}")
            failed = True
    clocked = set()
    for net, pins in sorted(nets.items()):
        clocked.update(name for name, pin in pins if pin == "CLK")
        spare = SPARE.match(net[:-len("_net")]) if net.endswith("_net") else None
        if not spare or spare.group("prefix") != args.prefix:
            continue
        strangers = [name for name, pin in pins if not name.startswith(f"{args.prefix}_{spare.group('group')}_")]
        if strangers:
            print(f"FAIL: tie net {net} reaches {strangers[0]}")
            failed = True
        # one input a tie, so that no tie net passes through one spare input
        # on its way to another
        if len(pins) != 2:
            print(f"FAIL: tie net {net} has {len(pins) - 1} inputs, not one")
            failed = True
    for name in flops:
        if name not in clocked:
            print(f"FAIL: spare flop {name} has no clock")
            failed = True

    index = grid.index

    # every group spreads at once, one grid step a round
    distance = numpy.full((lines, columns), -1, dtype=numpy.int32)
    owner = numpy.full((lines, columns), -1, dtype=numpy.int32)
    centres = {}
    for group, members in sorted(groups.items()):
        x = sum(m[0] for m in members) / len(members)
        y = sum(m[1] for m in members) / len(members)
        centres[group] = (x, y)
        j, i = index(x, y)
        if not free[j, i]:
            print(f"FAIL: group {group} at ({x:.1f}, {y:.1f}) stands off the rows")
            sys.exit(1)
        distance[j, i] = 0
        owner[j, i] = group
    grid.spread(distance, owner)

    worst = None
    unreached = []
    over = 0
    for name, x, y in logic:
        j, i = index(x, y)
        if distance[j, i] < 0:
            unreached.append(name)
            continue
        routed = distance[j, i] * step
        over += routed > args.reach
        if worst is None or routed > worst[0]:
            worst = (routed, name, x, y, int(owner[j, i]))

    tie_loads = sum(len(pins) - 1 for net, pins in nets.items() if net.startswith(f"{args.prefix}_"))
    print(f"spare reach: {len(logic)} logic cells, {len(groups)} groups of {len(mix)} cells "
          f"({' '.join(mix)}), {tie_loads} tied inputs, {len(macros)} macros, grid {step:g} um")
    if worst:
        routed, name, x, y, group = worst
        gx, gy = centres[group]
        print(f"spare reach: largest routed distance {routed:.1f} um, from {name} at ({x:.1f}, {y:.1f}) "
              f"to group {group} at ({gx:.1f}, {gy:.1f}), bound {args.reach:g} um")

    if args.picture:
        draw(args.picture, free, distance, step, args.reach, left, bottom, centres, worst)

    if unreached:
        print(f"FAIL: {len(unreached)} logic cells reach no group, {unreached[0]} among them")
        failed = True
    if worst and worst[0] > args.reach:
        print(f"FAIL: {over} logic cells lie farther than {args.reach:g} um from a group, "
              f"{worst[1]} {worst[0]:.1f} um from group {worst[4]}")
        failed = True
    if failed:
        sys.exit(1)
    print("spare reach: passed")


def draw(path, free, distance, step, reach, left, bottom, centres, worst):
    # near groups in green, towards the bound in yellow, past it in red
    share = numpy.clip(distance / (reach / step), 0.0, 1.0)
    image = numpy.zeros(free.shape + (3,), dtype=numpy.uint8)
    image[...] = (60, 60, 70)
    image[free, 0] = (80 + 175 * share[free]).astype(numpy.uint8)
    image[free, 1] = (200 - 40 * share[free] ** 4).astype(numpy.uint8)
    image[free, 2] = 80
    beyond = free & (distance * step > reach)
    image[beyond] = (220, 30, 30)
    image[free & (distance < 0)] = (220, 30, 30)

    def mark(x, y, size, colour):
        j = int((y - bottom) / step)
        i = int((x - left) / step)
        image[max(0, j - size):j + size + 1, max(0, i - size):i + size + 1] = colour

    for x, y in centres.values():
        mark(x, y, 4, (0, 0, 0))
        mark(x, y, 2, (255, 255, 255))
    if worst:
        mark(worst[2], worst[3], 3, (40, 40, 220))
    write_png(path, numpy.ascontiguousarray(image[::-1]))


if __name__ == "__main__":
    main()
