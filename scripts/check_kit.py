import argparse
import re
import sys
from pathlib import Path

# KIT UPDATE
# Stated again here rather than imported, so that a wrong list or factor in flow/kit_update.py is caught.
BANNED_CELLS = {"sg13g2_mux4_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1"}
CAP_FACTOR = 1.10
SCALED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
TOLERANCE = 1e-6
LIBERTY_FILES = ("sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_stdcell_typ_1p20V_25C.lib",
                 "sg13g2_stdcell_fast_1p32V_m40C.lib")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

failures = 0


def report(ok, message):
    global failures
    failures += not ok
    print(("pass " if ok else "fail ") + message)


def read(path):
    if not path.is_file():
        report(False, f"{path} not found")
        return None
    with open(path, encoding="utf-8", newline="") as file:
        return file.read()


def ratio_ok(old, new, expected):
    if old == 0:
        return new == 0
    return abs(new / old - expected) <= TOLERANCE * expected


def first_difference(old, new):
    old_lines, new_lines = old.splitlines(), new.splitlines()
    for number, (a, b) in enumerate(zip(old_lines, new_lines), 1):
        if a != b:
            return f"line {number}: '{a.strip()}' became '{b.strip()}'"
    return f"{len(old_lines)} lines became {len(new_lines)}"


# CELL GROUPS
def liberty_cells(text, path):
    header = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([\w]+)"?[ \t]*\)[ \t]*\{', re.M)
    cells = []
    position = 0
    while match := header.search(text, position):
        depth = 0
        index = match.end() - 1
        while True:
            if index >= len(text):
                raise ValueError(f"{path}: cell {match.group(1)} is not closed")
            char = text[index]
            if char == '"':
                index = text.index('"', index + 1)
                while text[index - 1] == "\\":
                    index = text.index('"', index + 1)
            elif text.startswith("/*", index):
                index = text.index("*/", index) + 1
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        end = len(text) if end < 0 else end + 1
        cells.append((match.group(1), match.start(), end))
        position = end
    return cells


def lef_macros(text, path):
    block = re.compile(r"^MACRO[ \t]+(\S+)[ \t]*\n.*?^END[ \t]+\1[ \t]*(?:\n|\Z)", re.M | re.S)
    cells = [(match.group(1), match.start(), match.end()) for match in block.finditer(text)]
    if len(cells) != len(re.findall(r"^MACRO\s", text, re.M)):
        raise ValueError(f"{path}: a MACRO block without its END line")
    return cells


def check_cells(label, old_text, new_text, parse, old_path, new_path):
    old_cells = parse(old_text, old_path)
    new_cells = parse(new_text, new_path)
    old_groups = {name: old_text[start:end] for name, start, end in old_cells}
    new_groups = {name: new_text[start:end] for name, start, end in new_cells}

    left = sorted(BANNED_CELLS & set(new_groups))
    missing_from_kit = sorted(BANNED_CELLS - set(old_groups))
    report(not left and not missing_from_kit,
           f"{label}: banned cells absent" + (f", still present: {' '.join(left)}" if left else "")
           + (f", not in the installed kit: {' '.join(missing_from_kit)}" if missing_from_kit else ""))

    kept = [name for name, _, _ in old_cells if name not in BANNED_CELLS]
    missing = [name for name in kept if name not in new_groups]
    changed = [name for name in kept if name in new_groups and new_groups[name] != old_groups[name]]
    extra = sorted(set(new_groups) - set(old_groups))
    report(not missing and not changed and not extra and len(new_cells) == len(new_groups),
           f"{label}: {len(kept)} other cells present with identical text"
           + (f", missing: {' '.join(missing)}" if missing else "")
           + (f", changed: {' '.join(changed)}" if changed else "")
           + (f", unknown: {' '.join(extra)}" if extra else ""))

    def skeleton(text, cells, drop):
        parts, position = [], 0
        for name, start, end in cells:
            parts.append(text[position:start])
            if name not in drop:
                parts.append(f"<cell {name}>\n")
            position = end
        return "".join(parts) + text[position:]

    old_skeleton = skeleton(old_text, old_cells, BANNED_CELLS)
    new_skeleton = skeleton(new_text, new_cells, set())
    same = old_skeleton == new_skeleton
    report(same, f"{label}: text outside the cell groups and cell order unchanged"
           + ("" if same else f", {first_difference(old_skeleton, new_skeleton)}"))


# NUMBERED TEXT
def template(text, pattern):
    def blank(match):
        return text[match.start():match.start("value")] + "<value>" + text[match.end("value"):match.end()]
    return pattern.sub(blank, text)


def check_tech_lef(old_text, new_text):
    layer_block = re.compile(r"^LAYER[ \t]+(\S+)[ \t]*\n(.*?)^END[ \t]+\1\b", re.M | re.S)
    cap = re.compile(rf"^[ \t]*(?:CAPACITANCE[ \t]+CPERSQDIST|EDGECAPACITANCE)[ \t]+(?P<value>{NUMBER})", re.M)
    res = re.compile(rf"^[ \t]*RESISTANCE[ \t]+(?:RPERSQ[ \t]+)?(?P<value>{NUMBER})", re.M)

    old_template, new_template = template(old_text, cap), template(new_text, cap)
    same = old_template == new_template
    report(same, "tech LEF: text other than the capacitance values unchanged"
           + ("" if same else f", {first_difference(old_template, new_template)}"))

    old_layers = {match.group(1): match.group(2) for match in layer_block.finditer(old_text)}
    new_layers = {match.group(1): match.group(2) for match in layer_block.finditer(new_text)}
    seen = set()
    for layer, old_body in old_layers.items():
        old_caps = [float(m.group("value")) for m in cap.finditer(old_body)]
        old_res = [float(m.group("value")) for m in res.finditer(old_body)]
        if not old_caps and not old_res:
            continue
        new_body = new_layers.get(layer)
        if new_body is None:
            report(False, f"tech LEF {layer}: layer missing from the derived LEF")
            continue
        new_caps = [float(m.group("value")) for m in cap.finditer(new_body)]
        new_res = [float(m.group("value")) for m in res.finditer(new_body)]
        expected = CAP_FACTOR if layer in SCALED_LAYERS else 1.0
        if old_caps:
            seen.add(layer)
            ok = len(old_caps) == len(new_caps) and all(ratio_ok(a, b, expected) for a, b in zip(old_caps, new_caps))
            ratios = " ".join(f"{b / a:.6f}" if a else "0/0" for a, b in zip(old_caps, new_caps))
            report(ok, f"tech LEF {layer}: capacitance ratio {ratios}, expected {expected:.2f}")
        ok = old_res == new_res
        report(ok, f"tech LEF {layer}: resistance {'equal' if ok else f'{old_res} became {new_res}'}")
    absent = sorted(SCALED_LAYERS - seen)
    report(not absent, "tech LEF: capacitance found on Metal1 to Metal5"
           + (f", none on {' '.join(absent)}" if absent else ""))


def check_set_rc(old_text, new_text):
    cap = re.compile(rf"-capacitance\s+(?P<value>{NUMBER})")
    res = re.compile(rf"-resistance\s+(?P<value>{NUMBER})")
    old_template, new_template = template(old_text, cap), template(new_text, cap)
    same = old_template == new_template
    report(same, "setRC: text other than the capacitance values unchanged"
           + ("" if same else f", {first_difference(old_template, new_template)}"))
    if not same:
        return

    scaled_seen = set()
    for old_line, new_line in zip(old_text.splitlines(), new_text.splitlines()):
        fields = old_line.split()
        if fields[:1] == ["set_wire_rc"]:
            name, scaled = fields[1], True
        elif fields[:2] == ["set_layer_rc", "-layer"]:
            name, scaled = fields[2], fields[2] in SCALED_LAYERS
        elif fields[:1] == ["set_layer_rc"]:
            name, scaled = fields[2], False
        else:
            continue
        old_cap = [float(m.group("value")) for m in cap.finditer(old_line)]
        new_cap = [float(m.group("value")) for m in cap.finditer(new_line)]
        if scaled and old_cap:
            scaled_seen.add(name)
        resistance_equal = res.findall(old_line) and [float(value) for value in res.findall(old_line)] \
            == [float(value) for value in res.findall(new_line)]
        if old_cap:
            expected = CAP_FACTOR if scaled else 1.0
            ok = all(ratio_ok(a, b, expected) for a, b in zip(old_cap, new_cap)) and resistance_equal
            ratio = " ".join(f"{b / a:.6f}" for a, b in zip(old_cap, new_cap))
            report(ok, f"setRC {name}: capacitance ratio {ratio}, expected {expected:.2f}, "
                   f"resistance {'equal' if resistance_equal else 'changed'}")
        else:
            report(bool(resistance_equal), f"setRC {name}: resistance {'equal' if resistance_equal else 'changed'}")
    wanted = SCALED_LAYERS | {"-signal", "-clock"}
    report(scaled_seen == wanted, "setRC: capacitance found on Metal1 to Metal5, -signal and -clock"
           + ("" if scaled_seen == wanted else f", missing {' '.join(sorted(wanted - scaled_seen))}"))


# EXTRACTION RULES
def parse_rules(text, path):
    structure, rows = [], []
    layer = kind = None
    rows_left = 0
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if rows_left:
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: row of four numbers expected: {line.strip()}")
            rows.append((layer, kind, number, [float(field) for field in fields]))
            rows_left -= 1
            continue
        structure.append(line)
        if fields[:1] == ["Metal"]:
            layer, kind = int(fields[1]), fields[2]
        elif fields[:2] == ["DIST", "count"]:
            rows_left = int(fields[2])
    if rows_left:
        raise ValueError(f"{path}: file ends inside a DIST table")
    return structure, rows


def check_rules(old_text, new_text, old_path, new_path):
    old_structure, old_rows = parse_rules(old_text, old_path)
    new_structure, new_rows = parse_rules(new_text, new_path)
    same = old_structure == new_structure and len(old_rows) == len(new_rows)
    report(same, f"rules: table headers, row counts and END lines unchanged ({len(old_rows)} rows)"
           + ("" if same else f", {len(old_rows)} rows became {len(new_rows)}"))
    if not same:
        return

    by_layer = {}
    new_lines = new_text.splitlines()
    for (layer, kind, number, old), (_, _, new_number, new) in zip(old_rows, new_rows):
        # RESOVER rows hold two neighbour distances and the resistance, no capacitance.
        scaled = 1 <= layer <= 5 and kind != "RESOVER"
        expected = CAP_FACTOR if scaled else 1.0
        summary = by_layer.setdefault(layer, {"rows": 0, "bad": [], "nonzero": 0, "expected": set()})
        summary["rows"] += 1
        if kind != "RESOVER":
            summary["expected"].add(expected)
            summary["nonzero"] += (old[1] != 0) + (old[2] != 0)
        if scaled:
            ok = ratio_ok(old[1], new[1], expected) and ratio_ok(old[2], new[2], expected)
        else:
            ok = old[1] == new[1] and old[2] == new[2]
        ok = ok and old[0] == new[0] and old[3] == new[3]
        if not ok:
            summary["bad"].append(f"line {new_number} '{new_lines[new_number - 1].strip()}' "
                                  f"from '{' '.join(f'{value:g}' for value in old)}'")
    for layer in sorted(by_layer):
        summary = by_layer[layer]
        expected = " ".join(f"{value:.2f}" for value in sorted(summary["expected"]))
        ok = not summary["bad"] and (layer > 5 or summary["nonzero"] > 0)
        report(ok, f"rules Metal {layer}: {summary['rows']} rows, capacitance ratio {expected} outside RESOVER, "
               f"distance and resistance equal"
               + (f", {len(summary['bad'])} wrong, first at {summary['bad'][0]}" if summary["bad"] else "")
               + ("" if layer > 5 or summary["nonzero"] else ", no capacitance value to scale"))
    absent = [layer for layer in range(1, 8) if layer not in by_layer]
    report(not absent, "rules: tables found on Metal 1 to 7"
           + (f", none on {' '.join(map(str, absent))}" if absent else ""))


parser = argparse.ArgumentParser(description="Compare the derived SG13G2 kit views with the installed platform.")
parser.add_argument("--platform", required=True, type=Path)
parser.add_argument("--kit", required=True, type=Path)
args = parser.parse_args()

pairs = [(f"lib {name}", Path("lib") / name, liberty_cells) for name in LIBERTY_FILES]
pairs.append(("cell LEF", Path("lef/sg13g2_stdcell.lef"), lef_macros))
try:
    for label, name, parse in pairs:
        old_text, new_text = read(args.platform / name), read(args.kit / name)
        if old_text is not None and new_text is not None:
            check_cells(label, old_text, new_text, parse, args.platform / name, args.kit / name)

    name = Path("lef/sg13g2_tech.lef")
    old_text, new_text = read(args.platform / name), read(args.kit / name)
    if old_text is not None and new_text is not None:
        check_tech_lef(old_text, new_text)

    name = Path("rcx_patterns.rules")
    old_text, new_text = read(args.platform / name), read(args.kit / name)
    if old_text is not None and new_text is not None:
        check_rules(old_text, new_text, args.platform / name, args.kit / name)

    name = Path("setRC.tcl")
    old_text, new_text = read(args.platform / name), read(args.kit / name)
    if old_text is not None and new_text is not None:
        check_set_rc(old_text, new_text)
except (ValueError, IndexError) as error:
    report(False, f"parse error: {error}")

print(f"kit check: {'fail' if failures else 'pass'}")
sys.exit(1 if failures else 0)
