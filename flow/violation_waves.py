#!/usr/bin/env python3
"""Waveforms around timing-check violations of a delayed simulation.

  violation_waves.py module INSTANCES START_NS OUT.sv
      writes a top module that dumps the ports of each listed cell instance
      (one hierarchical name a line, '#' starts a comment) from START_NS on
  violation_waves.py table VCD VIOLATIONS INSTANCE... [--before NS] [--after NS]
      for the first violation of each instance, lists every change on the
      dumped ports of the instances in its group within the window around
      the clock edge (times in ns relative to that edge)
"""
import argparse
import csv
import re
import sys

PORTS = ("CLK", "D", "SCD", "SCE", "Q", "RESET_B")


def escaped(name):
    # the top and the dut are plain; the rest of the path is one escaped name
    top, dut, rest = name.split(".", 2)
    return f"{top}.{dut}.\\{rest} "


def write_module(arguments):
    names = []
    for line in open(arguments.instances):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        sys.exit("FAIL: no instances listed")
    lines = ["`timescale 1ns/1ps", "", "module violation_dump;", "", "    initial begin",
             f'        $dumpfile("{arguments.vcd}");']
    for name in names:
        lines.append(f"        $dumpvars(1, {escaped(name)});")
    lines += ["        $dumpoff;", f"        #({arguments.start_ns});", "        $dumpon;", "    end", "", "endmodule", ""]
    open(arguments.out, "w").write("\n".join(lines))
    print(f"violation waves: dump module for {len(names)} instances from {arguments.start_ns} ns")


def read_vcd(path):
    scopes = []
    signals = {}
    changes = {}
    time = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                signals.setdefault(code, []).append(".".join(scopes[-1:] + [name]))
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xzXZ" and len(words) == 1:
                changes.setdefault(words[0][1:], []).append((time, words[0][0]))
            elif words[0][0] in "bB":
                changes.setdefault(words[1], []).append((time, words[0][1:]))
    return signals, changes


def write_table(arguments):
    signals, changes = read_vcd(arguments.vcd)
    violations = {}
    with open(arguments.violations) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].split(".", 2)[2]
            violations.setdefault(name, []).append(row)
    for group in arguments.groups:
        instances = group.split(",")
        victim = instances[0]
        rows = [row for row in violations.get(victim, []) if int(row["t"]) >= arguments.from_ps]
        if not rows:
            sys.exit(f"FAIL: no violation of {victim} after {arguments.from_ps} ps")
        row = rows[0]
        edge = int(row["t_ref"])
        print(f"{victim}: {row['check']} at the clock edge {edge / 1000:.3f} ns, data event {int(row['t_event']) / 1000:.3f} ns, "
              f"limit {int(row['limit'])} ps, short by {int(row['short_by'])} ps")
        print(f"  {'ns':>8}  signal")
        events = []
        for code, names in signals.items():
            for name in names:
                scope, port = name.rsplit(".", 1)
                if port not in PORTS or scope not in instances:
                    continue
                for time, value in changes.get(code, []):
                    if edge - arguments.before * 1000 <= time <= edge + arguments.after * 1000:
                        events.append((time, name, value))
        if not events:
            sys.exit(f"FAIL: no dumped change around {victim}")
        levels = []
        for code, names in signals.items():
            for name in names:
                scope, port = name.rsplit(".", 1)
                if scope == victim and port in PORTS:
                    before = [value for time, value in changes.get(code, []) if time <= edge]
                    levels.append(f"{port} {before[-1] if before else '?'}")
        print(f"  victim at the edge: {', '.join(sorted(levels))}")
        for time, name, value in sorted(events):
            scope, port = name.rsplit(".", 1)
            print(f"  {(time - edge) / 1000:+8.3f}  {'victim' if scope == victim else 'driver'} {port} = {value}")
        print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    module = commands.add_parser("module")
    module.add_argument("instances")
    module.add_argument("start_ns", type=float)
    module.add_argument("out")
    module.add_argument("--vcd", default="violations.vcd")
    table = commands.add_parser("table")
    table.add_argument("vcd")
    table.add_argument("violations")
    table.add_argument("groups", nargs="+", help="VICTIM[,OTHER...] instance paths below the dut")
    table.add_argument("--from-ps", type=int, default=0)
    table.add_argument("--before", type=float, default=8.0)
    table.add_argument("--after", type=float, default=2.0)
    arguments = parser.parse_args()
    if arguments.command == "module":
        write_module(arguments)
    else:
        write_table(arguments)


if __name__ == "__main__":
    main()
