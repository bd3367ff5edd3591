"""Copy the sources of the base into a folder and apply an ECO patch there.

The copy holds rtl/, tb/, tests/, doc/ and design.json. After the patch, the paths in
the copied design.json are rewritten to lie under the folder, so that the
sign-off configuration of the ECO reads the patched RTL and testbench.
"""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("patch", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()

if args.out.exists():
    shutil.rmtree(args.out)
args.out.mkdir(parents=True)
for name in ("rtl", "tb", "tests", "doc"):
    shutil.copytree(name, args.out / name)
shutil.copy("design.json", args.out / "design.json")

result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                         "-d", str(args.out), "-i", str(args.patch.resolve())],
                        capture_output=True, text=True)
sys.stdout.write(result.stdout)
if result.returncode != 0 or "FAILED" in result.stdout or list(args.out.rglob("*.rej")):
    sys.stderr.write(result.stderr)
    sys.exit(f"sources: {args.patch} does not apply cleanly")

design_file = args.out / "design.json"
design = json.loads(design_file.read_text())
prefix = args.out.as_posix() + "/"
design["files"] = [prefix + f for f in design["files"]]
design["inc"] = [prefix + f for f in design["inc"]]
design["bench"]["files"] = [prefix + f for f in design["bench"]["files"]]
design["bench"]["inc"] = [prefix + f for f in design["bench"]["inc"]]
design["bench"]["data"] = [prefix + f for f in design["bench"]["data"]]
design_file.write_text(json.dumps(design, indent=2) + "\n")
print(f"sources: {args.patch} applied in {args.out}")
