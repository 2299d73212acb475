# Writes a copy of a layout with one standard cell shifted east by one placement site (0.48 um), which a
# metal-only revision must never contain: the inverter nearest to the die centre is moved.
# usage: $PYTHON_EXE tests/faults/gds_shift_cell.py IN.gds OUT.gds
import sys

import klayout.db as db

SITE = 0.48

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
centre = top.bbox().center()

candidates = [instance for instance in top.each_inst()
              if instance.cell.name.startswith("sg13g2_inv_") and not instance.is_regular_array()]
if not candidates:
    sys.exit("no inverter in the top cell of " + sys.argv[1])
chosen = min(candidates, key=lambda instance: (instance.trans.disp - db.Vector(centre)).length())

before = chosen.dtrans
chosen.transform(db.Trans(round(SITE / layout.dbu), 0))
print("moved %s from %s to %s" % (chosen.cell.name, before, chosen.dtrans))
layout.write(sys.argv[2])
