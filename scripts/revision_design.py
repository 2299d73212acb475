"""Writes the design file of a patched source copy: the project's design file with every source, bench
and data path moved into the copy."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
parser.add_argument("out")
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
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
