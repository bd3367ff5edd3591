"""Functional ECO patch from a resynthesized netlist.

Registers whose next state differs between the release netlist and the
resynthesized one, and registers that are new, get the fan-in cones of the
resynthesized netlist. A cone is copied gate by gate until it reaches a net
whose function, over random values of every register output and input pin,
equals a net of the routed database. The old cones that no register reads any
more are removed. The patch is written as plain records for the layout script.
"""
import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
MIN_ONES = 16


# liberty: functions of combinational cells, directions of every pin
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
                function = re.search(r'function\s*:\s*"([^"]*)"', rest.split(" pin (")[0].split(" pin(")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]', body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


# verilog: flat netlists of cells, one instance per statement
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.find(");", text.find("module ")) + 2:]
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)', pins, re.S):
            nets = pin.group(2)
            if nets.startswith("{"):
                parts = [p.strip() for p in nets[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    if part:
                        connections[f"{pin.group(1)}[{index}]"] = clean(part)
            elif nets:
                connections[pin.group(1)] = clean(nets)
        instances[clean(name)] = (master, connections)
    return instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def pin_direction(cells, master, pin):
    info = cells.get(master)
    if info is None:
        return "input"
    if pin in info["pins"]:
        return info["pins"][pin][0]
    base = pin.split("[")[0]
    if base in info["pins"]:
        return info["pins"][base][0]
    return "input"


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


class Design:
    """One netlist, its drivers and loads, and a value for every net."""

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                if net in ("1'b0", "1'b1"):
                    continue
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.value = {}

    def is_gate(self, name):
        master = self.instances[name][0]
        info = self.cells.get(master)
        return (info is not None and not info["sequential"] and master.startswith("sg13g2_")
                and not master.startswith("sg13g2_IOPad") and any(
                    d == "output" and f is not None for d, f in info["pins"].values()))

    def leaf_key(self, net):
        """Name of the value of a net that no gate drives."""
        if net not in self.driver:
            return "port:" + net
        name, pin = self.driver[net]
        return f"{name}/{pin}"

    def evaluate(self, leaves):
        functions = {}
        for master, info in self.cells.items():
            for pin, (direction, function) in info["pins"].items():
                if direction == "output" and function:
                    functions[(master, pin)] = compile(python_expression(function), master, "eval")
        sys.setrecursionlimit(100000)
        order = []
        state = {}
        for net in list(self.driver) + list(self.loads):
            if state.get(net):
                continue
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                state[current] = 1
                stack.append((current, True))
                driver = self.driver.get(current)
                if driver and self.is_gate(driver[0]):
                    for pin, source in self.instances[driver[0]][1].items():
                        if source not in ("1'b0", "1'b1") and not state.get(source):
                            stack.append((source, False))
        for net in order:
            driver = self.driver.get(net)
            if driver and self.is_gate(driver[0]):
                master, connections = self.instances[driver[0]]
                v = {}
                for pin, source in connections.items():
                    if pin_direction(self.cells, master, pin) != "output":
                        v[pin] = self.net_value(source, leaves)
                self.value[net] = eval(functions[(master, driver[1])]) & MASK
            else:
                self.value[net] = leaves(self.leaf_key(net))

    def net_value(self, net, leaves):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if net not in self.value:
            self.value[net] = leaves(self.leaf_key(net))
        return self.value[net]


def register_name(instance):
    return instance.split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    twins = dict(pair.split("=") for pair in args.scan_twin)
    old = Design(read_netlist(args.old), cells)
    new = Design(read_netlist(args.new), cells)
    start = Design(read_netlist(args.start), cells)

    # one random value for each register, port and box pin, shared by all three
    generator = random.Random(1)
    table = {}

    def leaves(key):
        name, _, pin = key.rpartition("/")
        if not key.startswith("port:"):
            key = f"{register_name(name)}/{pin}"
        if key not in table:
            table[key] = generator.getrandbits(PATTERNS)
        return table[key]

    for design in (old, new, start):
        design.evaluate(leaves)

    # registers of the new netlist whose next state is new or differs
    def flops(design):
        result = {}
        for name, (master, connections) in design.instances.items():
            info = cells.get(master)
            if info and info["sequential"] and "D" in connections:
                result[register_name(name)] = name
        return result

    old_flops = flops(old)
    new_flops = flops(new)
    start_flops = flops(start)
    changed = []
    added = []
    for register, name in sorted(new_flops.items()):
        data = new.net_value(new.instances[name][1]["D"], leaves)
        if register not in old_flops:
            added.append(register)
        elif data != old.net_value(old.instances[old_flops[register]][1]["D"], leaves):
            changed.append(register)
    missing = [r for r in old_flops if r not in new_flops and r in start_flops]
    if missing:
        sys.exit(f"eco: registers of the release missing from the new netlist: {missing[:5]}")

    # nets of the database by value, for the cut points
    by_value = {}
    for net, value in start.value.items():
        ones = bin(value).count("1")
        if MIN_ONES <= ones <= PATTERNS - MIN_ONES and net in start.driver:
            current = by_value.get(value)
            if current is None or len(start.loads[net]) < len(start.loads[current]):
                by_value[value] = net

    records = []
    new_cells = {}
    net_map = {}

    def database_net(net):
        """The database net that carries a net of the new netlist, copying gates as needed."""
        if net in net_map:
            return net_map[net]
        if net in ("1'b0", "1'b1"):
            return net
        value = new.net_value(net, leaves)
        driver = new.driver.get(net)
        if driver is None or not new.is_gate(driver[0]):
            key = new.leaf_key(net)
            name, _, pin = key.rpartition("/")
            register = register_name(name)
            if register in added:
                mapped = f"{args.prefix}_q_{len(net_map)}"
            elif register in start_flops:
                mapped = start.instances[start_flops[register]][1].get(pin)
            elif name in start.instances:
                mapped = start.instances[name][1].get(pin)
            else:
                sys.exit(f"eco: no database net for {key}")
            net_map[net] = mapped
            return mapped
        if value in by_value:
            net_map[net] = by_value[value]
            return net_map[net]
        gate, output = driver
        master, connections = new.instances[gate]
        copy = f"{args.prefix}_{gate.strip('_')}"
        mapped = f"{copy}_{output}"
        net_map[net] = mapped
        new_cells[copy] = (master, {})
        for pin, source in connections.items():
            if pin == output:
                new_cells[copy][1][pin] = mapped
            else:
                new_cells[copy][1][pin] = database_net(source)
        return mapped

    reconnect = []
    flop_records = []
    for register in changed + added:
        name = new_flops[register]
        master, connections = new.instances[name]
        data = database_net(connections["D"])
        if register in added:
            pins = {}
            for pin, net in connections.items():
                if pin == "CLK":
                    pins[pin] = "clock"
                elif pin == "D":
                    pins[pin] = data
                else:
                    pins[pin] = database_net(net)
            flop_records.append((name, twins.get(master, master), pins))
        else:
            reconnect.append((start_flops[register], data))

    # new register outputs get the names that the registers give them
    for net, mapped in list(net_map.items()):
        if mapped and mapped.startswith(f"{args.prefix}_q_"):
            for name, master_pins in new_cells.items():
                for pin, value in master_pins[1].items():
                    if value == mapped:
                        master_pins[1][pin] = net
            for record in flop_records:
                for pin, value in record[2].items():
                    if value == mapped:
                        record[2][pin] = net
            for index, (flop, data) in enumerate(reconnect):
                if data == mapped:
                    reconnect[index] = (flop, net)
            net_map[net] = net
    for name, master, pins in flop_records:
        q = new.instances[name][1]["Q"]
        pins["Q"] = q

    # old cones that no register reads any more
    loads = defaultdict(set)
    for net, sinks in start.loads.items():
        loads[net] = set(sinks)
    for flop, data in reconnect:
        old_data = start.instances[flop][1]["D"]
        loads[old_data].discard((flop, "D"))
    for copy, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) != "output":
                loads[net].add((copy, pin))
    for name, master, pins in flop_records:
        for pin, net in pins.items():
            if pin not in ("Q",):
                loads[net].add((name, pin))
    removed = set()
    changed_removal = True
    while changed_removal:
        changed_removal = False
        for name, (master, connections) in start.instances.items():
            if name in removed or not start.is_gate(name):
                continue
            outputs = [net for pin, net in connections.items()
                       if pin_direction(cells, master, pin) == "output"]
            if outputs and all(not loads[net] for net in outputs):
                removed.add(name)
                changed_removal = True
                for pin, net in connections.items():
                    if pin_direction(cells, master, pin) != "output":
                        loads[net].discard((name, pin))

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        handle.write(f"# generated by flow/eco_patch.py from {args.new} and {args.start}\n")
        for register in changed:
            handle.write(f"changed {register}\n")
        for register in added:
            handle.write(f"added {register}\n")
        new_nets = sorted({net for _, pins in new_cells.values() for pin, net in pins.items()
                           if net not in start.driver and net not in start.loads and net not in ("1'b0", "1'b1")}
                          | {net for _, _, pins in flop_records for net in pins.values()
                             if net not in start.driver and net not in start.loads and net != "clock"})
        for net in new_nets:
            handle.write(f"net {net}\n")
        for copy, (master, pins) in sorted(new_cells.items()):
            handle.write(f"cell {copy} {master}\n")
        for name, master, pins in flop_records:
            handle.write(f"flop {name} {master}\n")
        for copy, (master, pins) in sorted(new_cells.items()):
            for pin, net in sorted(pins.items()):
                handle.write(f"connect {copy} {pin} {net}\n")
        for name, master, pins in flop_records:
            for pin, net in sorted(pins.items()):
                handle.write(f"connect {name} {pin} {net}\n")
        for flop, data in reconnect:
            handle.write(f"connect {flop} D {data}\n")
        for name in sorted(removed):
            handle.write(f"remove {name}\n")
    print(f"eco: {len(changed)} registers changed, {len(added)} added, {len(new_cells)} gates copied, "
          f"{len(removed)} gates removed, {len(net_map)} nets mapped")


if __name__ == "__main__":
    main()
