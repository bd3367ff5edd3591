"""Metal-only ECO patch: the changed logic mapped onto the base's spare cells.

The next-state function of every register that the resynthesized netlist
changes or adds is compared, over random values of every register output and
input pin, with the nets of the routed base. Each is written as one spare
cell between nets that the base already has: an XOR or a 2-input multiplexer
with the old next state, or, for a new register, a hold multiplexer. The
spares are chosen by routed distance to the pins that they join. The patch is
a list of wiring edits for the layout script; no cell is added or removed.
"""
import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

from eco_logic import MASK, Design, read_liberty, read_netlist, register_name
from spare_reach import Grid, read_def, read_lef

PATTERNS_SEED = 1
ROUTED_GRID = 4.0
NEAREST = 12
UNREACHED = 1.0e6
MIN_ONES = 16


# places of the components and the size of each master
def read_places(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not where:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if where.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(where.group(1)) / units + width / 2
        y = int(where.group(2)) / units + height / 2
        places[name.replace("\\", "")] = (x, y)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the base")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed base")
    parser.add_argument("--def", dest="def_path", required=True, help="routed base DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--scan-enable", default="SCE")
    parser.add_argument("--scan-data", default="SCD")
    parser.add_argument("--stitch-log", required=True, help="log of the base's chain stitching")
    parser.add_argument("--pins", required=True, help="state of each spare input on its tie net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(read_netlist(args.old), cells)
    new = Design(read_netlist(args.new), cells)
    start = Design(read_netlist(args.start), cells)
    places = read_places(args.def_path, args.lef)

    generator = random.Random(PATTERNS_SEED)
    table = {}

    def leaves(key):
        name, _, pin = key.rpartition("/")
        if not key.startswith("port:"):
            key = f"{register_name(name)}/{pin}"
        if key not in table:
            table[key] = generator.getrandbits(MASK.bit_length())
        return table[key]

    for design in (old, new, start):
        design.evaluate(leaves)

    def flops(design):
        result = {}
        for name, (master, connections) in design.instances.items():
            info = cells.get(master)
            if info and info["sequential"] and "D" in connections and not name.startswith(args.spare_prefix):
                result[register_name(name)] = name
        return result

    old_flops, new_flops, start_flops = flops(old), flops(new), flops(start)
    changed, added = [], []
    for register, name in sorted(new_flops.items()):
        data = new.net_value(new.instances[name][1]["D"], leaves)
        if register not in old_flops:
            added.append(register)
        elif data != old.net_value(old.instances[old_flops[register]][1]["D"], leaves):
            changed.append(register)
    if not changed and not added:
        sys.exit("eco: the resynthesized netlist changes no register")

    # nets of the base by value; spare and tie nets and near-constant nets are left out
    spare_nets = set()
    for name, (master, connections) in start.instances.items():
        if name.startswith(args.spare_prefix):
            spare_nets.update(connections.values())
    by_value = defaultdict(list)
    for net, value in start.value.items():
        ones = bin(value).count("1")
        if (MIN_ONES <= ones <= MASK.bit_length() - MIN_ONES and net in start.driver
                and net not in spare_nets):
            by_value[value].append(net)

    def pins_of(net):
        points = []
        for name, _ in [start.driver[net]] + start.loads.get(net, []):
            if name in places:
                points.append(places[name])
        return points

    # new registers' outputs, by their value
    new_outputs = {}
    for register in added:
        new_outputs[leaves(f"{new_flops[register]}/Q")] = register

    # Each register becomes one cell between base nets. A plan holds the
    # variants that give the same function, each a net list for every pin;
    # the spare's place decides between them.
    VARIANTS = 40

    def tightest(values):
        return sorted(values, key=lambda v: bin(v).count("1"))[:VARIANTS]

    cell_plans = []
    replaced = {}
    for register in changed:
        name = new_flops[register]
        target = new.net_value(new.instances[name][1]["D"], leaves)
        base_flop = start_flops[register]
        base_data = start.instances[base_flop][1]["D"]
        replaced[base_data] = base_flop
        data = start.value[base_data]
        plan = None
        difference = target ^ data
        if difference in new_outputs or (difference and difference in by_value):
            source = new_outputs.get(difference) or by_value[difference]
            plan = ("xor", [{"A": [base_data], "B": source}], base_flop)
        else:
            for value, register_out in new_outputs.items():
                select_high = target ^ data
                select_low = target ^ value
                if select_high & select_low:
                    continue
                selects = tightest(v for v in by_value if not (v & select_low) and not (select_high & ~v & MASK))
                if selects:
                    plan = ("mux", [{"S": by_value[v], "A0": [base_data], "A1": register_out} for v in selects],
                            base_flop)
                    break
        if plan is None:
            sys.exit(f"eco: no single spare cell gives the next state of {register}")
        cell_plans.append((register, plan))

    for register in added:
        name = new_flops[register]
        target = new.net_value(new.instances[name][1]["D"], leaves)
        own = leaves(f"{name}/Q")
        difference = target ^ own
        variants = []
        for select in tightest(v for v in by_value if not (difference & ~v & MASK)):
            wanted = target & select
            sources = [v for v in by_value if (v & select) == wanted]
            if sources:
                variants.append({"S": by_value[select], "A0": register,
                                 "A1": [net for v in sources for net in by_value[v]]})
        if not variants:
            sys.exit(f"eco: no hold multiplexer gives the next state of {register}")
        reset = new.instances[name][1].get("RESET_B")
        reset_value = new.net_value(reset, leaves)
        if reset_value not in by_value:
            sys.exit(f"eco: no base net carries the reset of {register}")
        cell_plans.append((register, ("flop", [{"RESET_B": by_value[reset_value]}], None)))
        cell_plans.append((register, ("mux", variants, None)))

    print(f"eco: {len(changed)} registers changed, {len(added)} added, {len(cell_plans)} spare cells")
    for register, (kind, variants, _) in cell_plans:
        described = ", ".join(f"{pin}={nets if isinstance(nets, str) else nets[0]}"
                              for pin, nets in variants[0].items())
        print(f"eco: {register}: {kind} ({described}), {len(variants)} variants")

    # free spares by group and kind
    kind_of = {"xor": "xor2", "mux": "mux2", "flop": "sdfrbpq"}
    groups = defaultdict(lambda: defaultdict(list))
    for name, (master, _) in start.instances.items():
        match = re.match(re.escape(args.spare_prefix) + r"(\d+)_", name)
        if match:
            for kind, token in kind_of.items():
                if token in master:
                    groups[int(match.group(1))][kind].append(name)
    if not groups:
        sys.exit("eco: the base holds no spare cells")

    # routed distance around the strips, from a spare to any point
    grid = Grid(*read_def(args.def_path)[:2], read_lef(args.lef), ROUTED_GRID)
    maps = {}

    def reach(spare, point):
        if spare not in maps:
            maps[spare] = grid.distances(*places[spare])
        routed = maps[spare][grid.index(*point)]
        return routed if routed >= 0 else UNREACHED

    def nearest(nets, spare, measure=None):
        measure = measure or reach
        best = None
        for net in nets:
            for place in pins_of(net):
                cost = measure(spare, place)
                if best is None or cost < best[0]:
                    best = (cost, net)
        return best

    # A tied input that the tie net passes through to reach another input
    # can't leave the net without cutting that one off, so such spares are
    # not taken.
    junctions = set()
    pin_state = {}
    for line in Path(args.pins).read_text().splitlines():
        instance, pin, _, state = line.split()
        instance = instance.replace("\\", "")
        pin_state[(instance, pin)] = state
        if state == "junction":
            junctions.add(instance)
    candidates = defaultdict(list)
    for group, kinds in groups.items():
        for kind, names in kinds.items():
            candidates[kind].extend(name for name in names if name not in junctions)

    # Each cell takes the free spare nearest, by the sum of the distances to the
    # pins that it joins. The cells of a new register share its output net, so
    # they are placed around each free spare flop in turn, and the whole change
    # with the least sum is kept.
    own_costs = {}

    def straight(spare, point):
        return distance(places[spare], point)

    def own_cost(index, spare, measure=reach):
        key = (index, spare, measure)
        if key not in own_costs:
            register, (kind, variants, sink) = cell_plans[index]
            best = None
            for variant in variants:
                total = 0.0
                for nets in variant.values():
                    # the old next state joins where its register's pin was cut
                    if isinstance(nets, list) and len(nets) == 1 and nets[0] in replaced:
                        total += measure(spare, places[replaced[nets[0]]])
                    elif isinstance(nets, list):
                        total += nearest(nets, spare, measure)[0]
                if best is None or total < best[0]:
                    best = (total, variant)
            if sink:
                best = (best[0] + measure(spare, places[sink]), best[1])
            own_costs[key] = best
        return own_costs[key]

    def cell_cost(index, spare, hub):
        total, variant = own_cost(index, spare)
        if hub is not None and cell_plans[index][1][0] != "flop":
            total += reach(hub, places[spare])
        return total, variant

    # routed distances are measured only from the spares nearest in a straight line
    for index, (_, (kind, _, _)) in enumerate(cell_plans):
        if kind != "flop":
            candidates[(kind, index)] = sorted(candidates[kind], key=lambda spare: own_cost(index, spare, straight)[0])[:NEAREST]

    def place_around(hub):
        taken = {}
        chosen = {}
        total = 0.0
        for index, (register, (kind, _, _)) in enumerate(cell_plans):
            free = [spare for spare in candidates[(kind, index)] if spare not in taken.values()]
            if kind == "flop":
                free = [hub] if hub is not None else free
            if not free:
                return None
            costs = [(cell_cost(index, spare, hub), spare) for spare in free]
            (cost, variant), spare = min(costs, key=lambda item: item[0][0])
            taken[index] = spare
            chosen[index] = variant
            total += cost
        return total, taken, chosen

    hubs = candidates["flop"] if any(kind == "flop" for _, (kind, _, _) in cell_plans) else [None]
    arrangements = [result for result in map(place_around, hubs) if result is not None]
    if not arrangements:
        sys.exit("eco: the free spares do not hold the cells of the change")
    _, taken, chosen = min(arrangements, key=lambda result: result[0])
    group = ", ".join(sorted({taken[i].split("_")[1] for i in taken}, key=int))
    flop_of = {cell_plans[i][0]: taken[i] for i in taken if cell_plans[i][1][0] == "flop"}

    edits = []
    report = []

    def join(instance, pin, nets):
        if isinstance(nets, str):
            net = nets
            where = "new"
        else:
            cost, net = nearest(nets, instance)
            where = f"{cost:.1f} um"
        edits.append(f"disconnect {instance} {pin}")
        edits.append(f"connect {instance} {pin} {net}")
        report.append(f"{instance} {pin} -> {net} ({where})")

    # new nets: the new registers' outputs and each cell's output
    for register, flop in flop_of.items():
        edits.append(f"net {register}")
        edits.append(f"connect {flop} Q {register}")
    for index, (register, (kind, _, sink)) in enumerate(cell_plans):
        instance = taken[index]
        pins = chosen[index]
        if kind == "flop":
            for pin, nets in pins.items():
                join(instance, pin, nets)
            continue
        output = "X"
        net = re.sub(r"[\[\]]", "_", register).rstrip("_") + f"_eco_{kind}"
        edits.append(f"net {net}")
        edits.append(f"connect {instance} {output} {net}")
        for pin, nets in pins.items():
            join(instance, pin, nets)
        if sink:
            edits.append(f"disconnect {sink} D")
            edits.append(f"connect {sink} D {net}")
            report.append(f"{sink} D -> {net} ({reach(instance, places[sink]):.1f} um)")
        else:
            flop = flop_of[register]
            edits.append(f"disconnect {flop} D")
            edits.append(f"connect {flop} D {net}")

    # each new register joins the scan chain of the nearest stitched hop
    for register, flop in flop_of.items():
        best = None
        for name in start_flops.values():
            connections = start.instances[name][1]
            data = connections.get(args.scan_data)
            if not data or data not in start.driver or name not in places:
                continue
            driver = start.driver[data][0]
            if driver not in start_flops.values() or driver == name:
                continue
            if pin_state.get((name, args.scan_data)) != "free":
                continue
            cost = reach(flop, places[name]) + reach(flop, places[driver])
            if best is None or cost < best[0]:
                best = (cost, name, data, connections[args.scan_enable])
        if best is None:
            sys.exit(f"eco: no scan hop for {register}")
        _, successor, previous, enable = best
        join(flop, args.scan_data, [previous])
        join(flop, args.scan_enable, [enable])
        edits.append(f"disconnect {successor} {args.scan_data}")
        edits.append(f"connect {successor} {args.scan_data} {register}")
        report.append(f"scan: {start.driver[previous][0]} -> {flop} -> {successor}")

    # the chains of the base, followed from each first flop through the
    # buffers that hold repair put on the hops
    stitched = re.compile(r"^stitch: chain (\d+) from (\S+) to (\S+), (\d+) flops, first (\S+)$")
    chains = []
    for line in Path(args.stitch_log).read_text().splitlines():
        match = stitched.match(line)
        if match:
            chains.append(list(match.groups()))
    if not chains:
        sys.exit(f"eco: no chain in {args.stitch_log}")
    def single_input(master):
        info = cells.get(master)
        if info is None or info["sequential"]:
            return False
        inputs = [p for p, (direction, _) in info["pins"].items() if direction == "input"]
        return len(inputs) == 1

    chain_of = {}
    for chain in chains:
        current = chain[4].replace("\\", "")
        count = 0
        while current:
            chain_of[current] = chain[0]
            count += 1
            following = None
            pending = [start.instances[current][1].get("Q")]
            while pending and following is None:
                net = pending.pop()
                for name, pin in start.loads.get(net, []):
                    master = start.instances[name][0]
                    if pin == args.scan_data and cells.get(master, {}).get("sequential"):
                        following = name
                    elif single_input(master):
                        pending.extend(n for p, n in start.instances[name][1].items()
                                       if cells[master]["pins"].get(p, ("input",))[0] == "output")
            current = following
        if count != int(chain[3]):
            sys.exit(f"eco: chain {chain[0]} holds {count} flops in the netlist, {chain[3]} in {args.stitch_log}")
    for register, flop in flop_of.items():
        successor = [line for line in report if line.startswith(f"scan: ") and f"-> {flop} ->" in line]
        name = successor[0].rsplit(" ", 1)[1]
        for chain in chains:
            if chain[0] == chain_of[name]:
                chain[3] = str(int(chain[3]) + 1)
    for chain in chains:
        print(f"stitch: chain {chain[0]} from {chain[1]} to {chain[2]}, {chain[3]} flops, first {chain[4]}")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        handle.write(f"# generated by flow/eco_spares.py from {args.new} and {args.start}\n")
        handle.write(f"# spare groups {group}\n")
        for line in report:
            handle.write(f"# {line}\n")
        handle.write("\n".join(edits) + "\n")
    print(f"eco: spare groups {group}, {len(edits)} edits")
    for line in report:
        print(f"eco: {line}")


if __name__ == "__main__":
    main()
