import pya

lef_files = lef.split()
layout_files = gds.split()

# CELL AND MACRO LAYOUTS
macros = []
for name in layout_files:
    library = pya.Layout()
    library.read(name)
    macros.append(library)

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
missing = [cell.name for cell in design.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))
if top.name != top_name:
    raise RuntimeError("top cell is " + top.name + ", not " + top_name)

design.write(out)
print("wrote " + out + " with " + str(design.cells()) + " cells")
