import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TOLERANCE = 0.05

CHAIN_LINE = re.compile(
    r"^stitch: chain (\d+) from (\S+) to (\S+), (\d+) flops, first (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "X", "Q", "GCLK", "p2c"}
SPARE = re.compile(r"^spare_\d+_")

# bit of the bench's scan_in and fmt_data for each scan pad
SCAN_INPUTS = {"afe_a_sample_0": 0, "afe_a_sample_1": 1, "afe_b_sample_0": 2, "afe_b_sample_1": 3}
SCAN_OUTPUTS = {"fmt_data_0": 0, "fmt_data_1": 1, "fmt_data_2": 2, "fmt_data_3": 3}


def read_chains(log):
    chains = []
    for line in log.read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            number, source, sink, length, first = match.groups()
            chains.append({
                "number": int(number),
                "input": source,
                "output": sink,
                "length": int(length),
                "first": first.replace("\\", ""),
            })
    return chains


def read_netlist(path):
    cells = {}
    pins = {}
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
    return cells, pins


def falling_edge(flop, cells, pins, drivers):
    # count inversions back through the clock tree to the first cell that is
    # neither a buffer, a delay cell nor an inverter
    inverted = False
    net = pins[flop]["CLK"]
    while net in drivers:
        driver = drivers[net]
        if cells[driver].startswith("sg13g2_inv_"):
            inverted = not inverted
        elif not cells[driver].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            break
        net = pins[driver]["A"]
    return inverted


def build(arguments, work):
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = pdk / "sg13g2_sram" / "verilog"
    sources = [
        arguments.models,
        HERE / "clock_gate.v",
        pdk / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
        arguments.netlist,
        HERE / "scan_shift_tb.sv",
    ]
    # the kit's pads drive their pad pin as an inout, which Verilator calls an
    # assignment to an input of the top
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-Wno-SPECIFYIGN",
        "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
        "+define+FUNCTIONAL", "--top-module", "scan_shift_tb",
        "-Mdir", str(work / "model"), "-o", "scan_shift_tb",
    ] + [str(source) for source in sources]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"scan shift: the build failed, see {work / 'build.log'}")
    return work / "model" / "scan_shift_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("stitch_log", type=Path)
    parser.add_argument("models", type=Path)
    parser.add_argument("work", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    chains = read_chains(arguments.stitch_log)
    if len(chains) != 4 or sorted(chain["number"] for chain in chains) != [0, 1, 2, 3]:
        raise SystemExit(f"scan shift: {arguments.stitch_log} does not describe four chains")

    cells, pins = read_netlist(arguments.netlist)
    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    # spare flops hold their scan pins tied and stay off the chains, until a
    # change takes one into use
    spares = [name for name in cells if "SCD" in pins[name] and SPARE.match(name)
              and "_tie" in pins[name].get("SCE", "")]
    flops = [name for name in cells if "SCD" in pins[name] and name not in spares]

    # a chain whose first flop takes the falling edge shifts in one cycle less
    plusargs = [f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]
    for chain in chains:
        if chain["first"] not in cells:
            raise SystemExit(f"scan shift: {chain['first']} is not in {arguments.netlist}")
        if chain["input"] not in SCAN_INPUTS or chain["output"] not in SCAN_OUTPUTS:
            raise SystemExit(f"scan shift: chain {chain['number']} does not run between scan pads")
        chain["falling"] = falling_edge(chain["first"], cells, pins, drivers)
        chain["shift"] = chain["length"] - int(chain["falling"])
        number = chain["number"]
        plusargs += [
            f"+in{number}={SCAN_INPUTS[chain['input']]}",
            f"+out{number}={SCAN_OUTPUTS[chain['output']]}",
            f"+length{number}={chain['length']}",
            f"+shift{number}={chain['shift']}",
        ]

    lengths = [chain["length"] for chain in chains]
    spread = (max(lengths) - min(lengths)) / min(lengths)
    print(f"scan shift: {len(flops)} scan flops and {len(spares)} spare flops in {arguments.netlist}, "
          f"{sum(lengths)} in the chains of {arguments.stitch_log}")
    for chain in chains:
        edge = "falling" if chain["falling"] else "rising"
        print(f"scan shift: chain {chain['number']} {chain['input']} to {chain['output']}, "
              f"{chain['length']} flops, first on the {edge} edge, {chain['shift']} shifts")
    print(f"scan shift: lengths {min(lengths)} to {max(lengths)}, "
          f"spread {100 * spread:.2f}% against {100 * TOLERANCE:.0f}%")

    arguments.work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    binary = build(arguments, arguments.work)
    built = time.monotonic()
    run = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True)
    finished = time.monotonic()
    (arguments.work / "run.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith(("chain ", "scan shift:")):
            print(line)
    print(f"scan shift: built in {built - start:.0f} s, simulated in {finished - built:.1f} s")

    failures = []
    if len(flops) != sum(lengths):
        failures.append("the chains do not hold every scan flop")
    if spread > TOLERANCE:
        failures.append("the chain lengths differ by more than the tolerance")
    if run.returncode != 0:
        failures.append(f"the simulation failed, see {arguments.work / 'run.log'}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("scan shift: passed")


if __name__ == "__main__":
    main()
