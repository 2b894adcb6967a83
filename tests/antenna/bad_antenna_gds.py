"""Writes a small layout that breaks the antenna rule: one inverter from the kit's cell layout, with a Metal1 plate
of about 600 um2 joined to its input pin and no diode, against a gate area of 0.24 um2. It is the bad input on which
the strict antenna check must fail."""
import os
import sys

import klayout.db as db

out = sys.argv[1]
layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_bad")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
metal1 = layout.layer(8, 0)
# the plate west of the cell, and a bridge onto the input pin's shape (0.31 1.52 0.625 1.85 in the cell's abstract)
top.shapes(metal1).insert(db.DBox(-60.0, -5.0, -1.0, 5.0))
top.shapes(metal1).insert(db.DBox(-1.0, 1.52, 0.5, 1.85))
for index in list(layout.each_cell_bottom_up()):
    cell = layout.cell(index)
    if cell.name not in ("antenna_bad", "sg13g2_inv_1"):
        layout.delete_cell(index)
layout.write(out)
