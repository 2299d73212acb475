"""Checks a layout's power grid against the grid's own figures, for a part whose outline is its own."""
import argparse
import collections
import re
import sys

from check_grid import GridError, read_grid

RAIL = ("Metal1", 0.44)
STRIPE = ("TopMetal1", 4.0, 75.6)
MACRO_STRIPE = ("Metal5", 3.0, 30.0)
STACK_CUTS = 5      # Metal1 up to TopMetal1
MACRO_CUTS = 1      # Metal5 up to TopMetal1
NETS = ("VDD", "VSS")
SHOWN = 6


def read_outline(path, macro_name, macro_size):
    rows, macros, die = [], [], None
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", line)
                if not match:
                    raise GridError(f"unparsed row: {line.strip()}")
                x, y, _, count, step = match.groups()
                rows.append((int(x), int(y), int(x) + int(count) * int(step)))
            elif f" {macro_name} " in line:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise GridError(f"unparsed macro: {line.strip()}")
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                width, height = macro_size
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
    if die is None or not rows:
        raise GridError(f"{path} has no DIEAREA or no rows")
    return die, rows, macros


def macro_size(lef, name):
    text = open(lef).read()
    match = re.search(rf"MACRO {re.escape(name)}\b.*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        raise GridError(f"no SIZE of {name} in {lef}")
    return float(match.group(1)), float(match.group(2))


def check(path, lef, macro_name):
    grid = read_grid(path)
    dbu = grid.dbu
    size = macro_size(lef, macro_name)
    die, rows, macros = read_outline(path, macro_name, [round(value * dbu) for value in size])
    um = lambda value: value / dbu
    faults = []
    figures = {}

    # SPECIAL NETS
    if sorted(grid.net_names) != sorted(NETS):
        faults.append(f"special nets {' '.join(grid.net_names)}, not {' '.join(NETS)}")

    # RAILS
    # Every row's lower and upper edge carries a rail over the row's whole length, one net to each edge,
    # and the nets alternate from edge to edge.
    rails = collections.defaultdict(list)
    for net, layer, width, shape, extra, ends in grid.items["rails"]:
        (x0, y0), (x1, y1) = ends[0][:2], ends[1][:2]
        if layer != RAIL[0] or width != round(RAIL[1] * dbu) or y0 != y1:
            faults.append(f"rail {net} {layer} width {um(width):g} from ({um(x0):g} {um(y0):g}) to ({um(x1):g} {um(y1):g})")
            continue
        rails[y0].append((min(x0, x1), max(x0, x1), net))
    height = min(b[1] for b in rows[1:] if b[1] > rows[0][1]) - rows[0][1] if len(rows) > 1 else None
    edge_nets = {}
    for x0, y, x1 in rows:
        for edge in (y, y + height):
            covered = x0
            for start, end, net in sorted(rails.get(edge, [])):
                if start <= covered:
                    covered = max(covered, end)
            if covered < x1:
                faults.append(f"row edge at y {um(edge):g} has no rail from x {um(covered):g} to {um(x1):g}")
    for edge, pieces in rails.items():
        nets = {net for _, _, net in pieces}
        if len(nets) != 1:
            faults.append(f"rails of {' and '.join(sorted(nets))} share the row edge at y {um(edge):g}")
        edge_nets[edge] = min(nets)
    for edge, net in edge_nets.items():
        above = edge_nets.get(edge + height)
        if above == net:
            faults.append(f"row edges at y {um(edge):g} and {um(edge + height):g} both carry {net}")
    figures["rails"] = sum(len(pieces) for pieces in rails.values())

    # CORE STRIPES AND PINS
    # The core's stripes run upright over the whole core, the nets in turn at half the pitch.
    core_y0 = min(y for _, y, _ in rows)
    core_y1 = max(y for _, y, _ in rows) + height
    core_x0 = min(x for x, _, _ in rows)
    core_x1 = max(x for _, _, x in rows)
    stripes, macro_stripes = [], []
    for net, layer, width, shape, extra, ends in grid.items["stripes"]:
        (x0, y0), (x1, y1) = ends[0][:2], ends[1][:2]
        if width == 0 and (x0, y0) == (x1, y1):
            continue
        if layer == STRIPE[0] and width == round(STRIPE[1] * dbu) and x0 == x1:
            stripes.append((x0, min(y0, y1), max(y0, y1), net))
        elif layer == MACRO_STRIPE[0] and width == round(MACRO_STRIPE[1] * dbu) and y0 == y1:
            macro_stripes.append((y0, min(x0, x1), max(x0, x1), net))
        else:
            faults.append(f"stripe {net} {layer} width {um(width):g} from ({um(x0):g} {um(y0):g}) "
                          f"to ({um(x1):g} {um(y1):g}) is no stripe of the grid")
    stripes.sort()
    for x, y0, y1, net in stripes:
        if y0 > core_y0 or y1 < core_y1:
            faults.append(f"{net} stripe at x {um(x):g} runs from y {um(y0):g} to {um(y1):g}, "
                          f"not over the core's {um(core_y0):g} to {um(core_y1):g}")
    half = round(STRIPE[2] * dbu / 2)
    for (x, _, _, net), (next_x, _, _, next_net) in zip(stripes, stripes[1:]):
        if next_x - x != half or next_net == net:
            faults.append(f"stripes {net} at x {um(x):g} and {next_net} at x {um(next_x):g} are not "
                          f"{STRIPE[2] / 2:g} um apart on the other net")
    if not stripes:
        faults.append("no core stripes")
    elif stripes[0][0] - core_x0 > 2 * half or core_x1 - stripes[-1][0] > 2 * half:
        faults.append(f"core stripes from x {um(stripes[0][0]):g} to {um(stripes[-1][0]):g} leave more than "
                      f"a pitch of the core's {um(core_x0):g} to {um(core_x1):g} bare")
    figures["core stripes"] = len(stripes)

    # The supply pins are the core stripes themselves.
    pin_shapes = collections.Counter()
    for item in grid.items["pins"]:
        pin, kind = item[:2]
        if kind == "attribute":
            continue
        layer, placed = item[2], item[4]
        if kind != "LAYER" or layer != STRIPE[0] or placed[0] == "unplaced":
            faults.append(f"supply pin {pin} has a {kind} shape on {layer}")
            continue
        pin_shapes[(pin, placed)] += 1
    stripe_shapes = collections.Counter()
    for x, y0, y1, net in stripes:
        stripe_shapes[(net, ((x - half_width(dbu), y0), (x + half_width(dbu), y1)))] += 1
    box = lambda shape: " ".join(f"({um(x):g} {um(y):g})" for x, y in shape)
    for net, shape in (pin_shapes - stripe_shapes):
        faults.append(f"supply pin {net} shape {box(shape)} lies on no stripe of its net")
    for net, shape in (stripe_shapes - pin_shapes):
        faults.append(f"{net} stripe {box(shape)} is no pin shape")
    figures["pin shapes"] = sum(pin_shapes.values())

    # MACRO STRIPES
    # Metal5 runs only over the macros, across each at the stripe pitch on both nets.
    per_macro = collections.defaultdict(list)
    for y, x0, x1, net in macro_stripes:
        holder = [box for box in macros if box[0] <= x0 and x1 <= box[2] and box[1] <= y <= box[3]]
        if not holder:
            faults.append(f"{net} Metal5 stripe at y {um(y):g} from x {um(x0):g} to {um(x1):g} lies off the macros")
            continue
        per_macro[holder[0]].append((y, net))
    pitch = round(MACRO_STRIPE[2] * dbu)
    for box in macros:
        found = sorted(per_macro.get(box, []))
        for net in NETS:
            places = [y for y, owner in found if owner == net]
            if not places:
                faults.append(f"macro at ({um(box[0]):g} {um(box[1]):g}) has no {net} Metal5 stripe")
            elif any(b - a != pitch for a, b in zip(places, places[1:])):
                faults.append(f"{net} Metal5 stripes over the macro at ({um(box[0]):g} {um(box[1]):g}) "
                              f"are not {MACRO_STRIPE[2]:g} um apart")
    figures["macro stripes"] = len(macro_stripes)

    # VIA STACKS
    # Each crossing of a rail or a Metal5 stripe with a core stripe of its net holds its stack of cuts.
    cuts = collections.Counter((net, point[:2]) for net, key, point, shape, extra in grid.items["vias"])
    crossings = 0
    for x, y0, y1, net in stripes:
        for edge, pieces in rails.items():
            for start, end, owner in pieces:
                if owner == net and start <= x <= end and y0 <= edge <= y1:
                    crossings += 1
                    if cuts[(net, (x, edge))] != STACK_CUTS:
                        faults.append(f"{net} rail at y {um(edge):g} meets its stripe at x {um(x):g} with "
                                      f"{cuts[(net, (x, edge))]} cuts, not {STACK_CUTS}")
        for y, x0, x1, owner in macro_stripes:
            if owner == net and x0 <= x <= x1:
                crossings += 1
                if cuts[(net, (x, y))] < MACRO_CUTS:
                    faults.append(f"{net} Metal5 stripe at y {um(y):g} meets its stripe at x {um(x):g} without a cut")
    figures["crossings"] = crossings
    return figures, faults


def half_width(dbu):
    return round(STRIPE[1] * dbu / 2)


def main():
    parser = argparse.ArgumentParser(description="power grid of a layout against the grid's own figures")
    parser.add_argument("--macro-lef", required=True, help="the macro's LEF, for its size")
    parser.add_argument("--macro", required=True, help="the macro's name")
    parser.add_argument("layout", help="the layout's DEF")
    args = parser.parse_args()
    try:
        figures, faults = check(args.layout, args.macro_lef, args.macro)
    except (GridError, OSError, ValueError, IndexError) as error:
        print(f"fail {args.layout}: {error}")
        print("GRID FIGURES FAIL")
        return 1
    summary = ", ".join(f"{count} {name}" for name, count in figures.items())
    if faults:
        print(f"fail {args.layout}: {summary}; {len(faults)} faults")
        for fault in faults[:SHOWN]:
            print(f"    {fault}")
        if len(faults) > SHOWN:
            print(f"    ... and {len(faults) - SHOWN} more")
        print("GRID FIGURES FAIL")
        return 1
    print(f"pass {args.layout}: {summary}, each as the grid's figures give")
    print("GRID FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
