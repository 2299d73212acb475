# Writes a layout that breaks the antenna rule: one inverter whose input pin carries 500 um of Metal1
# (a ratio of about 680 against 200), with no diffusion on the net.
# usage: $PYTHON_EXE tests/faults/antenna_fault.py OUT.gds
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_fault")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

# WIRE ON PIN A
# Drawn to the west, away from the output and the rails, whose diffusion would count as a diode.
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-500.0, 1.52, 0.625, 1.85))

options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(sys.argv[1], options)
