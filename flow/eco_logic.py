"""Netlists, Liberty functions and random-pattern values for the ECO scripts.

Every net of a flat netlist gets a value over random values of every register
output and input pin, so that nets of two netlists can be matched by function.
"""
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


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
