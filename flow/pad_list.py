import argparse
import fnmatch
import re
import sys
from pathlib import Path

PAD_CLASSES = {"PAD INPUT": "in", "PAD OUTPUT": "out", "PAD INOUT": "inout", "PAD POWER": "supply"}
PIN_DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_USES = {"POWER": "power", "GROUND": "ground"}
SIGNAL_DIRECTIONS = ("in", "out", "inout")
DIRECTION_WORDS = {"in": "an input", "out": "an output", "inout": "bidirectional"}
ROTATED = {"W", "E", "FW", "FE"}
EDGES = ("west", "east", "north", "south")
EDGE_STARTS = {"west": "south-west", "east": "south-east", "north": "north-west", "south": "south-west"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"\s[+;](?=\s|$)")
LITERAL = re.compile(r"``([^`]+)``")
BUS = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_def(path, macros):
    layout = {"dbu": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["dbu"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    layout["die"] = [int(number) for number in re.findall(r"-?\d+", text)]
                elif words[:1] and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                statement = []
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            else:
                continue

            # a net's connections end at its first option, before the routing
            if section in ("SPECIALNETS", "NETS"):
                joined = " ".join(statement)
                end = HEADER_END.search(joined)
                if end:
                    add_net(layout, joined[:end.start()])
                    statement = []
            elif text.endswith(";"):
                joined = " ".join(statement)
                if section == "COMPONENTS":
                    add_component(layout, joined, macros)
                else:
                    add_pin(layout, joined)
                statement = []

    if layout["dbu"] is None or layout["die"] is None or len(layout["die"]) != 4:
        stop(f"{path} has no units or die area")
    scale = 1.0 / layout["dbu"]
    layout["die"] = tuple(value * scale for value in layout["die"])
    for name, component in layout["components"].items():
        x, y = component["origin"]
        if macros[component["master"]]["size"] is None:
            stop(f"the LEF gives no size for {component['master']} of {name}")
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        component["box"] = (x * scale, y * scale, x * scale + width, y * scale + height)
    return layout


def add_component(layout, text, macros):
    match = COMPONENT.match(text)
    if not match:
        words = text.split()
        if len(words) > 2 and words[2] in macros:
            stop(f"pad component {words[1]} is not placed")
        return
    name, master, x, y, orient = match.groups()
    if master in macros:
        layout["components"][name] = {"master": master, "origin": (int(x), int(y)), "orient": orient}


def add_pin(layout, text):
    name = text.split()[1]
    fields = {key: value for key, value in re.findall(r"\+\s+(NET|DIRECTION|USE)\s+(\S+)", text)}
    layout["pins"][name] = fields


def add_net(layout, text):
    name = text.split()[1]
    connections = CONNECTION.findall(text)
    if any(instance in layout["components"] for instance, _ in connections):
        layout["nets"].setdefault(name, set()).update(connections)


def close(a, b):
    return abs(a - b) < 1e-6


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


def edge_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def faces(pad_box, bond_box, edge):
    px0, py0, px1, py1 = pad_box
    bx0, by0, bx1, by1 = bond_box
    if edge == "west":
        return close(bx1, px0) and overlap(py0, py1, by0, by1)
    if edge == "east":
        return close(bx0, px1) and overlap(py0, py1, by0, by1)
    if edge == "south":
        return close(by1, py0) and overlap(px0, px1, bx0, bx1)
    return close(by0, py1) and overlap(px0, px1, bx0, bx1)


def net_of(layout, instance, pin):
    found = [name for name, connections in layout["nets"].items() if (instance, pin) in connections]
    return found[0] if len(found) == 1 else None


def build_pads(layout, macros, failures):
    components = layout["components"]
    die = layout["die"]
    bonds = {name: item for name, item in components.items() if macros[item["master"]]["class"] == "COVER"}
    pads = []
    matched = set()
    for name, item in sorted(components.items()):
        kind = macros[item["master"]]["class"]
        if kind not in PAD_CLASSES:
            continue
        # The bond pads are components of their own, so each is matched to the pad
        # whose outer side it abuts, and its name and net are checked against that pad.
        edge = edge_of(item["box"], die)
        facing = [bond for bond, other in bonds.items() if faces(item["box"], other["box"], edge)]
        if len(facing) != 1:
            failures.append(f"pad {name} has {len(facing)} bond pads on its outer side, not one")
            continue
        bond = facing[0]
        matched.add(bond)
        if bond != f"IO_BOND_{name}":
            failures.append(f"pad {name} faces bond pad {bond}, whose name belongs to another pad")
        bx0, by0, bx1, by1 = bonds[bond]["box"]
        x0, y0, x1, y1 = item["box"]
        pad = {
            "instance": name,
            "cell": item["master"],
            "edge": edge,
            "offset": (y0 + y1) / 2 - die[1] if edge in ("west", "east") else (x0 + x1) / 2 - die[0],
            "bond": ((bx0 + bx1) / 2, (by0 + by1) / 2),
        }

        # port or supply net
        bond_net = net_of(layout, bond, "pad")
        port = None
        if bond_net is not None:
            port = next((pin for instance, pin in layout["nets"][bond_net] if instance == "PIN"), None)
        if port is None or port not in layout["pins"]:
            failures.append(f"bond pad {bond} is on no net with a chip pin")
            continue
        pin = layout["pins"][port]

        if PAD_CLASSES[kind] == "supply":
            pad["name"] = bond_net
            pad["direction"] = SUPPLY_USES.get(pin.get("USE"), "supply")
            pad["drive"] = ""
        else:
            if net_of(layout, name, "pad") != bond_net:
                failures.append(f"pad {name} and its bond pad {bond} are on different nets")
            direction = PIN_DIRECTIONS.get(pin.get("DIRECTION"), "unknown")
            if direction != PAD_CLASSES[kind]:
                failures.append(f"port {port} is {DIRECTION_WORDS.get(direction, direction)} at its pin, "
                                f"but its pad cell {item['master']} is {DIRECTION_WORDS[PAD_CLASSES[kind]]}")
            strength = re.search(r"(\d+)mA", item["master"])
            pad["name"] = port
            pad["direction"] = direction
            pad["drive"] = f"{strength.group(1)} mA" if strength else "none"
        pads.append(pad)

    for bond in sorted(set(bonds) - matched):
        failures.append(f"bond pad {bond} faces no pad")
    for edge in EDGES:
        row = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["offset"])
        for order, pad in enumerate(row, 1):
            pad["order"] = order
    return pads


def section(lines, title):
    def heading(index):
        if index + 1 >= len(lines) or not lines[index].strip() or lines[index].startswith(" "):
            return False
        underline = lines[index + 1].rstrip()
        return len(underline) >= len(lines[index].rstrip()) and len(set(underline)) == 1 and underline[0] in "=-~^"

    for start in range(len(lines)):
        if lines[start].strip() == title and heading(start):
            end = start + 2
            while end < len(lines) and not heading(end):
                end += 1
            return lines[start + 2:end]
    stop(f"the interface chapter has no section {title}")


def list_tables(lines):
    tables = []
    prose = []
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            prose.append(lines[index])
            index += 1
            continue
        rows = []
        base = None
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            line = lines[index]
            indent = len(line) - len(line.lstrip())
            text = line.strip()
            if re.match(r"^\* -( |$)", text):
                base = indent
                rows.append([text[3:].strip()])
            elif base is not None and indent == base + 2 and re.match(r"^-( |$)", text):
                rows[-1].append(text[1:].strip())
            elif rows and text and indent > base + 2:
                rows[-1][-1] = f"{rows[-1][-1]} {text}".strip()
            index += 1
        tables.append(rows)
    return tables, prose


def columns(table, names, title):
    header = table[0]
    missing = [name for name in names if name not in header]
    if missing:
        stop(f"the {title} table has no column {', '.join(missing)}")
    return [header.index(name) for name in names]


def expand(name):
    bus = BUS.match(name)
    if bus:
        base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        step = 1 if high >= low else -1
        return [f"{base}[{bit}]" for bit in range(low, high + step, step)]
    return [name]


def split_bit(name):
    bit = BIT.match(name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, None)


def bus_name(base, bits):
    if bits == {None}:
        return base
    ordered = sorted(bits)
    if ordered == list(range(ordered[0], ordered[-1] + 1)):
        return f"{base}[{ordered[-1]}:{ordered[0]}]" if len(ordered) > 1 else f"{base}[{ordered[0]}]"
    return f"{base}[{','.join(str(bit) for bit in ordered)}]"


def read_interface(path):
    lines = Path(path).read_text().splitlines()

    tables, prose = list_tables(section(lines, "Ports"))
    if not tables:
        stop("the interface chapter's Ports section has no table")
    table = tables[0]
    names = ["Port", "Edge", "Direction", "Pad cell"]
    port_column, edge_column, direction_column, cell_column = columns(table, names, "Ports")
    ports = {}
    for row in table[1:]:
        for literal in LITERAL.findall(row[port_column]):
            for name in expand(literal):
                if name in ports:
                    stop(f"the interface chapter lists port {name} twice")
                ports[name] = {"edge": row[edge_column], "direction": row[direction_column], "cell": row[cell_column]}
    table_cells = {port["cell"] for port in ports.values()}
    supply_cells = sorted(set(re.findall(r"sg13g2_\w+", " ".join(prose))) - table_cells)
    if not supply_cells:
        stop("the interface chapter names no supply pad cells")

    tables, prose = list_tables(section(lines, "Board timing"))
    if not tables:
        stop("the interface chapter's Board timing section has no table")
    table = tables[0]
    ports_column, reference_column, budget_column = columns(table, ["Ports", "Reference", "Budget"], "Board timing")
    budgets = []
    for row in table[1:]:
        budgets.append({
            "patterns": LITERAL.findall(row[ports_column]),
            "reference": row[reference_column],
            "budget": row[budget_column],
        })
    static = set()
    for sentence in re.split(r"(?<=\.)\s+", " ".join(prose)):
        if "static output" in sentence:
            static.update(LITERAL.findall(sentence))
    return ports, supply_cells, budgets, static


def attach_budgets(pads, budgets, static, failures):
    signals = [pad for pad in pads if pad["direction"] in SIGNAL_DIRECTIONS]
    references = set()
    for budget in budgets:
        references.update(LITERAL.findall(budget["reference"]))
        for pattern in budget["patterns"]:
            if not any(fnmatch.fnmatchcase(split_bit(pad["name"])[0], pattern) for pad in signals):
                failures.append(f"the board timing names {pattern}, which matches no port of the layout")
    for pad in signals:
        base = split_bit(pad["name"])[0]
        found = [budget for budget in budgets
                 if any(fnmatch.fnmatchcase(base, pattern) for pattern in budget["patterns"])]
        if len(found) > 1:
            failures.append(f"port {pad['name']} has {len(found)} board budgets")
        if found:
            pad["reference"] = found[0]["reference"]
            pad["budget"] = found[0]["budget"]
        elif base in references:
            pad["reference"] = ""
            pad["budget"] = "none, reference clock"
        elif base in static:
            pad["reference"] = ""
            pad["budget"] = "none, static output"
        else:
            pad["reference"] = ""
            pad["budget"] = "none"


def compare(pads, ports, supply_cells, failures):
    layout = {pad["name"]: pad for pad in pads if pad["direction"] in SIGNAL_DIRECTIONS}
    layout_bases = {}
    for name in layout:
        base, bit = split_bit(name)
        layout_bases.setdefault(base, set()).add(bit)
    chapter_bases = {}
    for name in ports:
        base, bit = split_bit(name)
        chapter_bases.setdefault(base, set()).add(bit)

    for base in sorted(set(layout_bases) | set(chapter_bases)):
        if base not in chapter_bases:
            name = bus_name(base, layout_bases[base])
            failures.append(f"port {name} is in the layout but not in the interface chapter")
            continue
        if base not in layout_bases:
            name = bus_name(base, chapter_bases[base])
            failures.append(f"port {name} is in the interface chapter but not in the layout")
            continue
        if layout_bases[base] != chapter_bases[base]:
            failures.append(f"port {base} is {bus_name(base, layout_bases[base])} in the layout "
                            f"and {bus_name(base, chapter_bases[base])} in the interface chapter")
            continue

        names = [name for name in layout if split_bit(name)[0] == base]
        for key in ("edge", "direction", "cell"):
            differences = {}
            for name in names:
                ours = layout[name][key]
                theirs = ports[name][key]
                if ours != theirs:
                    differences[name] = (ours, theirs)
            if len(differences) == len(names) and len(set(differences.values())) == 1:
                differences = {bus_name(base, layout_bases[base]): next(iter(differences.values()))}
            for name, (ours, theirs) in sorted(differences.items()):
                verb, ours = describe(key, ours)
                theirs = describe(key, theirs)[1]
                failures.append(f"port {name} {verb} {ours} in the layout and {theirs} in the interface chapter")

    for edge in EDGES:
        cells = [pad["cell"] for pad in pads if pad["edge"] == edge and pad["direction"] not in SIGNAL_DIRECTIONS]
        for cell in supply_cells:
            if cells.count(cell) != 1:
                count = cells.count(cell)
                failures.append(f"the {edge} edge has {count} {cell} pads, and the interface chapter gives one")
        for cell in sorted(set(cells) - set(supply_cells)):
            failures.append(f"the {edge} edge has a supply pad {cell}, which the interface chapter does not name")


def describe(key, value):
    if key == "edge":
        return "is", f"on the {value} edge"
    if key == "direction":
        return "is", DIRECTION_WORDS.get(value, repr(value))
    return "uses", value


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") if value % 1 else f"{value:.1f}"


def write_table(pads, source, out):
    lines = [
        f".. Generated by flow/pad_list.py from {source}, with the budgets of the interface chapter. Do not edit.",
        "",
    ]
    header = ["No.", "Pad", "Instance", "Cell", "Direction", "Drive", "Offset (um)", "Bond pad centre (um)",
              "Reference", "Budget"]
    for edge in EDGES:
        row = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["order"])
        lines += [
            f".. list-table:: {edge.capitalize()} edge, from the {EDGE_STARTS[edge]} corner",
            "   :header-rows: 1",
            "",
        ]
        rows = [header]
        for pad in row:
            x, y = pad["bond"]
            rows.append([
                str(pad["order"]),
                f"``{pad['name']}``",
                f"``{pad['instance']}``",
                pad["cell"],
                pad["direction"],
                pad["drive"],
                number(pad["offset"]),
                f"{number(x)}, {number(y)}",
                pad.get("reference", ""),
                pad.get("budget", ""),
            ])
        for cells in rows:
            lines.append(f"   * - {cells[0]}".rstrip())
            for cell in cells[1:]:
                lines.append(f"     - {cell}".rstrip())
        lines.append("")
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        if not any(item["class"] == "COVER" for item in macros.values()):
            stop("no bond pad macro in the LEFs")
        layout = read_def(args.def_file, macros)
        ports, supply_cells, budgets, static = read_interface(args.interface)
    except OSError as error:
        stop(str(error))

    # pad table and comparison
    failures = []
    pads = build_pads(layout, macros, failures)
    if not pads:
        stop(f"no pads in {args.def_file}")
    attach_budgets(pads, budgets, static, failures)
    compare(pads, ports, supply_cells, failures)
    write_table(pads, args.def_file, args.out)

    signals = sum(pad["direction"] in SIGNAL_DIRECTIONS for pad in pads)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        count = f"{len(failures)} difference" + ("s" if len(failures) > 1 else "")
        print(f"pad list: {count} between the layout and the interface chapter")
        sys.exit(1)
    print(f"pad list: {len(pads)} pads, {signals} signal ports as in the interface chapter, written to {args.out}")


main()
