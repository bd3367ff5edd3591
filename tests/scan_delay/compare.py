import argparse
import collections
import re
import sys
from pathlib import Path

CHAINS = 4
LINE = re.compile(r"^(\d+) (-?\d+) ([01xz])$")
SHOWN = 5


def read_bits(path):
    bits = collections.defaultdict(dict)
    if not path.is_file():
        sys.exit(f"FAIL: scan delay compare: no bit file {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL: scan delay compare: {path} line {number} is not 'chain cycle value': {line!r}")
        chain, cycle, value = int(match.group(1)), int(match.group(2)), match.group(3)
        if cycle in bits[chain]:
            sys.exit(f"FAIL: scan delay compare: {path} strobes chain {chain} twice in cycle {cycle}")
        bits[chain][cycle] = value
    if sorted(bits) != list(range(CHAINS)):
        sys.exit(f"FAIL: scan delay compare: {path} holds chains {sorted(bits)}, not 0 to {CHAINS - 1}")
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delayed", type=Path)
    parser.add_argument("zero", type=Path)
    arguments = parser.parse_args()

    delayed = read_bits(arguments.delayed)
    zero = read_bits(arguments.zero)
    failures = 0
    compared = 0

    # Cycles from 0 on unload the captured response, the ones before it the
    # flush pattern as the load pushes it out.
    for chain in range(CHAINS):
        problems = []
        if sorted(delayed[chain]) != sorted(zero[chain]):
            problems.append(f"{len(delayed[chain])} bits delayed against {len(zero[chain])} without delays, "
                            "or strobed in other cycles")
        cycles = sorted(set(delayed[chain]) & set(zero[chain]))
        wrong = [cycle for cycle in cycles if delayed[chain][cycle] != zero[chain][cycle]]
        if wrong:
            shown = ", ".join(f"cycle {cycle} {delayed[chain][cycle]} for {zero[chain][cycle]}" for cycle in wrong[:SHOWN])
            problems.append(f"{len(wrong)} bits differ ({shown}{', ...' if len(wrong) > SHOWN else ''})")

        for name, bits in (("delayed", delayed), ("without delays", zero)):
            response = collections.Counter(value for cycle, value in bits[chain].items() if cycle >= 0)
            if not response:
                problems.append(f"the run {name} unloaded no response")
            elif response["0"] == 0 or response["1"] == 0:
                problems.append(f"the response of the run {name} is constant or unknown: {dict(response)}")

        response = collections.Counter(zero[chain][cycle] for cycle in cycles if cycle >= 0)
        compared += len(cycles)
        status = "FAIL" if problems else "pass"
        print(f"chain {chain}: {status}, {len(cycles)} bits compared ({len(cycles) - response.total()} flush, "
              f"{response.total()} response with {response['0']} zeros, {response['1']} ones, "
              f"{response['x'] + response['z']} unknown), {len(wrong)} differ")
        for problem in problems:
            print(f"chain {chain}: {problem}")
        failures += bool(problems)

    if failures:
        print(f"scan delay compare: FAIL, {failures} of {CHAINS} chains differ or say nothing, "
              f"{arguments.delayed} against {arguments.zero}")
        sys.exit(1)
    print(f"scan delay compare: PASS, {compared} bits equal in {CHAINS} chains, {arguments.delayed} against {arguments.zero}")


if __name__ == "__main__":
    main()
