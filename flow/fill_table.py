"""The fill estimate against sign-off's worst setup paths.

ends REPORT.json: one line per mode with the endpoint and slack of sign-off's
worst setup path at the slow corner (register and output paths).
table ENDS LOGS...: each mode's sign-off slack, the loss that the flow's
estimate gives that endpoint with the fill grounded, and what remains; it
fails where anything is missing or a remainder is not positive.
"""
import json
import re
import sys

MODES = ("func", "bist", "capture", "shift")
ITEM = re.compile(r"^(setup|output_setup)/(\w+)/slow_\S+$")
TEXT = re.compile(r"^(-?[\d.]+) ns \(at least 0\), (\S+) to (\S+?)(;|$)")
LINE = re.compile(r"^fill timing: (without fill|with \d+ fill boxes grounded): endpoint slack (-?[\d.]+), worst slack (-?[\d.]+)$")


def ends(report):
    checks = json.load(open(report))["checks"]
    if "slack" not in checks:
        sys.exit(f"FAIL: {report} has no slack check")
    worst = {}
    for item in checks["slack"]["items"]:
        match = ITEM.match(item["name"])
        if not match:
            continue
        text = TEXT.match(item["text"])
        if not text:
            sys.exit(f"FAIL: unparsed item {item['name']}: {item['text']}")
        mode = match.group(2)
        slack = float(text.group(1))
        if mode not in worst or slack < worst[mode][1]:
            worst[mode] = (text.group(3), slack)
    for mode in MODES:
        if mode not in worst:
            sys.exit(f"FAIL: no setup item of mode {mode} at the slow corner in {report}")
        print(mode, worst[mode][0], f"{worst[mode][1]:.4f}")


def table(ends_file, logs):
    failed = False
    rows = [line.split() for line in open(ends_file) if line.strip()]
    print(f"{'mode':8} {'sign-off':>9} {'loss':>7} {'remains':>8}  endpoint (flow's estimate: without / with fill)")
    for mode, endpoint, signoff in rows:
        log = next((path for path in logs if path.endswith(f"/{mode}.log")), None)
        if log is None:
            sys.exit(f"FAIL: no fill timing log of mode {mode}")
        found = [LINE.match(line.strip()) for line in open(log)]
        found = [match for match in found if match]
        if len(found) != 2 or found[0].group(1) != "without fill":
            sys.exit(f"FAIL: {log} does not hold the two fill timing lines")
        before, after = float(found[0].group(2)), float(found[1].group(2))
        loss = before - after
        remains = float(signoff) - loss
        print(f"{mode:8} {float(signoff):9.3f} {loss:7.3f} {remains:8.3f}  {endpoint} ({before:.3f} / {after:.3f}; "
              f"worst {float(found[0].group(3)):.3f} / {float(found[1].group(3)):.3f})")
        if remains <= 0.0:
            print(f"FAIL: mode {mode} keeps {remains:.3f} ns with the fill estimate")
            failed = True
    if failed:
        sys.exit(1)
    print("fill timing: every mode's worst setup path stays positive with the fill estimate")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "ends":
        ends(sys.argv[2])
    elif len(sys.argv) >= 4 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3:])
    else:
        sys.exit(__doc__)
