# usage: python3 scripts/change_map.py START.def REVISION.def USED.csv OUT.png LEF...
import csv
import math
import os
import re
import struct
import sys
import zlib

MARGIN_UM = 40.0
TARGET_PIXELS = 1400
LEGEND_HEIGHT = 124
VIA_PIXELS = 4
GROUP_MARGIN_UM = 3.0
WIRE_PIXELS = {"rerouted": 2, "new": 4}

LAYER_COLOURS = {
    "Metal1": (40, 80, 235),
    "Metal2": (0, 160, 60),
    "Metal3": (165, 40, 215),
    "Metal4": (0, 185, 200),
    "Metal5": (200, 150, 0),
    "TopMetal1": (120, 70, 30),
    "TopMetal2": (240, 60, 170),
}
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
CELL_FILL = (236, 236, 236)
CELL_EDGE = (224, 224, 224)
MACRO_FILL = (85, 85, 95)
USED_FILL = (225, 20, 20)
GROUP_EDGE = (255, 140, 0)

# Kit via names, for vias that the DEF does not define itself
KIT_VIAS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
            "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# 5 x 7 FONT
GLYPHS = {
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", "-": "0000001F000000",
    ":": "000C0C000C0C00", "(": "02040808080402", ")": "08040202020408", "/": "00010204081000",
    "_": "0000000000001F", "+": "0004041F040400",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F",
    "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211",
    "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E",
    "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E",
    "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A",
    "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
}


def fail(message):
    sys.exit(f"change map: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    sizes, blocks = {}, set()
    for path in paths:
        master = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                master = words[1]
            elif words[:1] == ["END"] and words[1:2] == [master]:
                master = None
            elif words[:1] == ["SIZE"] and master:
                try:
                    sizes[master] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}: bad SIZE line for {master}: {line.strip()}")
            elif words[:2] == ["CLASS", "BLOCK"] and master:
                blocks.add(master)
    if not sizes:
        fail("no cell sizes in the LEFs " + " ".join(paths))
    return sizes, blocks


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"no {name} section in {path}")
    statements = [" ".join(part.split()) for part in text[start.end():end.start()].split(";")]
    statements = [statement for statement in statements if statement]
    if any(not statement.startswith("- ") for statement in statements):
        fail(f"{path}: unparsable {name} statement")
    if len(statements) != int(start.group(1)):
        fail(f"{path}: {name} declares {start.group(1)} statements but holds {len(statements)}")
    return statements


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no units or die area in {path}")
    layout = {"scale": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}

    layout["components"] = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(words) < 3 or not place:
            fail(f"{path}: component {words[1]} is not placed")
        layout["components"][words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))

    layout["nets"] = {}
    for statement in section(text, "NETS", path):
        layout["nets"][statement.split()[1]] = statement

    layout["vias"] = dict(KIT_VIAS)
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for statement in (vias.group(1).split(";") if vias else []):
        found = re.search(r"- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", " ".join(statement.split()))
        if found:
            layout["vias"][found.group(1)] = (found.group(2), found.group(3))
    return layout


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    kit = re.match(r"(Via\d|TopVia\d)_", name)
    return vias.get(kit.group(1)) if kit else None


# Wires and patches come back as (layer, x0, y0, x1, y1), vias as (lower layer, x, y).
def routing(statement, vias, path):
    wires, patches, cuts = [], [], []
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    net = tokens[1]
    index = 0
    while index < len(tokens) and not (tokens[index] == "+" and index + 1 < len(tokens)
                                       and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
        index += 1
    index += 2

    def bad(reason):
        fail(f"{path}: net {net}: {reason} near '{' '.join(tokens[max(0, index - 4):index + 4])}'")

    layer, point = None, None
    expect_layer = True
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            expect_layer, point = True, None
            index += 2
        elif token == "+":
            break
        elif token == "NEW":
            expect_layer, point = True, None
            index += 1
        elif expect_layer:
            if token not in LAYER_COLOURS:
                bad(f"unknown routing layer {token}")
            layer, expect_layer = token, False
            index += 1
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index) if ")" in tokens[index:] else -1
            values = tokens[index + 1:close]
            if close < 0 or len(values) not in (2, 3):
                bad("bad point")
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                bad("bad point")
            if point is not None:
                wires.append((layer, point[0], point[1], x, y))
            point = (x, y)
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if point is None or len(values) < 6 or values[0] != "(" or values[5] != ")":
                bad("bad RECT")
            try:
                dx0, dy0, dx1, dy1 = (int(value) for value in values[1:5])
            except ValueError:
                bad("bad RECT")
            patches.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            index += 7
        elif token == "VIRTUAL":
            point = None
            index += 1
        else:
            pair = via_layers(token, vias)
            if point is None or pair is None or layer not in pair or not all(end in LAYER_COLOURS for end in pair):
                bad(f"unknown via {token} on {layer}")
            cuts.append((min(pair, key=list(LAYER_COLOURS).index), point[0], point[1]))
            layer = pair[1] if layer == pair[0] else pair[0]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    return wires, patches, cuts


def read_used(path, components, nets):
    rows = list(csv.reader(read_text(path).splitlines()))
    if not rows or rows[0] != ["instance", "master", "pins"]:
        fail(f"{path}: the header must be instance,master,pins")
    used = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3:
            fail(f"{path}:{number}: expected three fields")
        instance, master, pins = row
        if not re.match(r"spare_\d+_", instance):
            fail(f"{path}:{number}: {instance} is not a spare cell")
        if instance not in components or components[instance][0] != master:
            fail(f"{path}:{number}: no {master} named {instance} in the revision")
        for pin in pins.split():
            name, _, net = pin.partition("=")
            if net not in nets or f"( {instance} {name} )" not in nets[net]:
                fail(f"{path}:{number}: the revision does not connect {instance} {name} to {net}")
        used[instance] = master
    if not used:
        fail(f"{path}: no used spares")
    return used


# DRAWING
class Picture:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.limit = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.limit, y1)
        if x0 >= x1 or y0 >= y1:
            return
        run = bytes(colour) * (x1 - x0)
        for row in range(y0, y1):
            start = (row * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, thickness, colour):
        low, high = -(thickness // 2), thickness - thickness // 2
        if x0 == x1 or y0 == y1:
            self.fill(min(x0, x1) + low, min(y0, y1) + low, max(x0, x1) + high, max(y0, y1) + high, colour)
            return
        steps = max(abs(x1 - x0), abs(y1 - y0))
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            self.fill(x + low, y + low, x + high, y + high, colour)

    def text(self, x, y, words, colour, size=2):
        for character in words.upper():
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row in range(7):
                bits = int(glyph[row * 2:row * 2 + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size,
                                  colour)
            x += 6 * size
        return x

    def write(self, path):
        stride = self.width * 3
        raw = b"".join(b"\0" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


# A round number of microns per pixel that gives 1200 to 1600 pixels across, else the exact one
def nice_scale(width_um):
    ideal = width_um / TARGET_PIXELS
    candidates = [step * 10 ** power for power in range(-3, 4) for step in (1, 1.25, 1.5, 2, 2.5, 3, 4, 5, 6, 8)]
    fitting = [value for value in candidates if 1200 <= width_um / value <= 1600]
    return min(fitting, key=lambda value: abs(math.log(value / ideal))) if fitting else ideal


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: change_map.py START.def REVISION.def USED.csv OUT.png LEF...")
    start_path, revision_path, used_path, out_path, lef_paths = sys.argv[1:5] + [sys.argv[5:]]
    sizes, blocks = read_lefs(lef_paths)
    start = read_def(start_path)
    revision = read_def(revision_path)
    if start["scale"] != revision["scale"]:
        fail(f"units differ: {start['scale']} in {start_path}, {revision['scale']} in {revision_path}")
    if start["die"] != revision["die"]:
        fail(f"die areas differ: {start['die']} in {start_path}, {revision['die']} in {revision_path}")
    scale = revision["scale"]

    # CHANGED NETS
    new_nets = sorted(name for name in revision["nets"] if name not in start["nets"])
    rerouted = sorted(name for name, statement in revision["nets"].items()
                      if name in start["nets"] and start["nets"][name] != statement)
    removed = sorted(name for name in start["nets"] if name not in revision["nets"])
    if not new_nets and not rerouted:
        fail(f"no net differs between {start_path} and {revision_path}")
    used = read_used(used_path, revision["components"], revision["nets"])
    moved = sum(1 for name, place in revision["components"].items() if start["components"].get(name) != place)
    if moved:
        print(f"change map: warning: {moved} components differ in placement", file=sys.stderr)

    shapes = {}
    for kind, names in (("rerouted", rerouted), ("new", new_nets)):
        shapes[kind] = [routing(revision["nets"][name], revision["vias"], revision_path) for name in names]
    wires = [wire for kind in shapes for found in shapes[kind] for wire in found[0]]
    if not wires:
        fail("the changed nets have no routed wires")
    length = {}
    for layer, x0, y0, x1, y1 in wires:
        length[layer] = length.get(layer, 0.0) + math.hypot(x1 - x0, y1 - y0) / scale

    # PICTURE BOX
    xs = [x for wire in wires for x in (wire[1], wire[3])]
    ys = [y for wire in wires for y in (wire[2], wire[4])]
    box = (min(xs) / scale - MARGIN_UM, min(ys) / scale - MARGIN_UM,
           max(xs) / scale + MARGIN_UM, max(ys) / scale + MARGIN_UM)
    um_per_pixel = nice_scale(box[2] - box[0])
    width = math.ceil((box[2] - box[0]) / um_per_pixel)
    map_height = math.ceil((box[3] - box[1]) / um_per_pixel)
    picture = Picture(width, map_height + LEGEND_HEIGHT)
    picture.limit = map_height

    def column(x):
        return round((x / scale - box[0]) / um_per_pixel)

    def row(y):
        return map_height - round((y / scale - box[1]) / um_per_pixel)

    def area(x0, y0, x1, y1):
        return column(min(x0, x1)), row(max(y0, y1)), max(column(max(x0, x1)), column(min(x0, x1)) + 1), \
            max(row(min(y0, y1)), row(max(y0, y1)) + 1)

    # CELLS
    groups = {re.match(r"spare_(\d+)_", name).group(1) for name in used}
    spares = []
    group_boxes = {}
    for name, (master, x, y, orientation) in revision["components"].items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        cell_width, cell_height = (round(value * scale) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if x + cell_width < (box[0] - 1) * scale or x > (box[2] + 1) * scale or \
                y + cell_height < (box[1] - 1) * scale or y > (box[3] + 1) * scale:
            continue
        corners = area(x, y, x + cell_width, y + cell_height)
        group = re.match(r"spare_(\d+)_", name)
        if master in blocks:
            picture.fill(*corners, MACRO_FILL)
        elif group and group.group(1) in groups:
            spares.append((name in used, corners))
            bounds = group_boxes.setdefault(group.group(1), list(corners))
            bounds[:] = [min(bounds[0], corners[0]), min(bounds[1], corners[1]),
                         max(bounds[2], corners[2]), max(bounds[3], corners[3])]
        elif not master.startswith("sg13g2_fill"):
            picture.fill(*corners, CELL_FILL)
            picture.outline(*corners, CELL_EDGE)
    for is_used, corners in sorted(spares):
        if is_used:
            picture.fill(*corners, USED_FILL)
        else:
            picture.fill(*corners, CELL_FILL)
            picture.outline(*corners, GROUP_EDGE, 2)

    # WIRES
    order = list(LAYER_COLOURS)
    for kind in ("rerouted", "new"):
        for layer in order:
            for wire_list, patch_list, _ in shapes[kind]:
                for patch_layer, x0, y0, x1, y1 in patch_list:
                    if patch_layer == layer:
                        picture.fill(*area(x0, y0, x1, y1), LAYER_COLOURS[layer])
                for wire_layer, x0, y0, x1, y1 in wire_list:
                    if wire_layer == layer:
                        picture.line(column(x0), row(y0), column(x1), row(y1), WIRE_PIXELS[kind], LAYER_COLOURS[layer])
    for kind in ("rerouted", "new"):
        for found in shapes[kind]:
            for layer, x, y in found[2]:
                left, top = column(x) - VIA_PIXELS // 2, row(y) - VIA_PIXELS // 2
                picture.fill(left, top, left + VIA_PIXELS, top + VIA_PIXELS, LAYER_COLOURS[layer])
                picture.outline(left, top, left + VIA_PIXELS, top + VIA_PIXELS, BLACK)

    # SPARE GROUP MARKS
    pad = round(GROUP_MARGIN_UM / um_per_pixel)
    for number, (left, top, right, bottom) in sorted(group_boxes.items()):
        picture.outline(left - pad, top - pad, right + pad, bottom + pad, USED_FILL)
        for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1), (-1, -1), (1, 1), (-1, 1), (1, -1)):
            picture.text(left - pad + dx, top - pad - 17 + dy, f"spare {number}", WHITE)
        picture.text(left - pad, top - pad - 17, f"spare {number}", USED_FILL)

    # LEGEND
    picture.limit = picture.height
    picture.fill(0, map_height, width, map_height + 2, BLACK)
    top = map_height + 12
    x = 12
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        picture.fill(x, top, x + 14, top + 14, LAYER_COLOURS[layer])
        x = picture.text(x + 20, top, layer, BLACK) + 18
    picture.fill(x, top + 2, x + 10, top + 12, (150, 150, 150))
    picture.outline(x, top + 2, x + 10, top + 12, BLACK)
    x = picture.text(x + 20, top, "via", BLACK) + 18
    for kind, label in (("new", "new net"), ("rerouted", "rerouted net")):
        picture.line(x, top + 7, x + 30, top + 7, WIRE_PIXELS[kind], BLACK)
        x = picture.text(x + 36, top, label, BLACK) + 18
    bar_um = min((step * 10 ** power for power in range(-1, 4) for step in (1, 2, 5)),
                 key=lambda value: abs(value - 0.08 * (box[2] - box[0])))
    bar = round(bar_um / um_per_pixel)
    picture.fill(x, top + 10, x + bar, top + 14, BLACK)
    picture.fill(x, top + 4, x + 2, top + 14, BLACK)
    picture.fill(x + bar - 2, top + 4, x + bar, top + 14, BLACK)
    picture.text(x + bar + 10, top, f"{bar_um:g} um", BLACK)

    top += 28
    x = 12
    for label, fill, edge in (("standard cell", CELL_FILL, CELL_EDGE), ("macro", MACRO_FILL, MACRO_FILL),
                              ("used spare", USED_FILL, USED_FILL), ("other spare of its group", CELL_FILL, GROUP_EDGE),
                              ("group with a used spare", WHITE, USED_FILL)):
        picture.fill(x, top, x + 14, top + 14, fill)
        picture.outline(x, top, x + 14, top + 14, edge, 2)
        x = picture.text(x + 20, top, label, BLACK) + 18

    top += 28
    picture.text(12, top, f"{revision_path} against {start_path}", (60, 60, 60))
    top += 28
    picture.text(12, top, f"{len(rerouted)} rerouted and {len(new_nets)} new nets. box ({box[0]:.1f} {box[1]:.1f}) "
                 f"({box[2]:.1f} {box[3]:.1f}) um at {um_per_pixel:g} um per pixel", (60, 60, 60))

    if os.path.dirname(out_path):
        os.makedirs(os.path.dirname(out_path), exist_ok=True)
    picture.write(out_path)
    lengths = ", ".join(f"{layer} {length[layer]:.1f}" for layer in order if layer in length)
    print(f"change map: {len(rerouted) + len(new_nets)} changed nets ({len(new_nets)} new, {len(rerouted)} rerouted, "
          f"{len(removed)} removed), wire um: {lengths}, box um: ({box[0]:.1f}, {box[1]:.1f}) to "
          f"({box[2]:.1f}, {box[3]:.1f}), {width} x {picture.height} pixels")


if __name__ == "__main__":
    main()
