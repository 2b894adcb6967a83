"""Writes a copy of a merged top GDS with one standard cell of the top moved or swapped, the bad input on which the mask
comparison must fail on base layers."""
import argparse
import os

import klayout.db as db

SITE = 0.48
SKIP = ("fill", "decap", "tap", "antenna")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--top", default="birch_sau")
parser.add_argument("--instance", help="instance name, by default the top's first logic cell")
parser.add_argument("--sites", type=int, default=3)
parser.add_argument("--swap", help="cell to place instead of the instance's own")
parser.add_argument("--metal2", action="store_true", help="add a Metal2 bar and move nothing")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
dbu = layout.dbu


def standard_logic(inst):
    name = inst.cell.name
    return name.startswith("sg13g2_") and not any(word in name for word in SKIP)


if args.metal2:
    metal2 = layout.layer(10, 0)
    width, length, room = round(0.20 / dbu), round(2.0 / dbu), round(1.0 / dbu)
    middle = top.bbox().center()
    step = round(5 / dbu)
    for offset in range(0, 200):
        corner = db.Point(middle.x + offset * step, middle.y + (offset % 7) * step)
        bar = db.Box(corner, corner + db.Vector(width, length))
        if db.Region(top.begin_shapes_rec_overlapping(metal2, bar.enlarged(room, room))).is_empty():
            break
    else:
        raise SystemExit("no free space for a Metal2 bar")
    top.shapes(metal2).insert(bar)
    print(f"Metal2 bar {bar.to_dtype(dbu)} added")
else:
    candidates = [inst for inst in top.each_inst() if standard_logic(inst)]
    if args.instance:
        candidates = [inst for inst in candidates if inst.property(1) == args.instance]
    if not candidates:
        raise SystemExit(f"no standard logic cell {args.instance or ''} placed in {args.top}")
    inst = candidates[0]
    before = inst.dcplx_trans
    if args.swap:
        other = layout.cell(args.swap)
        if other is None:
            raise SystemExit(f"no cell {args.swap} in {args.gds}")
        print(f"{inst.property(1)} ({inst.cell.name}) at {before.disp} swapped for {args.swap}")
        inst.cell_index = other.cell_index()
    else:
        inst.transform(db.DTrans(args.sites * SITE, 0))
        print(f"{inst.property(1)} ({inst.cell.name}) moved {args.sites} sites east, from {before.disp} to {inst.dcplx_trans.disp}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)
