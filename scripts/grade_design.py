"""Writes the design file of the speed grade's patched source copy: the project's design file with every
source, bench and data path moved into the copy, the core clock at the grade's period and the grade's
functional constraints named for the flow. The bench's files, runs and data stay those of the copy."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
parser.add_argument("out")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="a clock port and its period in ns; the port must be in the design file")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
args = parser.parse_args()

copy = Path(args.copy)
design = json.loads((copy / "design.json").read_text())


def moved(path):
    target = copy / path
    if not target.exists():
        raise SystemExit(f"{target} is missing from the copy")
    return str(target)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
design["model"] = moved(design["model"])

clocks = {clock["port"]: clock for clock in design["clocks"]}
for item in args.clock:
    port, _, value = item.partition("=")
    if port not in clocks:
        raise SystemExit(f"clock {port} is not in the design file")
    clocks[port]["period_ns"] = clocks[port]["target_ns"] = float(value)
if not Path(args.sdc).exists():
    raise SystemExit(f"{args.sdc} is missing")
design["flow"]["sdc"] = [args.sdc]
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
