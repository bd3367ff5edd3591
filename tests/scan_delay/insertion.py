import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "X", "Q", "GCLK", "p2c", "c2p"}
TRIPLE = r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)"
WIRE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)")
CELL = re.compile(r"\(CELL\s*\(CELLTYPE \"(\w+)\"\)\s*\(INSTANCE ([^)]*)\)(.*?)\n \)", re.S)
ARC = re.compile(r"^\s*\(IOPATH (\w+) (\w+) " + TRIPLE + r" " + TRIPLE + r"\)", re.M)
SPLIT = re.compile(r"(?<!\\)/")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_IOPadIn")
INVERTERS = ("sg13g2_inv_",)
SINKS = ("sg13g2_sdf", "sg13g2_slgcp_")
PASSES = {"sg13g2_mux2_": ("A0", "A1"), "sg13g2_slgcp_": ("CLK",)}


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    pins = {}
    ports = {}
    text = path.read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign"):
            continue
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = dict(PIN.findall(connections))
        if "pad" in pins[name]:
            ports[pins[name]["pad"]] = name
    return cells, pins, ports


def typical(triple):
    return float(triple[1])


def read_sdf(path):
    wires = {}
    arcs = {}
    text = path.read_text()
    for line in text.splitlines():
        match = WIRE.match(line)
        if match and match.group(6) is not None:
            source, sink = match.group(1), match.group(2)
            parts = SPLIT.split(sink)
            if len(parts) == 2:
                rise, fall = typical(match.groups()[2:5]), typical(match.groups()[5:8])
                wires[(plain(parts[0]), parts[1])] = (rise, fall)
    for match in CELL.finditer(text):
        instance = plain(match.group(2).strip())
        for arc in ARC.finditer(match.group(3)):
            values = arc.groups()
            key = (instance, arc.group(1), arc.group(2))
            if key not in arcs:
                arcs[key] = (typical(values[2:5]), typical(values[5:8]))
    return wires, arcs


def tree(port, sink_pin, cells, pins, ports, wires, arcs, sdf):
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS and pin != "pad":
                loads[net].append((name, pin))

    def wire(instance, pin):
        if (instance, pin) not in wires:
            sys.exit(f"FAIL: insertion: no wire delay to {instance}/{pin} in {sdf}")
        return wires[(instance, pin)]

    def arc(instance, source, sink):
        if (instance, source, sink) not in arcs:
            sys.exit(f"FAIL: insertion: no {source} to {sink} arc of {instance} in {sdf}")
        return arcs[(instance, source, sink)]

    # rise and fall at each pin after a rise and a fall at the port
    if port not in ports:
        sys.exit(f"FAIL: insertion: {port} has no input pad")
    pad = ports[port]
    rise, fall = wire(pad, "pad")
    pad_rise, pad_fall = arc(pad, "pad", "p2c")
    front = [(pins[pad]["p2c"], rise + pad_rise, fall + pad_fall, False)]
    arrivals = {}
    stages = 0
    while front:
        net, rise, fall, inverted = front.pop()
        for instance, pin in loads[net]:
            wire_rise, wire_fall = wire(instance, pin)
            at_rise, at_fall = rise + wire_rise, fall + wire_fall
            cell = cells[instance]
            if cell.startswith(SINKS) and pin == sink_pin:
                arrivals[instance] = (at_rise, at_fall, cell, inverted)
            passes = next((inputs for prefix, inputs in PASSES.items() if cell.startswith(prefix)), ())
            if cell.startswith(BUFFERS + INVERTERS) or pin in passes:
                out = next(name for name in ("Y", "X", "GCLK") if name in pins[instance])
                arc_rise, arc_fall = arc(instance, pin, out)
                if cell.startswith(INVERTERS):
                    at_rise, at_fall = at_fall + arc_rise, at_rise + arc_fall
                else:
                    at_rise, at_fall = at_rise + arc_rise, at_fall + arc_fall
                stages += 1
                front.append((pins[instance][out], at_rise, at_fall, inverted ^ cell.startswith(INVERTERS)))
            elif cell.startswith(SINKS + ("sg13g2_antenna", "sg13g2_IOPadOut")) or not cell.startswith("sg13g2_"):
                continue
            else:
                sys.exit(f"FAIL: insertion: {port} reaches {cell} {instance}/{pin}, which is neither a buffer nor a sink")
    if not arrivals:
        sys.exit(f"FAIL: insertion: {port} reaches no {sink_pin} pin")
    return arrivals, stages


def spread(values, index):
    ordered = sorted(values.items(), key=lambda item: item[1][index])
    return (f"{ordered[0][1][index]:.3f} to {ordered[-1][1][index]:.3f} ns, "
            f"earliest at {ordered[0][0]}, latest at {ordered[-1][0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("sdf", type=Path)
    parser.add_argument("--table", type=Path, help="arrivals at every scan enable pin, one a line")
    arguments = parser.parse_args()

    cells, pins, ports = read_netlist(arguments.netlist)
    wires, arcs = read_sdf(arguments.sdf)
    enable, enable_stages = tree("scan_en", "SCE", cells, pins, ports, wires, arcs, arguments.sdf)
    clock, clock_stages = tree("core_clk", "CLK", cells, pins, ports, wires, arcs, arguments.sdf)
    print(f"insertion: {arguments.sdf}, scan_en through {enable_stages} buffers and inverters, "
          f"core_clk through {clock_stages} cells")
    for kind in ("sdf", "slgcp"):
        for name, tree_arrivals in (("scan_en at SCE", enable), ("core_clk at CLK", clock)):
            group = {instance: value for instance, value in tree_arrivals.items() if value[2].startswith("sg13g2_" + kind)}
            for edge, index in (("rise", 0), ("fall", 1)):
                print(f"insertion: {name} of {len(group)} {kind} cells, {edge} {spread(group, index)}")

    # A flop behind an odd number of inverters takes the fall of core_clk
    # at its pad, and its clock pin then rises.
    missing = [instance for instance in enable if instance not in clock]
    if missing:
        sys.exit(f"FAIL: insertion: {len(missing)} cells with a scan enable have no core_clk arrival, {missing[0]} first")
    rows = {instance: (enable[instance][1] - clock[instance][0], clock[instance][0], enable[instance][1],
                       "fall" if clock[instance][3] else "rise", enable[instance][2]) for instance in sorted(enable)}
    for kind in ("sdf", "slgcp"):
        ordered = sorted((item for item in rows.items() if item[1][4].startswith("sg13g2_" + kind)), key=lambda item: item[1][0])
        low, high = ordered[0], ordered[-1]
        print(f"insertion: scan_en fall less core_clk at the same {kind} cell, "
              f"{low[1][0]:.3f} ns at {low[0]} (clock {low[1][1]:.3f}, scan_en {low[1][2]:.3f}) to "
              f"{high[1][0]:.3f} ns at {high[0]} (clock {high[1][1]:.3f}, scan_en {high[1][2]:.3f})")
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("instance\tscan_en_rise\tscan_en_fall\tclock_edge\tclock\n")
            for instance, (difference, edge, enable_fall, sense, cell) in rows.items():
                table.write(f"{instance}\t{enable[instance][0]:.3f}\t{enable_fall:.3f}\t{sense}\t{edge:.3f}\n")


if __name__ == "__main__":
    main()
