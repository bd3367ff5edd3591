"""Glitch power of the routed chip over one window of the workload.

The power of a run with cell and wire delays (a) and of one without (b) is
grouped by unit, and the difference is added to sign-off's core power, which
comes from a simulation without delays.
"""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_groups import cell_class, named_unit, read_netlist  # noqa: E402

GROUPS = ["equalizer", "pilot demodulator", "Viterbi detector", "track buffers and streamer", "clock tree", "the rest"]
CLOCK_CLASSES = {"clock tree", "clock gates", "delay chains"}
STREAMING_UNITS = {"u_buffer_a", "u_buffer_b", "u_streamer"}

# With delays the reset reaches the output pads later than the bench's check
# 1 ns after rst_n falls at time 0, so that one error is expected in run (a).
DELAYED_RESET_ERROR = re.compile(r"^ERROR 1\.000 ns: outputs after rst_n fell: ")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
        return ""
    return path.read_text()


def read_run(folder, label):
    """Window, bench errors, trace and annotation of one simulation."""
    log = read_text(folder / "sim.log")
    summary = read_text(folder / "summary.txt")
    run = {"label": label, "folder": folder, "trace": read_text(folder / "trace.txt").splitlines()}
    patterns = {
        "start": r"^glitch window: open at ([\d.]+) ns$",
        "end": r"^glitch window: closed at ([\d.]+) ns after (\d+) core cycles$",
        "samples": r"^glitch window: samples a (\d+) b (\d+)$",
        "errors": r"^glitch window: bench errors (\d+)$",
        "annotation": r"^annotation: (.+)$",
        "seconds": r"^simulated in: (\d+) s$",
        "violations": r"^timing check violations: (\d+)$",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, log if key in ("start", "end", "samples", "errors") else summary, re.M)
        if match is None:
            fail(f"{label}: no line '{pattern}' in {folder}")
            return None
        run[key] = match.groups()
    run["error_lines"] = [line for line in log.splitlines() if line.startswith("ERROR ")]
    return run


def read_trace(run):
    """Edge counts and output changes of each traced stream."""
    streams = {}
    counts = None
    for line in run["trace"]:
        words = line.split()
        if words[:1] == ["edges"] and len(words) == 7:
            counts = dict(zip(words[1::2], map(int, words[2::2])))
        elif len(words) == 3 and words[1].isdigit():
            streams.setdefault(words[0], []).append((int(words[1]), words[2]))
        else:
            fail(f"{run['label']}: unparsed trace line '{line}'")
    if counts is None:
        fail(f"{run['label']}: the trace has no closing edge counts")
        return {}
    if not streams:
        fail(f"{run['label']}: the trace holds no output change")
    return {stream: (count, streams.get(stream, [])) for stream, count in counts.items()}


def read_power(folder, label):
    """Instance powers in mW, and the activity summary of the power step."""
    log = read_text(folder / "power.log")
    match = re.search(r"^glitch power: window ([\d.]+) ns, (\d+) of (\d+) nets annotated, (\d+) transitions, "
                      r"(\d+) nets with X time", log, re.M)
    if match is None:
        fail(f"{label}: the power step left no activity summary in {folder / 'power.log'}")
        return None
    path = folder / "power.json"
    # OpenROAD leaves the escapes of brackets in names as they are, which JSON
    # does not allow, so every lone backslash is doubled first.
    text = re.sub(r'\\(?!["\\/bfnrtu])', r"\\\\", read_text(path))
    try:
        rows = json.loads(text or "null")
    except json.JSONDecodeError as error:
        fail(f"{label}: {path} is not JSON ({error})")
        return None
    if not rows:
        fail(f"{label}: {path} holds no instance")
        return None
    powers = {}
    for row in rows:
        powers[row["name"].replace("\\", "")] = float(row["total"]) * 1e3
    window, annotated, nets, transitions, unknown = match.groups()
    return {"window": float(window), "annotated": int(annotated), "nets": int(nets),
            "transitions": int(transitions), "unknown": int(unknown), "powers": powers}


def unit_shares(cells, names):
    """Units of each instance, split over the registers it reaches as power_groups does."""
    loads = collections.defaultdict(list)
    for name, (cell, outputs, inputs) in cells.items():
        for pin, net in inputs:
            loads[net].append(name)
    units = {name: unit for name in names if (unit := named_unit(name, 2)) is not None}
    reach = {}

    def reached(net, stack=()):
        if net in reach:
            return reach[net]
        if net in stack:
            return collections.Counter()
        total = collections.Counter()
        for load in loads.get(net, []):
            if load in units:
                total[units[load]] += 1
                continue
            for pin, out in cells[load][1]:
                total.update(reached(out, stack + (net,)))
        reach[net] = total
        return total

    sys.setrecursionlimit(100000)
    shares = {}
    for name in names:
        if name in units:
            shares[name] = {units[name]: 1.0}
            continue
        total = collections.Counter()
        for pin, out in cells.get(name, (None, [], []))[1]:
            total.update(reached(out))
        count = sum(total.values())
        shares[name] = {unit: number / count for unit, number in total.items()} if count else {"chip level": 1.0}
    return shares


def power_group(unit, kind):
    if kind in CLOCK_CLASSES:
        return "clock tree"
    parts = unit.split(".")
    if "u_equalizer" in parts:
        return "equalizer"
    if "u_pilot" in parts:
        return "pilot demodulator"
    if "u_viterbi" in parts:
        return "Viterbi detector"
    if parts[0] in STREAMING_UNITS:
        return "track buffers and streamer"
    return "the rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report.json of a sign-off run")
    parser.add_argument("netlist", type=Path, help="netlist of the simulations")
    parser.add_argument("--delayed", type=Path, required=True, help="folder of run (a), with delays")
    parser.add_argument("--zero", type=Path, required=True, help="folder of run (b), without delays")
    parser.add_argument("--rtl", type=Path, required=True, help="folder of the RTL run over the same window")
    parser.add_argument("--samples", type=int, default=4096, help="fewest samples a head in the window")
    parser.add_argument("--goal", type=float, default=36.0, help="most core power in mW")
    args = parser.parse_args()

    runs = [read_run(args.delayed, "run (a)"), read_run(args.zero, "run (b)"), read_run(args.rtl, "RTL run")]
    powers = [read_power(args.delayed, "run (a)"), read_power(args.zero, "run (b)")]
    report = json.loads(read_text(args.report) or "{}")
    core_signoff = report.get("figures", {}).get("core_power_mw")
    if core_signoff is None:
        fail(f"{args.report} gives no figure core_power_mw")
    if not args.netlist.is_file():
        fail(f"{args.netlist} is missing")
    if None in runs or None in powers or failures:
        sys.exit(1)
    delayed, zero, rtl = runs

    # the same window, long enough, in every run
    start, end = float(delayed["start"][0]), float(delayed["end"][0])
    for run in runs:
        if (float(run["start"][0]), float(run["end"][0])) != (start, end):
            fail(f"{run['label']} covers {run['start'][0]} to {run['end'][0]} ns, not {start:.3f} to {end:.3f} ns")
        samples = min(int(count) for count in run["samples"])
        if samples < args.samples:
            fail(f"{run['label']}: the window holds {samples} samples a head, fewer than {args.samples}")
    for power, run in zip(powers, runs):
        if abs(power["window"] - (end - start)) > 0.001:
            fail(f"{run['label']}: the activity spans {power['window']:.3f} ns, the window {end - start:.3f} ns")
        if power["annotated"] != power["nets"]:
            fail(f"{run['label']}: activity on {power['annotated']} of {power['nets']} nets")

    # a bench error of the delayed run other than the early reset check fails
    for run in runs:
        allowed = DELAYED_RESET_ERROR if run is delayed else None
        unexpected = [line for line in run["error_lines"] if allowed is None or not allowed.match(line)]
        if unexpected or int(run["errors"][0]) != len(run["error_lines"]):
            fail(f"{run['label']}: {run['errors'][0]} bench errors, first: {(unexpected or run['error_lines'] or ['?'])[0]}")

    # outputs as the receivers take them, over the edges that both runs saw
    traces = {run["label"]: read_trace(run) for run in runs}
    reference = traces["RTL run"]
    compared = {}
    for label in ("run (a)", "run (b)"):
        for stream, (edges, changes) in traces[label].items():
            rtl_edges, rtl_changes = reference.get(stream, (0, []))
            if abs(edges - rtl_edges) > 1:
                fail(f"{label}: {edges} {stream} edges in the window, the RTL run {rtl_edges}")
            last = min(edges, rtl_edges)
            compared[stream] = min(compared.get(stream, last), last)
            mine = [change for change in changes if change[0] <= last]
            theirs = [change for change in rtl_changes if change[0] <= last]
            if mine != theirs:
                first = next((a, b) for a, b in zip(mine + [None], theirs + [None]) if a != b)
                fail(f"{label}: {stream} output differs from the RTL run: {first[0]}, RTL {first[1]} (edge, value)")

    # run (a) must have been timed, and run (b) must not
    if delayed["annotation"][0] == "none":
        fail("run (a) was simulated without delays: the simulator reported no SDF annotation")
    if zero["annotation"][0] != "none":
        fail(f"run (b) was simulated with delays ({zero['annotation'][0]})")
    if powers[0]["transitions"] <= powers[1]["transitions"]:
        fail(f"run (a) has {powers[0]['transitions']} transitions, no more than the {powers[1]['transitions']} of run (b)")
    if failures:
        sys.exit(1)

    # power by group
    cells = read_netlist(args.netlist)
    names = sorted(set(powers[0]["powers"]) | set(powers[1]["powers"]))
    shares = unit_shares(cells, names)
    table = collections.defaultdict(lambda: [0.0, 0.0])
    pads = [0.0, 0.0]
    for name in names:
        cell = cells[name][0] if name in cells else ""
        kind = cell_class(name, cell) if cell else "fill and antenna"
        values = [power["powers"].get(name, 0.0) for power in powers]
        if kind == "pads":
            pads = [total + value for total, value in zip(pads, values)]
            continue
        for unit, share in shares[name].items():
            group = table[power_group(unit, kind)]
            for index in range(2):
                group[index] += values[index] * share

    cycles = int(delayed["end"][1])
    samples = min(int(count) for count in delayed["samples"])
    print(f"window: {start:.3f} to {end:.3f} ns, {cycles} core cycles, {samples} samples a head")
    print(f"delays: {delayed['annotation'][0]}")
    print(f"transitions: {powers[0]['transitions']} with delays, {powers[1]['transitions']} without "
          f"({powers[0]['transitions'] / powers[1]['transitions']:.3f} times)")
    edges = ", ".join(f"{count} {stream}" for stream, count in compared.items())
    print(f"outputs: the same in runs (a), (b) and the RTL run over {edges} edges")
    print(f"nets with X time in the window: {powers[0]['unknown']} in run (a), {powers[1]['unknown']} in run (b)")
    print(f"timing check violations in run (a), reported only: {delayed['violations'][0]}")
    print(f"simulation: run (a) {delayed['seconds'][0]} s, run (b) {zero['seconds'][0]} s")
    print()
    print(f"{'group (mW)':<28}{'(a) delays':>12}{'(b) none':>12}{'(a) - (b)':>12}")
    totals = [0.0, 0.0]
    for name in GROUPS:
        with_delays, without = table.get(name, [0.0, 0.0])
        totals = [totals[0] + with_delays, totals[1] + without]
        print(f"{name:<28}{with_delays:>12.3f}{without:>12.3f}{with_delays - without:>12.3f}")
    glitch = totals[0] - totals[1]
    print(f"{'core':<28}{totals[0]:>12.3f}{totals[1]:>12.3f}{glitch:>12.3f}")
    print(f"{'pads, not in core':<28}{pads[0]:>12.3f}{pads[1]:>12.3f}{pads[0] - pads[1]:>12.3f}")
    print()
    estimate = core_signoff + glitch
    print(f"core power at 165 MHz: {core_signoff:.2f} mW from sign-off + {glitch:.2f} mW of glitches = {estimate:.2f} mW "
          f"(goal {args.goal:.1f} mW)")
    if estimate > args.goal:
        fail(f"core power with glitches, {estimate:.2f} mW, is above the goal of {args.goal:.1f} mW")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
