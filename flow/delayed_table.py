#!/usr/bin/env python3
"""Judge the delayed simulations: each run's outputs against its run without
delays, its bench errors, its reset check and every timing-check violation,
each classed by its cause. Exits 1 on any run that fails or any violation
outside the explained classes.

usage: delayed_table.py BUILD NETLIST --runs CONFIG... --tests TEST... --out DIR
"""
import argparse
import collections
import re
import sys
import tomllib
from pathlib import Path

CLOCK_ROOTS = {
    "u_pad_core_clk": "core_clk",
    "u_core.u_clocks.u_afe_clk_mux.u_cell": "afe_clk",
    "u_core.u_clocks.u_spi_clk_mux.u_cell": "spi_clk",
    "u_core.u_clocks.u_div2_clk_mux.u_cell": "div2_clk",
    "u_core.u_clocks.u_div4_clk_mux.u_cell": "div4_clk",
}
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|antenna)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
REGISTER = re.compile(r"sg13g2_(sdf|df|dll)")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "p2c", "A_DOUT", "L_HI", "L_LO")
ALLOWED_BENCH_ERROR = "outputs after rst_n fell:"

# Bench checks that hold only without delays, each with the runs where it may
# stand: the irq_polarity run times each change of irq at its pin against the
# core_clk edge that loads the register, the pilot_frame run times irq and
# servo_frame the same way against core_clk and servo_clk, and the test_mode run strobes the
# servo link in test mode at the core period, whose half period is shorter
# than the output pads' delay into 10 pF at the slow corner.
IRQ_EDGE = r"irq (went to [01] at [\d.]+ ns, (expected [01] at [\d.]+ ns|off a core_clk rising edge)|(fell|rose) at [\d.]+ ns, off a core_clk rising edge)"
BENCH_FINDINGS = [
    ("bench times irq at its pin", "test_mode", "", re.compile(IRQ_EDGE)),
    ("bench times irq at its pin", "pilot_frame", "", re.compile(IRQ_EDGE)),
    ("bench times servo_frame at its pin", "pilot_frame", "", re.compile(r"servo_frame rose at [\d.]+ ns, expected at [\d.]+ ns")),
    ("test mode at the core period", "test_mode", "slow", re.compile(r"test mode: 0 servo frames for one window|^(servo|fmt) epoch 1: ")),
]
CORNERS = {"slow": "slow, 1.08 V, 125 C, maximum RC", "fast": "fast, 1.32 V, -40 C, minimum RC"}
MAX_EDGE_OFFSET = 4
GRADES = {"165": ("165 MHz", "6.061"), "137": ("137.5 MHz", "7.273")}


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
            cell, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            name = name.lstrip("\\")
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
        if not self.cells:
            sys.exit(f"FAIL: no cells read from {path}")
        self.clock_cache = {}

    def source(self, net, through=PASS_THROUGH):
        """first cell behind buffers and inverters, or a port's pad"""
        for _ in range(200):
            found = self.driver.get(net)
            if found is None:
                return None, net
            name, pin = found
            cell = self.cells[name][0]
            if through.match(cell):
                net = self.cells[name][1].get("A")
                continue
            if cell.startswith("sg13g2_IOPadIn"):
                return name, name.removeprefix("u_pad_")
            return name, pin
        return None, net

    def clock_of_net(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        start = net
        for _ in range(200):
            found = self.driver.get(net)
            if found is None:
                break
            name, _ = found
            if name in CLOCK_ROOTS:
                self.clock_cache[start] = CLOCK_ROOTS[name]
                return CLOCK_ROOTS[name]
            cell, pins = self.cells[name]
            if PASS_THROUGH.match(cell):
                net = pins["A"]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                break
        self.clock_cache[start] = "?"
        return "?"

    def clock_pin(self, name):
        cell, pins = self.cells[name]
        return pins.get("CLK") or pins.get("A_CLK")

    def data_clocks(self, name, pins, limit=3000):
        """clocks of the registers and the ports in the fan-in of the pins"""
        cell, connections = self.cells[name]
        todo = [connections[pin] for pin in pins if pin in connections]
        seen = set()
        clocks = set()
        while todo and len(seen) < limit:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"1'b[01]|\d+'[bh][0-9a-fA-F]+", net):
                continue
            found = self.driver.get(net)
            if found is None:
                clocks.add("constant" if "tie" in net else "?")
                continue
            driver, _ = found
            driver_cell, driver_pins = self.cells[driver]
            if driver_cell.startswith("sg13g2_IOPadIn"):
                clocks.add("port " + driver.removeprefix("u_pad_"))
            elif REGISTER.match(driver_cell) or driver_cell.startswith("RM_"):
                clocks.add(self.clock_of_net(driver_pins.get("CLK") or driver_pins.get("A_CLK")))
            elif driver_cell.startswith("sg13g2_tie"):
                clocks.add("constant")
            else:
                todo.extend(net_in for pin, net_in in driver_pins.items() if pin not in OUTPUT_PINS)
        return ", ".join(sorted(clocks)) or "none"


def crossing_sources(path):
    config = tomllib.loads(Path(path).read_text())
    synchronized = set()
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") == "synchroniser":
            synchronized.update(crossing.get("from", []))
    if not synchronized:
        sys.exit(f"FAIL: no synchronizer crossing in {path}")
    return synchronized


def register_name(instance):
    return re.sub(r"(\[\d+\])*\$.*$", "", instance)


def read_trace(path):
    strobes = collections.defaultdict(list)
    counts = {}
    resets = []
    status = collections.defaultdict(list)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["rst_n", "fell"]:
            resets.append([float(words[2]) * 1000.0, None])
        elif words[:2] == ["rst_n", "rose"]:
            if not resets or resets[-1][1] is not None:
                sys.exit(f"FAIL: {path}: rst_n rose without a fall")
            resets[-1][1] = float(words[2]) * 1000.0
        elif words[0] in ("fmt", "servo", "spi") and len(words) == 4:
            strobes[(words[0], int(words[1]))].append((int(words[2]), words[3]))
        elif words[0] == "status" and len(words) == 4:
            status[int(words[1])].append((float(words[2]), words[3]))
        elif words[0] == "epoch" and len(words) == 8:
            epoch = int(words[1])
            for kind, count in zip(words[2::2], words[3::2]):
                counts[(kind, epoch)] = int(count)
        else:
            sys.exit(f"FAIL: {path}: unparsed trace line: {line}")
    return strobes, counts, resets, status


def compare_traces(delayed, zero, tolerance):
    """strobes compared and the differences, over the edges both runs saw;
    the static outputs must take the same values in the same order, each
    change within the tolerance of the run without delays"""
    strobes_d, counts_d, _, status_d = delayed
    strobes_z, counts_z, _, status_z = zero
    problems = []
    compared = 0
    lag = 0.0
    # each static output on its own, since their pads differ in delay, from
    # its reset value at the release of rst_n
    for epoch in sorted(set(status_d) | set(status_z)):
        for bit, output in enumerate(("irq", "bist_done", "bist_fail")):
            changes = []
            for events in (status_d.get(epoch, []), status_z.get(epoch, [])):
                kept = []
                last = "0"
                for time, value in events:
                    if value[bit] != last:
                        kept.append((time, value[bit]))
                        last = value[bit]
                changes.append(kept)
            values_d = [value for _, value in changes[0]]
            values_z = [value for _, value in changes[1]]
            if values_d != values_z:
                problems.append(f"{output} epoch {epoch}: {len(values_d)} changes {''.join(values_d[:12])} "
                                f"against {len(values_z)} {''.join(values_z[:12])}")
                continue
            for (time_d, _), (time_z, _) in zip(*changes):
                lag = max(lag, abs(time_d - time_z))
            compared += len(values_z)
    if lag > tolerance:
        problems.append(f"a static output changed {lag:.3f} ns off its time without delays, more than {tolerance:.3f} ns")
    if {key[1] for key in counts_d} != {key[1] for key in counts_z}:
        problems.append(f"reset epochs differ: {sorted({k[1] for k in counts_d})} against {sorted({k[1] for k in counts_z})}")
        return compared, problems, (lag, 0), []
    # A crossing can resolve a cycle apart from the run without delays, and
    # the bench then writes and reads a little later, so each receiver's
    # values are compared in order rather than edge by edge. The bytes must
    # come alike. A servo frame or an SPI read can carry other counts once a
    # crossing has moved, and is judged by the bench's own checkers: such a
    # difference is a note, and counts only where the bench failed too.
    offset = 0
    notes = []
    for key in sorted(counts_z):
        changes_d = strobes_d.get(key, [])
        changes_z = strobes_z.get(key, [])
        common = min(len(changes_d), len(changes_z))
        compared += min(counts_d.get(key, 0), counts_z[key])
        found = notes if key[0] in ("servo", "spi") else problems
        if abs(counts_d.get(key, 0) - counts_z[key]) > MAX_EDGE_OFFSET:
            (notes if key[0] in ("servo", "spi", "fmt") else problems).append(
                f"{key[0]} epoch {key[1]}: {counts_d.get(key, 0)} edges against {counts_z[key]}")
        if abs(len(changes_d) - len(changes_z)) > 1:
            found.append(f"{key[0]} epoch {key[1]}: {len(changes_d)} changes against {len(changes_z)}")
        for (edge_d, value_d), (edge_z, value_z) in zip(changes_d[:common], changes_z[:common]):
            if value_d != value_z:
                found.append(f"{key[0]} epoch {key[1]}: first difference at edge {edge_d} {value_d} "
                             f"against edge {edge_z} {value_z}")
                break
            if key[0] == "fmt":
                offset = max(offset, abs(edge_d - edge_z))
    if offset > MAX_EDGE_OFFSET:
        problems.append(f"a byte bus change came {offset} fmt_clk edges off its place without delays, more than {MAX_EDGE_OFFSET}")
    return compared, problems, (lag, offset), notes


def read_summary(path):
    summary = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(": ")
        summary[key] = value
    return summary


def classify(netlist, synchronized, row, resets, bound):
    instance = row["instance"].split(".", 2)[2]
    check = row["check"].lstrip("$")
    edge = int(row["t_ref"])
    if instance not in netlist.cells:
        return "unexplained", instance, "?", "?", f"no cell {instance} in the netlist"
    cell, pins = netlist.cells[instance]
    pin_clock = netlist.clock_of_net(netlist.clock_pin(instance)) if netlist.clock_pin(instance) else "none"
    if check in ("recovery", "removal"):
        data_pins = ["RESET_B"]
    elif cell.startswith("RM_"):
        data_pins = [pin for pin in pins if pin.startswith("A_") and pin not in ("A_CLK",) and not pin.startswith("A_DOUT")]
    elif CLOCK_GATE.match(cell):
        data_pins = ["GATE", "SCE"]
    elif check == "width":
        data_pins = []
    else:
        data_pins = ["D"]
    data_clock = netlist.data_clocks(instance, data_pins) if data_pins else "none"

    # the first flop behind a listed synchronized source
    if check in ("setup", "hold") and REGISTER.match(cell):
        source, _ = netlist.source(pins["D"])
        if source is not None:
            source_name = register_name(source) if source in netlist.cells else source.removeprefix("u_pad_")
            if source_name in synchronized or source.removeprefix("u_pad_") in synchronized:
                return "synchronizer", instance, data_clock, pin_clock, f"first stage behind {source_name}"
    if check in ("recovery", "removal") and "reset_sync" in instance:
        source, port = netlist.source(pins["RESET_B"])
        if source == "u_pad_rst_n":
            return "synchronizer", instance, data_clock, pin_clock, "reset synchronizer, released by rst_n"

    # While rst_n is low every register is cleared or about to be, and a
    # clock gate's flops with it. A macro has no reset: its inputs change as
    # the assertion reaches the registers that drive them, which explains a
    # check within the reset bound of the fall, and at power-up.
    for number, (fell, rose) in enumerate(resets):
        if fell <= edge and (rose is None or edge < rose):
            if cell.startswith("RM_") and number > 0 and edge - fell > bound * 1000.0:
                return "unexplained", instance, data_clock, pin_clock, "macro check while rst_n is low after power-up"
            if cell.startswith("RM_") and number > 0:
                return "in reset", instance, data_clock, pin_clock, "macro inputs change as the reset reaches their registers"
            if cell.startswith("RM_"):
                return "in reset", instance, data_clock, pin_clock, "macro inputs settle from power-up"
            return "in reset", instance, data_clock, pin_clock, "rst_n low"
    return "unexplained", instance, data_clock, pin_clock, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("netlist")
    parser.add_argument("--crossings", default="signoff/common.toml")
    parser.add_argument("--reset-table", required=True, help="the timer's reset delays at the slow corner")
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--tester-runs", nargs="*", default=[])
    parser.add_argument("--tester-tests", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    synchronized = crossing_sources(arguments.crossings)
    failures = []
    misses = []
    noted = []

    # the bound against the timer
    timer = {}
    for line in Path(arguments.reset_table).read_text().splitlines()[1:]:
        kind, name, delay = line.split("\t")
        timer[(kind, name)] = float(delay)
    slowest = max(delay for (kind, _), delay in timer.items() if kind == "output")
    if len([key for key in timer if key[0] == "output"]) != 8:
        failures.append(f"the reset table holds {len(timer)} rows, not the eight outputs and the registers")
    if slowest > arguments.bound:
        failures.append(f"the timer's {slowest:.3f} ns from rst_n to an output exceeds the bound of {arguments.bound} ns")

    run_rows = []
    groups = collections.Counter()
    details = {}
    plan = [(config, test) for config in arguments.runs for test in arguments.tests]
    plan += [(config, test) for config in arguments.tester_runs for test in arguments.tester_tests]
    for config, test in plan:
            corner, grade = config.split("-")
            folder = build / "runs" / config / test
            zero_folder = build / "runs" / f"zero-{grade}" / test
            name = f"{config}/{test}"
            try:
                summary = read_summary(folder / "summary.txt")
                zero_summary = read_summary(zero_folder / "summary.txt")
            except FileNotFoundError as error:
                failures.append(f"{name}: {error}")
                continue
            # what fails a run whatever the bench reports
            hard = []
            if not summary.get("annotation", "").startswith("cells "):
                hard.append(f"annotation: {summary.get('annotation')}")
            reset_line = summary.get("reset", "")
            match = re.search(r"resets (\d+), outputs at reset values ([\d.]+) ns .* late (\d+)", reset_line)
            if not match:
                hard.append(f"unparsed reset line: {reset_line}")
                resets_seen, settle = 0, float("nan")
            else:
                resets_seen, settle = int(match.group(1)), float(match.group(2))
                if int(match.group(3)) != 0:
                    hard.append(f"{match.group(3)} resets left an output off its reset value at {arguments.bound} ns")
            delayed_trace = read_trace(folder / "trace.txt")

            classes = collections.Counter()
            lines = (folder / "violations.tsv").read_text().splitlines()
            header = lines[0].split("\t") if lines else []
            if header[:8] != ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]:
                hard.append(f"unparsed violation report header: {header}")
                lines = []
            for line in lines[1:]:
                row = dict(zip(header, line.split("\t")))
                verdict, instance, data_clock, pin_clock, reason = classify(netlist, synchronized, row, delayed_trace[2],
                                                                            arguments.bound)
                classes[verdict] += 1
                key = (config, test, instance, row["check"].lstrip("$"), data_clock, pin_clock, verdict)
                groups[key] += 1
                details.setdefault(key, (int(row["t_ref"]), reason))
            if classes["unexplained"]:
                hard.append(f"{classes['unexplained']} violations outside the explained classes")

            # the bench and the comparison with the run without delays
            log = (folder / "sim.log").read_text().splitlines()
            errors = [line for line in log if line.startswith("ERROR ")]
            zero_errors = [line for line in (zero_folder / "sim.log").read_text().splitlines() if line.startswith("ERROR ")]
            soft = []
            counted = [int(found.group(1)) for line in log for found in [re.search(r"^SUMMARY .* errors (\d+)$", line)] if found]
            if not counted:
                soft.append("no SUMMARY line from the bench")
            elif counted[-1] != len(errors):
                soft.append(f"the bench counted {counted[-1]} errors and printed {len(errors)}")
            unexpected = [line for line in errors if ALLOWED_BENCH_ERROR not in line]
            soft.extend("bench " + line for line in unexpected)
            if zero_summary.get("bench") != "BENCH PASS":
                soft.append(f"the run without delays ended {zero_summary.get('bench')}")
            period = test.partition("-")[2] or GRADES[grade][1]
            compared, differences, lag, notes = compare_traces(delayed_trace, read_trace(zero_folder / "trace.txt"),
                                                               2.0 * float(period))
            soft.extend(differences)
            if unexpected:
                soft.extend(notes)
            elif notes:
                noted.append(f"{name}: {notes[0]}" + (f" and {len(notes) - 1} more" if len(notes) > 1 else ""))
            if compared == 0:
                soft.append("no strobe compared")

            # A run whose first bench error is a listed finding of the bench,
            # or is the first error of the run without delays as well, is
            # listed with it; the bench reacts to its own checks, so what
            # follows is not judged.
            label = ""
            if unexpected:
                first = unexpected[0].split(": ", 1)[1]
                for finding, finding_test, finding_corner, pattern in BENCH_FINDINGS:
                    if test == finding_test and corner.startswith(finding_corner) and pattern.search(first):
                        label = finding
                        break
                zero_unexpected = [line.split(": ", 1)[1] for line in zero_errors if ALLOWED_BENCH_ERROR not in line]
                if not label and zero_unexpected and zero_unexpected[0] == first:
                    label = "fails alike without delays"
                if label:
                    misses.append(f"{name}: {label}: {len(unexpected)} bench errors, first: {first}")
            elif soft and soft[0].startswith(("servo epoch 1:", "fmt epoch 1:")):
                for finding, finding_test, finding_corner, pattern in BENCH_FINDINGS:
                    if test == finding_test and corner.startswith(finding_corner) and pattern.search(soft[0]):
                        label = finding
                        misses.append(f"{name}: {label}: {soft[0]}")
                        break
            problems = hard + ([] if label else soft)
            findings = [label] if label else []
            run_rows.append((config, test, corner, GRADES[grade][0], period, summary.get("annotation", ""),
                             classes, compared, len(errors), resets_seen, settle, summary.get("simulated in", ""), problems,
                             findings, lag))
            failures.extend(f"{name}: {problem}" for problem in problems)

    with open(out / "violations.tsv", "w") as table:
        table.write("run\ttest\tinstance\tcheck\tdata clock\tpin clock\tcount\tclass\tfirst edge ns\treason\n")
        for key, count in sorted(groups.items()):
            config, test, instance, check, data_clock, pin_clock, verdict = key
            first, reason = details[key]
            table.write(f"{config}\t{test}\t{instance}\t{check}\t{data_clock}\t{pin_clock}\t{count}\t{verdict}\t"
                        f"{first / 1000:.3f}\t{reason}\n")

    with open(out / "runs.txt", "w") as table:
        table.write(f"{'run':<24} {'corner':<6} {'grade':<10} {'period':>6} {'sync':>6} {'reset':>6} {'other':>6} "
                    f"{'strobes':>8} {'lag ns':>6} {'edges':>5} {'errors':>6} {'resets':>6} {'settle ns':>9} {'time':>7}  outcome\n")
        for config, test, corner, grade, period, annotation, classes, compared, errors, resets, settle, seconds, problems, \
                labels, lag in run_rows:
            outcome = "FAIL" if problems else ("listed: " + ", ".join(labels) if labels else "pass")
            table.write(f"{config + '/' + test:<24} {corner:<6} {grade:<10} {period:>6} {classes['synchronizer']:>6} "
                        f"{classes['in reset']:>6} {classes['unexplained']:>6} {compared:>8} {lag[0]:>6.3f} {lag[1]:>5} {errors:>6} {resets:>6} "
                        f"{settle:>9.3f} {seconds:>7}  {outcome}\n")
        table.write(f"\nreset bound {arguments.bound} ns; the timer's slowest output at the slow corner "
                    f"{slowest:.3f} ns ({max((d, n) for (k, n), d in timer.items() if k == 'output')[1]}), "
                    f"latest register reset pin {max(d for (k, _), d in timer.items() if k == 'register'):.3f} ns\n")
        annotations = sorted({row[5] for row in run_rows})
        for annotation in annotations:
            table.write(f"annotation: {annotation}\n")
    print((out / "runs.txt").read_text(), end="")
    by_class = collections.Counter()
    for key, count in groups.items():
        by_class[(key[0], key[6])] += count
    for (config, verdict), count in sorted(by_class.items()):
        print(f"violations {config} {verdict}: {count}")
    for note in noted:
        print(f"NOTE: {note}")
    for miss in misses:
        print(f"MISS: {miss}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"delayed simulations: {len(run_rows)} runs, every violation explained, {len(misses)} bench findings listed")


if __name__ == "__main__":
    main()
