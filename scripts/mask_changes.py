import os
import sys
import time
import xml.etree.ElementTree as tree

import pya

# Only these kit layers, in every purpose, may change in a metal-only revision. Every other layer of the
# kit (wells, diffusion, poly, implants, contacts, markers, boundaries and the rest) is held fixed.
INTERCONNECT = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
                "TopMetal1", "TopVia2", "TopMetal2"]
THREADS = 4
started = time.time()


def stop(message):
    print("mask changes: FAIL " + message)
    sys.exit(1)


# INPUTS
old_path = globals().get("old")
new_path = globals().get("new")
report_path = globals().get("report")
if not old_path or not new_path or not report_path:
    stop("usage: klayout -zz -r scripts/mask_changes.py -rd old=OLD.gds -rd new=NEW.gds -rd report=OUT.rst "
         "[-rd layer_table=KIT.lyp]")
if os.path.exists(report_path):
    os.remove(report_path)

kit_root = os.environ.get("PDK_ROOT", "")
table_path = globals().get("layer_table") or os.path.join(kit_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# KIT LAYER NAMES
# The layer properties file names each layer as <layer>.<purpose>, with its GDS number in <source>.
kit_names = {}
try:
    for entry in tree.parse(table_path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip().split("@")[0]
        if "." not in name or "/" not in source:
            continue
        layer, datatype = source.split("/")
        kit_names[(int(layer), int(datatype))] = tuple(name.rsplit(".", 1))
except (OSError, tree.ParseError, ValueError) as error:
    stop("cannot read the kit's layer table " + table_path + ": " + str(error))
missing = [name for name in INTERCONNECT if name not in {layer for layer, _ in kit_names.values()}]
if missing:
    stop("the kit's layer table " + table_path + " has no " + " ".join(missing))

# LAYOUTS
layouts = []
for path in (old_path, new_path):
    if not os.path.isfile(path):
        stop("cannot read " + path + ": no such file")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop("cannot read " + path + ": " + str(error).splitlines()[0])
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(path + " has " + str(len(tops)) + " top cells")
    layouts.append(layout)
old_layout, new_layout = layouts
print("read both layouts in %.1f s" % (time.time() - started))

if old_layout.dbu != new_layout.dbu:
    stop("database units differ: %g um against %g um" % (old_layout.dbu, new_layout.dbu))
dbu = old_layout.dbu

# TOP CELL AND DIE BOX
# The die box is the top cell's own placement boundary, or its bounding box where it has none.
boundary_numbers = [number for number, (layer, _) in kit_names.items() if layer == "prBoundary"]


def die_box(layout):
    top = layout.top_cell()
    box = pya.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in boundary_numbers:
            for shape in top.shapes(index).each():
                box += shape.bbox()
    return box if not box.empty() else top.bbox()


old_top = old_layout.top_cell()
new_top = new_layout.top_cell()
if old_top.name != new_top.name:
    stop("top cells differ: " + old_top.name + " against " + new_top.name)
old_die = die_box(old_layout)
new_die = die_box(new_layout)
if old_die != new_die:
    stop("die boxes of " + old_top.name + " differ: " + str(old_die.to_dtype(dbu)) + " against "
         + str(new_die.to_dtype(dbu)) + " um")

# LAYER UNION
numbers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers.add((info.layer, info.datatype))
unnamed = sorted(numbers - set(kit_names))
if unnamed:
    stop("layers not in the kit's layer table: " + " ".join("%d/%d" % number for number in unnamed))

# HIERARCHICAL XOR
# The XOR is taken in the hierarchy, and only its result is flattened and merged, so a change counts as
# one polygon however the cells cut it. Texts become 1 dbu boxes that carry their string, and a text has
# changed when its string or its place differs. The XOR ignores properties, so texts are compared by two NOTs.
store = pya.DeepShapeStore()
store.threads = THREADS


def collect(layout, number, kind):
    index = layout.find_layer(pya.LayerInfo(*number))
    if index is None:
        return pya.Region()
    iterator = layout.top_cell().begin_shapes_rec(index)
    if kind == "texts":
        return pya.Texts(iterator, store).polygons(1, "text")
    return pya.Region(iterator, store)


stack = {name: position for position, name in enumerate(INTERCONNECT)}
rows = []
for number in sorted(numbers, key=lambda number: (stack.get(kit_names[number][0], -1), number)):
    layer, purpose = kit_names[number]
    shapes = collect(old_layout, number, "shapes") ^ collect(new_layout, number, "shapes")
    shapes.flatten()
    shapes.merge()
    old_texts = collect(old_layout, number, "texts")
    new_texts = collect(new_layout, number, "texts")
    same = pya.PropertyConstraint.SamePropertiesConstraint
    texts = old_texts.not_(new_texts, same).count() + new_texts.not_(old_texts, same).count()
    polygons = shapes.count()
    if polygons or texts:
        rows.append((layer, purpose, "%d/%d" % number, layer in stack, polygons, shapes.area() * dbu * dbu, texts))
elapsed = time.time() - started

# REPORT
# A change of texts alone makes no mask.
front_end = [row for row in rows if not row[3]]
masks = [name for name in INTERCONNECT if any(row[0] == name and row[4] for row in rows)]

header = ("Layer", "Purpose", "GDS", "Class", "Polygons", "Area (um2)", "Texts")
cells = [(layer, purpose, gds, "interconnect" if metal else "front-end", str(polygons), "%.4f" % area, str(texts))
         for layer, purpose, gds, metal, polygons, area, texts in rows]
widths = [max(len(line[column]) for line in [header] + cells) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)


def line(values):
    return " ".join(value.ljust(width) if column < 4 else value.rjust(width)
                    for column, (value, width) in enumerate(zip(values, widths))).rstrip()


text = ["Mask changes", "============", "",
        "Written by scripts/mask_changes.py.", "",
        ":Old layout: " + os.path.abspath(old_path),
        ":New layout: " + os.path.abspath(new_path),
        ":Top cell: %s, die box %s um" % (old_top.name, old_die.to_dtype(dbu)),
        ":Layers compared: %d" % len(numbers),
        ":Run time: %.0f s" % elapsed, ""]
if rows:
    text += [rule, line(header), rule] + [line(values) for values in cells] + [rule, ""]
else:
    text += ["No layer differs.", ""]
text += ["Masks to remake: " + (" ".join(masks) if masks else "none"), ""]
if front_end:
    names = sorted({"%s.%s" % (row[0], row[1]) for row in front_end})
    verdict = "FAIL layers below Metal1 differ: " + " ".join(names)
else:
    verdict = "PASS interconnect changes only" if rows else "PASS no change"
text += ["Result: " + verdict, ""]

with open(report_path, "w") as handle:
    handle.write("\n".join(text))
print("\n".join(text))
if front_end:
    stop("layers below Metal1 differ: " + " ".join(names))
