import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BOUNDARY = (189, 4)
NEAR = 1.0

# the kit's tables for each layer that the macro draws near its boundary
LAYER_TABLES = {
    (1, 0): ["activ", "latchup"],
    (5, 0): ["gatpoly"],
    (6, 0): ["cont", "contbar"],
    (8, 0): ["metal1"],
    (8, 2): ["pin"],
    (10, 0): ["metaln"],
    (10, 2): ["pin"],
    (14, 0): ["psd"],
    (16, 0): ["nwell", "cont"],
    (19, 0): ["via1"],
    (25, 0): ["cont"],
    (29, 0): ["vian"],
    (30, 0): ["metaln"],
    (30, 2): ["pin"],
    (31, 0): ["nwell", "nbulay", "pwellblock"],
    (49, 0): ["vian"],
    (50, 0): ["metaln"],
    (50, 2): ["pin"],
}

# the start of every rule name of a table
TABLE_RULES = {
    "nwell": "NW.", "nbulay": "NBL.", "pwellblock": "PWB.", "activ": "Act.", "gatpoly": "Gat.", "psd": "pSD.",
    "cont": "Cnt.", "contbar": "CntB.", "metal1": "M1.", "metaln": "M2.", "via1": "V1.", "vian": "V2.", "pin": "Pin.",
    "latchup": "LU.",
}

parser = argparse.ArgumentParser(description="the kit's DRC tables of the SRAM's edge layers in windows around each SRAM")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the only one")
parser.add_argument("--out", required=True)
parser.add_argument("--srams", type=int, help="number of SRAMs that the layout must hold")
parser.add_argument("--reach", type=float, default=2.0, help="um around an SRAM in which a marker counts")
parser.add_argument("--margin", type=float, default=25.0, help="um of layout around the reach, read but not counted")
parser.add_argument("--tables", nargs="*", help="tables to run beside those of the edge layers")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for the deck")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
drc = kit / "libs.tech" / "klayout" / "tech" / "drc"
rules = drc / "rule_decks" / "sg13g2_tech_default.json"
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def miss(text):
    print(f"MISS  SRAM seams: {text}")
    sys.exit(1)


# a crash is a miss too
def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"MISS  SRAM seams: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed


# layer names from the kit's layer properties
properties = (kit / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp").read_text()
names = {}
for name, source in zip(re.findall(r"<name>([^<]*)</name>", properties), re.findall(r"<source>([^<]*)</source>", properties)):
    layer, _, datatype = source.partition("/")
    if layer.isdigit() and datatype.isdigit():
        names.setdefault((int(layer), int(datatype)), name)


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


# layout and macros
if not os.path.isfile(args.gds):
    miss(f"{args.gds} missing")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    miss(f"{args.gds} unreadable: {error}")
dbu = layout.dbu
if args.top:
    top = layout.cell(args.top)
    if top is None:
        miss(f"no cell {args.top} in {args.gds}")
else:
    tops = list(layout.top_cells())
    if len(tops) != 1:
        miss(f"{args.gds} has {len(tops)} top cells, name one with --top")
    top = tops[0]
macro = layout.cell(MACRO)
boundary_index = layout.find_layer(*BOUNDARY)
if macro is None or boundary_index is None or macro.bbox_per_layer(boundary_index).empty():
    miss(f"no {MACRO} with a boundary in {args.gds}, so the SRAMs' own layouts are not merged")
outline = macro.bbox_per_layer(boundary_index)

srams = []
instances = db.RecursiveInstanceIterator(layout, top)
instances.targets = [macro.cell_index()]
instances.all_targets_enabled = False
while not instances.at_end():
    if instances.inst_cell().cell_index() == macro.cell_index():
        path = [element.inst().property(1) or layout.cell(element.cell_inst().cell_index).name
                for element in instances.path()]
        path.append(instances.current_inst_element().inst().property(1) or f"#{len(srams)}")
        srams.append(("/".join(str(p) for p in path), outline.transformed(instances.trans() * instances.inst_trans())))
    instances.next()
if not srams:
    miss(f"no {MACRO} placed under {top.name}")
if args.srams is not None and len(srams) != args.srams:
    miss(f"{len(srams)} SRAMs placed under {top.name}, {args.srams} expected")

# edge layers of the macro and their tables
inner = db.Region(outline.enlarged(-round(NEAR / dbu), -round(NEAR / dbu)))
edge_layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key == BOUNDARY:
        continue
    shapes = macro.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    if not (db.Region(shapes) - inner).is_empty():
        edge_layers.append(key)
uncovered = [layer_name(key) for key in edge_layers if key not in LAYER_TABLES]
if uncovered:
    miss(f"no table named for the SRAM's edge layers {', '.join(uncovered)}")
tables = []
for key in edge_layers:
    tables += [t for t in LAYER_TABLES[key] if t not in tables]
tables += [t for t in args.tables or [] if t not in tables]
unknown = [t for t in tables if t not in TABLE_RULES]
if unknown:
    miss(f"unknown tables {', '.join(unknown)}")
print(f"SRAM seams of {args.gds} (top cell {top.name}), {len(srams)} SRAMs")
print("edge layers   " + ", ".join(layer_name(key) for key in edge_layers))
print("tables        " + " ".join(tables))

# windows
# The clip cuts shapes at a window's edge, which gives false width and space markers there, so a marker counts only
# within the reach of an SRAM. The margin is wider than the longest distance of the tables (LU.b, 20 um).
reach = round(args.reach / dbu)
margin = round(args.margin / dbu)
reaches = db.Region()
for _, box in srams:
    reaches.insert(box.enlarged(reach, reach))
reaches.merge()
windows = [(name, box.enlarged(reach, reach).to_dtype(dbu)) for name, box in srams]
clips = [box.enlarged(reach + margin, reach + margin) for _, box in srams]
joined = True
while joined:
    joined = False
    for first in range(len(clips)):
        for second in range(first + 1, len(clips)):
            if clips[first].overlaps(clips[second]) or clips[first].touches(clips[second]):
                clips[first] = clips[first] + clips.pop(second)
                joined = True
                break
        if joined:
            break
clipped_top = layout.create_cell("sram_windows")
for clip in layout.multi_clip(top.cell_index(), clips):
    clipped_top.insert(db.CellInstArray(clip, db.Trans()))
clipped = out / "windows.gds"
options = db.SaveLayoutOptions()
options.select_cell(clipped_top.cell_index())
layout.write(str(clipped), options)
for clip in clips:
    print(f"clip          ({clip.left * dbu:.2f}, {clip.bottom * dbu:.2f}) to ({clip.right * dbu:.2f}, {clip.top * dbu:.2f})")

# the kit's deck, those tables only
# The deck is run directly rather than through the kit's runner, whose parallel mode logs a table that fails and
# goes on. The rule values are named, since the deck's own default points to a file that this kit does not ship.
report = out / "sram_drc.lyrdb"
log = out / "klayout.log"
for stale in (report, log):
    if stale.exists():
        stale.unlink()
command = ["klayout", "-b", "-r", str(drc / "ihp-sg13g2.drc"),
           "-rd", f"input={clipped}", "-rd", "topcell=sram_windows", "-rd", f"report={report}", "-rd", f"log={log}",
           "-rd", f"drc_json={rules}", "-rd", f"drc_json_default={rules}", "-rd", f"threads={args.threads}",
           "-rd", "run_mode=deep", "-rd", f"tables={' '.join(tables)}",
           "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true"]
start = time.time()
with open(out / "deck.log", "w") as deck_log:
    try:
        run = subprocess.run(command, stdout=deck_log, stderr=subprocess.STDOUT, cwd=out, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        miss(f"the deck ran over {args.timeout:.0f} s (see {out / 'deck.log'})")
    except OSError as error:
        miss(f"the deck did not start: {error}")
print(f"deck          {time.time() - start:.0f} s, log {out / 'deck.log'}")
if run.returncode != 0:
    miss(f"the deck ended with status {run.returncode} (see {out / 'deck.log'})")
if "completed in" not in (out / "deck.log").read_text():
    miss(f"the deck did not reach its end (see {out / 'deck.log'})")

# markers, flattened into the windows' coordinates
database = rdb.ReportDatabase("sram_drc")
try:
    database.load(str(report))
except RuntimeError as error:
    miss(f"no readable report {report}: {error}")
categories = {category.rdb_id(): category.name() for category in database.each_category()}
unread = [t for t in tables if not any(n.strip("'").startswith(TABLE_RULES[t]) for n in categories.values())]
if unread:
    miss(f"the report names no rule of the tables {', '.join(unread)}")

placements = {}


def cell_placements(cell_id):
    if cell_id not in placements:
        cell = database.cell_by_id(cell_id)
        references = list(cell.each_reference())
        if cell.name() == "sram_windows" and not references:
            placements[cell_id] = [db.DCplxTrans()]
        else:
            placements[cell_id] = [t for r in references for t in
                                   (p * r.trans for p in cell_placements(r.parent_cell_id))]
    return placements[cell_id]


def value_box(value):
    for test, read in ((value.is_edge_pair, lambda v: v.edge_pair().bbox()), (value.is_polygon, lambda v: v.polygon().bbox()),
                       (value.is_box, lambda v: v.box()), (value.is_edge, lambda v: v.edge().bbox()),
                       (value.is_path, lambda v: v.path().bbox())):
        if test():
            return read(value)
    return None


markers = []
outside = 0
for item in database.each_item():
    rule = categories.get(item.category_id(), "?").strip("'")
    shapes = [value_box(value) for value in item.each_value()]
    shapes = [box for box in shapes if box is not None]
    places = cell_placements(item.cell_id())
    if not shapes or not places:
        miss(f"a {rule} item in {database.cell_by_id(item.cell_id()).name()} that cannot be placed")
    for trans in places:
        box = db.DBox()
        for shape in shapes:
            box += shape.transformed(trans)
        if reaches.interacting(db.Region(box.to_itype(dbu).enlarged(1, 1))).is_empty():
            outside += 1
            continue
        centre = box.center()
        touched = [name for name, window in windows if window.overlaps(box) or window.touches(box)]
        markers.append((rule, centre.x, centre.y, box.width(), box.height(), touched))

# results
markers.sort()
for rule, x, y, width, height, touched in markers:
    print(f"MISS  {rule} at ({x:.3f}, {y:.3f}), {width:.3f} x {height:.3f} um, by {' and '.join(touched)}")
counts = {}
for marker in markers:
    counts[marker[0]] = counts.get(marker[0], 0) + 1
print(f"markers in the clip margins, left out: {outside}")
summary = (f"{len(categories)} rules of {len(tables)} tables, {len(srams)} SRAMs in {len(clips)} clips, "
           f"{len(markers)} markers")
if markers:
    print("MISS  SRAM seams: " + summary + " (" + ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) + ")")
    sys.exit(1)
print("ok    SRAM seams: " + summary)
