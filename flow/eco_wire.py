#!/usr/bin/env python3
"""Metal-only wiring edits on a routed DEF: the cut before the scratch route, the splice after it."""

import argparse
import collections
import contextlib
import io
import json
import os
import re
import sys

CUT_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
NEW_LAYERS = CUT_LAYERS
ORIENTS = ("N", "S", "FN", "FS")


class EcoError(Exception):
    pass


# lef

def lef_lines(path):
    """Statements of a LEF file; headers and END lines stand alone."""
    with open(path) as handle:
        lines = [re.sub(r"#.*", "", line).split() for line in handle]
    pending = []
    for words in lines:
        if not words:
            continue
        if not pending and (words[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "VIA", "Via")
                            or (words[0] == "LAYER" and words[-1] != ";")):
            yield words
            continue
        pending.extend(words)
        if pending[-1] == ";":
            yield pending[:-1]
            pending = []


class Library:
    def __init__(self, paths, dbu=1000):
        self.dbu = dbu
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def scale(self, value):
        return int(round(float(value) * self.dbu))

    def read(self, path):
        layer = via = macro = pin = None
        geometry = None
        obstruction = False
        skip = None
        for words in lef_lines(path):
            head = words[0]
            if skip is not None:
                if head == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
                continue
            if head == "END":
                name = words[1] if len(words) > 1 else None
                if name is None:
                    geometry = None
                    obstruction = False
                elif name == via:
                    via = None
                elif name == layer:
                    layer = None
                elif name == pin:
                    pin = None
                elif name == macro:
                    macro = None
                continue
            if macro is None and via is None and layer is None:
                if head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip = head
                elif head in ("SITE", "VIARULE", "NONDEFAULTRULE"):
                    skip = words[1]
                elif head == "LAYER" and words[1] in self.layers:
                    skip = words[1]
                elif head == "LAYER":
                    layer = words[1]
                    self.layers[layer] = {"type": None, "width": None}
                    self.order.append(layer)
                elif head in ("VIA", "Via"):
                    via = words[1]
                    self.vias[via] = []
                    geometry = None
                elif head == "MACRO":
                    macro = words[1]
                    self.macros[macro] = {"size": (0, 0), "origin": (0, 0), "pins": {}}
                continue
            if layer is not None:
                if head == "TYPE":
                    self.layers[layer]["type"] = words[1]
                elif head == "WIDTH" and len(words) == 2:
                    self.layers[layer]["width"] = self.scale(words[1])
                elif head == "AREA" and len(words) == 2:
                    self.layers[layer]["area"] = float(words[1]) * self.dbu * self.dbu
                elif head == "DIRECTION":
                    self.layers[layer]["direction"] = words[1]
                continue
            if via is not None:
                if head == "LAYER":
                    geometry = words[1]
                elif head == "RECT":
                    self.vias[via].append((geometry, self.rect(words[1:5])))
                continue
            if head == "SIZE":
                self.macros[macro]["size"] = (self.scale(words[1]), self.scale(words[3]))
            elif head == "ORIGIN":
                self.macros[macro]["origin"] = (self.scale(words[1]), self.scale(words[2]))
            elif head == "PIN":
                pin = words[1]
                self.macros[macro]["pins"][pin] = []
            elif head == "OBS":
                obstruction = True
            elif head == "PORT":
                geometry = None
            elif head == "LAYER":
                geometry = words[1]
            elif head in ("RECT", "POLYGON") and pin is not None and not obstruction:
                values = words[1:]
                if values[0] == "MASK":
                    values = values[2:]
                numbers = [self.scale(value) for value in values]
                xs, ys = numbers[0::2], numbers[1::2]
                self.macros[macro]["pins"][pin].append((geometry, (min(xs), min(ys), max(xs), max(ys))))

    def rect(self, values):
        x1, y1, x2, y2 = (self.scale(value) for value in values)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# def

def def_statements(lines):
    """Statements of a DEF section, each a list of line indices."""
    group = []
    for index, line in enumerate(lines):
        group.append(index)
        if line.rstrip().endswith(";"):
            yield group
            group = []
    if group:
        raise EcoError("a DEF statement has no end: " + lines[group[0]].strip())


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


class Net:
    def __init__(self, name, pins, attributes, routing, special=False):
        self.name = name
        self.pins = pins
        self.attributes = attributes
        self.routing = routing
        self.special = special

    def header(self):
        words = ["-", self.name]
        for inst, pin in self.pins:
            words.append("( %s %s )" % (inst, pin))
        line = "    " + " ".join(words)
        if self.attributes:
            line += " " + self.attributes
        return line

    def lines(self):
        if not self.routing:
            return [self.header() + " ;"]
        out = [self.header()]
        for number, statement in enumerate(self.routing):
            out.append("      %s %s" % ("+ ROUTED" if number == 0 else "NEW", statement))
        out[-1] += " ;"
        return out


def parse_net(lines):
    text = " ".join(line.strip() for line in lines)
    if not text.endswith(";"):
        raise EcoError("unended net: " + text[:80])
    text = text[:-1].rstrip()
    match = re.match(r"^-\s+(\S+)\s*(.*)$", text)
    if not match:
        raise EcoError("unparsed net: " + text[:80])
    name, rest = match.group(1), match.group(2)
    parts = re.split(r"\s(?=\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s)|\sNEW\s", " " + rest)
    head = parts[0].strip()
    routing = []
    for part in parts[1:]:
        part = part.strip()
        kind = re.match(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD)\s+(.*)$", part)
        if kind:
            if kind.group(1) != "ROUTED":
                raise EcoError("net %s has %s wiring, which this script does not keep" % (name, kind.group(1)))
            part = kind.group(2)
        if re.search(r"\s\+\s", " " + part + " "):
            raise EcoError("net %s has attributes behind its wiring: %s" % (name, part[:80]))
        routing.append(part)
    pins = []
    position = 0
    while True:
        found = re.match(r"\s*\(\s*(\S+)\s+(\S+)\s*\)", head[position:])
        if not found:
            break
        pins.append((found.group(1), found.group(2)))
        position += found.end()
    attributes = head[position:].strip()
    if attributes and not attributes.startswith("+"):
        raise EcoError("unparsed connections of net %s: %s" % (name, attributes[:80]))
    return Net(name, pins, attributes, routing)


class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        for index, line in enumerate(self.lines):
            found = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS)\s+(\d+)\s*;", line)
            if found:
                start = index
                name = found.group(1)
                for end in range(index + 1, len(self.lines)):
                    if self.lines[end].startswith("END " + name):
                        break
                else:
                    raise EcoError("no END " + name)
                self.sections[name] = (start, end)
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise EcoError("the DEF has no %s section" % name)
        found = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40]))
        self.dbu = int(found.group(1)) if found else 1000
        self.components = collections.OrderedDict()
        start, end = self.sections["COMPONENTS"]
        body = self.lines[start + 1:end]
        for group in def_statements(body):
            text = " ".join(body[index].strip() for index in group)
            words = tokens(text)
            if words[0] != "-":
                raise EcoError("unparsed component: " + text[:80])
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[words[1]] = {"master": words[2], "place": place, "text": text}
        self.nets = collections.OrderedDict()
        start, end = self.sections["NETS"]
        body = self.lines[start + 1:end]
        for group in def_statements(body):
            net = parse_net([body[index] for index in group])
            if net.name in self.nets:
                raise EcoError("net %s twice" % net.name)
            self.nets[net.name] = net
        self.special = collections.OrderedDict()
        if "SPECIALNETS" in self.sections:
            start, end = self.sections["SPECIALNETS"]
            body = self.lines[start + 1:end]
            for group in def_statements(body):
                text = " ".join(body[index].strip() for index in group)
                self.special[text.split()[1]] = text
        self.pins_text = []
        if "PINS" in self.sections:
            start, end = self.sections["PINS"]
            self.pins_text = [line.strip() for line in self.lines[start + 1:end]]

    def write(self, path):
        start, end = self.sections["NETS"]
        out = self.lines[:start]
        out.append("NETS %d ;" % len(self.nets))
        for net in self.nets.values():
            out.extend(net.lines())
        out.extend(self.lines[end:])
        with open(path, "w") as handle:
            handle.write("\n".join(out))

    def find_component(self, name):
        if name in self.components:
            return name
        escaped = re.sub(r"([\[\]])", r"\\\1", name.replace("\\", ""))
        if escaped in self.components:
            return escaped
        plain = {key.replace("\\", ""): key for key in self.components}
        if name.replace("\\", "") in plain:
            return plain[name.replace("\\", "")]
        raise EcoError("no component " + name)

    def find_net(self, name):
        if name in self.nets:
            return name
        plain = name.replace("\\", "")
        for key in self.nets:
            if key.replace("\\", "") == plain:
                return key
        return None


# geometry

def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Shapes:
    """Rectangles of the routing statements of one net."""

    def __init__(self, library, net, ndr_widths):
        self.library = library
        self.net = net
        self.ndr = ndr_widths
        self.statements = [self.parse(text) for text in net.routing]

    def width(self, layer, taper):
        if not taper and self.ndr and layer in self.ndr:
            return self.ndr[layer]
        width = self.library.layers.get(layer, {}).get("width")
        if width is None:
            raise EcoError("layer %s has no width in the LEF" % layer)
        return width

    def parse(self, text):
        words = tokens(text)
        layer = words[0]
        position = 1
        taper = False
        if position < len(words) and words[position] == "TAPER":
            taper = True
            position += 1
        elif position < len(words) and words[position] == "TAPERRULE":
            raise EcoError("net %s has a TAPERRULE, which this script does not read" % self.net.name)
        if position < len(words) and words[position] == "MASK":
            position += 2
        rects = []
        points = []
        last = None
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                if last is not None and points:
                    rects.append((layer, self.segment(layer, taper, last, (x, y), points[-1][2], ext)))
                last = (x, y)
                points.append((x, y, ext))
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:close])
                rects.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                position = close + 1
            elif word == "VIRTUAL":
                raise EcoError("net %s has VIRTUAL wiring" % self.net.name)
            elif word == "MASK":
                position += 2
            else:
                via = self.library.vias.get(word)
                if via is None:
                    raise EcoError("via %s of net %s is not in the LEF" % (word, self.net.name))
                for via_layer, box in via:
                    rects.append((via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
                metals = [name for name, _ in via if self.library.layers[name]["type"] == "ROUTING"]
                others = [name for name in metals if name != layer]
                if others:
                    layer = others[0]
                points = []
                position += 1
                if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise EcoError("rotated via in net %s" % self.net.name)
        return rects

    def segment(self, layer, taper, start, end, start_ext, end_ext):
        half = self.width(layer, taper) // 2
        first = half if start_ext is None else start_ext
        second = half if end_ext is None else end_ext
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            if x1 > x2:
                x1, x2, first, second = x2, x1, second, first
            return (x1 - first, y1 - half, x2 + second, y1 + half)
        if x1 == x2:
            if y1 > y2:
                y1, y2, first, second = y2, y1, second, first
            return (x1 - half, y1 - first, x1 + half, y2 + second)
        raise EcoError("diagonal wire in net %s" % self.net.name)


def transform(rect, size, origin, place):
    _, x, y, orient = place
    width, height = size
    x1, y1, x2, y2 = rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise EcoError("orientation %s is not handled" % orient)
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def pin_shapes(design, library, inst, pin):
    if inst == "PIN":
        return []
    component = design.components[inst]
    macro = library.macros.get(component["master"])
    if macro is None or pin not in macro["pins"]:
        raise EcoError("no pin %s on %s (%s)" % (pin, inst, component["master"]))
    if component["place"] is None:
        raise EcoError("%s is not placed" % inst)
    return [(layer, transform(box, macro["size"], macro["origin"], component["place"]))
            for layer, box in macro["pins"][pin]]


def touching(first, second, library):
    for layer, box in first:
        for other_layer, other in second:
            if layer == other_layer and library.layers[layer]["type"] == "ROUTING" and overlap(box, other):
                return True
    return False


def rule_widths(design):
    rules = {}
    current = None
    for line in design.lines[:design.sections["COMPONENTS"][0]]:
        head = re.match(r"^\s*-\s+(\S+)\s*$", line)
        if head:
            current = head.group(1)
            rules[current] = {}
            continue
        hit = re.match(r"^\s*\+ LAYER (\S+) WIDTH (\d+)", line)
        if hit and current is not None:
            rules[current][hit.group(1)] = int(hit.group(2))
    return rules


def net_shapes(design, library, net, rules):
    found = re.search(r"\+ NONDEFAULTRULE (\S+)", net.attributes)
    widths = rules.get(found.group(1)) if found else None
    if found and widths is None:
        raise EcoError("net %s has rule %s, which the DEF does not define" % (net.name, found.group(1)))
    return Shapes(library, net, widths).statements


def graph(statements, anchors, library):
    """Adjacency between statements (ints) and anchors (('pin', k))."""
    adjacency = collections.defaultdict(set)
    grid = collections.defaultdict(list)
    step = 2000
    for number, rects in enumerate(statements):
        adjacency[number]
        for layer, box in rects:
            if library.layers[layer]["type"] != "ROUTING":
                continue
            for gx in range(box[0] // step, box[2] // step + 1):
                for gy in range(box[1] // step, box[3] // step + 1):
                    grid[(layer, gx, gy)].append((number, box))
    for cell in grid.values():
        for first in range(len(cell)):
            for second in range(first + 1, len(cell)):
                (a, box_a), (b, box_b) = cell[first], cell[second]
                if a != b and overlap(box_a, box_b):
                    adjacency[a].add(b)
                    adjacency[b].add(a)
    for key, shapes in anchors.items():
        adjacency[key]
        for number, rects in enumerate(statements):
            if touching(rects, shapes, library):
                adjacency[key].add(number)
                adjacency[number].add(key)
    return adjacency


def reach(adjacency, start, allowed):
    seen = set(start)
    todo = list(start)
    while todo:
        node = todo.pop()
        for other in adjacency[node]:
            if other not in seen and allowed(other):
                seen.add(other)
                todo.append(other)
    return seen


def statement_layers(rects):
    return {layer for layer, _ in rects}


def joined_pins(adjacency, anchors, gone):
    """Anchors that reach the first anchor without the nodes in gone."""
    if not anchors:
        return set()
    first = anchors[0]
    seen = reach(adjacency, [first], lambda node: node not in gone)
    return {key for key in anchors if key in seen}


def cut_net(design, library, net, lost, fresh, rules):
    """Removes the wiring that served the lost pins alone; returns a report."""
    statements = net_shapes(design, library, net, rules)
    kept_pins = [pin for pin in net.pins if pin not in lost and pin not in fresh]
    anchors = {("pin", number): pin_shapes(design, library, *pin) for number, pin in enumerate(kept_pins)}
    losing = {("lost", number): pin_shapes(design, library, *pin) for number, pin in enumerate(lost)}
    adjacency = graph(statements, {**anchors, **losing}, library)
    keys = list(anchors)

    # the pins that stay must stay joined without the lost ones
    gone = set(losing)
    if joined_pins(adjacency, keys, gone) != set(keys):
        raise EcoError("net %s: pins %s are joined only through a pin that leaves"
                       % (net.name, [kept_pins[key[1]] for key in keys]))

    # A statement goes when it is reached from a lost pin, lies below Via3,
    # touches no pin that stays and keeps no pin from the others. Shapes of a
    # net overlap one another, so a test of blocks in the graph would keep
    # every stub: each is tried on its own instead.
    def candidate(node):
        return (isinstance(node, int) and node not in gone
                and not any(key in adjacency[node] for key in anchors)
                and statement_layers(statements[node]) <= set(CUT_LAYERS))

    report = []
    for key, pin in zip(losing, lost):
        stub = []
        todo = [node for node in adjacency[key] if candidate(node)]
        while todo:
            node = todo.pop(0)
            if not candidate(node):
                continue
            if joined_pins(adjacency, keys, gone | {node}) != set(keys):
                continue
            gone.add(node)
            stub.append(node)
            todo.extend(other for other in adjacency[node] if candidate(other))
        report.append({"pin": "%s/%s" % pin, "statements": [net.routing[number] for number in sorted(stub)]})
    removed = {node for node in gone if isinstance(node, int)}

    # nothing that stays may touch a pin that leaves
    for key, pin in zip(losing, lost):
        for number in adjacency[key]:
            if isinstance(number, int) and number not in removed:
                raise EcoError("net %s: %s still touches %s/%s after the cut, so the pin joins wiring of"
                               " other pins and can't leave without new wiring of the net"
                               % (net.name, net.routing[number], pin[0], pin[1]))

    # wiring that stays above a pin that leaves can block the way into it
    for key, pin in zip(losing, lost):
        for node in range(len(statements)):
            if node in removed:
                continue
            for layer, box in statements[node]:
                if layer == "Metal2" and any(overlap(box, pin_box) for _, pin_box in losing[key]):
                    print("cut: warning: %s keeps %s over %s/%s, which can block the way into the pin"
                          % (net.name, net.routing[node], pin[0], pin[1]))
                    break

    # a via left with only its own metal on a layer gets a patch to the
    # layer's minimum area
    patches = []
    for node in range(len(statements)):
        if node in removed or not any(other in removed for other in adjacency[node] if isinstance(other, int)):
            continue
        words = tokens(net.routing[node])
        if words[-1] not in library.vias:
            continue
        x, y = int(words[2]), int(words[3])
        for layer, box in statements[node]:
            info = library.layers[layer]
            if info["type"] != "ROUTING" or not info.get("area"):
                continue
            if any(other_layer == layer and overlap(box, pin_box)
                   for key in anchors for other_layer, pin_box in anchors[key]):
                continue
            around = [other for other in adjacency[node] if isinstance(other, int) and other not in removed
                      and any(other_layer == layer and overlap(box, other_box)
                              for other_layer, other_box in statements[other])]
            if any(tokens(net.routing[other])[-1] not in library.vias and "RECT" not in tokens(net.routing[other])
                   for other in around):
                continue
            boxes = [box] + [other_box for other in around for other_layer, other_box in statements[other]
                             if other_layer == layer]
            x1, y1 = min(b[0] for b in boxes), min(b[1] for b in boxes)
            x2, y2 = max(b[2] for b in boxes), max(b[3] for b in boxes)
            if (x2 - x1) * (y2 - y1) >= info["area"]:
                continue
            if info.get("direction") == "VERTICAL":
                half = (x2 - x1) // 2
                length = -(-int(info["area"]) // (x2 - x1))
                length += (-length) % 10
                patches.append("%s ( %d %d ) RECT ( %d %d %d %d )" % (layer, x, y, x1 - x, -length // 2, x2 - x, length // 2))
            else:
                length = -(-int(info["area"]) // (y2 - y1))
                length += (-length) % 10
                patches.append("%s ( %d %d ) RECT ( %d %d %d %d )" % (layer, x, y, -length // 2, y1 - y, length // 2, y2 - y))

    # shapes left without a pin are reported, not removed
    seen = reach(adjacency, keys[:1], lambda node: node not in gone) if keys else set()
    floating = [net.routing[node] for node in range(len(statements)) if node not in removed and node not in seen]
    patches = list(dict.fromkeys(patches))
    net.routing = [text for number, text in enumerate(net.routing) if number not in removed] + patches
    for text in patches:
        print("cut: %s gets a patch for the minimum area: %s" % (net.name, text))
    return report, floating


# length of wiring by layer

def lengths(library, net, statements_rects):
    totals = collections.Counter()
    for text, rects in zip(net, statements_rects):
        words = tokens(text)
        for layer, box in rects:
            kind = library.layers[layer]["type"]
            if kind == "CUT":
                totals[layer] += 1
        points = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", text)
        if len(points) >= 2 and "RECT" not in words:
            last = None
            layer = words[0]
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    totals[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    return totals


def format_lengths(library, totals):
    parts = []
    for layer in library.order:
        if layer in totals:
            if library.layers[layer]["type"] == "CUT":
                parts.append("%s %d" % (layer, totals[layer]))
            else:
                parts.append("%s %.2f um" % (layer, totals[layer] / library.dbu))
    return ", ".join(parts) if parts else "none"


# commands

def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            shape = {"disconnect": 3, "connect": 4, "net": 2}
            if words[0] not in shape or len(words) != shape[words[0]]:
                raise EcoError("%s line %d: unparsed edit: %s" % (path, number, line.strip()))
            edits.append(words)
    if not edits:
        raise EcoError("%s holds no edit" % path)
    return edits


def join_point(design, library, net, pin, rules):
    """Nearest point of the Metal1 to Metal3 wiring of a net to a pin, as a box on that layer."""
    shapes = pin_shapes(design, library, *pin)
    return nearest_wiring(design, library, net, shapes, rules, pin)


AVOID = collections.defaultdict(list)


def read_avoid(path):
    """Places where a connector broke a rule in an earlier round, by net."""
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 6:
                    AVOID[words[0]].append(tuple(int(value) for value in words[2:]))


def avoided(net, box, margin):
    return any(box[0] < other[2] + margin and other[0] < box[2] + margin
               and box[1] < other[3] + margin and other[1] < box[3] + margin for other in AVOID[net])


def nearest_wiring(design, library, net, shapes, rules, pin):
    """Nearest point of the Metal1 to Metal3 wiring of a net to some shapes."""
    xs = [(box[0] + box[2]) // 2 for _, box in shapes]
    ys = [(box[1] + box[3]) // 2 for _, box in shapes]
    x, y = sum(xs) // len(xs), sum(ys) // len(ys)
    best = None
    for text, rects in zip(net.routing, net_shapes(design, library, net, rules)):
        words = tokens(text)
        if words[-1] in library.vias:
            # a via is a node of the wiring: a connector that ends on its point
            # joins the net there, on the highest of its metals up to Metal3
            via_x, via_y = int(words[2]), int(words[3])
            metals = [layer for layer, _ in rects if layer in ("Metal3", "Metal2", "Metal1")]
            if not metals:
                continue
            layer = min(metals, key=("Metal3", "Metal2", "Metal1").index)
            half = library.layers[layer]["width"] // 2
            rects = [(layer, (via_x - half, via_y - half, via_x + half, via_y + half))]
        elif "RECT" in words or len(re.findall(r"\(", text)) < 2 or len(rects) != 1:
            continue
        for layer, box in rects:
            if layer not in ("Metal1", "Metal2", "Metal3"):
                continue
            half = library.layers[layer]["width"] // 2
            if box[2] - box[0] < 2 * half or box[3] - box[1] < 2 * half:
                continue
            px = min(max(x, box[0] + half), box[2] - half)
            py = min(max(y, box[1] + half), box[3] - half)
            if avoided(net.name, (px - half, py - half, px + half, py + half), library.dbu):
                continue
            distance = abs(px - x) + abs(py - y)
            # Metal1 inside the rows is crowded by the cells' own pins
            cost = distance + (2000 if layer == "Metal1" else 0)
            if best is None or cost < best[0]:
                best = (cost, layer, (px - half, py - half, px + half, py + half), distance)
    if best is None:
        raise EcoError("net %s has no Metal1 to Metal3 wiring to join %s/%s to" % (net.name, pin[0], pin[1]))
    return best[1], best[2], best[3]


def command_cut(arguments):
    read_avoid(arguments.avoid)
    library = Library(arguments.lef)
    design = Design(arguments.base)
    rules = rule_widths(design)
    edits = read_edits(arguments.edits)
    owner = {}
    for net in design.nets.values():
        for pin in net.pins:
            owner[pin] = net.name

    lost = collections.defaultdict(list)
    fresh = collections.defaultdict(list)
    joins = []
    created = []
    touched = []
    for words in edits:
        if words[0] == "disconnect":
            pin = (design.find_component(words[1]), words[2])
            name = owner.pop(pin, None)
            if name is None:
                raise EcoError("%s/%s is on no net" % pin)
            design.nets[name].pins.remove(pin)
            lost[name].append(pin)
            touched.append(name)
        elif words[0] == "net":
            if design.find_net(words[1]) is not None:
                raise EcoError("net %s exists" % words[1])
            design.nets[words[1]] = Net(words[1], [], "+ USE SIGNAL", [])
            created.append(words[1])
        else:
            pin = (design.find_component(words[1]), words[2])
            pin_shapes(design, library, *pin)
            if pin in owner:
                raise EcoError("%s/%s is still on net %s" % (pin[0], pin[1], owner[pin]))
            name = design.find_net(words[3])
            if name is None:
                raise EcoError("no net " + words[3])
            if name in design.special:
                raise EcoError("net %s is a special net" % name)
            design.nets[name].pins.append(pin)
            owner[pin] = name
            fresh[name].append(pin)
            joins.append({"net": name, "inst": pin[0], "pin": pin[1]})
            touched.append(name)

    result = {"cuts": [], "joins": [], "created": created, "touched": []}
    for name in dict.fromkeys(touched):
        net = design.nets[name]
        if name in lost:
            before = net.routing[:]
            report, floating = cut_net(design, library, net, lost[name], fresh[name], rules)
            removed = [text for text in before if text not in net.routing]
            for item in report:
                item["net"] = name
                result["cuts"].append(item)
                print("cut: %s from %s, %d statements out: %s" % (item["pin"], name, len(item["statements"]),
                      format_lengths(library, lengths(library, item["statements"],
                                                      Shapes(library, Net(name, [], net.attributes, item["statements"]),
                                                             rules.get(rule_name(net))).statements))))
                for text in item["statements"]:
                    print("cut:   " + text)
            if floating:
                print("cut: %s keeps %d statements that join no pin" % (name, len(floating)))
            if len(removed) != sum(len(item["statements"]) for item in report):
                raise EcoError("net %s: a statement is written twice" % name)
        result["touched"].append(name)

    # each pin that joins a routed net is wired to the nearest point of its
    # Metal1 to Metal3 wiring; nets without wiring are routed whole
    routed = []
    for join in joins:
        net = design.nets[join["net"]]
        if join["net"] in created or not net.routing:
            continue
        # A pin that takes the place of a cut one joins where the cut was, so
        # that the old wiring up to there serves it and none is left hanging.
        if lost.get(join["net"]):
            shapes = pin_shapes(design, library, *lost[join["net"]][0])
            layer, box, _ = nearest_wiring(design, library, net, shapes, rules, (join["inst"], join["pin"]))
            centre = pin_shapes(design, library, join["inst"], join["pin"])[0][1]
            distance = abs((box[0] + box[2]) // 2 - (centre[0] + centre[2]) // 2) \
                + abs((box[1] + box[3]) // 2 - (centre[1] + centre[3]) // 2)
        else:
            layer, box, distance = join_point(design, library, net, (join["inst"], join["pin"]), rules)
        join.update({"layer": layer, "box": box, "distance": distance / library.dbu})
        result["joins"].append(join)
        routed.append(join["net"])
        print("cut: %s/%s joins %s on %s at %.3f %.3f, %.2f um away"
              % (join["inst"], join["pin"], join["net"], layer, (box[0] + box[2]) / 2 / library.dbu,
                 (box[1] + box[3]) / 2 / library.dbu, join["distance"]))
    for name in dict.fromkeys(name for name in touched if name not in routed):
        if not design.nets[name].routing and design.nets[name].pins:
            routed.append(name)
    routed += [name for name in created if design.nets[name].pins]
    result["routed"] = list(dict.fromkeys(routed))
    design.write(arguments.out)
    with open(arguments.report, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(arguments.nets, "w") as handle:
        for name in result["routed"]:
            handle.write("net %s\n" % name)
        for join in result["joins"]:
            handle.write("join %s %s %s %s %d %d %d %d\n" % (join["net"], join["inst"], join["pin"], join["layer"], *join["box"]))
    print("cut: %d pins cut, %d pins to join, %d new nets, %d nets touched"
          % (len(result["cuts"]), len(result["joins"]), len(created), len(result["touched"])))


def command_pins(arguments):
    """Says for each pin of a spare cell, and each pin of the other names given,
    whether it can leave its net."""
    library = Library(arguments.lef)
    design = Design(arguments.base)
    rules = rule_widths(design)
    counts = collections.Counter()
    with open(arguments.out, "w") as handle:
        for net in design.nets.values():
            for pin in net.pins:
                if pin[0] == "PIN" or not (pin[0].startswith(arguments.prefix) or pin[1] in arguments.also):
                    continue
                trial = Net(net.name, [p for p in net.pins if p != pin], net.attributes, net.routing[:])
                words = io.StringIO()
                try:
                    with contextlib.redirect_stdout(words):
                        cut_net(design, library, trial, [pin], [], rules)
                    state = "covered" if "warning" in words.getvalue() else "free"
                except EcoError:
                    state = "junction"
                counts[state] += 1
                handle.write("%s %s %s %s\n" % (pin[0], pin[1], net.name, state))
    print("pins: " + ", ".join("%d %s" % (counts[state], state) for state in ("free", "covered", "junction")))


def rule_name(net):
    found = re.search(r"\+ NONDEFAULTRULE (\S+)", net.attributes)
    return found.group(1) if found else None


def canonical(text):
    """A statement with every '*' written out, for comparison."""
    words = tokens(text)
    out = []
    last = None
    position = 0
    while position < len(words):
        if words[position] == "(" and words[position - 1] != "RECT":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            last = (x, y)
            out.extend(["(", x, y] + values[2:] + [")"])
            position = close + 1
        else:
            out.append(words[position])
            position += 1
    return " ".join(out)


def join_points(library, old, new):
    """Places where new statements touch the old wiring of the net."""
    points = []
    for text, rects in zip(new[0], new[1]):
        for old_text, old_rects in zip(old[0], old[1]):
            for layer, box in rects:
                for other_layer, other in old_rects:
                    if (layer == other_layer and library.layers[layer]["type"] == "ROUTING"
                            and overlap(box, other)):
                        points.append((layer, max(box[0], other[0]), max(box[1], other[1]), old_text))
    return points


def segment_of(text):
    """Layer, axis, fixed coordinate and span of a plain wire statement, else None."""
    words = tokens(text)
    if "RECT" in words or "TAPER" in words or len(words) != 9:
        return None
    x1, y1 = int(words[2]), int(words[3])
    x2 = x1 if words[6] == "*" else int(words[6])
    y2 = y1 if words[7] == "*" else int(words[7])
    if y1 == y2:
        return words[0], "x", y1, (min(x1, x2), max(x1, x2))
    if x1 == x2:
        return words[0], "y", x1, (min(y1, y2), max(y1, y2))
    return None


def trim(new, old):
    """New wire statements less the parts that run along old wire of the net.

    The connector ends on a block pin that sits on the old wire, so its last
    piece often lies on top of it, which the wiring check takes for a fault."""
    spans = collections.defaultdict(list)
    for text in old:
        found = segment_of(text)
        if found:
            layer, axis, fixed, span = found
            spans[(layer, axis, fixed)].append(span)
    out = []
    for text in new:
        found = segment_of(text)
        if not found:
            out.append(text)
            continue
        layer, axis, fixed, (low, high) = found
        pieces = [(low, high)]
        for old_low, old_high in spans[(layer, axis, fixed)]:
            next_pieces = []
            for start, end in pieces:
                if old_high <= start or old_low >= end:
                    next_pieces.append((start, end))
                    continue
                if start < old_low:
                    next_pieces.append((start, old_low))
                if end > old_high:
                    next_pieces.append((old_high, end))
            pieces = next_pieces
        for start, end in pieces:
            if axis == "x":
                out.append("%s ( %d %d ) ( %d * )" % (layer, start, fixed, end))
            else:
                out.append("%s ( %d %d ) ( * %d )" % (layer, fixed, start, end))
    return out


def command_splice(arguments):
    library = Library(arguments.lef)
    design = Design(arguments.patched)
    routed = Design(arguments.routed)
    rules = rule_widths(design)
    with open(arguments.report) as handle:
        plan = json.load(handle)
    carriers = [(name, name) for name in plan["routed"] if not design.nets[name].routing]
    carriers += [("eco_wire_join_%d" % number, join["net"]) for number, join in enumerate(plan["joins"])]
    for scratch_name, name in carriers:
        net = design.nets[name]
        scratch = routed.nets.get(scratch_name)
        if scratch is None or not scratch.routing:
            raise EcoError("the scratch session left %s without wiring" % scratch_name)
        old = {canonical(text) for text in net.routing}
        new = [text for text in scratch.routing if canonical(text) not in old]
        new = trim(new, net.routing)
        new_rects = Shapes(library, Net(name, [], net.attributes, new), rules.get(rule_name(net))).statements
        for text, rects in zip(new, new_rects):
            bad = statement_layers(rects) - set(NEW_LAYERS)
            if bad:
                raise EcoError("new wiring of %s lies on %s: %s" % (name, ", ".join(sorted(bad)), text))
        print("splice: %s gets %d statements from %s (%s)" % (name, len(new), scratch_name,
                                                             format_lengths(library, lengths(library, new, new_rects))))
        if net.routing:
            old_rects = net_shapes(design, library, net, rules)
            points = join_points(library, (net.routing, old_rects), (new, new_rects))
            if not points:
                raise EcoError("the new wiring of %s touches none of its old wiring" % name)
            layer, x, y, text = points[0]
            print("splice: %s meets the old wiring on %s at %.3f %.3f (%s)"
                  % (scratch_name, layer, x / library.dbu, y / library.dbu, text))
        net.routing = net.routing + new
    design.write(arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut")
    cut.add_argument("--base", required=True)
    cut.add_argument("--edits", required=True)
    cut.add_argument("--lef", nargs="+", required=True)
    cut.add_argument("--out", required=True)
    cut.add_argument("--report", required=True)
    cut.add_argument("--nets", required=True)
    cut.add_argument("--avoid", help="net, layer and box of each rule broken by a connector before")
    splice = commands.add_parser("splice")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--report", required=True)
    splice.add_argument("--lef", nargs="+", required=True)
    splice.add_argument("--out", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--base", required=True)
    pins.add_argument("--prefix", required=True)
    pins.add_argument("--also", nargs="*", default=[], help="pin names to judge on every cell")
    pins.add_argument("--lef", nargs="+", required=True)
    pins.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"cut": command_cut, "splice": command_splice, "pins": command_pins}[arguments.command](arguments)
    except EcoError as error:
        print("eco_wire: " + str(error), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
