import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PARTITION = "sau_part"
BOUNDARY = (189, 4)
TABLE_FOLDERS = ("feol", "beol", "pin", "forbidden", "geometry")

# rules that the main deck names only when the layout holds what they check
ON_DEMAND = {"Seal.l": "a seal ring", "MIM.gR": "more MIM than the chip's limit"}

parser = argparse.ArgumentParser(description="the kit's main and extra DRC decks, or its density deck, on a whole merged GDS")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the only one")
parser.add_argument("--out", required=True)
parser.add_argument("--density", action="store_true", help="run the density deck alone and report its windows")
parser.add_argument("--srams", type=int, help="number of SRAMs that the layout must hold")
parser.add_argument("--decks", nargs="+", choices=("front", "back", "back-whole", "main", "extra"),
                    default=["front", "back", "extra"],
                    help="back runs in windows, back-whole in one deep run, main is both halves in one tiling run")
parser.add_argument("--threads", type=int, default=3, help="threads of the main deck's tiles or the density deck")
parser.add_argument("--windows", default="4x3", help="columns x rows of the extra deck's windows")
parser.add_argument("--extra-mode", choices=("deep", "flat"), default="deep", help="mode of the extra deck's window runs")
parser.add_argument("--halo", type=float, default=40, help="um of layout about each extra deck window's own area")
parser.add_argument("--back-windows", default="4x3", help="columns x rows of the main deck's back half windows")
parser.add_argument("--back-halo", type=float, default=50, help="um of layout about each back half window's own area")
parser.add_argument("--jobs", type=int, default=6, help="windows of both decks run side by side")
parser.add_argument("--timeout", type=float, help="minutes for the whole check, 90 by default")
parser.add_argument("--reread", action="store_true", help="read the reports that an earlier run left in --out again")
parser.add_argument("--shown", type=int, default=200, help="marker lines printed for each rule, all go to markers.txt")
parser.add_argument("--confirm-flat", action="store_true",
                    help="run each deck again in flat mode on clips around its markers, and count only what the flat runs find")
parser.add_argument("--confirm-margin", type=float, default=20, help="um about a group of markers that its flat clip judges")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)
name = "density" if args.density else "merged DRC"
timeout = 60 * (args.timeout or 90)

kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
drc = kit / "tech" / "drc"
rule_values = kit / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
default_values = drc / "rule_decks" / "sg13g2_tech_default.json"
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def miss(text):
    print(f"MISS  {name}: {text}")
    sys.exit(1)


# a crash is a miss too
def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"MISS  {name}: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crashed

for path in (drc / "ihp-sg13g2.drc", drc / "rule_decks" / "sg13g2_maximal.drc", drc / "rule_decks" / "density.drc",
             rule_values, default_values):
    if not path.is_file():
        miss(f"the kit has no {path}")

# layout, partitions and macros
gds = Path(args.gds).resolve()
if not gds.is_file():
    miss(f"{args.gds} missing")
layout = db.Layout()
try:
    layout.read(str(gds))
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

# cells that the top or a partition places are empty until the merge reads their layouts
placed = set(top.each_child_cell())
if layout.cell(PARTITION) is not None:
    placed |= set(layout.cell(PARTITION).each_child_cell())
ghosts = sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())
if ghosts:
    miss(f"{len(ghosts)} cells placed without layout, such as {ghosts[0]}, so the merge is incomplete")
boundary_index = layout.find_layer(*BOUNDARY)
die = top.bbox_per_layer(boundary_index) if boundary_index is not None else db.Box()
if die.empty():
    die = top.bbox()


def placements(cell_name):
    """(instance path, box in the top's coordinates) of every placement of a cell under the top"""
    cell = layout.cell(cell_name)
    if cell is None:
        return []
    outline = cell.bbox_per_layer(boundary_index) if boundary_index is not None else db.Box()
    if outline.empty():
        outline = cell.bbox()
    found = []
    instances = db.RecursiveInstanceIterator(layout, top)
    instances.targets = [cell.cell_index()]
    instances.all_targets_enabled = False
    while not instances.at_end():
        if instances.inst_cell().cell_index() == cell.cell_index():
            path = [element.inst().property(1) or layout.cell(element.cell_inst().cell_index).name
                    for element in instances.path()]
            path.append(instances.current_inst_element().inst().property(1) or f"#{len(found)}")
            found.append(("/".join(str(p) for p in path), outline.transformed(instances.trans() * instances.inst_trans())))
        instances.next()
    return found


srams = placements(MACRO)
partitions = placements(PARTITION)
if args.srams is not None and len(srams) != args.srams:
    miss(f"{len(srams)} SRAMs with their own layout under {top.name}, {args.srams} expected")
print(f"{name} of {args.gds} (top cell {top.name}), die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
      f"{len(partitions)} partitions, {len(srams)} SRAMs")


def owner(box):
    """where a marker lies: an SRAM, a partition's logic, or the top's own"""
    at = box.to_itype(dbu)
    for path, sram in srams:
        if sram.overlaps(at) or sram.touches(at):
            return f"SRAM {path}"
    for path, part in partitions:
        if part.overlaps(at) or part.touches(at):
            return f"partition {path}"
    return "top"


# deck runs
# Each deck and each window runs in a process of its own, so that a crash ends it alone and its peak memory is its
# own. The time-out is one deadline for the whole check.
started = time.time()


def run_deck(label, deck, switches, finished, results, source=None, cell_name=None, threads=1):
    report = out / f"{label}.lyrdb"
    log = out / f"{label}.log"
    if args.reread:
        results[label] = json.loads((out / f"{label}.run.json").read_text()) if (out / f"{label}.run.json").is_file() else \
            {"error": "left no record of its run"}
        return
    for stale in (report, log, out / f"{label}.run.json"):
        stale.unlink(missing_ok=True)
    left = started + timeout - time.time()
    if left <= 0:
        results[label] = {"error": f"was not started within {timeout / 60:.0f} minutes"}
        return
    values = {"input": source or gds, "topcell": cell_name or top.name, "report": report, "log": out / f"{label}.deck.log",
              "threads": threads} | switches
    command = ["klayout", "-b", "-r", str(deck)] + [word for key, value in values.items() for word in ("-rd", f"{key}={value}")]
    begin = time.time()
    stopped = threading.Event()

    def stop():
        stopped.set()
        os.killpg(process.pid, signal.SIGKILL)

    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=out, start_new_session=True)
        except OSError as error:
            results[label] = {"error": f"did not start: {error}"}
            return
        timer = threading.Timer(left, stop)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    code = os.waitstatus_to_exitcode(status)
    result = {"seconds": time.time() - begin, "peak_gb": usage.ru_maxrss / 1024 ** 2, "report": report, "log": log,
              "threads": threads}
    text = log.read_text(errors="replace")
    if stopped.is_set():
        result["error"] = f"ran over the check's {timeout / 60:.0f} minutes and was stopped"
    elif code != 0:
        result["error"] = f"ended with status {code}"
    elif not re.search(finished, text):
        result["error"] = "did not log its end"
    (out / f"{label}.run.json").write_text(json.dumps(result, default=str))
    results[label] = result


# windows
# Decks that cannot run on the whole layout run on clips of it side by side. A marker counts in the window whose own
# area holds its centre, and the windows' own areas tile the layout's extent without a gap.
extent = die + top.bbox()


def window_grid(prefix, grid, snap):
    """own areas of the windows, their inner edges rounded to snap database units"""
    columns, rows = (int(n) for n in grid.lower().split("x"))
    xs = [extent.left] + [round((extent.left + extent.width() * at // columns) / snap) * snap
                          for at in range(1, columns)] + [extent.right]
    ys = [extent.bottom] + [round((extent.bottom + extent.height() * at // rows) / snap) * snap
                            for at in range(1, rows)] + [extent.top]
    return {f"{prefix}_c{column}r{row}": db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])
            for column in range(columns) for row in range(rows)}


def window_owns(core, box):
    """a marker's centre in the window's own area, the right and top edges going to the next window"""
    centre = box.center()
    x, y = centre.x / dbu, centre.y / dbu
    return ((core.left <= x < core.right or (core.right == extent.right and x >= core.right) or
             (core.left == extent.left and x < core.left)) and
            (core.bottom <= y < core.top or (core.top == extent.top and y >= core.top) or
             (core.bottom == extent.bottom and y < core.bottom)))


# The pad and LBE rules reach up to 150 um, and the MIM, LBE, passivation and seal ring rules judge shapes larger
# than a halo or the whole layout, so a layout with these layers misses here rather than be judged wrongly at a
# window's edge.
WIDE_LAYERS = {"Passiv": (9, 0), "dfpad": (41, 0), "LBE": (157, 0), "MIM": (36, 0), "EdgeSeal": (39, 0)}
EXTRA_REACH = 30
# TM2.bR asks for 5 um beside TopMetal2 wider than 5 um along more than 50 um, so a window must see 25 um of the
# run on either side of the marker's centre, with the opening and the space beside it
BACK_REACH = 32.5
wide = [name for name, (number, datatype) in WIDE_LAYERS.items()
        if layout.find_layer(number, datatype) is not None and not top.bbox_per_layer(layout.find_layer(number, datatype)).empty()]


def clip_window(label, box, halo):
    path = out / "windows" / f"{label}.gds"
    cell = layout.cell(layout.clip(top.cell_index(), box.enlarged(halo, halo)))
    cell.name = f"{top.name}_{label}"
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(str(path), options)
    return path, cell.name


decks = {}
windowed = {}
main_deck = drc / "ihp-sg13g2.drc"
extra_deck = drc / "rule_decks" / "sg13g2_maximal.drc"
main_finished = r"run for tables 'main' completed in"
if args.density:
    decks["density"] = (drc / "rule_decks" / "density.drc",
                        {"drc_json": rule_values, "drc_json_default": default_values, "density_sanity": "false"},
                        r"run for density table completed in")
else:
    # The front half stays in one deep run, since any front-end run extracts the NWell nets, and the tiling mode
    # does that flat over the whole die on one thread. The back half extracts no nets and runs in deep mode on
    # windows, since in the deck's tiling mode over the whole die it did not finish.
    main = {"tables": "main", "drc_json": rule_values, "drc_json_default": default_values, "no_recommended": "false"}
    front = {"run_mode": "deep"} | {f"no_{part}": "true" for part in ("beol", "pin", "forbidden", "offgrid", "angle")}
    back = {"run_mode": "deep", "no_feol": "true"}
    halves = {"main": {"run_mode": "tiling"}, "front": front, "back-whole": back}
    for label in args.decks:
        if label in halves:
            decks[label] = (main_deck, main | halves[label], main_finished)
    # Back half windows have their inner edges on the 5 nm grid, so that the clips cut no shape off the grid.
    if "back" in args.decks:
        windowed["back"] = {"deck": main_deck, "switches": main | back, "finished": main_finished, "grid": args.back_windows,
                            "halo": args.back_halo, "reach": BACK_REACH, "clips": window_grid("back", args.back_windows, round(0.005 / dbu))}
    if "extra" in args.decks:
        windowed["extra"] = {"deck": extra_deck, "switches": {"run_mode": args.extra_mode, "no_recommended": "false"},
                             "finished": r"run for maximum ruleSet completed in", "grid": args.windows, "halo": args.halo,
                             "reach": EXTRA_REACH, "clips": window_grid("extra", args.windows, 1)}
    for label, window in windowed.items():
        if wide:
            miss(f"the layout holds {' and '.join(wide)}, whose {label} rules the windows cannot judge")
        if window["halo"] < window["reach"] + 10:
            miss(f"a halo of {window['halo']:g} um, the {label} deck's rules reach {window['reach']:g} um")
    if windowed and not args.reread:
        (out / "windows").mkdir(exist_ok=True)
results = {}
runs = [threading.Thread(target=run_deck, args=(label, deck, switches, finished, results), kwargs={"threads": args.threads})
        for label, (deck, switches, finished) in decks.items()]
for run in runs:
    run.start()
window_runs = []
if windowed:
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for window in windowed.values():
            halo = round(window["halo"] / dbu)
            for label, box in window["clips"].items():
                source, cell_name = clip_window(label, box, halo) if not args.reread else (None, None)
                window_runs.append(pool.submit(run_deck, label, window["deck"], window["switches"], window["finished"],
                                               results, source, cell_name, 1))
        for run in window_runs:
            run.result()
for run in runs:
    run.join()
for label in decks:
    result = results.get(label, {"error": "left no result"})
    if "seconds" in result:
        print(f"deck          {label}: {result['seconds'] / 60:.1f} min, peak {result['peak_gb']:.2f} GB, "
              f"{result.get('threads', args.threads)} threads, log {result['log']}")
for kind, window in windowed.items():
    ran = [results[label] for label in window["clips"] if "seconds" in results.get(label, {})]
    if ran:
        print(f"deck          {kind}: {len(ran)} of {len(window['clips'])} windows of {window['grid']} with a halo of "
              f"{window['halo']:g} um, {args.jobs} side by side, {min(r['seconds'] for r in ran) / 60:.1f} to "
              f"{max(r['seconds'] for r in ran) / 60:.1f} min, peak {max(r['peak_gb'] for r in ran):.2f} GB each at most")
labels = list(decks) + [label for window in windowed.values() for label in window["clips"]]
failed = [f"the {label} deck {results[label]['error']}" for label in labels if "error" in results.get(label, {"error": 1})]
print(f"check         {(time.time() - started) / 60:.1f} min of runs")
if failed:
    miss("; ".join(failed) + f" (see {out})")


# rules that each deck declares
def declared(text):
    names = re.findall(r"""\.output\(\s*(['"])(.+?)\1""", text)
    return [re.compile("".join(".+" if odd else re.escape(part) for odd, part in
                               ((at % 2, part) for at, part in enumerate(re.split(r"#\{(.*?)\}", n)))) + "$")
            for _, n in names]


def table_rules(folders=TABLE_FOLDERS):
    tables = {}
    for folder in folders:
        for path in sorted((drc / "rule_decks" / folder).glob("*.drc")):
            text = path.read_text()
            table = [t for t in re.findall(r"TABLES\.include\?\('(\w+)'\)", text) if t != "main"]
            if not table:
                miss(f"no table named in {path}")
            tables[table[0]] = declared(text)
    return tables


# markers, flattened into the top's coordinates
def read_report(report, root=None):
    root = root or top.name
    database = rdb.ReportDatabase(report.stem)
    try:
        database.load(str(report))
    except RuntimeError as error:
        miss(f"no readable report {report}: {error}")
    if database.top_cell_name not in (root, ""):
        miss(f"{report} is a report on {database.top_cell_name}, not {root}")
    return database


# The report of a deep run keeps a marker in the cell where the deck found it, with one example placement. The
# deck keeps in a cell only what holds in every placement, and separates placements that a rule tells apart by
# orientation or magnification into variants, so each marker is placed wherever the layout that the deck read
# places its cell, or that cell in the variant's orientation.
def layout_placements(source, root, cell):
    """transformations in um of every placement of a cell under root"""
    instances = db.RecursiveInstanceIterator(source, root)
    instances.targets = [cell.cell_index()]
    instances.all_targets_enabled = False
    found = []
    while not instances.at_end():
        if instances.inst_cell().cell_index() == cell.cell_index():
            found.append((instances.trans() * instances.inst_trans()).to_itrans(source.dbu))
        instances.next()
    return found


def variant_test(variant):
    if not variant:
        return lambda trans: True
    if re.fullmatch(r"[rm]\d+", variant):
        return lambda trans: trans.s_trans().to_s().split()[0] == variant
    if re.fullmatch(r"[\d.]+", variant):
        return lambda trans: abs(trans.mag - float(variant)) < 1e-9
    return None


def marker_places(database, root, source):
    placed = {}
    root_cell = source.cell(root)
    if root_cell is None:
        miss(f"no cell {root} in the layout of a report on it")

    def key(trans):
        return trans.s_trans().to_s().split()[0], round(trans.disp.x, 3), round(trans.disp.y, 3)

    def example_placements(cell):
        references = list(cell.each_reference())
        if not references:
            return [db.DCplxTrans()] if cell.name() == root else []
        return [t for r in references for t in (p * r.trans for p in cell_placements(r.parent_cell_id))]

    def cell_placements(cell_id):
        if cell_id not in placed:
            cell = database.cell_by_id(cell_id)
            examples = example_placements(cell)
            layout_cell = source.cell(cell.name())
            wanted = variant_test(cell.variant())
            if cell.name() == root:
                found = [db.DCplxTrans()]
            elif layout_cell is None or wanted is None:
                found = examples
            else:
                found = [t for t in layout_placements(source, root_cell, layout_cell) if wanted(t)]
                # the example placement must be one of them
                keys = {key(t) for t in found}
                if any(key(example) not in keys for example in examples):
                    miss(f"the report places {cell.qname()} where {root} does not, such as at {examples[0]}")
            placed[cell_id] = found
        return placed[cell_id]

    return cell_placements


def value_box(value):
    for test, read in ((value.is_edge_pair, lambda v: v.edge_pair().bbox()), (value.is_polygon, lambda v: v.polygon().bbox()),
                       (value.is_box, lambda v: v.box()), (value.is_edge, lambda v: v.edge().bbox()),
                       (value.is_path, lambda v: v.path().bbox())):
        if test():
            return read(value)
    return None


def markers(database, root=None, source=None):
    root = root or top.name
    categories = {category.rdb_id(): category.name().strip("'\"") for category in database.each_category()}
    cell_placements = marker_places(database, root, source or layout)
    found = {}
    for item in database.each_item():
        rule = categories.get(item.category_id(), "?")
        values = list(item.each_value())
        shapes = [box for box in map(value_box, values) if box is not None]
        texts = [value.string() for value in values if value.is_string()]
        cell = database.cell_by_id(item.cell_id())
        places = cell_placements(item.cell_id())
        if not shapes or not places:
            miss(f"a {rule} item in {cell.name()} that cannot be placed in {root}")
        for trans in places:
            box = db.DBox()
            for shape in shapes:
                box += shape.transformed(trans)
            # the deck may report one marker from each cell whose shapes meet there
            key = (rule, round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
            cells = found.get(key, (None, None, [], None))[2]
            found[key] = (rule, box, cells + [cell.name().split(":")[0]], texts)
    return set(categories.values()), list(found.values())


def print_markers(found, title):
    found.sort(key=lambda marker: (marker[0], marker[1].left, marker[1].bottom))
    counts = {}
    with open(out / "markers.txt", "a") as listing:
        for rule, box, cells, _ in found:
            counts[rule] = counts.get(rule, 0) + 1
            centre = box.center()
            line = (f"MISS  {title} {rule} at ({centre.x:.3f}, {centre.y:.3f}), {box.width():.3f} x {box.height():.3f} um, "
                    f"found in {' and '.join(dict.fromkeys(cells))}, {owner(box)}")
            listing.write(line + "\n")
            if counts[rule] <= args.shown:
                print(line)
    for rule, count in sorted(counts.items()):
        if count > args.shown:
            print(f"      {title} {rule}: {count - args.shown} more markers in {out / 'markers.txt'}")
    return counts


(out / "markers.txt").unlink(missing_ok=True)

# density
if args.density:
    database = read_report(Path(results["density"]["report"]))
    rules, found = markers(database)
    text = (out / "density.deck.log").read_text(errors="replace")
    area = re.search(r"Total Area\s+=\s+([\d.]+) um", text)
    figures = re.findall(r"(\w+)\s+Density % =\s+([\d.]+)%\s+(\[[^\]]*\])?", text)
    if not area or len(figures) < 10:
        miss(f"the density deck's log {out / 'density.deck.log'} gives no area or fewer than 10 layer figures")
    print(f"area          {float(area.group(1)):,.2f} um2 (the kit's density deck takes the layout's extent without a "
          f"prBoundary)" if "No prBoundary found" in text else f"area          {float(area.group(1)):,.2f} um2")
    windows = {}
    for rule, box, _, texts in found:
        if not texts:
            continue
        ratio = [m.group(1) for t in texts for m in [re.search(r"ratio_percent\s*:\s*([\d.]+)", t)] if m]
        limit = [m.groups() for t in texts for m in [re.search(r"limit_percent\s*:\s*([\d.]+) \((min|max)\)", t)] if m]
        if not ratio or not limit:
            miss(f"a {rule} marker without its ratio or limit")
        kind = "global" if any("Global" in t for t in texts) else "window"
        windows.setdefault(rule, []).append((float(ratio[0]), box, float(limit[0][0]), limit[0][1], kind))
    print(f"{'layer':10s}  {'global density':>14s}  kit's bounds")
    for layer, figure, bounds in figures:
        print(f"{layer:10s}  {float(figure):13.2f}%  {bounds or '-'}")
    for rule in sorted(windows):
        entries = sorted(windows[rule], key=lambda entry: entry[0], reverse=windows[rule][0][3] == "max")
        ratio, box, limit, mode, kind = entries[0]
        if kind == "global":
            print(f"      {rule}: global {ratio:.2f}% against a {mode} of {limit:.2f}%")
            continue
        spots = ", ".join(f"({b.left:.0f}, {b.bottom:.0f}) to ({b.right:.0f}, {b.top:.0f}) {r:.2f}%" for r, b, *_ in entries)
        print(f"      {rule}: {len(entries)} windows against a {mode} of {limit:.2f}%, worst {ratio:.2f}%: {spots}")
    counts = print_markers([m for m in found if not m[3]], "density")
    window_count = sum(len(entries) for entries in windows.values())
    print(f"ok    density: the deck ran in {results['density']['seconds'] / 60:.1f} min, {len(figures)} layer figures, "
          f"{window_count} windows or global figures outside the kit's bounds in {len(windows)} rules"
          + (f", {sum(counts.values())} other markers" if counts else "") + " (report only, the block carries no fill)")
    sys.exit(0)

# main and extra rules
total = {}
uncovered = []
main_rules = set()
collected = []
for label in decks:
    database = read_report(Path(results[label]["report"]))
    rules, found = markers(database)
    print(f"{label:14s}{len(rules)} rules in the report")
    main_rules |= rules
    deck, switches, finished = decks[label]
    collected.append((label, found, deck, switches, finished, args.back_halo))


# A polygon marker that crosses a window's edge is cut by both clips, and each window may hold the centre of its
# own piece. Pieces of one rule from two windows that overlap in the halo are joined into one marker.
def join_pieces(kept, clips):
    pieces = [(marker, label) for marker, label in kept if not marker[1].inside(clips[label].to_dtype(dbu))]
    joined = {id(marker): marker for marker, _ in kept}
    for at, (first, first_label) in enumerate(pieces):
        for second, second_label in pieces[at + 1:]:
            if first_label == second_label or first[0] != second[0] or not first[1].overlaps(second[1]):
                continue
            one, other = joined[id(first)], joined[id(second)]
            if one is other:
                continue
            union = (one[0], one[1] + other[1], one[2] + other[2], one[3])
            for key, value in joined.items():
                if value is one or value is other:
                    joined[key] = union
    return list({id(value): value for value in joined.values()}.values())


# rules that every window's report must name
expected = {"extra": declared(extra_deck.read_text()),
            "back": [p for patterns in table_rules(TABLE_FOLDERS[1:]).values() for p in patterns
                     if not any(p.match(rule) for rule in ON_DEMAND)]}
for kind, window in windowed.items():
    patterns = expected[kind]
    clips = window["clips"]
    kept = []
    short = 0
    for label, core in clips.items():
        cell_name = f"{top.name}_{label}"
        database = read_report(Path(results[label]["report"]), cell_name)
        source = db.Layout()
        source.read(str(out / "windows" / f"{label}.gds"))
        rules, found = markers(database, cell_name, source)
        if kind == "back":
            main_rules |= rules
        missing = [p.pattern for p in patterns if not any(p.match(rule) for rule in rules)]
        if missing:
            short += 1
            uncovered.append(f"{kind} rules in window {label}: {', '.join(missing[:10])}"
                             + (f" and {len(missing) - 10} more" if len(missing) > 10 else ""))
        kept += [(marker, label) for marker in found if window_owns(core, marker[1])]
    found = join_pieces(kept, clips)
    print(f"{kind:14s}{len(patterns)} rules declared, named in the reports of {len(clips) - short} of {len(clips)} windows, "
          f"{len(kept)} markers with their centre in a window's own area, {len(found)} after joining")
    collected.append((kind, found, window["deck"], window["switches"], window["finished"], window["halo"]))
if "extra" not in windowed:
    uncovered.append("the extra deck, which was not run")
tables = table_rules()
for table, patterns in tables.items():
    missing = [p.pattern for p in patterns if not any(p.match(rule) for rule in main_rules)
               and not any(p.match(rule) for rule in ON_DEMAND)]
    if missing:
        uncovered.append(f"main table {table} ({', '.join(missing)})")
print(f"main          {len(tables) - sum(u.startswith('main table') for u in uncovered)} of {len(tables)} tables named in the reports")


# Flat confirmation. A deep run judges each cell once in its placements' common context, and a flat run judges the
# drawn shapes as they lie. Markers of one deck that lie within two margins of each other form a group; the deck runs
# again in flat mode on a clip of the group's area and margin, with the deck's halo about it. A deep marker counts
# when the flat run finds the same rule on it, and so does every flat marker with its centre in the group's area and
# margin that no deep marker matches; a deep marker that the flat run does not find is listed and does not count.
def groups_of(found, margin):
    boxes = [marker[1].enlarged(margin, margin) for marker in found]
    group = list(range(len(found)))

    def root(at):
        while group[at] != at:
            group[at] = group[group[at]]
            at = group[at]
        return at
    order = sorted(range(len(found)), key=lambda at: boxes[at].left)
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if boxes[second].left > boxes[first].right:
                break
            if boxes[first].overlaps(boxes[second]) or boxes[first].touches(boxes[second]):
                group[root(first)] = root(second)
    members = {}
    for at in range(len(found)):
        members.setdefault(root(at), []).append(found[at])
    areas = []
    for markers_of_group in members.values():
        area = db.DBox()
        for marker in markers_of_group:
            area += marker[1]
        areas.append((area.enlarged(args.confirm_margin, args.confirm_margin), markers_of_group))
    return sorted(areas, key=lambda entry: (entry[0].left, entry[0].bottom))


def same_marker(deep, flat):
    return deep[0] == flat[0] and (deep[1].overlaps(flat[1]) or deep[1].touches(flat[1]))


if args.confirm_flat and any(found for _, found, *_ in collected):
    if not args.reread:
        (out / "confirm").mkdir(exist_ok=True)
    clips = []
    for title, found, deck, switches, finished, halo in collected:
        for number, (area, group) in enumerate(groups_of(found, args.confirm_margin)):
            clips.append((f"confirm_{title}_{number}", title, area, group, deck, switches, finished, halo))
    if len(clips) > 400:
        miss(f"{len(clips)} groups of markers, too many to run again in flat mode")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        confirm_runs = []
        for label, title, area, group, deck, switches, finished, halo in clips:
            box = area.to_itype(dbu)
            if not args.reread:
                path = out / "confirm" / f"{label}.gds"
                cell = layout.cell(layout.clip(top.cell_index(), box.enlarged(round(halo / dbu), round(halo / dbu))))
                cell.name = f"{top.name}_{label}"
                options = db.SaveLayoutOptions()
                options.select_cell(cell.cell_index())
                layout.write(str(path), options)
            flat_switches = switches | {"run_mode": "flat"}
            confirm_runs.append(pool.submit(run_deck, label, deck, flat_switches, finished, results,
                                            out / "confirm" / f"{label}.gds", f"{top.name}_{label}", 1))
        for run in confirm_runs:
            run.result()
    failed = [f"the flat run {label} {results[label]['error']}" for label, *_ in clips
              if "error" in results.get(label, {"error": "left no result"})]
    if failed:
        miss("; ".join(failed) + f" (see {out})")
    seconds = [results[label]["seconds"] for label, *_ in clips]
    print(f"confirm       {len(clips)} clips run again in flat mode, {args.jobs} side by side, {min(seconds) / 60:.1f} to "
          f"{max(seconds) / 60:.1f} min, peak {max(results[label]['peak_gb'] for label, *_ in clips):.2f} GB each at most")
    confirmed = {}
    dropped_count = 0
    for label, title, area, group, *_ in clips:
        cell_name = f"{top.name}_{label}"
        source = db.Layout()
        source.read(str(out / "confirm" / f"{label}.gds"))
        rules, flat = markers(read_report(Path(results[label]["report"]), cell_name), cell_name, source)
        # the flat run must name every rule that its window runs name, and at least the group's own rules
        missing = sorted({marker[0] for marker in group} - rules) + [
            pattern.pattern for pattern in expected.get(title, []) if not any(pattern.match(rule) for rule in rules)]
        if missing:
            miss(f"the flat run {label} names no {', '.join(missing[:10])}" + (f" and {len(missing) - 10} more" if len(missing) > 10 else ""))
        flat = [marker for marker in flat if area.contains(marker[1].center())]
        kept = [marker for marker in group if any(same_marker(marker, other) for other in flat)]
        alone = [other for other in flat if not any(same_marker(marker, other) for marker in group)]
        dropped = [marker for marker in group if marker not in kept]
        confirmed.setdefault(title, []).extend(kept + alone)
        dropped_count += len(dropped)
        with open(out / "markers.txt", "a") as listing:
            for rule, box, cells, _ in dropped:
                centre = box.center()
                line = (f"note  {title} {rule} at ({centre.x:.3f}, {centre.y:.3f}), found in {' and '.join(dict.fromkeys(cells))}, "
                        f"{owner(box)}: not found by the flat run {label}")
                listing.write(line + "\n")
        print(f"confirm       {label}: {area.width():.0f} x {area.height():.0f} um at ({area.left:.0f}, {area.bottom:.0f}), "
              f"{len(group)} {title} markers, {len(kept)} found again, {len(alone)} found by the flat run alone")
    collected = [(title, confirmed.get(title, []), *rest) for title, found, *rest in collected]
    if dropped_count:
        print(f"note          {dropped_count} markers of the deep runs that the flat runs do not find, listed in "
              f"{out / 'markers.txt'}")
for title, found, *_ in collected:
    for rule, count in print_markers(found, title).items():
        total[f"{title} {rule}"] = count
if uncovered:
    miss("rules that the report does not name, so their tables did not run: " + "; ".join(uncovered))
summary = (f"main and extra rules on {top.name}, {len(partitions)} partitions and {len(srams)} SRAMs, "
           f"{sum(total.values())} markers")
if total:
    print("MISS  merged DRC: " + summary + " (" + ", ".join(f"{rule} {count}" for rule, count in sorted(total.items())) + ")")
    sys.exit(1)
print("ok    merged DRC: " + summary)
