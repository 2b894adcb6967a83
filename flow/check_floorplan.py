import argparse
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "floorplan"))
import pin_order

parser = argparse.ArgumentParser(description="hold a placed level to its floorplan and scan targets")
parser.add_argument("level", choices=["sau_part", "birch_sau"])
parser.add_argument("--def", dest="def_file", help="default: the level's placed.def")
parser.add_argument("--chains", help="default: the level's scan_chains.txt")
parser.add_argument("--scan-only", action="store_true", help="the scan targets alone, as on a routed DEF")
parser.add_argument("--out-of-scan", help="spare flops that a metal-only change uses, each with its function and reason")
args = parser.parse_args()

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
PART_UTILISATION = 0.62
TOP_UTILISATION = 0.61
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
misses = []
section = "floorplan"


def check(ok, text):
    if args.scan_only and section == "floorplan":
        return
    print(("ok    " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


def settings(level):
    dump = 'source flow/$level.tcl\nforeach name [info vars] {\n  if {[info exists ::$name] && ![array exists ::$name]} {\n    puts "$name\\t[string map {\\n { }} [set ::$name]]"\n  }\n}\n'
    result = subprocess.run(["tclsh"], input=f"set level {level}\n" + dump, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split() if " " in value.strip() else value.strip()
    return values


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


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(?:[^;]*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, _, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            pins[name] = ("supply", layers, None, None)
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            pins[name] = ("signal", [layer.group(1)], float(place.group(1)) / units, float(place.group(2)) / units)
        else:
            pins[name] = ("signal", [], None, None)
    blockages = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for match in re.finditer(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            blockages.append([float(v) / units for v in match.groups()])
    return die, components, pins, blockages


def pin_shapes(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shapes = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split("\n    - ")[1:]:
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if "+ SPECIAL" in entry or not shape or not place or place.group(3) not in TURNS:
            continue
        xx, xy, yx, yy = TURNS[place.group(3)]
        x1, y1, x2, y2 = (int(v) for v in shape.groups()[1:])
        corners = [(int(place.group(1)) + xx * x + xy * y, int(place.group(2)) + yx * x + yy * y) for x, y in ((x1, y1), (x2, y2))]
        shapes[entry.split()[0]] = (shape.group(1), min(c[0] for c in corners) / units, min(c[1] for c in corners) / units,
                                    max(c[0] for c in corners) / units, max(c[1] for c in corners) / units)
    return shapes


def layer_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return pitches


def box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


level = args.level
config = settings(level)
out = config["out"]
def_file = args.def_file or os.path.join(out, "placed.def")
chains_file = args.chains or os.path.join(out, "scan_chains.txt")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
block_lefs = config.get("block_lefs") or []
lefs += block_lefs if isinstance(block_lefs, list) else [block_lefs]
sizes = lef_sizes(lefs)
pitches = layer_pitches(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
die, components, pins, blockages = read_def(def_file)
limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
die_width, die_height = die[2] - die[0], die[3] - die[1]
print(f"{level}: die {die_width:.2f} x {die_height:.2f} um from {def_file}")

macros = [c for c in components if not c[1].startswith("sg13g2_")]
cells = [c for c in components if c[1].startswith("sg13g2_")]
macro_boxes = [box(m, sizes) for m in macros]

# routing layers
top_layer = config["signal_layers"].split("-")[1]
check(top_layer == limits["routing"]["top_layer"], f"signal layers end on {top_layer}, the limit is {limits['routing']['top_layer']}")
supply_layers = {layer for kind, layers, _, _ in pins.values() if kind == "supply" for layer in layers}
check(limits["routing"]["top_supply_layer"] in supply_layers, f"supply pins on {sorted(supply_layers)}, including {limits['routing']['top_supply_layer']}")
signal_layers = {layers[0] for kind, layers, _, _ in pins.values() if kind == "signal" and layers}
check(signal_layers <= {"Metal2", "Metal3", "Metal4"}, f"signal pins on {sorted(signal_layers)}")

# utilisation over the area left to cells
cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macro_boxes)
blocked_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in blockages)
free_area = die_width * die_height - macro_area - blocked_area
utilisation = cell_area / free_area
if level == "sau_part":
    check(round(utilisation * 100, 1) <= PART_UTILISATION * 100,
          f"utilisation {utilisation:.1%} ({cell_area:.0f} um2 of cells over {free_area:.0f} um2), at most {PART_UTILISATION:.0%}")
else:
    check(round(utilisation * 100, 1) <= TOP_UTILISATION * 100,
          f"utilisation {utilisation:.1%} ({cell_area:.0f} um2 of cells over {free_area:.0f} um2), at most {TOP_UTILISATION:.0%}")

# keep-outs
in_keep_out = [c[0] for c in cells if any(overlap(box(c, sizes), b) for b in blockages + macro_boxes)]
check(not in_keep_out, f"{len(in_keep_out)} cells in keep-outs or macros" + (f", such as {in_keep_out[0]}" if in_keep_out else ""))

signal_pins = {name: pin for name, pin in pins.items() if pin[0] == "signal"}
unplaced = [name for name, pin in signal_pins.items() if pin[2] is None]
check(not unplaced, f"{len(unplaced)} signal pins unplaced")

if level == "sau_part":
    # srams: one column on the east edge, three facing pairs
    halo_west = float(config["halo_west"])
    halo_pins = float(config["halo_pins"])
    srams = sorted((m for m in macros if m[1].startswith("RM_IHPSG13")), key=lambda m: -m[3])
    check(len(srams) == 6, f"{len(srams)} SRAMs")
    margin = float(config["sram_edge_margin"])
    flush = all(abs(box(m, sizes)[2] - (die[2] - margin)) < 0.01 for m in srams)
    check(flush, f"SRAMs {margin} um inside the east edge")
    orients = [ORIENTATIONS.get(m[4], m[4]) for m in srams]
    check(orients == ["R0", "MX"] * 3, f"SRAM orientations north to south {orients}")
    for upper, lower in zip(srams[0::2], srams[1::2]):
        band = box(upper, sizes)[1] - box(lower, sizes)[3]
        check(band > 2 * halo_pins, f"band of {band:.1f} um between {upper[0]} and {lower[0]}")
        for edge in (box(lower, sizes)[3], box(upper, sizes)[1]):
            near = [c[0] for c in cells if abs(box(c, sizes)[1] - edge) < halo_pins - 0.01 or abs(box(c, sizes)[3] - edge) < halo_pins - 0.01
                    if box(c, sizes)[2] > box(lower, sizes)[0]]
            check(not near, f"pin-side halo of {halo_pins} um at y {edge:.2f}")
    # seams between the backs of neighbouring pairs
    seam_gap = float(config["sram_seam_gap"])
    for lower, upper in zip(srams[1:-1:2], srams[2::2]):
        seam = box(lower, sizes)[1] - box(upper, sizes)[3]
        check(abs(seam - seam_gap) < 0.005, f"seam of {seam:.2f} um between {lower[0]} and {upper[0]}, {seam_gap} um planned")
    column_x = min(m[2] for m in srams)
    west = [c[0] for c in cells if column_x - halo_west + 0.01 < box(c, sizes)[2] <= column_x + 0.01]
    check(not west, f"west halo of {halo_west} um clear of cells ({len(west)} inside)")

    # pins: west edge, north half
    wrong_side = [n for n, p in signal_pins.items() if p[2] is not None and (p[2] > 1.0 or p[3] < die_height / 2)]
    check(not wrong_side, f"signal pins on the west edge in the north half ({len(wrong_side)} elsewhere)")
    pitch = pitches["Metal3"]
    off_track = [n for n, p in signal_pins.items() if p[3] is not None and abs(p[3] / pitch - round(p[3] / pitch)) > 1e-3]
    check(not off_track, f"signal pins on Metal3 tracks ({len(off_track)} off)")
else:
    # partitions: each presents its pin edge to the spine and its pins to the die centre
    expected = {}
    words = " ".join(config["partitions"]).replace("{", " ").replace("}", " ").split()
    for index in range(0, len(words), 4):
        expected[words[index]] = words[index + 1:index + 4]
    spine_channel = float(config["spine_channel"])
    channel = float(config["channel"])
    strip_height = float(config["strip_height"])
    parts = {m[0]: m for m in macros}
    check(set(parts) == set(expected), f"partitions {sorted(parts)}")
    for name, (side, level_name, orientation) in expected.items():
        part = parts.get(name)
        if not part:
            continue
        orient = ORIENTATIONS.get(part[4], part[4])
        left, bottom, right, top = box(part, sizes)
        pin_edge_east = orient in ("MY", "R180")
        pins_south = orient in ("MX", "R180")
        faces_spine = (pin_edge_east and right < die_width / 2) or (not pin_edge_east and left > die_width / 2)
        towards_centre = (bottom + top > die_height) == pins_south
        check(orient == orientation and faces_spine and towards_centre,
              f"{name} {orient} at ({left:.0f}, {bottom:.0f}): pins face the spine and the die centre")
    lefts = sorted({box(p, sizes)[2] for p in parts.values() if box(p, sizes)[2] < die_width / 2})
    rights = sorted({box(p, sizes)[0] for p in parts.values() if box(p, sizes)[0] > die_width / 2})
    spine_low, spine_high = lefts[-1] + spine_channel, rights[0] - spine_channel
    check(spine_channel <= 40 and channel <= 40, f"channels {spine_channel} and {channel} um, at most 40")
    check(die_width * die_height <= 7.0e6, f"die {die_width * die_height / 1e6:.3f} mm2, at most 7.0")
    stray = [c[0] for c in cells if not (box(c, sizes)[3] <= strip_height + 1e-3 or (box(c, sizes)[0] >= spine_low - 1e-3 and box(c, sizes)[2] <= spine_high + 1e-3))]
    check(not stray, f"cells only in the strip and the spine ({len(stray)} outside)")

    # pins: south edge in the interface's order, bundle under the spine
    interface = pin_order.read_interface()
    slots = pin_order.positions(interface, die[0], die[2], (spine_low + spine_high) / 2)
    wanted = {slot["name"]: slot for slot in slots}
    shapes = {name: shape for name, shape in pin_shapes(def_file).items() if name in signal_pins}
    unknown = sorted(set(signal_pins) - set(wanted))
    absent = sorted(set(wanted) - set(signal_pins))
    check(not unknown and not absent, f"interface names {len(set(wanted) & set(signal_pins))} of {len(signal_pins)} pins"
          + (f", not {unknown[0]}" if unknown else "") + (f", and {len(absent)} absent such as {absent[0]}" if absent else ""))
    south = [n for n in signal_pins if n not in shapes or abs(shapes[n][2] - die[1]) > 1e-3 or shapes[n][1] < die[0] or shapes[n][3] > die[2]]
    check(not south, f"signal pins on the south edge ({len(south)} elsewhere)")
    by_x = [name for name, _ in sorted(shapes.items(), key=lambda item: (item[1][1] + item[1][3], item[0]))]
    order = [slot["name"] for slot in slots if slot["name"] in shapes]
    apart = next((index for index, (got, slot) in enumerate(zip(by_x, order)) if got != slot), None)
    check(apart is None, "south edge pins in the interface's order, west to east"
          + (f", first apart at {(shapes[by_x[apart]][1] + shapes[by_x[apart]][3]) / 2:.2f} um: {by_x[apart]} where the interface has {order[apart]}"
             if apart is not None else ""))
    layers = [n for n in shapes if n in wanted and shapes[n][0] != wanted[n]["layer"]]
    check(not layers, f"south edge pins on the interface's layers ({len(layers)} on others"
          + (f", such as {layers[0]} on {shapes[layers[0]][0]})" if layers else ")"))
    sizes_off = [n for n in shapes if n in wanted and (abs(shapes[n][3] - shapes[n][1] - interface["layers"][wanted[n]["layer"]]["width"]) > 1e-3
                                                       or abs(shapes[n][4] - shapes[n][2] - interface["layers"][wanted[n]["layer"]]["depth"]) > 1e-3)]
    check(not sizes_off, f"south edge pin shapes as the interface gives ({len(sizes_off)} of other size)")
    off = sorted((wanted[n]["slot"], n, (s[1] + s[3]) / 2, wanted[n]["x"]) for n, s in shapes.items()
                 if n in wanted and abs((s[1] + s[3]) / 2 - wanted[n]["x"]) > 1e-3)
    pitches = {}
    for slot in slots:
        pitches.setdefault(slot["span"], slot["pitch"])
    check(not off, "south edge pitch " + ", ".join(f"{span} {pitch:.2f}" for span, pitch in pitches.items())
          + f" um as the interface gives, {len(off)} of {len(shapes)} pins off their slot's track"
          + (f", such as {off[0][1]} at {off[0][2]:.2f} um for {off[0][3]:.2f}" if off else ""))
    bundle = [p[2] for n, p in signal_pins.items() if n.startswith("bundle_") and p[2] is not None]
    check(bundle and min(bundle) >= spine_low and max(bundle) <= spine_high,
          f"bundle pins from {min(bundle):.0f} to {max(bundle):.0f} um, under the spine from {spine_low:.0f} to {spine_high:.0f}")

# scan chains
section = "scan"
domains = dict(zip(config["scan_domains"][0::2], (int(n) for n in config["scan_domains"][1::2])))
first = int(config["scan_first_port"])
most = int(config["scan_max_chain"])
no_tail = config["scan_no_tail"]
chains = {}
if os.path.exists(chains_file):
    for line in open(chains_file):
        port, domain, position, name = line.split()
        chains.setdefault(int(port), []).append((int(position), domain, name))
check(sorted(chains) == list(range(first, first + sum(domains.values()))), f"chains on scan ports {sorted(chains)}")
port = first
for domain, count in domains.items():
    for _ in range(count):
        chain = sorted(chains.get(port, []))
        kinds = {d for _, d, _ in chain}
        check(kinds == {domain}, f"chain {port} on {sorted(kinds)}, planned {domain}")
        check(0 < len(chain) <= most, f"chain {port} holds {len(chain)} flops, at most {most}")
        tail = chain[-1][2] if chain else ""
        check(not re.fullmatch(no_tail.replace(".", r"\.").replace("*", ".*"), tail), f"chain {port} ends on {tail}")
        port += 1
# spare flops stand outside the chains until a metal-only change uses one
flops = {c[0].replace("\\", "") for c in cells if c[1].startswith("sg13g2_sdf") and not c[0].startswith("spare_")}
spares = {c[0].replace("\\", "") for c in cells if c[1].startswith("sg13g2_sdf") and c[0].startswith("spare_")}
stitched = [name.replace("\\", "") for chain in chains.values() for _, _, name in chain]
check(len(stitched) == len(set(stitched)) and set(stitched) == flops,
      f"{len(stitched)} flops stitched of {len(flops)} scan flops, each once")
check(not spares & set(stitched), f"{len(spares & set(stitched))} of {len(spares)} spare flops stitched")
plain = [c[0] for c in cells if re.fullmatch(r"sg13g2_dfrbpq?_\d", c[1])]
check(not plain, f"{len(plain)} flops without scan")

# a spare flop in use has its clock off its group's tie, and stands out of scan only with a listed reason
text = open(def_file).read()
nets = text[text.index("\nNETS"):text.index("END NETS")]
clocks = {}
for match in re.finditer(r"- (\S+)((?:\s+\( \S+ \S+ \))+)", nets):
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
        if pin == "CLK" and inst.replace("\\", "") in spares:
            clocks[inst.replace("\\", "")] = match.group(1)
used = sorted(name for name in spares if not clocks.get(name, "spare_").startswith("spare_"))
listed = {}
if args.out_of_scan:
    for line in open(args.out_of_scan):
        if line.strip() and not line.startswith("#"):
            name, function, reason = line.split(None, 2)
            listed[name] = (function, reason.strip())
check(set(used) == set(listed), f"{len(used)} spare flops in use, {len(listed)} listed out of scan"
      + "".join(f", {name} not listed" for name in used if name not in listed)
      + "".join(f", {name} listed but not in use" for name in listed if name not in used))
for name in used:
    if name in listed:
        check(name not in stitched, f"out of scan: {name} ({listed[name][0]}): {listed[name][1]}")

print(f"{len(misses)} misses")
sys.exit(1 if misses else 0)
