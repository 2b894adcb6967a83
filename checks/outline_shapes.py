import argparse
import os
import re
import sys

import klayout.db as db

OUTLINE = (189, 4)
EDGES = ("west", "east", "south", "north")

parser = argparse.ArgumentParser(description="hold every shape of a merged GDS inside the outline of its top cell")
parser.add_argument("gds", nargs="+")
parser.add_argument("--near", type=float, default=1.0, help="list layers whose nearest shape comes within this many um of an edge")
args = parser.parse_args()

# layer names from the kit's layer properties, in the order that the file gives them
properties = open(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")).read()
names = {}
for name, source in zip(re.findall(r"<name>([^<]*)</name>", properties), re.findall(r"<source>([^<]*)</source>", properties)):
    layer, _, datatype = source.partition("/")
    if layer.isdigit() and datatype.isdigit():
        names.setdefault((int(layer), int(datatype)), name)

misses = []


def check(ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


def outside_example(layout, top, index, outline, edge):
    # the shape farthest beyond the edge and the cell that draws it
    huge = 10 * max(outline.width(), outline.height())
    strips = {
        "west": db.Box(outline.left - huge, outline.bottom - huge, outline.left, outline.top + huge),
        "east": db.Box(outline.right, outline.bottom - huge, outline.right + huge, outline.top + huge),
        "south": db.Box(outline.left - huge, outline.bottom - huge, outline.right + huge, outline.bottom),
        "north": db.Box(outline.left - huge, outline.top, outline.right + huge, outline.top + huge),
    }
    reach = {"west": lambda b: outline.left - b.left, "east": lambda b: b.right - outline.right,
             "south": lambda b: outline.bottom - b.bottom, "north": lambda b: b.top - outline.top}[edge]
    farthest = None
    shapes = db.RecursiveShapeIterator(layout, top, index, strips[edge], False)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        if reach(box) > 0 and (farthest is None or reach(box) > farthest[0]):
            farthest = (reach(box), layout.cell(shapes.cell_index()).name, box)
        shapes.next()
    if farthest is None:
        return "no cell found"
    _, name, box = farthest
    return f"{name} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})"


for path in args.gds:
    if not os.path.exists(path):
        check(False, f"{path} missing")
        continue
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    if len(tops) != 1:
        check(False, f"{path}: {len(tops)} top cells")
        continue
    top = tops[0]
    outline_index = layout.find_layer(*OUTLINE)
    if outline_index is None or top.shapes(outline_index).is_empty():
        check(False, f"{path}: no outline on {OUTLINE[0]}/{OUTLINE[1]} in {top.name}")
        continue
    outline = top.bbox_per_layer(outline_index)
    dbu = layout.dbu
    print(f"{path}: {top.name}, outline {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um")
    print(f"{'layer':24} " + " ".join(f"{edge:>9}" for edge in EDGES))

    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        extent = top.bbox_per_layer(index)
        if extent.empty():
            continue
        layers += 1
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        gaps = dict(zip(EDGES, ((extent.left - outline.left) * dbu, (outline.right - extent.right) * dbu,
                                (extent.bottom - outline.bottom) * dbu, (outline.top - extent.top) * dbu)))
        if min(gaps.values()) < args.near:
            print(f"{name:24} " + " ".join(f"{gaps[edge]:9.3f}" for edge in EDGES))
        for edge in EDGES:
            if gaps[edge] < 0:
                check(False, f"{top.name} {name} {-gaps[edge]:.3f} um outside the {edge} edge, such as "
                      + outside_example(layout, top, index, outline, edge))
    check(layers > 0, f"{top.name}: {layers} layers with shapes read")

print(f"{len(misses)} misses")
sys.exit(1 if misses else 0)
