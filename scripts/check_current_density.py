# Every power-grid segment and via of the drop analysis against the kit's DC current-density limit.
# A current file has one row for each resistor of the analysis. A via array smaller than the node pitch
# of its layers is one row that carries all of its cuts, and each such array is matched by exactly one
# row. A larger array (the 6 x 9 arrays on the memories' Metal4 straps) is split into cut nodes that are
# merged again into a few rows of unknown cut count, so such a row is counted as one cut.
# usage: python3 scripts/check_current_density.py --def LAYOUT.def --lef TECH.lef CELLS.lef MACRO.lef
#            --current DIR/VDD.current.csv DIR/VSS.current.csv [--scale-limits F]
import argparse
import csv
import math
import os
import sys
import time

BUCKET = 10000
NODE_PITCH_FACTOR = 10
NODE_PITCH_CAP_UM = 10.0
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
HEADER = ["Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current"]


class CheckError(Exception):
    pass


def transform(rect, orient, offset=(0, 0)):
    corners = [ORIENTS[orient](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [c[0] for c in corners]
    ys = [c[1] for c in corners]
    return (min(xs) + offset[0], min(ys) + offset[1], max(xs) + offset[0], max(ys) + offset[1])


def polygon_rects(points):
    ys = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0] and a[1] != b[1]]
    rects = []
    for low, high in zip(ys, ys[1:]):
        xs = sorted(x for x, y0, y1 in vertical if y0 <= low and y1 >= high)
        rects += [(xs[i], low, xs[i + 1], high) for i in range(0, len(xs) - 1, 2)]
    return rects


# LEF
def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            tokens += line.split("#", 1)[0].replace(";", " ; ").split()
    return tokens


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index
    raise CheckError(f"no END {name}")


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


class Tech:
    def __init__(self):
        self.dbu = None
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def layer_index(self, name):
        return self.order.index(name)

    def cut_between(self, lower, upper):
        low, high = self.layer_index(lower), self.layer_index(upper)
        between = [self.order[i] for i in range(low + 1, high) if self.layers[self.order[i]]["type"] == "CUT"]
        routing = [self.order[i] for i in range(low + 1, high) if self.layers[self.order[i]]["type"] == "ROUTING"]
        if len(between) != 1 or routing:
            raise CheckError(f"{lower} and {upper} are not adjacent routing layers")
        return between[0]


def read_lef(path, tech):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        token = tokens[index].upper()
        if token in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            end = block_end(tokens, index + 1, token)
            if token == "UNITS":
                for words in statements(tokens[index + 1:end]):
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        tech.dbu = int(words[2])
            index = end + 2
        elif token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if token == "LAYER":
                read_lef_layer(name, body, tech, path)
            elif token == "VIA":
                tech.vias[name] = ("lef", body)
            elif token == "MACRO":
                tech.macros[name] = read_macro(body)
            index = end + 2
        else:
            index += 1


def read_lef_layer(name, body, tech, path):
    layer = {"type": None, "pitch": 0.0, "limit": None, "limit_text": None}
    for words in statements(body):
        keyword = words[0].upper()
        if keyword == "TYPE":
            layer["type"] = words[1].upper()
        elif keyword == "PITCH":
            layer["pitch"] = float(words[1])
        elif keyword == "DCCURRENTDENSITY":
            layer["limit_text"] = " ".join(words)
            if len(words) == 3 and words[1].upper() == "AVERAGE":
                layer["limit"] = float(words[2])
    if layer["type"] not in ("ROUTING", "CUT"):
        return
    if name in tech.layers:
        if tech.layers[name]["limit"] != layer["limit"]:
            raise CheckError(f"layer {name} is defined again in {path} with another limit")
        return
    tech.layers[name] = layer
    tech.order.append(name)
    if layer["type"] == "ROUTING" and not hasattr(tech, "source"):
        tech.source = path


def read_macro(body):
    macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
    index = 0
    while index < len(body):
        token = body[index].upper()
        if token == "SIZE":
            macro["size"] = (float(body[index + 1]), float(body[index + 3]))
            index += 4
        elif token == "ORIGIN":
            macro["origin"] = (float(body[index + 1]), float(body[index + 2]))
            index += 3
        elif token == "PIN":
            name = body[index + 1]
            end = block_end(body, index + 2, name)
            macro["pins"][name] = read_pin_ports(body[index + 2:end])
            index = end + 2
        elif token == "OBS":
            while body[index].upper() != "END":
                index += 1
            index += 1
        else:
            index += 1
    return macro


def read_pin_ports(body):
    shapes = []
    layer = None
    for words in statements(body):
        while words and words[0].upper() in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = words[3:] if words[1].upper() == "MASK" else words[1:]
            if "ITERATE" in values:
                raise CheckError("a pin shape with ITERATE is not supported")
            values = [float(word) for word in values]
            if keyword == "RECT":
                shapes.append((layer, [tuple(values)]))
            else:
                shapes.append((layer, polygon_rects(list(zip(values[0::2], values[1::2])))))
        elif keyword == "VIA":
            raise CheckError("a pin with a via shape is not supported")
    return shapes


# VIAS
def via_from_rule(params, scale, tech, name):
    if "PATTERN" in params:
        raise CheckError(f"via {name} has a cut PATTERN, which is not supported")
    try:
        bottom, cut, top = params["LAYERS"]
        cut_x, cut_y = (float(v) * scale for v in params["CUTSIZE"])
        space_x, space_y = (float(v) * scale for v in params["CUTSPACING"])
        enclosure = [float(v) * scale for v in params["ENCLOSURE"]]
    except (KeyError, ValueError) as error:
        raise CheckError(f"via {name} lacks {error}")
    rows, columns = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (float(v) * scale for v in params.get("ORIGIN", ["0", "0"]))
    offset = [float(v) * scale for v in params.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    rects = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        rects.append((layer, (left - enclose_x + shift_x, low - enclose_y + shift_y,
                              left + width + enclose_x + shift_x, low + height + enclose_y + shift_y)))
    return make_via(rects, tech, name)


def make_via(rects, tech, name):
    layers = {layer for layer, _ in rects}
    unknown = [layer for layer in layers if layer not in tech.layers]
    if unknown:
        raise CheckError(f"via {name} is on {unknown[0]}, which the LEF does not define")
    cuts = [layer for layer in layers if tech.layers[layer]["type"] == "CUT"]
    routing = sorted((layer for layer in layers if tech.layers[layer]["type"] == "ROUTING"), key=tech.layer_index)
    if len(cuts) != 1 or len(routing) != 2:
        raise CheckError(f"via {name} is not one cut layer between two metals")
    return {"name": name, "cut": cuts[0], "bottom": routing[0], "top": routing[1], "rects": rects,
            "cuts": sum(1 for layer, _ in rects if layer == cuts[0])}


def read_lef_via(name, body, tech):
    params = {}
    rects = []
    layer = None
    for words in statements(body):
        while words and words[0].upper() in ("DEFAULT", "GENERATED"):
            words = words[1:]
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [float(v) * tech.dbu for v in (words[3:] if words[1].upper() == "MASK" else words[1:])]
            if keyword == "RECT":
                rects.append((layer, tuple(values)))
            else:
                rects += [(layer, rect) for rect in polygon_rects(list(zip(values[0::2], values[1::2])))]
        else:
            params[keyword] = words[1:]
    if "VIARULE" in params:
        return via_from_rule(params, tech.dbu, tech, name)
    return make_via(rects, tech, name)


def read_def_via(words, tech):
    name = words[1]
    params = {}
    rects = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        values = words[index + 2:end]
        if key in ("RECT", "POLYGON"):
            layer = values[0]
            numbers = [float(v) for v in values[1:] if v not in ("(", ")", "MASK")]
            if "MASK" in values:
                numbers = numbers[1:]
            if key == "RECT":
                x0, y0, x1, y1 = numbers
                rects.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                rects += [(layer, rect) for rect in polygon_rects(list(zip(numbers[0::2], numbers[1::2])))]
        else:
            params[key] = values
        index = end
    if "VIARULE" in params:
        return name, via_from_rule(params, 1, tech, name)
    return name, make_via(rects, tech, name)


# DEF
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")


def read_def(path, tech, nets):
    tokens = {section: [] for section in SECTIONS}
    section = None
    dbu = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                elif words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "NETS":
                    section = "skip"
                continue
            if words[0] == "END":
                if len(words) > 1 and (words[1] == section or (section == "skip" and words[1] == "NETS")):
                    section = None
                continue
            if section != "skip":
                if "(" in line or ")" in line:
                    words = line.replace("(", " ( ").replace(")", " ) ").split()
                tokens[section] += words
    if dbu is None:
        raise CheckError(f"no UNITS DISTANCE MICRONS in {path}")
    if tech.dbu is not None and tech.dbu > dbu:
        raise CheckError(f"{path} has {dbu} units a micron, fewer than the LEF's {tech.dbu}")
    tech.dbu = dbu
    if not tokens["SPECIALNETS"]:
        raise CheckError(f"no SPECIALNETS in {path}")

    vias = {}
    for words in statements(tokens["VIAS"]):
        if words[0] == "-":
            name, via = read_def_via(words, tech)
            vias[name] = via

    components = []
    for words in statements(tokens["COMPONENTS"]):
        if words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                components.append((words[1], words[2], x, y, orient))
                break

    layout = {net: {"wires": [], "vias": [], "connections": []} for net in nets}
    for words in statements(tokens["SPECIALNETS"]):
        if words[0] == "-" and words[1] in layout:
            read_special_net(words, layout[words[1]])
    for words in statements(tokens["PINS"]):
        if words[0] == "-":
            read_pin(words, layout)
    return vias, components, layout


def point_list(words, index):
    points = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        points.append(words[index + 1:close])
        index = close + 1
    return points, index


def read_special_net(words, net):
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        net["connections"].append((words[index + 1], words[index + 2]))
        index = close + 1
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"special net {words[1]}: cannot read {' '.join(words[index:index + 6])}")
        key = words[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            if key == "SHIELD":
                index += 1
            index = read_paths(words, index, net)
        elif key == "RECT":
            layer = words[index]
            index += 3 if words[index + 1] == "MASK" else 1
            points, index = point_list(words, index)
            (x0, y0), (x1, y1) = [(float(x), float(y)) for x, y in points]
            net["wires"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key == "POLYGON":
            layer = words[index]
            index += 3 if words[index + 1] == "MASK" else 1
            points, index = point_list(words, index)
            net["wires"] += [(layer, rect) for rect in polygon_rects([(float(x), float(y)) for x, y in points])]
        elif key == "VIA":
            name = words[index]
            index += 1
            orient = "N"
            if words[index] in ORIENTS:
                orient = words[index]
                index += 1
            points, index = point_list(words, index)
            net["vias"] += [(name, float(x), float(y), orient) for x, y in points]
        else:
            while index < len(words) and words[index] != "+":
                index += 1


def read_paths(words, index, net):
    while True:
        layer, width = words[index], float(words[index + 1])
        index += 2
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else float(values[0])
                y = previous[1] if values[1] == "*" else float(values[1])
                extension = float(values[2]) if len(values) > 2 else width / 2
                if previous is not None and width > 0:
                    net["wires"].append((layer, segment_rect(previous, (x, y, extension), width)))
                previous = (x, y, extension)
                index = close + 1
            elif word == "MASK":
                index += 2
            else:
                orient = "N"
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0.0
                if index < len(words) and words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = float(words[index + 5]), float(words[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        net["vias"].append((word, previous[0] + column * step_x, previous[1] + row * step_y, orient))
        if index >= len(words) or words[index] == "+":
            return index
        index += 1


def segment_rect(start, end, width):
    (x0, y0, e0), (x1, y1, e1) = sorted([start, end])
    half = width / 2
    if y0 == y1:
        return (x0 - e0, y0 - half, x1 + e1, y0 + half)
    if x0 == x1:
        (x0, y0, e0), (x1, y1, e1) = sorted([start, end], key=lambda point: point[1])
        return (x0 - half, y0 - e0, x0 + half, y1 + e1)
    raise CheckError(f"a diagonal special wire at ({x0}, {y0}) is not supported")


def read_pin(words, layout):
    if "NET" not in words or words[words.index("NET") + 1] not in layout:
        return
    net = layout[words[words.index("NET") + 1]]
    ports = [[]]
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key == "PORT":
            ports.append([])
        elif key in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = point_list(words, index)
            points = [(float(x), float(y)) for x, y in points]
            if key == "LAYER":
                (x0, y0), (x1, y1) = points
                ports[-1].append(("shape", layer, [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]))
            else:
                ports[-1].append(("shape", layer, polygon_rects(points)))
        elif key == "VIA":
            name = words[index]
            points, index = point_list(words, index + 1)
            ports[-1].append(("via", name, (float(points[0][0]), float(points[0][1]))))
        elif key in ("PLACED", "FIXED", "COVER"):
            points, index = point_list(words, index)
            ports[-1].append(("place", (float(points[0][0]), float(points[0][1])), words[index]))
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        if not places:
            continue
        _, (place_x, place_y), orient = places[-1]
        for item in port:
            if item[0] == "shape":
                net["wires"] += [(item[1], transform(rect, orient, (place_x, place_y))) for rect in item[2]]
            elif item[0] == "via":
                x, y = ORIENTS[orient](*item[2])
                net["vias"].append((item[1], place_x + x, place_y + y, orient))


# GRID GEOMETRY
class Index:
    def __init__(self):
        self.buckets = {}

    def add(self, key, rect, item):
        for column in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for row in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.buckets.setdefault((key, column, row), []).append(item)

    def near(self, key, rect):
        columns = range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1)
        rows = range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1)
        if len(columns) == 1 and len(rows) == 1:
            return self.buckets.get((key, columns[0], rows[0]), ())
        found = {}
        for column in columns:
            for row in rows:
                for item in self.buckets.get((key, column, row), ()):
                    found[id(item)] = item
        return found.values()


def node_pitch(tech, layer):
    pitch = tech.layers[layer]["pitch"] * NODE_PITCH_FACTOR
    return min(pitch, NODE_PITCH_CAP_UM) * tech.dbu if pitch > 0 else NODE_PITCH_CAP_UM * tech.dbu


def master_shapes(master, orient, pins, dbu):
    width, height = master["size"]
    origin_x, origin_y = master["origin"]
    corner = transform((0, 0, width * dbu, height * dbu), orient)
    placed = []
    for pin in pins:
        for layer, rects in master["pins"][pin]:
            for rect in rects:
                scaled = ((rect[0] + origin_x) * dbu, (rect[1] + origin_y) * dbu,
                          (rect[2] + origin_x) * dbu, (rect[3] + origin_y) * dbu)
                placed.append((layer, transform(scaled, orient, (-corner[0], -corner[1]))))
    return placed


def build_grid(net_name, net, tech, def_vias, components):
    metal = Index()
    cuts = Index()
    via_cuts = {}

    def add_metal(layer, rect):
        if tech.layers.get(layer, {}).get("type") == "ROUTING":
            metal.add(layer, rect, rect)

    for layer, rect in net["wires"]:
        add_metal(layer, rect)
    for name, x, y, orient in net["vias"]:
        via = def_vias.get(name)
        if via is None and name in tech.vias and tech.vias[name][0] == "lef":
            tech.vias[name] = ("done", read_lef_via(name, tech.vias[name][1], tech))
        if via is None and name in tech.vias:
            via = tech.vias[name][1]
        if via is None:
            raise CheckError(f"{net_name}: via {name} is defined neither in the DEF nor in the LEF")
        placed = [(layer, transform(rect, orient, (x, y))) for layer, rect in via["rects"]]
        for layer, rect in placed:
            add_metal(layer, rect)
        box = (min(r[0] for _, r in placed), min(r[1] for _, r in placed),
               max(r[2] for _, r in placed), max(r[3] for _, r in placed))
        pitch = min(node_pitch(tech, via["bottom"]), node_pitch(tech, via["top"]))
        if max(box[2] - box[0], box[3] - box[1]) < pitch:
            records = [[x, y, via["cuts"], name, 0]]
        else:
            records = [[(rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, 1, name, 0]
                       for layer, rect in placed if layer == via["cut"]]
        for record in records:
            cuts.add(via["cut"], (record[0], record[1], record[0], record[1]), record)
        via_cuts[name] = via["cuts"]

    everyone = {pin for owner, pin in net["connections"] if owner == "*"}
    named = {}
    for owner, pin in net["connections"]:
        if owner != "*":
            named.setdefault(owner, set()).add(pin)
    shapes = {}
    for instance, master_name, x, y, orient in components:
        master = tech.macros.get(master_name)
        if master is None:
            continue
        pins = frozenset((everyone | named.get(instance, set())) & master["pins"].keys())
        if not pins:
            continue
        key = (master_name, orient, pins)
        if key not in shapes:
            shapes[key] = master_shapes(master, orient, pins, tech.dbu)
        for layer, rect in shapes[key]:
            add_metal(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
    return metal, cuts, via_cuts


# ROWS
def segment_width(metal, layer, start, end):
    along = 0 if abs(end[0] - start[0]) > abs(end[1] - start[1]) else 1
    across = 1 - along
    low, high = sorted((start[along], end[along]))
    side_low, side_high = sorted((start[across], end[across]))
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    candidates = metal.near(layer, box)

    # The width of a shape is its narrow side, also for a row that crosses a wire rather than runs along it.
    width = None
    for rect in candidates:
        if rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]:
            size = min(rect[2] - rect[0], rect[3] - rect[1])
            if width is None or size > width:
                width = size
    if width is not None:
        return width

    # Abutting shapes, such as the rails of neighbouring cells: the narrowest cross-section along the
    # segment, each piece as wide as the widest shape over it.
    spans = []
    for rect in candidates:
        if rect[across] <= side_low and rect[across + 2] >= side_high and rect[along] <= high \
                and rect[along + 2] >= low:
            size = min(rect[2] - rect[0], rect[3] - rect[1])
            spans.append((max(rect[along], low), min(rect[along + 2], high), size))
    edges = sorted({low, high} | {span[0] for span in spans} | {span[1] for span in spans})
    for piece_low, piece_high in zip(edges, edges[1:]):
        widths = [span[2] for span in spans if span[0] <= piece_low and span[1] >= piece_high]
        if not widths:
            return None
        width = max(widths) if width is None else min(width, max(widths))
    return width


def match_via(cuts, cut, bottom, top, reach):
    best = None
    for record in cuts.near(cut, (bottom[0] - reach, bottom[1] - reach, bottom[0] + reach, bottom[1] + reach)):
        distance = max(abs(record[0] - bottom[0]), abs(record[1] - bottom[1]),
                       abs(record[0] - top[0]), abs(record[1] - top[1]))
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, record)
    return best[1] if best else None


def check_net(net, path, grid, tech, scale, problems):
    metal, cuts, via_cuts = grid
    worst = {}
    over = {}
    counts = {}
    via_rows = []
    dbu = tech.dbu

    def note(kind, message):
        problems.setdefault(kind, []).append(f"{net}: {message}")

    if not os.path.isfile(path):
        note("missing", f"no current file {path}")
        return worst, over, counts
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None:
            note("missing", f"{path} is empty")
            return worst, over, counts
        if len(header) != 7 or [" ".join(name.split()[:2]) for name in header] != HEADER:
            note("parse", f"{path}: unexpected header {','.join(header)}")
            return worst, over, counts
        line_count = 0
        name = os.path.basename(path)
        for line, row in enumerate(rows, 2):
            line_count += 1
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                layers = (row[0], row[3])
                points = ((round(float(row[1]) * dbu), round(float(row[2]) * dbu)),
                          (round(float(row[4]) * dbu), round(float(row[5]) * dbu)))
                milliamps = abs(float(row[6])) * 1000
                if not math.isfinite(milliamps):
                    raise ValueError("current is not finite")
                for layer in layers:
                    if tech.layers.get(layer, {}).get("type") != "ROUTING":
                        raise ValueError(f"{layer} is not a routing layer of the LEF")
            except ValueError as error:
                note("parse", f"{name} line {line}: cannot read '{','.join(row)}' ({error})")
                continue
            if layers[0] == layers[1]:
                width = segment_width(metal, layers[0], points[0], points[1])
                if width is None:
                    note("unmatched", f"{name} line {line}: no {layers[0]} shape holds the segment "
                                      f"{place(layers, points, dbu)}")
                    continue
                judge(layers[0], milliamps, width / dbu, (layers, points, None), tech, scale, worst, over, counts,
                      problems)
            else:
                if tech.layer_index(layers[0]) > tech.layer_index(layers[1]):
                    layers, points = layers[::-1], points[::-1]
                try:
                    cut = tech.cut_between(*layers)
                except CheckError as error:
                    note("parse", f"{name} line {line}: {error}")
                    continue
                reach = max(node_pitch(tech, layers[0]), node_pitch(tech, layers[1]))
                record = match_via(cuts, cut, points[0], points[1], reach)
                if record is None:
                    note("unmatched", f"{name} line {line}: no {cut} via near {place(layers, points, dbu)}")
                    continue
                record[4] += 1
                via_rows.append((cut, milliamps, record, layers, points))
    if line_count == 0:
        note("missing", f"{path} has no rows")

    # Rows that share one via are cut nodes of a split array, each counted as one cut.
    for cut, milliamps, record, layers, points in via_rows:
        count = record[2] if record[4] == 1 else 1
        via = record[3] + (", split array" if count < via_cuts[record[3]] else "")
        judge(cut, milliamps, count, (layers, points, via), tech, scale, worst, over, counts, problems)
    return worst, over, counts


def place(layers, points, dbu):
    return " - ".join(f"{layer} ({x / dbu:.3f}, {y / dbu:.3f})" for layer, (x, y) in zip(layers, points))


def judge(layer, milliamps, size, label, tech, scale, worst, over, counts, problems):
    limit = tech.layers[layer]["limit"]
    if limit is None:
        text = tech.layers[layer]["limit_text"]
        message = f"{layer} has no DCCURRENTDENSITY AVERAGE limit" + (f" it can read ('{text}')" if text else "")
        if message not in problems.get("limit", []):
            problems.setdefault("limit", []).append(message)
        return
    limit *= scale
    density = milliamps / size
    counts[layer] = counts.get(layer, 0) + 1
    if density > limit:
        over[layer] = over.get(layer, 0) + 1
    if layer not in worst or density / limit > worst[layer][0]:
        worst[layer] = (density / limit, density, limit, milliamps, size, label)


def main():
    parser = argparse.ArgumentParser(description="DC current density of the power grid against the LEF's limits")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--current", nargs="+", required=True, help="NET.current.csv files of the drop analysis")
    parser.add_argument("--scale-limits", type=float, default=1.0, help="factor on every limit")
    args = parser.parse_args()
    start = time.time()
    problems = {}
    results = []
    try:
        tech = Tech()
        for path in args.lef:
            read_lef(path, tech)
        if not any(layer["type"] == "ROUTING" for layer in tech.layers.values()):
            raise CheckError("no routing layer in the LEFs")
        nets = {os.path.basename(path).split(".")[0]: path for path in args.current}
        vias, components, layout = read_def(args.layout, tech, nets)
        for net, path in nets.items():
            if not layout[net]["wires"] and not layout[net]["vias"]:
                problems.setdefault("unmatched", []).append(f"{net}: no special wiring in {args.layout}")
                continue
            grid = build_grid(net, layout[net], tech, vias, components)
            results.append((net, check_net(net, path, grid, tech, args.scale_limits, problems)))
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        problems.setdefault("input", []).append(f"cannot read the inputs: {error}")

    # REPORT
    print(f"current density of {args.layout}, limits of {getattr(tech, 'source', 'no LEF')}")
    print(f"{'net':<5}{'layer':<11}{'rows':>8}{'worst mA':>11}{'width/cuts':>13}{'density':>10}{'limit':>8}"
          f"{'of limit':>10}{'over':>6}  where")
    over_total = 0
    rows = sum(sum(counts.values()) for _, (_, _, counts) in results)
    for net, (worst, over, counts) in results:
        for layer in sorted(worst, key=tech.layer_index):
            ratio, density, limit, milliamps, size, label = worst[layer]
            routing = tech.layers[layer]["type"] == "ROUTING"
            size_text = f"{size:.3f} um" if routing else f"{size} cut{'s' if size > 1 else ''}"
            over_total += over.get(layer, 0)
            layers, points, via = label
            where = place(layers, points, tech.dbu) + (f" {via}" if via else "")
            print(f"{net:<5}{layer:<11}{counts[layer]:>8}{milliamps:>11.4f}{size_text:>13}{density:>10.4f}"
                  f"{limit:>8.4g}{ratio:>10.1%}{over.get(layer, 0):>6}  {where}")
    for kind in ("input", "missing", "parse", "unmatched", "limit"):
        for message in problems.get(kind, [])[:5]:
            print(f"error: {message}")
        if len(problems.get(kind, [])) > 5:
            print(f"error: ... and {len(problems[kind]) - 5} more of this kind")
    errors = sum(len(messages) for messages in problems.values())
    verdict = "PASS" if over_total == 0 and errors == 0 and results else "FAIL"
    scaled = f", limits scaled by {args.scale_limits:g}" if args.scale_limits != 1 else ""
    print(f"current density {verdict}: {over_total} over the limit, {errors} errors, {rows} rows checked"
          f"{scaled}, {time.time() - start:.1f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
