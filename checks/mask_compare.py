import argparse
import collections
import contextlib
import os
import re
import signal
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser(description="layer by layer XOR of two merged GDS files, passing when only metal and via layers differ")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--top", default="birch_sau")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
parser.add_argument("--timeout", type=float, default=30.0, help="minutes")
parser.add_argument("--flat", action="store_true", help="XOR every shape, with no shared part taken out")
parser.add_argument("--out", help="folder for the differences, one GDS layer for each layer that differs")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

ROUTING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
           "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


def miss(text):
    print(f"MISS  masks: {text}")
    sys.exit(1)


# time-out and crashes
# The comparison runs in a child, since the XOR holds the interpreter until it ends and a signal cannot stop it there.
start = time.monotonic()
child = os.fork()
if child:
    def stopped(number, frame):
        with contextlib.suppress(ChildProcessError, ProcessLookupError):
            os.kill(child, signal.SIGKILL)
            os.waitpid(child, 0)
        miss(f"stopped by signal {number}")

    signal.signal(signal.SIGINT, signal.SIG_IGN)
    signal.signal(signal.SIGTERM, stopped)
    while True:
        done, status = os.waitpid(child, os.WNOHANG)
        if done:
            break
        if time.monotonic() - start > args.timeout * 60:
            os.kill(child, signal.SIGKILL)
            os.waitpid(child, 0)
            miss(f"no verdict within {args.timeout:g} minutes")
        time.sleep(0.5)
    code = os.waitstatus_to_exitcode(status)
    if code < 0:
        miss(f"the comparison stopped on signal {-code}")
    if code not in (0, 1):
        miss(f"the comparison exited with {code}")
    sys.exit(code)


def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"MISS  masks: the check stopped on {kind.__name__}: {value}")
    os._exit(1)


sys.excepthook = crashed

import klayout.db as db

# kit layer tables
# Names come from the layer properties, and the metal and via layer numbers from the stream layer map.
tech = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
properties = (tech / "sg13g2.lyp").read_text()
names = {}
for name, source in zip(re.findall(r"<name>([^<]*)</name>", properties), re.findall(r"<source>([^<]*)</source>", properties)):
    layer, _, datatype = source.partition("/")
    if layer.isdigit() and datatype.isdigit():
        names.setdefault((int(layer), int(datatype)), name)
routing_numbers = {}
for line in (tech / "sg13g2.map").read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0] in ROUTING and fields[2].isdigit():
        routing_numbers[int(fields[2])] = fields[0]
if set(routing_numbers.values()) != ROUTING:
    miss(f"the kit's layer map names no layer number for {', '.join(sorted(ROUTING - set(routing_numbers.values())))}")
disagree = [f"{key[0]}/{key[1]} {name}" for key, name in names.items()
            if key[0] in routing_numbers and name.partition(".")[0] != routing_numbers[key[0]]]
if disagree:
    miss(f"the kit's layer properties and layer map disagree on {', '.join(disagree[:5])}")


def layer_name(key):
    return names.get(key, "unnamed")


def is_routing(key):
    return key[0] in routing_numbers


# layouts
def read(path, role):
    if not os.path.isfile(path):
        miss(f"the {role} GDS {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        miss(f"the {role} GDS {path} is unreadable: {str(error)[:200]}")
    top = layout.cell(args.top)
    if top is None:
        miss(f"the {role} GDS {path} has no cell {args.top}")
    return layout, top


base, base_top = read(args.base, "base")
changed, changed_top = read(args.changed, "changed")
if abs(base.dbu - changed.dbu) > 1e-12:
    miss(f"database units differ, {base.dbu:g} um in the base and {changed.dbu:g} um in the changed GDS")
dbu = base.dbu
print(f"base     {args.base}, top cell {args.top}, {base_top.bbox().to_dtype(dbu)}")
print(f"changed  {args.changed}, top cell {args.top}, {changed_top.bbox().to_dtype(dbu)}")


# flattened shape counts
def shape_counts(layout, top):
    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index]:
            for inst in layout.cell(index).each_inst():
                placed[inst.cell_index] += placed[index] * inst.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        count = sum(times * layout.cell(index).shapes(layer).size() for index, times in placed.items())
        if count:
            counts[(info.layer, info.datatype)] = (layer, count)
    return counts


base_layers = shape_counts(base, base_top)
changed_layers = shape_counts(changed, changed_top)
keys = sorted(base_layers.keys() | changed_layers.keys())
shared = [key for key in keys if key in base_layers and key in changed_layers]

# shared part of the hierarchy
# A top instance placed alike in both files, whose cell and every cell below it are identical, adds the same shapes
# to both. The rest (the top's own shapes and every other instance) is XORed, and the shared part is then taken off
# the XOR, since a point that the shared part covers is in both files. The result equals the XOR of the flattened files.
# A layer that one file lacks would set every cell apart, so each file gets the other's layers, empty.
defined = {(info.layer, info.datatype) for layout in (base, changed) for info in map(layout.get_info, layout.layer_indexes())}
for layout in (base, changed):
    for key in defined:
        layout.layer(*key)
same_cells = {}
flags = db.LayoutDiff.Silent | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
for index in base_top.each_child_cell():
    cell = base.cell(index)
    other = changed.cell(cell.name)
    same_cells[cell.name] = not args.flat and other is not None and db.LayoutDiff().compare(cell, other, flags)


def placement(inst):
    array = inst.cell_inst
    return (inst.cell.name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb)


changed_placements = collections.Counter(placement(inst) for inst in changed_top.each_inst())
shared_cell = base.create_cell(f"{args.top}_shared")
base_rest = base.create_cell(f"{args.top}_rest")
changed_rest = changed.create_cell(f"{args.top}_rest")
alike = 0
for inst in base_top.each_inst():
    key = placement(inst)
    if same_cells.get(key[0]) and changed_placements[key] > 0:
        changed_placements[key] -= 1
        shared_cell.insert(inst.cell_inst)
        alike += 1
    else:
        base_rest.insert(inst.cell_inst)
unmatched = collections.Counter(changed_placements)
for inst in changed_top.each_inst():
    if unmatched[placement(inst)] > 0:
        unmatched[placement(inst)] -= 1
        changed_rest.insert(inst.cell_inst)
for layer in base.layer_indexes():
    base_rest.shapes(layer).insert(base_top.shapes(layer))
for layer in changed.layer_indexes():
    changed_rest.shapes(layer).insert(changed_top.shapes(layer))
print(f"top instances: {alike:,} placed alike with identical cells, {base_rest.child_instances():,} others in the base "
      f"and {changed_rest.child_instances():,} in the changed GDS")

# tiled XOR
processor = db.TilingProcessor()
processor.tile_size(args.tile, args.tile)
processor.threads = args.threads
processor.dbu = dbu
differences = {}
for number, key in enumerate(shared):
    base_layer, changed_layer = base_layers[key][0], changed_layers[key][0]
    processor.input(f"a{number}", base_rest.begin_shapes_rec(base_layer))
    processor.input(f"b{number}", changed_rest.begin_shapes_rec(changed_layer))
    processor.input(f"s{number}", shared_cell.begin_shapes_rec(base_layer))
    differences[key] = db.Region()
    processor.output(f"x{number}", differences[key])
    processor.queue(f"var d = a{number} ^ b{number}; d.is_empty ? nil : _output(x{number}, d - s{number})")
xor_start = time.monotonic()
processor.execute("mask XOR")
print(f"XOR of {len(shared)} layers in tiles of {args.tile:g} um on {args.threads} threads: {time.monotonic() - xor_start:.0f} s")


# texts, as (string, x, y) in the top's coordinates
def texts(layout, cell, layer):
    found = collections.Counter()
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


texts_apart, extents = {}, {}
for key in shared:
    base_texts = texts(base, base_rest, base_layers[key][0])
    changed_texts = texts(changed, changed_rest, changed_layers[key][0])
    texts_apart[key] = list(((base_texts - changed_texts) + (changed_texts - base_texts)).elements())
    extents[key] = differences[key].bbox()
    for _, x, y in texts_apart[key]:
        extents[key] += db.Point(x, y)

# table
rows = []
for key in keys:
    kind = "metal/via" if is_routing(key) else "base"
    in_base = base_layers[key][1] if key in base_layers else 0
    in_changed = changed_layers[key][1] if key in changed_layers else 0
    if key not in base_layers or key not in changed_layers:
        state, area, box = "only in " + ("base" if key in base_layers else "changed"), "-", "-"
        text_count = "-"
    else:
        area = f"{differences[key].area() * dbu * dbu:.3f}"
        text_count = str(len(texts_apart[key]))
        state = "same" if extents[key].empty() else "differs"
        box = "-" if extents[key].empty() else str(extents[key].to_dtype(dbu))
    rows.append((layer_name(key), f"{key[0]}/{key[1]}", kind, f"{in_base:,}", f"{in_changed:,}", area, text_count, box, state))

heading = ("layer", "gds", "class", "shapes base", "shapes changed", "xor um2", "texts apart", "differences within", "state")
widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
for row in [heading] + rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

if args.out:
    os.makedirs(args.out, exist_ok=True)
    written = db.Layout()
    written.dbu = dbu
    cell = written.create_cell(f"{args.top}_xor")
    for key, region in differences.items():
        if not region.is_empty():
            cell.shapes(written.layer(*key)).insert(region)
    written.write(os.path.join(args.out, "differences.gds"))

# verdict
one_sided = [f"{row[0]} ({row[1]}) {row[8]}" for row in rows if row[8].startswith("only")]
base_apart = [f"{row[0]} ({row[1]})" for row in rows if row[8] == "differs" and row[2] == "base"]
routing_apart = [f"{row[0]}" for row in rows if row[8] == "differs" and row[2] == "metal/via"]
elapsed = f"{time.monotonic() - start:.0f} s"
if base_apart or one_sided:
    reasons = []
    if base_apart:
        extent = db.Box()
        for key in shared:
            if not is_routing(key):
                extent += extents[key]
        reasons.append(f"base layer {', '.join(base_apart)} differ within {extent.to_dtype(dbu)}")
    if one_sided:
        reasons.append(f"layer {', '.join(one_sided)}")
    print(f"MISS  masks: {'; '.join(reasons)} ({elapsed})")
    sys.exit(1)
if routing_apart:
    print(f"ok    masks: only metal and via layers differ: {', '.join(routing_apart)} ({elapsed})")
else:
    print(f"ok    masks: only metal and via layers differ: none, all {len(keys)} layers identical ({elapsed})")
