import argparse
import glob
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="hold the final layout to the specification's targets that sign-off does not measure")
parser.add_argument("--top-def", required=True)
parser.add_argument("--part-def", required=True)
parser.add_argument("--sdc-dir", default="constraints")
parser.add_argument("--signoff", default="build/signoff", help="folder of sign-off's runs, one a level")
parser.add_argument("--flat", default="build/checks/flat", help="folder of the flat timing check's results")
args = parser.parse_args()

MAX_DIE_MM2 = 7.0
ASPECT, ASPECT_TOLERANCE = 1.4, 0.05
PART_UTILISATION, UTILISATION_TOLERANCE = 62.0, 0.5
MAX_CHANNEL_UM = 40.0
TM2_WIDE_UM, TM2_RUN_UM, TM2_SPACE_UM = 5.0, 50.0, 5.0
IR_LEVEL_PCT, IR_TOTAL_PCT = 1.0, 2.0
FILLERS = re.compile(r"sg13g2_(fill|decap)_\d+$")
misses = []


def check(ok, text):
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.index(f"\nEND {name}", start)]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outline = [(float(x) / units, float(y) / units)
               for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    components = []
    for match in re.finditer(r"- (\S+) (\S+)(?:[^;]*?)\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS")):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    blockages = [[float(v) / units for v in match.groups()] for match in
                 re.finditer(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
    return text, units, outline, components, blockages


def box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def wire_boxes(text, units, layer, default_width):
    boxes = []
    for name in ("SPECIALNETS", "NETS"):
        for statement in re.finditer(r"(?:ROUTED|NEW) (\S+)([^;]*?)(?=\s+NEW |\s+\+ (?!SHAPE)|;)", section(text, name)):
            if statement.group(1) != layer:
                continue
            body = statement.group(2)
            width = re.match(r"\s*(\d+)", body)
            width = float(width.group(1)) / units if width and name == "SPECIALNETS" else default_width
            points, last = [], (None, None)
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                points.append(point)
                last = point
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return boxes


def spacing_faults(boxes):
    faults = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            if max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) <= TM2_WIDE_UM:
                continue
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if gap_x > 0 and gap_y < 0 and -gap_y > TM2_RUN_UM and gap_x < TM2_SPACE_UM:
                faults.append((gap_x, -gap_y, a, b))
            elif gap_y > 0 and gap_x < 0 and -gap_x > TM2_RUN_UM and gap_y < TM2_SPACE_UM:
                faults.append((gap_y, -gap_x, a, b))
    return faults


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sizes = lef_sizes([os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                   os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")])
tm2_width = 2.0
for block in re.findall(r"LAYER TopMetal2\b(.*?)END TopMetal2", open(os.path.join(platform, "lef", "sg13g2_tech.lef")).read(), re.S):
    width = re.search(r"\n\s*WIDTH\s+([\d.]+)", block)
    tm2_width = float(width.group(1)) if width else tm2_width

top_text, top_units, outline, top_components, _ = read_def(args.top_def)
part_text, part_units, part_outline, part_components, part_blockages = read_def(args.part_def)
print(f"targets of {args.top_def} and {args.part_def}")

# outline
xs, ys = [p[0] for p in outline], [p[1] for p in outline]
rectangle = len(outline) == 2 or (len(outline) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2)
corners = outline if len(outline) > 2 else [outline[0], (xs[1], ys[0]), outline[1], (xs[0], ys[1])]
area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]))) / 2
check(rectangle, f"outline is one rectangle ({len(outline)} points in DIEAREA, {area / 1e6:.3f} mm2)")
width, height = max(xs) - min(xs), max(ys) - min(ys)
aspect = max(width, height) / min(width, height)
check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE + 1e-9,
      f"aspect {aspect:.2f} : 1 ({width:.2f} x {height:.2f} um), about {ASPECT} (from {ASPECT - ASPECT_TOLERANCE:.2f} to {ASPECT + ASPECT_TOLERANCE:.2f})")

# die area and south edge pins, as the floorplan check holds them
floorplan = subprocess.run([sys.executable, "flow/check_floorplan.py", "birch_sau", "--def", args.top_def],
                           capture_output=True, text=True)
wanted = {"die area": r"die [\d.]+ mm2, at most", "south edge pin order": r"south edge pins in the interface's order",
          "south edge pin layers": r"south edge pins on the interface's layers", "south edge pin pitch": r"south edge pitch",
          "south edge pin side": r"signal pins on the south edge"}
for item, pattern in wanted.items():
    lines = [line for line in floorplan.stdout.splitlines() if re.search(pattern, line)]
    if floorplan.returncode not in (0, 1) or len(lines) != 1:
        check(False, f"{item}: the floorplan check gave no verdict (exit {floorplan.returncode})")
    else:
        check(lines[0].startswith("ok"), f"{item}: {lines[0][6:]} (floorplan check)")

# partition utilisation, fill and decap left out
part_die = (min(p[0] for p in part_outline), min(p[1] for p in part_outline),
            max(p[0] for p in part_outline), max(p[1] for p in part_outline))
srams = [box(c, sizes) for c in part_components if c[1].startswith("RM_IHPSG13")]
cells = [c for c in part_components if c[1].startswith("sg13g2_") and not FILLERS.match(c[1])]
cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
free_area = (part_die[2] - part_die[0]) * (part_die[3] - part_die[1]) - union_area(srams + part_blockages)
utilisation = cell_area / free_area
# the outline is sized from the netlist before the tree and repairs, so the routed figure is held to the target within
# half a point either way
check(part_blockages and abs(round(utilisation * 100, 1) - PART_UTILISATION) <= UTILISATION_TOLERANCE,
      f"partition utilisation {utilisation:.1%} ({cell_area:.0f} um2 of cells over {free_area:.0f} um2 less "
      f"{len(srams)} SRAMs and {len(part_blockages)} keep-outs), {PART_UTILISATION:.0f}% within {UTILISATION_TOLERANCE} point")

# plain channels between neighbouring partitions
sizes["sau_part"] = (part_die[2] - part_die[0], part_die[3] - part_die[1])
parts = {c[0]: box(c, sizes) for c in top_components if c[1] == "sau_part"}
top_cells = [box(c, sizes) for c in top_components if c[1].startswith("sg13g2_") and not FILLERS.match(c[1])]
check(len(parts) == 4, f"{len(parts)} partitions placed")
names = sorted(parts)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        a, b = parts[first], parts[second]
        gap_x = max(a[0], b[0]) - min(a[2], b[2])
        gap_y = max(a[1], b[1]) - min(a[3], b[3])
        if gap_x >= 0 and gap_y < 0:
            channel = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            gap = gap_x
        elif gap_y >= 0 and gap_x < 0:
            channel = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            gap = gap_y
        else:
            continue
        inside = sum(1 for cell in top_cells if overlaps(cell, channel))
        if inside:
            check(True, f"channel {first} to {second}: {gap:.2f} um, holds {inside} cells, so no plain channel")
        else:
            check(gap <= MAX_CHANNEL_UM, f"channel {first} to {second}: {gap:.2f} um, plain, at most {MAX_CHANNEL_UM:.0f}")

# TopMetal2 spacing of wide lines (TM2.bR)
for level, text, units in (("birch_sau", top_text, top_units), ("sau_part", part_text, part_units)):
    boxes = wire_boxes(text, units, "TopMetal2", tm2_width)
    faults = spacing_faults(boxes)
    worst = min(faults)[0] if faults else None
    check(not faults, f"{level} TopMetal2: {len(faults)} pairs among {len(boxes)} wire shapes closer than {TM2_SPACE_UM:.0f} um, "
          f"one wider than {TM2_WIDE_UM:.0f} um, side by side over {TM2_RUN_UM:.0f} um"
          + (f", closest {worst:.2f} um" if faults else ""))

# ir drop, shared between the levels
drops = {}
for level in ("birch_sau", "sau_part"):
    path = os.path.join(args.signoff, level, "report.json")
    figure = None
    if os.path.exists(path):
        figure = json.load(open(path)).get("figures", {}).get("ir_drop_pct")
    if figure is None:
        check(False, f"{level} IR drop: no ir_drop_pct in {path}")
    else:
        drops[level] = float(figure)
        check(drops[level] <= IR_LEVEL_PCT, f"{level} IR drop {drops[level]:.3f} %, at most {IR_LEVEL_PCT:.0f} %")
if len(drops) == 2:
    total = sum(drops.values())
    check(total <= IR_TOTAL_PCT, f"IR drop of both levels {total:.3f} %, at most {IR_TOTAL_PCT:.0f} %")

# clock slew, where an SDC limits the clock paths
limited = [path for path in sorted(glob.glob(os.path.join(args.sdc_dir, "*.sdc")))
           if any(line.strip().startswith("set_max_transition") and "-clock_path" in line for line in open(path))]
if not limited:
    check(True, f"clock slew: no SDC in {args.sdc_dir} sets set_max_transition -clock_path, so there is no limit to hold")
for mode in sorted({re.sub(r"^(birch_sau|sau_part)_", "", os.path.basename(p)[:-4]) for p in limited}):
    for corner in ("slow", "fast"):
        path = os.path.join(args.flat, f"{mode}_{corner}_clock_slew.txt")
        if not os.path.exists(path):
            check(False, f"clock slew {mode} {corner}: the SDC sets a clock-path limit and {path} is missing")
            continue
        lines = open(path).read().splitlines()
        routed = bool(lines) and "clock tree 1" in lines[0]
        over = [line for line in lines[1:] if line.strip() and not line.startswith("#")]
        measured = [int(count) for line in lines if line.startswith("# measured")
                    for count in re.findall(r"(\d+) (?:top|partition) clock pins", line)]
        check(routed and sum(measured) > 0 and not over, f"clock slew {mode} {corner}: {len(over)} of {sum(measured)} clock pins over the limit"
              + ("" if routed else ", measured before the clock tree")
              + ("" if measured else ", no count of measured pins")
              + (f", such as {over[0].split()[2]} at {over[0].split()[0]} ns" if over else ""))

print(f"{len(misses)} misses")
sys.exit(1 if misses else 0)
