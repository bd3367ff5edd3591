"""Picture of the cells around the ECO, before and after.

Cells are drawn as boxes from the DEF placement and the LEF sizes: the new
cells of the ECO in red, the cells that it removed in orange, fillers in dark
grey and every other cell in light grey. Both pictures show the same area,
the new cells' bounding box with a margin.
"""
import argparse
import re
import struct
import zlib
from pathlib import Path

import numpy

COLOURS = {
    "new": (220, 40, 40),
    "removed": (240, 150, 30),
    "filler": (70, 70, 80),
    "cell": (185, 190, 200),
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_cells(def_file):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                             section, re.M):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells


def draw(cells, sizes, kinds, area, width, path):
    x0, y0, x1, y1 = area
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    order = sorted(cells, key=lambda name: ("filler", "cell", "removed", "new").index(kinds(name)))
    for name in order:
        master, x, y, orient = cells[name]
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x > x1 or y > y1 or x + w < x0 or y + h < y0:
            continue
        left = max(0, int((x - x0) * scale))
        right = min(width, int((x + w - x0) * scale))
        top = max(0, int((y1 - y - h) * scale))
        bottom = min(height, int((y1 - y) * scale))
        if right - left >= 3 and bottom - top >= 3:
            image[top:bottom, left:right] = (40, 40, 40)
            image[top + 1:bottom - 1, left + 1:right - 1] = COLOURS[kinds(name)]
        else:
            image[top:bottom, left:right] = COLOURS[kinds(name)]
    write_png(path, image)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of release 1.0")
    parser.add_argument("--after", required=True, help="DEF of the ECO chip")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="pilot_eco")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out-before", required=True)
    parser.add_argument("--out-after", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    before = read_cells(args.before)
    after = read_cells(args.after)
    added = {name for name in after if name not in before and not name.startswith("ECO_FILLER")
             and "fill" not in after[name][0]}
    removed = {name for name in before if name not in after and "fill" not in before[name][0]}
    if not added:
        raise SystemExit("picture: no new cells")

    boxes = []
    for name in added:
        master, x, y, orient = after[name]
        w, h = sizes[master]
        boxes.append((x, y, x + w, y + h))
    area = (min(b[0] for b in boxes) - args.margin, min(b[1] for b in boxes) - args.margin,
            max(b[2] for b in boxes) + args.margin, max(b[3] for b in boxes) + args.margin)

    def kinds_for(cells, marked, mark):
        def kind(name):
            if name in marked:
                return mark
            return "filler" if "fill" in cells[name][0] else "cell"
        return kind

    draw(before, sizes, kinds_for(before, removed, "removed"), area, args.width, args.out_before)
    draw(after, sizes, kinds_for(after, added, "new"), area, args.width, args.out_after)
    print(f"picture: {len(added)} new cells, {len(removed)} removed, area "
          + " ".join(f"{value:.1f}" for value in area))


if __name__ == "__main__":
    main()
