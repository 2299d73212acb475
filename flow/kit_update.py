import argparse
import re
import sys
from pathlib import Path

# Cells withdrawn by the kit update
BANNED_CELLS = ("sg13g2_mux4_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1", "sg13g2_inv_1")

# Wire capacitance scale on Metal1 to Metal5
CAP_FACTOR = 1.10
SCALED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

LIBERTY_FILES = ("sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_stdcell_typ_1p20V_25C.lib",
                 "sg13g2_stdcell_fast_1p32V_m40C.lib")


def fail(message):
    sys.exit(f"kit_update: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} not found")
    with open(path, encoding="utf-8", newline="") as file:
        return file.read()


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text, encoding="utf-8", newline="")
    print(f"wrote {path}")


def scaled(token):
    value = float(token) * CAP_FACTOR
    if value == 0:
        return token
    if "e" not in token.lower():
        return f"{value:.10g}"
    mantissa, exponent = f"{value:.9e}".split("e")
    text = f"{mantissa.rstrip('0').rstrip('.')}e{exponent}"
    return text.upper() if "E" in token else text


def group_end(text, brace, path):
    depth = 0
    position = brace
    while position < len(text):
        char = text[position]
        if char == '"':
            position += 1
            while position < len(text) and text[position] != '"':
                position += 2 if text[position] == "\\" else 1
        elif text.startswith("/*", position):
            position = text.find("*/", position + 2)
            if position < 0:
                break
            position += 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    fail(f"{path}: unbalanced group from offset {brace}")


# LIBERTY
def drop_liberty_cells(text, path):
    for cell in BANNED_CELLS:
        header = re.compile(rf'^[ \t]*cell[ \t]*\([ \t]*"?{cell}"?[ \t]*\)[ \t]*\{{', re.M)
        matches = list(header.finditer(text))
        if len(matches) != 1:
            fail(f"{path}: {len(matches)} cell groups named {cell}, expected 1")
        start = matches[0].start()
        end = group_end(text, matches[0].end() - 1, path)
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[end:line_end].strip():
            fail(f"{path}: text after the closing brace of {cell}")
        text = text[:start] + text[line_end:]
    return text


# CELL LEF
def drop_macros(text, path):
    for cell in BANNED_CELLS:
        block = re.compile(rf"^MACRO[ \t]+{cell}[ \t]*\n.*?^END[ \t]+{cell}[ \t]*(\n|\Z)", re.M | re.S)
        matches = list(block.finditer(text))
        if len(matches) != 1:
            fail(f"{path}: {len(matches)} MACRO blocks named {cell}, expected 1")
        text = text[:matches[0].start()] + text[matches[0].end():]
    return text


# TECHNOLOGY LEF
def scale_tech_lef(text, path):
    for layer in SCALED_LAYERS:
        block = re.compile(rf"^LAYER[ \t]+{layer}[ \t]*\n.*?^END[ \t]+{layer}\b", re.M | re.S)
        matches = list(block.finditer(text))
        if len(matches) != 1:
            fail(f"{path}: {len(matches)} LAYER blocks named {layer}, expected 1")
        body = matches[0].group(0)
        for keyword in (r"CAPACITANCE[ \t]+CPERSQDIST", "EDGECAPACITANCE"):
            pattern = re.compile(rf"^([ \t]*{keyword}[ \t]+)(\S+)([ \t]*;)", re.M)
            if len(pattern.findall(body)) != 1:
                fail(f"{path}: layer {layer} has no single {keyword.split('[')[0]} line")
            body = pattern.sub(lambda m: m.group(1) + scaled(m.group(2)) + m.group(3), body)
        text = text[:matches[0].start()] + body + text[matches[0].end():]
    return text


# EXTRACTION RULES
def scale_rules(text, path):
    row = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")
    scaled_rows = {int(name.removeprefix("Metal")): 0 for name in SCALED_LAYERS}
    lines = text.splitlines(keepends=True)
    layer = kind = None
    rows_left = 0
    expect_end = False
    for number, line in enumerate(lines):
        fields = line.split()
        where = f"{path}:{number + 1}"
        if rows_left:
            match = row.match(line)
            if not match:
                fail(f"{where}: table row of four numbers expected: {line.strip()}")
            try:
                [float(field) for field in fields]
            except ValueError:
                fail(f"{where}: table row does not parse: {line.strip()}")
            # RESOVER rows hold two neighbour distances and the resistance, no capacitance.
            if layer in scaled_rows and kind != "RESOVER":
                parts = list(match.groups())
                parts[3] = scaled(parts[3])
                parts[5] = scaled(parts[5])
                lines[number] = "".join(parts)
                scaled_rows[layer] += 1
            rows_left -= 1
            expect_end = rows_left == 0
            continue
        if expect_end and fields != ["END", "DIST"]:
            fail(f"{where}: END DIST expected after the rows of Metal {layer} {kind}")
        expect_end = False
        if fields[:1] == ["Metal"]:
            if len(fields) < 3 or not fields[1].isdigit():
                fail(f"{where}: table header does not parse: {line.strip()}")
            layer, kind = int(fields[1]), fields[2]
        elif fields[:2] == ["DIST", "count"]:
            if layer is None or len(fields) != 5 or not fields[2].isdigit():
                fail(f"{where}: DIST line does not parse: {line.strip()}")
            rows_left = int(fields[2])
            expect_end = rows_left == 0
    if rows_left or expect_end:
        fail(f"{path}: file ends inside a DIST table")
    for layer, count in scaled_rows.items():
        if count == 0:
            fail(f"{path}: no capacitance rows found on Metal {layer}")
    return "".join(lines)


# LAYER RC
def scale_set_rc(text, path):
    targets = [(f"set_layer_rc -layer {layer}", rf"set_layer_rc\s+-layer\s+{layer}\b") for layer in SCALED_LAYERS]
    targets += [(f"set_wire_rc -{kind}", rf"set_wire_rc\s+-{kind}\b") for kind in ("signal", "clock")]
    for label, target in targets:
        pattern = re.compile(rf"^([ \t]*{target}[^\n]*?-capacitance\s+)(\S+)", re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{path}: no single {label} line with -capacitance")
        text = pattern.sub(lambda m: m.group(1) + scaled(m.group(2)), text)
    return text


parser = argparse.ArgumentParser(description="Derive the updated SG13G2 kit views from the installed platform.")
parser.add_argument("--platform", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()
platform = args.platform

# DERIVED VIEWS
# Every view is derived before any is written, so a failed run leaves no partial kit behind.
views = {}
for name in LIBERTY_FILES:
    source = platform / "lib" / name
    views[Path("lib") / name] = drop_liberty_cells(read(source), source)

source = platform / "lef" / "sg13g2_stdcell.lef"
views[Path("lef/sg13g2_stdcell.lef")] = drop_macros(read(source), source)

source = platform / "lef" / "sg13g2_tech.lef"
views[Path("lef/sg13g2_tech.lef")] = scale_tech_lef(read(source), source)

source = platform / "rcx_patterns.rules"
views[Path("rcx_patterns.rules")] = scale_rules(read(source), source)

source = platform / "setRC.tcl"
views[Path("setRC.tcl")] = scale_set_rc(read(source), source)

for name, text in views.items():
    write(args.out / name, text)
