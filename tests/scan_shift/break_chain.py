import argparse
import re
from pathlib import Path

from scan_shift import read_netlist


def tail(pins, pad):
    net = pins[f"u_pad_{pad}"]["c2p"]
    for name, connections in pins.items():
        if connections.get("Q") == net and "SCD" in connections:
            return name
    raise SystemExit(f"break chain: no scan flop drives {pad}")


def reconnect(text, cells, flop, net):
    name = flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else f"\\{flop}"
    start = text.index(f"{cells[flop]} {name} ")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SCD\([^()]*\)", lambda match: f".SCD({net} )", text[start:end])
    if count != 1:
        raise SystemExit(f"break chain: {flop} has no single scan input")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("fault", choices=["drop", "swap"])
    parser.add_argument("pads", nargs="+")
    arguments = parser.parse_args()

    cells, pins = read_netlist(arguments.netlist)
    text = arguments.netlist.read_text()
    first = tail(pins, arguments.pads[0])

    # drop: the last flop takes the scan input of the one ahead of it
    # swap: the last flops of two chains trade scan inputs
    if arguments.fault == "drop":
        ahead = next(name for name, connections in pins.items()
                     if connections.get("Q") == pins[first]["SCD"])
        text = reconnect(text, cells, first, pins[ahead]["SCD"])
        print(f"break chain: {ahead} dropped ahead of {first}")
    else:
        second = tail(pins, arguments.pads[1])
        text = reconnect(text, cells, first, pins[second]["SCD"])
        text = reconnect(text, cells, second, pins[first]["SCD"])
        print(f"break chain: scan inputs of {first} and {second} swapped")

    arguments.copy.write_text(text)


if __name__ == "__main__":
    main()
