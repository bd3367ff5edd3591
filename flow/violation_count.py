#!/usr/bin/env python3
"""Count the timing-check violations of two runs of one stimulus by register
and check, over the whole run and inside a window, side by side.

usage: violation_count.py FIRST.tsv SECOND.tsv --window START_NS:LENGTH_NS
"""
import argparse
import collections
import csv
import re
import sys


def count(path, start, end):
    whole = collections.Counter()
    window = collections.Counter()
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if rows and "instance" not in rows[0]:
        sys.exit(f"FAIL: unparsed violation report {path}")
    for row in rows:
        name = row["instance"].split(".", 2)[2]
        name = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))
        key = (name, row["check"].lstrip("$"))
        whole[key] += 1
        if start <= int(row["t"]) <= end:
            window[key] += 1
    return whole, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--window", required=True)
    arguments = parser.parse_args()
    start_ns, length_ns = (float(value) for value in arguments.window.split(":"))
    start, end = int(start_ns * 1000), int((start_ns + length_ns) * 1000)
    first_whole, first_window = count(arguments.first, start, end)
    second_whole, second_window = count(arguments.second, start, end)
    print(f"{'register':<64} {'check':<6} {'run':>6} {'window':>6} {'run':>6} {'window':>6}")
    for key in sorted(set(first_whole) | set(second_whole)):
        print(f"{key[0]:<64} {key[1]:<6} {first_whole[key]:>6} {first_window[key]:>6} {second_whole[key]:>6} {second_window[key]:>6}")
    print(f"{'all':<64} {'':<6} {sum(first_whole.values()):>6} {sum(first_window.values()):>6} "
          f"{sum(second_whole.values()):>6} {sum(second_window.values()):>6}")


if __name__ == "__main__":
    main()
