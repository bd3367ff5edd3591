"""Group setup endpoints by class: the units of start and end, with the
two channels and generate indices folded together, and print each class's
count, worst slack and worst path.

usage: path_classes.py PATHS.tsv
"""
import re
import sys
from collections import defaultdict


def unit(name):
    """The unit of a pin or port: its instance path up to the unit's module."""
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[\d+\]$", "[*]", name)
    name = name.split("/")[0]
    name = re.sub(r"u_channel_[ab]", "u_channel_*", name)
    name = re.sub(r"u_buffer_[ab]", "u_buffer_*", name)
    name = re.sub(r"u_track_\d", "u_track_*", name)
    parts = name.split(".")
    # keep the instance path down to the first part that is not a unit instance
    kept = []
    for part in parts:
        if part.startswith("u_"):
            kept.append(part)
        else:
            break
    return ".".join(kept) if kept else parts[0]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    classes = defaultdict(list)
    lines = 0
    for line in open(sys.argv[1]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"FAIL: unparsed line: {line!r}")
        lines += 1
        slack, start, end, launch, capture = fields
        key = (unit(start), unit(end), launch, capture)
        classes[key].append((float(slack), start, end))
    print(f"path classes: {lines} endpoints in {len(classes)} classes")
    print(f"{'count':>6} {'worst':>8}  start unit -> end unit (launch -> capture)")
    order = sorted(classes.items(), key=lambda item: min(path[0] for path in item[1]))
    for (start, end, launch, capture), paths in order:
        worst = min(paths)
        print(f"{len(paths):6d} {worst[0]:8.3f}  {start} -> {end} ({launch} -> {capture})")
        print(f"{'':16}worst: {worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
