# A cell keeps its location when it stands at its old origin, or in the same row with a footprint that
# covers the one it had, so a cell replaced by its next size keeps it whether it grew east or west.
# Cells at their old origin are also counted alone, for the stricter reading.
# With --all, as for a metal-only change, every cell of the start, fill, decap and macros included, must
# keep its master, origin and orientation, and no cell may be added.
# usage: python3 scripts/check_eco.py --lef LEF... --start BASELINE.def --eco ECO.def [--all]
import argparse
import re
import sys

BANNED = {"sg13g2_mux4_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"}
KEPT_LIMIT = 0.90


def widths(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["CLASS"] and master and words[1].startswith("BLOCK"):
                blocks.add(master)
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = round(float(words[1]) * 1000)
    return sizes, blocks


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco check: no COMPONENTS section in {path}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or units.group(1) != "1000":
        sys.exit(f"eco check: {path} is not in units of 1/1000 um")
    cells = {}
    orientations = {}
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            sys.exit(f"eco check: {words[1]} in {path} is not placed")
        cells[words[1]] = (words[2], int(place.group(2)), int(place.group(3)))
        orientations[words[1]] = place.group(4)
    return cells, orientations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--all", action="store_true", help="every cell kept exactly, none added")
    args = parser.parse_args()

    sizes, blocks = widths(args.lef)
    start, start_orientations = components(args.start)
    eco, eco_orientations = components(args.eco)
    failed = False

    # EVERY CELL
    if args.all:
        added = sorted(set(eco) - set(start))
        removed = sorted(set(start) - set(eco))
        changed = sorted(name for name in start if name in eco
                         and (eco[name], eco_orientations[name]) != (start[name], start_orientations[name]))
        kept = len(start) - len(removed) - len(changed)
        share = kept / len(start) if start else 0.0
        status = "pass" if not (added or removed or changed) and start else "fail"
        print(f"{status} every cell kept: {kept} of {len(start)} ({100 * share:.2f}%), {len(added)} added, "
              f"{len(removed)} removed, {len(changed)} moved or changed {' '.join((added + removed + changed)[:5])}")
        failed |= status == "fail"

    # BANNED CELLS
    banned = sorted(name for name, (master, _, _) in eco.items() if master in BANNED)
    print(f"{'fail' if banned else 'pass'} banned cells: {len(banned)} {' '.join(banned[:5])}")
    failed |= bool(banned)

    # PLACEMENT KEPT
    standard = kept = same_origin = 0
    for name, (master, x, y) in start.items():
        if master in blocks or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        standard += 1
        if name not in eco:
            continue
        new_master, new_x, new_y = eco[name]
        if new_master not in sizes or master not in sizes:
            sys.exit(f"eco check: no width for {master} or {new_master}")
        at_origin = (new_x, new_y) == (x, y)
        covering = new_y == y and new_x <= x and new_x + sizes[new_master] >= x + sizes[master]
        if at_origin or covering:
            kept += 1
        if (new_x, new_y) == (x, y):
            same_origin += 1
    if standard == 0:
        sys.exit("eco check: no standard cell in the start layout")
    share = kept / standard
    status = "pass" if share >= KEPT_LIMIT else "fail"
    print(f"{status} placement kept: {kept} of {standard} standard cells ({100 * share:.2f}%, at least "
          f"{100 * KEPT_LIMIT:.0f}%); {same_origin} ({100 * same_origin / standard:.2f}%) at their old origin")
    failed |= share < KEPT_LIMIT

    # SPARE AND DECAP CELLS
    # Counted apart: the ECO may use a spare or clear a decap cell for a repair buffer, and says so here.
    for kind, prefix in (("spare", "spare_"), ("decap", "decap_")):
        names = [name for name in start if name.startswith(prefix)]
        kept_here = sum(1 for name in names if name in eco and eco[name] == start[name])
        removed = sum(1 for name in names if name not in eco)
        changed = sum(1 for name in names if name in eco and eco[name][0] != start[name][0])
        moved = len(names) - kept_here - removed - changed
        print(f"{kind} cells: {len(names)} in the baseline, {kept_here} kept, {moved} moved, "
              f"{changed} changed master, {removed} removed")

    print(f"eco check: {'fail' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
