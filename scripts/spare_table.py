# usage: python3 scripts/spare_table.py FLOORPLAN.def FINAL.def OUT.rst [USED.csv MARKS.csv]
# USED.csv is a change's list of the spares that it uses, and MARKS.csv its list of the do-not-touch marks
# that it cleared; each group then shows its cells as used or left, and the cleared marks follow the table.
import math
import re
import sys
from collections import defaultdict

REACH_UM = 100.0
SHORT = {
    "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2", "sg13g2_a21oi_1": "a21oi", "sg13g2_o21ai_1": "o21ai",
    "sg13g2_mux2_1": "mux2", "sg13g2_inv_2": "inv", "sg13g2_buf_2": "buf", "sg13g2_sdfrbpq_1": "sdff",
    "sg13g2_tiehi": "tiehi", "sg13g2_tielo": "tielo",
}


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"spare table: no {name} section in {path}")
    return text[start:end]


def regions(path):
    boxes = []
    for line in section(open(path).read(), "REGIONS", path).strip().splitlines()[1:]:
        match = re.match(r"\s*- (\S+) (.*);", line)
        if not match:
            sys.exit(f"spare table: unparsed region line in {path}: {line.strip()}")
        numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
        for index in range(0, len(numbers), 4):
            boxes.append((match.group(1), *numbers[index:index + 4]))
    return boxes


def region_of(boxes, x, y):
    def distance(box):
        _, x0, y0, x1, y1 = box
        return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
    return min(boxes, key=distance)[0]


def used_spares(path):
    used = defaultdict(list)
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "instance,master,pins":
        sys.exit(f"spare table: {path} does not begin with instance,master,pins")
    for line in lines[1:]:
        fields = line.split(",")
        spare = re.match(r"spare_(\d+)_", fields[0])
        if len(fields) != 3 or not spare or fields[1] not in SHORT:
            sys.exit(f"spare table: unparsed line in {path}: {line}")
        used[int(spare.group(1))].append(fields[1])
    return used


def cleared_marks(path):
    marks = defaultdict(list)
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "kind,name":
        sys.exit(f"spare table: {path} does not begin with kind,name")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 2 or fields[0] not in ("cell", "net") or not fields[1].startswith("spare_"):
            sys.exit(f"spare table: unparsed line in {path}: {line}")
        kind = ("tie cells" if "_tie_" in fields[1] else "spare gates") if fields[0] == "cell" else "tie nets"
        marks[kind].append(fields[1])
    return marks


def mix_of(masters):
    counts = defaultdict(int)
    for master in masters:
        counts[SHORT[master]] += 1
    return ", ".join(f"{count} {kind}" if count > 1 else kind for kind, count in sorted(counts.items()))


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__ or "usage: spare_table.py FLOORPLAN.def FINAL.def OUT.rst [USED.csv MARKS.csv]")
    floorplan, final, out = sys.argv[1:4]
    used = used_spares(sys.argv[4]) if len(sys.argv) == 6 else None
    marks = cleared_marks(sys.argv[5]) if len(sys.argv) == 6 else None
    boxes = regions(floorplan)
    text = open(final).read()
    if "UNITS DISTANCE MICRONS 1000 ;" not in text:
        sys.exit(f"spare table: {final} is not in units of 1/1000 um")
    groups = defaultdict(list)
    registers = []
    for statement in section(text, "COMPONENTS", final).split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place:
            sys.exit(f"spare table: {words[1]} is not placed")
        name, master = words[1], words[2]
        x, y = int(place.group(1)) / 1000, int(place.group(2)) / 1000
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            if master not in SHORT:
                sys.exit(f"spare table: {name} is a {master}, not a spare master")
            groups[int(spare.group(1))].append((master, x, y))
        elif re.match(r"sg13g2_(s?dfrbp|dllr)", master):
            registers.append((x, y))
    if not groups or not registers:
        sys.exit(f"spare table: no spare groups or no registers in {final}")

    rows = []
    centres = []
    totals = defaultdict(int)
    for group in sorted(groups):
        cells = groups[group]
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        centres.append((x, y))
        spread = max(math.hypot(cell[1] - x, cell[2] - y) for cell in cells)
        counts = defaultdict(int)
        for master, _, _ in cells:
            counts[SHORT[master]] += 1
            totals[master] += 1
        mix = ", ".join(f"{count} {kind}" if count > 1 else kind for kind, count in sorted(counts.items()))
        region = region_of(boxes, x * 1000, y * 1000)
        row = [f"{group:02d}", region, f"{x:.1f}, {y:.1f}", f"{spread:.1f}", mix]
        if used is not None:
            left = [master for master, _, _ in cells if not master.startswith("sg13g2_tie")]
            for master in used.get(group, []):
                if master not in left:
                    sys.exit(f"spare table: group {group:02d} has no {master} left to use")
                left.remove(master)
            row += [mix_of(used.get(group, [])) or "none", mix_of(left)]
        rows.append(row)
    worst = max(min(math.hypot(rx - cx, ry - cy) for cx, cy in centres) for rx, ry in registers)
    gates = sum(count for master, count in totals.items() if not master.startswith("sg13g2_tie"))
    ties = sum(count for master, count in totals.items() if master.startswith("sg13g2_tie"))

    lines = [
        "Spare cell placement",
        "====================",
        "",
        "Generated by ``scripts/spare_table.py`` from the routed layout (``make spare-table``); not edited by",
        "hand. Position is the mean of a group's cells in um from the die's lower left corner, and spread the",
        "farthest of its cells from that point.",
        "",
        f"{len(groups)} groups hold {gates} spare gates and {ties} tie cells. Every register lies within",
        f"{worst:.1f} um of a group's position (the plan asks for about {REACH_UM:.0f} um).",
        "",
    ]
    if used is not None:
        count = sum(len(masters) for masters in used.values())
        lines += [
            f"Metal revision 1 uses {count} spare gates and flip-flops in {len(used)} groups, from the change's list",
            "of used spares. The last two columns give each group's gates and flip-flops used by it and left.",
            "",
        ]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Region",
        "     - Position (um)",
        "     - Spread (um)",
        "     - Cells",
    ]
    if used is not None:
        lines += ["     - Used by revision 1", "     - Left"]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    if marks is not None:
        lines += ["", "Metal revision 1 cleared the do-not-touch mark on these spare cells, tie cells and tie nets and on",
                  "no others:", ""]
        for kind in ("spare gates", "tie cells", "tie nets"):
            names = sorted(marks.get(kind, []))
            lines.append(f"* {kind.capitalize()} ({len(names)}): " + (", ".join(f"``{name}``" for name in names) or "none"))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare table: {len(groups)} groups, {gates} gates, {ties} ties, worst register {worst:.1f} um")


if __name__ == "__main__":
    main()
