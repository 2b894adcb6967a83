import argparse
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"

parser = argparse.ArgumentParser(description="stream a routed DEF with the layouts of its cells and macros")
parser.add_argument("def_file")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="block LEFs beside the kit's")
parser.add_argument("--cells", nargs="*", default=[], help="block GDS files beside the kit's")
args = parser.parse_args()

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef")] + [os.path.abspath(p) for p in args.lef]
cells = [os.path.join(platform, "gds", "sg13g2_stdcell.gds"), os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds")] + args.cells

# the technology's LEF list is empty, so the LEFs are named here with full paths and nothing hangs on the DEF's folder
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# cells from the DEF are empty ghosts until their layouts are read over them
for path in cells:
    layout.read(path)

placed = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted(cell.name for cell in placed if cell.is_empty())
if missing:
    sys.exit(f"{len(missing)} cells without layout, such as {missing[0]}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# pin shapes must lie on drawn metal as well, or the deck sees them unconnected
drawn = {}
pins = {}
for line in open(os.path.join(platform, "sg13g2.map")):
    words = line.split()
    if len(words) != 4 or words[0] == "NAME" or words[0].startswith("#"):
        continue
    name, kinds, number, datatype = words
    if "NET" in kinds.split(","):
        drawn[name] = (int(number), int(datatype))
    elif kinds == "PIN,LEFPIN":
        pins[name] = (int(number), int(datatype))
copied = 0
for name, (number, datatype) in pins.items():
    if name not in drawn:
        continue
    pin_layer = layout.find_layer(number, datatype)
    if pin_layer is None:
        continue
    draw_layer = layout.layer(*drawn[name])
    bare = db.Region(top.shapes(pin_layer)) - db.Region(top.shapes(draw_layer))
    if not bare.is_empty():
        top.shapes(draw_layer).insert(bare)
        copied += bare.count()
print(f"pin shapes put on drawn metal: {copied}")

# Across the seam between the backs of two pairs, the NWell columns of the two SRAMs face each other closer than
# NW.b1 allows between wells of different nets (1.8 um), and sign-off's DRC, which takes the SRAMs as black boxes,
# cannot see that both are on VDD. A join over each facing pair of columns makes them one well. Each join reaches
# 0.35 um into both macros, so it meets NW.a on its own, since the block's DRC sees the join alone.
nwell = layout.layer(31, 0)
boundary = layout.layer(189, 4)
well_space = round(1.8 / layout.dbu)
join_reach = round(0.35 / layout.dbu)
srams = [inst for inst in top.each_inst() if inst.cell.name == sram]
joins = db.Region()
for lower in srams:
    for upper in srams:
        low_box = lower.cell.bbox_per_layer(boundary).transformed(lower.cplx_trans)
        up_box = upper.cell.bbox_per_layer(boundary).transformed(upper.cplx_trans)
        gap = up_box.bottom - low_box.top
        if lower is upper or not 0 <= gap < well_space or low_box.left != up_box.left or low_box.right != up_box.right:
            continue
        strip = db.Box(low_box.left, low_box.top - well_space, low_box.right, up_box.bottom + well_space)
        below = (db.Region(lower.cell.begin_shapes_rec(nwell)).transformed(lower.cplx_trans) & db.Region(strip)).merged()
        above = (db.Region(upper.cell.begin_shapes_rec(nwell)).transformed(upper.cplx_trans) & db.Region(strip)).merged()
        for column in below.each():
            low = column.bbox()
            for facing in above.each():
                high = facing.bbox()
                left, right = max(low.left, high.left), min(low.right, high.right)
                if right - left >= round(0.62 / layout.dbu) and low.top < high.bottom:
                    joins.insert(db.Box(left, low_box.top - join_reach, right, up_box.bottom + join_reach))
if joins.count():
    top.shapes(nwell).insert(joins.merged())
print(f"NWell joins at SRAM seams: {joins.count()}")

os.makedirs(os.path.dirname(os.path.abspath(args.gds)), exist_ok=True)
layout.write(args.gds)
print(f"{args.gds}: {top.name}, {len(list(top.each_inst()))} instances")
