"""Writes a copy of a merged GDS with one Via1 whose Metal2 wire ends flush with the via, where M2.c1 asks for an
endcap enclosure of 0.05 um, on free ground a few um west of an SRAM. It is the bad input on which the whole merged DRC
check must fail with its flat confirmation on: the flat run of the marker's clip must find the same M2.c1."""
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--partition", default="u_part0", help="instance of the partition, when the top places partitions")
parser.add_argument("--sram", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
parser.add_argument("--clip", type=float, help="write only a square of this half-width in um about the via")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()[0]
dbu = layout.dbu
metal1, via1, metal2 = layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0)
boundary = layout.layer(189, 4)
macro = layout.cell(args.sram)


def um(value):
    return round(value / dbu)


# the first SRAM of the partition, or of the top when it places no partition, in the top's coordinates
parts = [inst for inst in top.each_inst() if inst.property(1) == args.partition]
holder, trans = (parts[0].cell, parts[0].cplx_trans) if parts else (top, db.ICplxTrans())
sram = next(inst for inst in holder.each_inst() if inst.cell.cell_index() == macro.cell_index())
outline = macro.bbox_per_layer(boundary).transformed(trans * sram.cplx_trans)

# Via1 0.19 um square; Metal2 0.20 um wide running east from it, flush with its west edge and 0.005 um beyond it
# north and south (M2.c); Metal1 around it with 0.05 um on every side and long enough for its minimum area
via = db.Box(0, 0, um(0.19), um(0.19))
wire2 = db.Box(0, -um(0.005), um(1.0), um(0.195))
wire1 = db.Box(-um(0.05), -um(0.05), um(0.6), um(0.24))
drawn = db.Region([via, wire2, wire1])
keep_off = um(1.0)
taken = db.Region()
for layer in (metal1, via1, metal2):
    taken += db.Region(top.begin_shapes_rec_overlapping(layer, outline.enlarged(um(25), um(25))))
for step_y in range(0, um(40), um(2)):
    for step_x in range(um(3), um(20), um(1)):
        at = db.Vector(outline.left - step_x, outline.center().y + step_y)
        if (taken & db.Region(drawn.bbox().moved(at).enlarged(keep_off, keep_off))).is_empty():
            break
    else:
        continue
    break
else:
    raise SystemExit("no free ground for the via within 20 um west of the SRAM")
top.shapes(via1).insert(via.moved(at))
top.shapes(metal2).insert(wire2.moved(at))
top.shapes(metal1).insert(wire1.moved(at))
print(f"Via1 {via.moved(at).to_dtype(dbu)} with Metal2 flush at its west edge, "
      f"{outline.left * dbu - (at.x + via.right) * dbu:.2f} um west of {sram.property(1) or args.sram}")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
options = db.SaveLayoutOptions()
if args.clip:
    half = um(args.clip)
    centre = via.moved(at).center()
    window = db.Box(centre, centre).enlarged(half, half)
    clipped = layout.create_cell(f"{top.name}_clip")
    clipped.insert(db.CellInstArray(layout.clip(top.cell_index(), window), db.Trans()))
    options.select_cell(clipped.cell_index())
    print(f"clip {window.to_dtype(dbu)} as {clipped.name}")
layout.write(args.out, options)
