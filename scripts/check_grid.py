"""Checks that the power grid of each layout equals the reference layout's, item for item."""
import argparse
import collections
import re
import sys

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SECTIONS = ("VIAS", "PINS", "SPECIALNETS", "NETS")
CATEGORIES = ("nets", "stripes", "rails", "fill", "vias", "pins")
RAIL_SHAPES = {"FOLLOWPIN"}
FILL_SHAPES = {"DRCFILL", "FILLWIRE", "FILLWIREOPC"}
SUPPLY_USES = {"POWER", "GROUND"}
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
SHOWN = 6


class GridError(Exception):
    pass


class Cursor:
    def __init__(self, statement, lines, section):
        self.tokens = statement
        self.lines = lines
        self.section = section
        self.index = 0

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.tokens[index][0] if index < len(self.tokens) else ";"

    def fail(self, message):
        number = self.tokens[min(self.index, len(self.tokens) - 1)][1]
        raise GridError(f"unparsed {self.section} line {number} ({message}): {self.lines[number].strip()}")

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("statement ends early")
        token = self.tokens[self.index][0]
        if expected is not None and token != expected:
            self.fail(f"{expected} expected")
        self.index += 1
        return token

    def integer(self):
        token = self.take()
        if not re.fullmatch(r"-?\d+", token):
            self.index -= 1
            self.fail("integer expected")
        return int(token)

    def point(self, last=None):
        self.take("(")
        values = []
        for axis in (0, 1):
            if self.peek() == "*":
                if last is None:
                    self.fail("* without a previous point")
                self.take()
                values.append(last[axis])
            else:
                values.append(self.integer())
        if self.peek() != ")":
            values.append(self.integer())
        self.take(")")
        return tuple(values)

    def points(self):
        found = []
        while self.peek() == "(":
            found.append(self.point(found[-1] if found else None))
        return found


def canonical_polygon(points):
    candidates = []
    for sequence in (list(points), list(points)[::-1]):
        start = sequence.index(min(sequence))
        candidates.append(tuple(sequence[start:] + sequence[:start]))
    return min(candidates)


class Grid:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.items = {category: [] for category in CATEGORIES}
        self.via_content = {}
        self.via_names = {}
        self.via_layers = {}
        self.pin_count = 0
        self.pin_shapes = 0
        self.net_names = []

    # VIA DEFINITIONS
    # Generated vias are keyed by their content, so that a layout whose via names differ still matches.
    def add_via_definition(self, cursor):
        cursor.take("-")
        name = cursor.take()
        clauses = []
        while cursor.peek() != ";":
            cursor.take("+")
            clause = [cursor.take()]
            while cursor.peek() not in ("+", ";"):
                clause.append(cursor.take())
            clauses.append(tuple(clause))
        if not clauses:
            cursor.fail("via without content")
        content = tuple(sorted(clauses))
        self.via_content[name] = content
        self.via_names.setdefault(content, name)
        for clause in clauses:
            if clause[0] == "LAYERS" and len(clause) == 4:
                self.via_layers[name] = (clause[1], clause[3])

    def via_key(self, name):
        return self.via_content.get(name, ("LEF", name))

    def via_name(self, key):
        if key[0] == "LEF":
            return key[1]
        array = [" ".join(clause) for clause in key if clause[0] == "ROWCOL"]
        return " ".join([self.via_names.get(key, "?")] + array)

    # SPECIAL NETS
    def add_special_net(self, cursor):
        cursor.take("-")
        net = cursor.take()
        self.net_names.append(net)
        self.items["nets"].append((net, "net"))
        while cursor.peek() == "(":
            cursor.take("(")
            connection = [cursor.take(), cursor.take()]
            if cursor.peek() == "+":
                cursor.take("+")
                connection.append(cursor.take("SYNTHESIZED"))
            cursor.take(")")
            self.items["nets"].append((net, "connection", *connection))
        while cursor.peek() != ";":
            cursor.take("+")
            keyword = cursor.take()
            if keyword in ("ROUTED", "FIXED", "COVER"):
                self.add_wiring(cursor, net, None)
            elif keyword == "SHIELD":
                self.add_wiring(cursor, net, cursor.take())
            elif keyword in ("USE", "SOURCE", "PATTERN", "WEIGHT", "VOLTAGE", "ESTCAP", "ORIGINAL"):
                self.items["nets"].append((net, keyword, cursor.take()))
            elif keyword == "FIXEDBUMP":
                self.items["nets"].append((net, keyword))
            elif keyword == "PROPERTY":
                values = []
                while cursor.peek() not in ("+", ";"):
                    values.append(cursor.take())
                self.items["nets"].append((net, keyword, *values))
            elif keyword in ("RECT", "POLYGON"):
                layer = cursor.take()
                mask = None
                if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                    cursor.take()
                    cursor.take()
                    mask = cursor.integer()
                points = cursor.points()
                if len(points) < (2 if keyword == "RECT" else 3):
                    cursor.fail(f"{keyword} needs more points")
                shape = tuple(sorted(points)) if keyword == "RECT" else canonical_polygon(points)
                self.items["stripes"].append((net, layer, 0, keyword, (mask,), shape))
            elif keyword == "VIA":
                name = cursor.take()
                orient = cursor.take() if cursor.peek() in ORIENTS else "N"
                for point in cursor.points():
                    self.items["vias"].append((net, self.via_key(name), point, "VIA", (orient,)))
            else:
                cursor.index -= 1
                cursor.fail(f"special net attribute {keyword}")
        cursor.take(";")

    def add_wiring(self, cursor, net, shield):
        while True:
            layer = cursor.take()
            width = cursor.integer()
            shape, style, mask = None, None, None
            while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
                cursor.take()
                option = cursor.take()
                if option == "SHAPE":
                    shape = cursor.take()
                elif option == "STYLE":
                    style = cursor.integer()
                else:
                    mask = cursor.integer()
            category = "rails" if shape in RAIL_SHAPES else "fill" if shape in FILL_SHAPES else "stripes"
            extra = (shield, style, mask)
            last, point_mask, drawn = None, None, False
            while True:
                token = cursor.peek()
                if token == "MASK":
                    cursor.take()
                    point_mask = cursor.integer()
                elif token == "(":
                    point = cursor.point(last)
                    if last is not None:
                        ends = tuple(sorted((last, point)))
                        self.items[category].append((net, layer, width, shape, extra + (point_mask,), ends))
                        drawn = True
                    last, point_mask = point, None
                elif token not in ("NEW", "+", ";") and last is not None:
                    name = cursor.take()
                    array = None
                    if cursor.peek() == "DO":
                        cursor.take()
                        columns = cursor.integer()
                        cursor.take("BY")
                        rows = cursor.integer()
                        cursor.take("STEP")
                        array = (columns, rows, cursor.integer(), cursor.integer())
                    self.items["vias"].append((net, self.via_key(name), last, shape, (shield, point_mask, array)))
                    point_mask, drawn = None, True
                    # A path that goes on past a via is on the via's other layer.
                    bottom, top = self.via_layers.get(name, (None, None))
                    if layer in (bottom, top):
                        layer = top if layer == bottom else bottom
                    else:
                        layer = ("beyond", layer, self.via_key(name))
                else:
                    break
            if last is None:
                cursor.fail("wire without a point")
            if not drawn:
                self.items[category].append((net, layer, width, shape, extra + (point_mask,), (last, last)))
            if cursor.peek() != "NEW":
                return
            cursor.take("NEW")

    # SUPPLY PINS
    # Pin shapes are compared in die coordinates, after the pin's orientation and placement.
    def add_pin(self, cursor):
        cursor.take("-")
        pin = cursor.take()
        attributes, ports = [], []
        while cursor.peek() != ";":
            cursor.take("+")
            keyword = cursor.take()
            if keyword == "PORT":
                ports.append({"shapes": [], "place": None})
            elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                port = ports[-1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    point = cursor.point()
                    orient = cursor.take()
                    if orient not in ORIENTS:
                        cursor.index -= 1
                        cursor.fail("orientation expected")
                    port["place"] = (point, orient)
                elif keyword == "VIA":
                    name = cursor.take()
                    if cursor.peek() == "MASK":
                        cursor.take()
                        cursor.integer()
                    port["shapes"].append(("VIA", self.via_key(name), None, [cursor.point()]))
                else:
                    layer = cursor.take()
                    options = []
                    while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        options.append((cursor.take(), cursor.integer()))
                    points = cursor.points()
                    if len(points) < (2 if keyword == "LAYER" else 3):
                        cursor.fail(f"{keyword} needs more points")
                    port["shapes"].append((keyword, layer, tuple(options), points))
            else:
                values = []
                while cursor.peek() not in ("+", ";"):
                    values.append(cursor.take())
                attributes.append((keyword, *values))
        cursor.take(";")
        return pin, attributes, ports

    def add_supply_pin(self, pin, attributes, ports):
        self.pin_count += 1
        self.items["pins"].extend((pin, "attribute", *attribute) for attribute in sorted(attributes))
        for port in ports:
            for kind, layer, options, points in port["shapes"]:
                if port["place"] is None:
                    placed = ("unplaced", tuple(points))
                else:
                    (x, y), orient = port["place"]
                    moved = [ORIENTS[orient](*point[:2]) for point in points]
                    moved = [(px + x, py + y) for px, py in moved]
                    if kind == "LAYER":
                        xs, ys = [p[0] for p in moved], [p[1] for p in moved]
                        placed = ((min(xs), min(ys)), (max(xs), max(ys)))
                    elif kind == "POLYGON":
                        placed = canonical_polygon(moved)
                    else:
                        placed = (orient, moved[0])
                self.items["pins"].append((pin, kind, layer, options, placed))
                self.pin_shapes += 1

    # DISPLAY
    def um(self, value):
        return ("%.3f" % (value / self.dbu)).rstrip("0").rstrip(".")

    def where(self, points):
        return " ".join("(" + " ".join(self.um(value) for value in point) + ")" for point in points)

    def describe(self, category, item):
        if category in ("stripes", "rails", "fill"):
            net, layer, width, shape, extra, points = item
            options = " ".join(str(value) for value in extra if value is not None)
            return (f"{category[:-1] if category != 'fill' else 'fill'} {net} {layer} width {self.um(width)} "
                    f"{shape or 'unshaped'}{' ' + options if options else ''} {self.where(points)}")
        if category == "vias":
            net, key, point, shape, extra = item
            options = " ".join(str(value) for value in extra if value is not None)
            return f"via {net} {self.via_name(key)} {shape}{' ' + options if options else ''} {self.where([point])}"
        if category == "pins":
            pin, kind = item[:2]
            if kind == "attribute":
                return f"pin {pin} {' '.join(item[2:])}"
            layer = self.via_name(item[2]) if kind == "VIA" else item[2]
            placed = item[4]
            if placed[0] == "unplaced":
                return f"pin {pin} {kind} {layer} unplaced {self.where(placed[1])}"
            points = [placed[1]] if kind == "VIA" else placed
            return f"pin {pin} {kind} {layer} {self.where(points)}"
        net, kind = item[:2]
        if kind == "net":
            return f"net {net}"
        if kind == "connection":
            return f"net {net} connection ( {' '.join(item[2:])} )"
        return f"net {net} {' '.join(str(value) for value in item[1:])}"

    def counts(self):
        return {
            "nets": len(self.net_names), "stripes": len(self.items["stripes"]), "rails": len(self.items["rails"]),
            "fill": len(self.items["fill"]), "vias": len(self.items["vias"]), "pins": self.pin_count,
        }


def read_grid(path):
    grid = Grid(path)
    statements = {section: [] for section in SECTIONS}
    declared, lines = {}, {}
    section, statement, ended = None, [], False
    supply_names = set()
    net_name, net_tokens, net_count = None, [], 0
    regular_supply = []

    with open(path, encoding="latin-1") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    grid.dbu = int(words[3])
                elif words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[:2] == ["END", section]:
                if statement or (section == "NETS" and net_tokens):
                    raise GridError(f"{section} ends inside a statement at line {number}")
                section = None
                continue

            # REGULAR NETS
            # Only a supply net's statement is kept, as text, because the section holds every signal's routing.
            if section == "NETS":
                if words[0] == "-":
                    if net_tokens:
                        raise GridError(f"NETS statement of {net_name} without ; before line {number}")
                    net_name = words[1]
                net_tokens.extend(words)
                if net_tokens[-1].endswith(";"):
                    net_count += 1
                    uses = {net_tokens[index + 1] for index, word in enumerate(net_tokens[:-1])
                            if word == "USE" and net_tokens[index - 1] == "+"}
                    if net_name in supply_names or uses & SUPPLY_USES:
                        regular_supply.append((net_name, " ".join(net_tokens)))
                    net_tokens = []
                continue

            lines[number] = line
            for token in TOKEN.findall(line):
                if token != ";":
                    statement.append((token, number))
                    continue
                if not statement:
                    raise GridError(f"empty {section} statement at line {number}")
                statements[section].append(statement)
                names = [word for word, _ in statement]
                if section == "SPECIALNETS" and len(names) > 1:
                    supply_names.add(names[1])
                if section == "PINS":
                    uses = {names[index + 1] for index in range(1, len(names) - 1)
                            if names[index] == "USE" and names[index - 1] == "+"}
                    if uses & SUPPLY_USES and "NET" in names[:-1]:
                        supply_names.add(names[names.index("NET") + 1])
                statement = []

    if section is not None or not ended:
        raise GridError("the file ends before END DESIGN")
    if grid.dbu is None:
        raise GridError("no UNITS DISTANCE MICRONS")
    if "SPECIALNETS" not in declared:
        raise GridError("no SPECIALNETS section")
    for name, count in declared.items():
        read = net_count if name == "NETS" else len(statements[name])
        if read != count:
            raise GridError(f"{name} declares {count} statements, {read} read")

    for tokens in statements["VIAS"]:
        grid.add_via_definition(Cursor(tokens, lines, "VIAS"))
    for tokens in statements["SPECIALNETS"]:
        grid.add_special_net(Cursor(tokens + [(";", tokens[-1][1])], lines, "SPECIALNETS"))
    for tokens in statements["PINS"]:
        pin, attributes, ports = grid.add_pin(Cursor(tokens + [(";", tokens[-1][1])], lines, "PINS"))
        values = dict((attribute[0], attribute[1:]) for attribute in attributes)
        if values.get("NET", ("",))[0] in supply_names or set(values.get("USE", ())) & SUPPLY_USES:
            grid.add_supply_pin(pin, attributes, ports)
    for name, text in regular_supply:
        grid.items["nets"].append((name, "regular routing", text))

    # EMPTY GRID
    uses = {item[2] for item in grid.items["nets"] if item[1] == "USE"}
    if not grid.net_names:
        raise GridError("SPECIALNETS is empty")
    if not SUPPLY_USES <= uses:
        raise GridError("SPECIALNETS holds no power net or no ground net")
    for net in grid.net_names:
        if not any(item[0] == net for category in ("stripes", "rails", "vias") for item in grid.items[category]):
            raise GridError(f"special net {net} has no wiring")
    return grid


def only_in(first, second, category):
    extra = collections.Counter(first.items[category]) - collections.Counter(second.items[category])
    found = []
    for item in first.items[category]:
        if extra[item] > 0:
            extra[item] -= 1
            found.append(item)
    return found


def main():
    parser = argparse.ArgumentParser(description="power grid of each layout against the reference layout's")
    parser.add_argument("--reference", required=True, help="the reference layout's DEF")
    parser.add_argument("layouts", nargs="+", help="DEFs to compare with the reference")
    args = parser.parse_args()

    try:
        reference = read_grid(args.reference)
    except (GridError, OSError, ValueError, IndexError) as error:
        print(f"fail {args.reference} (reference): {error}")
        print("GRID FAIL")
        return 1
    counts = reference.counts()
    summary = (", ".join(f"{counts[category]} {category}" for category in CATEGORIES)
               + f" ({reference.pin_shapes} pin shapes)")

    failed = False
    for path in args.layouts:
        try:
            layout = read_grid(path)
        except (GridError, OSError, ValueError, IndexError) as error:
            print(f"fail {path}: {error}")
            failed = True
            continue
        if layout.dbu != reference.dbu:
            print(f"fail {path}: {layout.dbu} database units per micron, the reference has {reference.dbu}")
            failed = True
            continue

        differences = []
        for category in CATEGORIES:
            missing = only_in(reference, layout, category)
            added = only_in(layout, reference, category)
            if missing or added:
                differences.append((category, missing, added))
        if not differences:
            print(f"pass {path}: {summary} compared, all equal to the reference")
            continue

        failed = True
        text = [f"{category} {len(missing)} only in the reference, {len(added)} only in the layout"
                for category, missing, added in differences]
        missing_nets = [net for net in reference.net_names if net not in layout.net_names]
        added_nets = [net for net in layout.net_names if net not in reference.net_names]
        if missing_nets or added_nets:
            text.insert(0, f"special nets missing {' '.join(missing_nets) or 'none'}, "
                           f"not in the reference {' '.join(added_nets) or 'none'}")
        print(f"fail {path}: {summary} compared; {'; '.join(text)}")

        # Each item only in the reference is shown next to the layout's, so that a moved shape reads as a pair.
        shown = []
        for category, missing, added in differences:
            for index in range(max(len(missing), len(added))):
                if index < len(missing):
                    shown.append(("reference", reference, category, missing[index]))
                if index < len(added):
                    shown.append(("layout", layout, category, added[index]))
        for side, grid, category, item in shown[:SHOWN]:
            print(f"    only in the {side}: {grid.describe(category, item)}")
        if len(shown) > SHOWN:
            print(f"    ... and {len(shown) - SHOWN} more")

    print("GRID FAIL" if failed else "GRID PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
