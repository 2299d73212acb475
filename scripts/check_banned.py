"""Counts the instances of banned cells in netlists and layouts, and every master that the updated kit's
LEF does not define.

usage: python3 scripts/check_banned.py --lef LEF [--lef LEF]... FILE...

FILE is a Verilog netlist (.v) or a DEF (.def). The banned cells are those that the kit update removes."""
import argparse
import re
import sys

# The list is read from the kit update's own script, so that both name the same cells.
match = re.search(r"^BANNED_CELLS = \(([^)]*)\)", open("flow/kit_update.py").read(), re.M)
if not match:
    sys.exit("check_banned: no BANNED_CELLS in flow/kit_update.py")
BANNED_CELLS = set(re.findall(r'"(\w+)"', match.group(1)))
if len(BANNED_CELLS) < 1:
    sys.exit("check_banned: BANNED_CELLS in flow/kit_update.py is empty")

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True, help="repeat for each LEF")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

defined = set()
for path in args.lef:
    defined.update(re.findall(r"^MACRO (\S+)", open(path).read(), re.M))
if not defined:
    sys.exit(f"check_banned: no MACRO in {' '.join(args.lef)}")
present = sorted(set(BANNED_CELLS) & defined)
if present:
    sys.exit(f"check_banned: the kit's LEF still defines banned cells {' '.join(present)}")


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not match:
            sys.exit(f"check_banned: no COMPONENTS section in {path}")
        found = re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M)
        if len(found) != int(match.group(1)):
            sys.exit(f"check_banned: {path} declares {match.group(1)} components, {len(found)} read")
        return found
    if path.endswith(".v"):
        found = [(name, master) for master, name in
                 re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)]
        if not found:
            sys.exit(f"check_banned: no cell instance read in {path}")
        return found
    sys.exit(f"check_banned: {path} is neither a netlist nor a DEF")


failed = False
for path in args.files:
    cells = masters(path)
    banned = [name for name, master in cells if master in BANNED_CELLS]
    unknown = sorted({master for _, master in cells if master not in defined})
    print(f"{'fail' if banned else 'pass'} {path}: {len(banned)} banned of {len(cells)} cells"
          + (f" ({' '.join(banned[:5])})" if banned else ""))
    if unknown:
        print(f"fail {path}: masters not in the updated kit: {' '.join(unknown[:10])}")
    failed |= bool(banned or unknown)
print("BANNED CELLS FAIL" if failed else "BANNED CELLS PASS")
sys.exit(1 if failed else 0)
