#!/usr/bin/env python3
"""Compares a wired DEF with its routed base under the rules of a metal-only ECO."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wire  # noqa: E402

HIGH_LAYERS = ("Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def outside(design):
    """Lines of the DEF outside the sections that are compared item by item."""
    skipped = set()
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if name in design.sections:
            start, end = design.sections[name]
            skipped.update(range(start, end + 1))
    return [line.rstrip() for number, line in enumerate(design.lines) if number not in skipped and line.strip()]


def high(rects):
    return any(layer in HIGH_LAYERS for layer, _ in rects)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    faults = []
    try:
        library = eco_wire.Library(arguments.lef)
        base = eco_wire.Design(arguments.base)
        result = eco_wire.Design(arguments.result)
        edits = eco_wire.read_edits(arguments.edits)
    except (eco_wire.EcoError, OSError) as error:
        print("FAIL: " + str(error))
        return 1
    rules = eco_wire.rule_widths(base)

    # what the edit list allows
    owner = {pin: net.name for net in base.nets.values() for pin in net.pins}
    lost = collections.defaultdict(set)
    gained = collections.defaultdict(set)
    created = set()
    for words in edits:
        if words[0] == "net":
            created.add(words[1])
            continue
        inst = base.find_component(words[1])
        pin = (inst, words[2])
        if words[0] == "disconnect":
            if pin not in owner:
                faults.append("%s/%s is on no net of the base" % pin)
                continue
            lost[owner.pop(pin)].add(pin)
        else:
            name = words[3] if words[3] in created else base.find_net(words[3])
            if name is None:
                faults.append("no net %s in the base" % words[3])
                continue
            gained[name].add(pin)
            owner[pin] = name
    touched = set(lost) | set(gained)

    # outline, rows, tracks, vias and the like
    if outside(base) != outside(result):
        faults.append("the DEF differs outside its components, pins and nets")
    if base.pins_text != result.pins_text:
        faults.append("the PINS section differs")

    # components
    for name, component in base.components.items():
        other = result.components.get(name)
        if other is None:
            faults.append("component %s is gone" % name)
        elif (other["master"], other["place"]) != (component["master"], component["place"]):
            faults.append("component %s changed: %s %s -> %s %s" % (name, component["master"], component["place"],
                                                                   other["master"], other["place"]))
    for name in result.components:
        if name not in base.components:
            faults.append("component %s is new" % name)

    # special nets
    for name, text in base.special.items():
        if result.special.get(name) != text:
            faults.append("special net %s changed" % name)
    for name in result.special:
        if name not in base.special:
            faults.append("special net %s is new" % name)

    # nets
    for name in result.nets:
        if name not in base.nets and name not in created:
            faults.append("net %s is new and not in the edit list" % name)
    checked = 0
    for name, net in base.nets.items():
        other = result.nets.get(name)
        if other is None:
            faults.append("net %s is gone" % name)
            continue
        checked += 1
        before = collections.Counter(eco_wire.canonical(text) for text in net.routing)
        after = collections.Counter(eco_wire.canonical(text) for text in other.routing)
        pins = (set(net.pins) - lost[name]) | gained[name]
        if set(other.pins) != pins or other.attributes != net.attributes:
            faults.append("net %s has other pins or attributes" % name)
        if name not in touched:
            if before != after:
                faults.append("untouched net %s changed its wiring" % name)
            continue

        removed = list((before - after).elements())
        added = list((after - before).elements())
        removed_rects = eco_wire.net_shapes(base, library, eco_wire.Net(name, [], net.attributes, removed), rules)
        added_rects = eco_wire.net_shapes(base, library, eco_wire.Net(name, [], net.attributes, added), rules)
        for text, rects in zip(removed, removed_rects):
            if high(rects):
                faults.append("net %s lost a shape on Via3 or above: %s" % (name, text))
            elif not eco_wire.statement_layers(rects) <= set(eco_wire.CUT_LAYERS):
                faults.append("net %s lost a shape outside Metal1 to Metal3: %s" % (name, text))
        for text, rects in zip(added, added_rects):
            if not eco_wire.statement_layers(rects) <= set(eco_wire.NEW_LAYERS):
                faults.append("net %s gained a shape outside Metal1 to Metal3: %s" % (name, text))

        # every lost shape hangs, through lost shapes, on a pin that left
        anchors = {("lost", number): eco_wire.pin_shapes(base, library, *pin)
                   for number, pin in enumerate(sorted(lost[name]))}
        adjacency = eco_wire.graph(removed_rects, anchors, library)
        reached = eco_wire.reach(adjacency, list(anchors), lambda node: True)
        for number, text in enumerate(removed):
            if number not in reached:
                faults.append("net %s lost a shape that serves no pin that left it: %s" % (name, text))
        print("net %s: %d statements out, %d in" % (name, len(removed), len(added)))

    for name in created:
        net = result.nets.get(name)
        if net is None:
            faults.append("new net %s is missing" % name)
            continue
        if set(net.pins) != gained[name]:
            faults.append("new net %s has other pins" % name)
        rects = eco_wire.net_shapes(result, library, net, rules)
        for text, shapes in zip(net.routing, rects):
            if not eco_wire.statement_layers(shapes) <= set(eco_wire.NEW_LAYERS):
                faults.append("new net %s has a shape outside Metal1 to Metal3: %s" % (name, text))
        print("net %s: new, %d statements" % (name, len(net.routing)))

    # every pin of a changed net is joined by its wiring
    for name in sorted(touched | created):
        net = result.nets.get(name)
        if net is None or len(net.pins) < 2:
            continue
        rects = eco_wire.net_shapes(result, library, net, rules)
        anchors = {("pin", number): eco_wire.pin_shapes(result, library, *pin)
                   for number, pin in enumerate(net.pins) if pin[0] != "PIN"}
        adjacency = eco_wire.graph(rects, anchors, library)
        keys = list(anchors)
        reached = eco_wire.reach(adjacency, keys[:1], lambda node: True)
        for key in keys[1:]:
            if key not in reached:
                faults.append("net %s leaves %s/%s open" % ((name,) + net.pins[key[1]]))

    for fault in faults:
        print("FAIL: " + fault)
    print("eco_wire_check: %d nets compared, %d touched, %d new, %d components, %d faults"
          % (checked, len(touched), len(created), len(base.components), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except eco_wire.EcoError as error:
        print("FAIL: " + str(error))
        sys.exit(1)
