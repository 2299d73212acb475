import os
import re

import pya

# INPUTS
# The LEF/DEF reader only warns about a LEF that it cannot open, resolves relative paths from the DEF's
# folder, and streams a layout without the missing cells and vias. Every input is checked here first.
lef_files = [os.path.abspath(name) for name in lef.split()]
layout_files = [os.path.abspath(name) for name in gds.split()]
missing_files = [name for name in lef_files + layout_files + [def_file, layer_map] if not os.path.isfile(name)]
if missing_files:
    raise RuntimeError("input files not found: " + " ".join(missing_files))

# CELL AND MACRO LAYOUTS
macros = []
drawn = set()
for name in layout_files:
    library = pya.Layout()
    library.read(name)
    macros.append(library)
    drawn.update(cell.name for cell in library.each_cell())

# MASTERS AND VIAS OF THE DEF
with open(def_file) as handle:
    text = handle.read()


def section(name):
    start = re.search(r"^" + name + r"\s+\d+\s*;", text, re.M)
    end = re.search(r"^END " + name + r"\b", text, re.M)
    if not start or not end:
        raise RuntimeError("no " + name + " section in " + def_file)
    return text[start.end():end.start()]


masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section("COMPONENTS"), re.M))
undrawn = sorted(masters - drawn)
if undrawn:
    raise RuntimeError("masters without a cell layout: " + " ".join(undrawn[:20]))

route_words = {"NEW", "RECT", "VIRTUAL", "MASK"}
vias = set()
for name in ("SPECIALNETS", "NETS"):
    vias.update(word for word in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", section(name)) if word not in route_words)

# DESIGN
# The DEF's pins go to the map file's pin datatype, and their names to its label datatype.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.macro_layouts = macros
config.macro_resolution_mode = 0
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = True

design = pya.Layout()
design.read(def_file, options)

top = design.top_cell()
ghosts = [cell.name for cell in design.each_cell() if cell.is_ghost_cell()]
if ghosts:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(ghosts)[:20]))
if top.name != top_name:
    raise RuntimeError("top cell is " + top.name + ", not " + top_name)

# Each via that the routing uses becomes a cell VIA_<name>; one that no LEF or DEF defined is left out.
unbuilt = []
for via in sorted(vias):
    cell = design.cell("VIA_" + via)
    if cell is None or cell.bbox().empty():
        unbuilt.append(via)
if unbuilt:
    raise RuntimeError("vias without a definition: " + " ".join(unbuilt[:20]))

design.write(out)
print("wrote " + out + " with " + str(design.cells()) + " cells, " + str(len(masters)) + " masters and "
      + str(len(vias)) + " vias checked")
