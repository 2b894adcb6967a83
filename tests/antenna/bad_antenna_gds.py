"""Writes a small layout that breaks the antenna rule: one inverter from the kit's cell layout, with a Metal1 plate
of about 600 um2 joined to its input pin and no diode, against a gate area of 0.24 um2. It is the bad input on which
the strict antenna check must fail."""
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--top", default="antenna_bad")
args = parser.parse_args()
layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell(args.top)
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
metal1 = layout.layer(8, 0)
# the plate west of the cell, and a bridge onto the input pin's shape (0.31 1.52 0.625 1.85 in the cell's abstract)
top.shapes(metal1).insert(db.DBox(-60.0, -5.0, -1.0, 5.0))
top.shapes(metal1).insert(db.DBox(-1.0, 1.52, 0.5, 1.85))
for index in list(layout.each_cell_bottom_up()):
    cell = layout.cell(index)
    if cell.name not in (args.top, "sg13g2_inv_1"):
        layout.delete_cell(index)
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)
