#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LEVELS = ["birch_sau", "sau_part"]
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CLOCKS = {"birch_sau": ["clk", "axi_clk"], "sau_part": ["clk"]}
VIEWS = ["slow", "typ", "fast", "shift_slow", "shift_typ", "shift_fast"]
# arrivals and slacks may move by the reference pin, which is chosen once for all corners here and per corner in sign-off
TOLERANCE_NS = 0.005
HELPER_WORDS = ["at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff", "sdc.tcl"]

misses = 0


def item(ok, text):
    global misses
    misses += not ok
    print(f"{'ok  ' if ok else 'MISS'}  {text}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def report(signoff, level):
    with open(os.path.join(signoff, level, "report.json")) as file:
        return json.load(file)


def figure(run, name):
    if name not in run["figures"]:
        raise SystemExit(f"MISS  sign-off report of {run['name']} has no figure {name}")
    return run["figures"][name]


def check_items(run, name):
    if name not in run["checks"]:
        raise SystemExit(f"MISS  sign-off report of {run['name']} has no check {name}")
    return run["checks"][name]["items"]


def read(path):
    with open(path) as file:
        return file.read()


# the top may be another layout of birch_sau, such as a metal-only change, with a sign-off configuration of its own
def run_name(args, level):
    return args.top_run if level == "birch_sau" else level


def layout_folder(args, level):
    return args.top_layout if level == "birch_sau" else f"build/{level}/layout"


# sign-off ended in a pass on exactly the files that the set is made from
def inputs(args):
    for level in LEVELS:
        name = run_name(args, level)
        run = report(args.signoff, name)
        item(run["verdict"] == "PASS" and not run["not_run"], f"{name}: sign-off verdict {run['verdict']}")
        changed = [path for path, sha in run["inputs"].items()
                   if path.startswith("build/") and (not os.path.exists(path) or digest(path) != sha)]
        count = sum(path.startswith("build/") for path in run["inputs"])
        item(not changed, f"{name}: {count - len(changed)} of {count} build files as sign-off read them"
             + (f", not {changed[0]}" if changed else ""))
        folder = layout_folder(args, level)
        signed = run["inputs"].get(f"{folder}/final.def")
        for mode in MODES:
            written = os.path.join(args.work, f"{level}_{mode}.def")
            item(os.path.exists(written) and digest(written) == signed,
                 f"{name}: the final database of the {mode} session writes the DEF that sign-off read")
        netlist = f"{folder}/final.v"
        exported = os.path.join(args.signoff, name, "layout", "final.v")
        if not os.path.exists(netlist) or not os.path.exists(exported):
            item(False, f"{name}: no {netlist} or {exported}")
            continue
        mine, theirs = connections(netlist), connections(exported)
        item(mine == theirs, f"{name}: routed netlist connected as the one sign-off timed, {len(mine)} statements"
             + (f"; differs at {sorted(mine ^ theirs)[0][:2]}" if mine != theirs else ""))


# a structural netlist as a set of statements, each instance with its pins sorted, since the two writers order them
# differently. Decap cells have no logic, and sign-off's netlist leaves them out.
def connections(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    found = set()
    for statement in text.split(";"):
        words = " ".join(statement.split())
        instance = re.match(r"(\S+) (\S+) \((.*)\)$", words)
        if instance and instance.group(1).startswith("sg13g2_decap_"):
            continue
        if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            pins = tuple(sorted(re.findall(r"\.(\w+) ?\(([^()]*)\)", instance.group(3))))
            found.add((instance.group(1), instance.group(2), pins))
        elif words:
            found.add((words,))
    return found


def logical_lines(text):
    return [" ".join(line.split()) for line in text.replace("\\\n", " ").splitlines()
            if line.strip() and not line.startswith("#")]


# reference pins are left out, and sign-off writes its capacitances in fF
def normalised(text, capacitance_scale):
    lines = []
    for line in logical_lines(text):
        line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin PIN", line)
        line = re.sub(r" -library \S+", "", line)
        load = re.match(r"(set_load -pin_load (?:-min |-max )?)(\S+)( .*)", line)
        if load:
            line = f"{load.group(1)}{float(load.group(2)) * capacitance_scale:.3f}{load.group(3)}"
        lines.append(line)
    return sorted(lines)


def sdc(args):
    for level in LEVELS:
        run = report(args.signoff, run_name(args, level))
        for mode in MODES:
            path = os.path.join(args.set, f"{level}_{mode}.sdc")
            if not os.path.exists(path):
                item(False, f"{path}: missing")
                continue
            text = read(path)
            bare = "\n".join(logical_lines(text))
            sourced = re.findall(r"^\s*source\b.*", bare, re.M)
            helpers = [word for word in HELPER_WORDS if word in bare]
            item(not sourced and not helpers, f"{level}_{mode}.sdc: no source line and no helper"
                 + (f", but {(sourced + helpers)[0]}" if sourced or helpers else ""))
            item(bool(re.match(r"# .*commit [0-9a-f]{40}", text)), f"{level}_{mode}.sdc: commit note on its first line")
            mine = normalised(text, 1000.0)
            for corner in CORNERS.values():
                effective = os.path.join(args.signoff, run_name(args, level), "timing", mode, corner, "effective.sdc")
                if not os.path.exists(effective):
                    item(False, f"{level}_{mode}.sdc: no {effective} to compare with")
                    continue
                theirs = normalised(read(effective), 1.0)
                extra = sorted(set(mine) - set(theirs))
                lacking = sorted(set(theirs) - set(mine))
                item(mine == theirs, f"{level}_{mode}.sdc: {len(mine)} constraints, reference pins aside, as sign-off "
                     f"applied them at {corner}" + (f"; differs at '{(extra or lacking)[0][:120]}'" if mine != theirs else ""))
            arrivals = {}
            for line in read(os.path.join(args.work, f"sdc_{level}_{mode}.log")).splitlines():
                words = line.split()
                if len(words) == 5 and words[0] == "arrival":
                    arrivals[(words[2], words[3])] = float(words[4])
            for clock in CLOCKS[level]:
                for corner in CORNERS.values():
                    signed = figure(run, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                    here = arrivals.get((clock, corner))
                    item(here is not None and abs(here - signed) <= TOLERANCE_NS,
                         f"{level}_{mode}.sdc: {clock} mean arrival at {corner} " +
                         (f"{here:.4f} ns, sign-off {signed:.4f} ns" if here is not None else "not reported"))


def readback(args):
    for level in LEVELS:
        run = report(args.signoff, run_name(args, level))
        for mode in MODES:
            for short, corner in CORNERS.items():
                path = os.path.join(args.work, f"readback_{level}_{mode}_{short}.log")
                name = f"{level}_{mode}.sdc at {corner}"
                if not os.path.exists(path):
                    item(False, f"{name}: no readback log")
                    continue
                lines = read(path).splitlines()
                starts = [at for at, line in enumerate(lines) if line.startswith("readback start")]
                ends = [at for at, line in enumerate(lines) if line.startswith("readback end")]
                if len(starts) != 1 or len(ends) != 1:
                    item(False, f"{name}: the read did not finish")
                    continue
                messages = [line for line in lines[starts[0]:ends[0]] if re.search(r"warning|error", line, re.I)]
                item(not messages, f"{name}: read with no message" + (f", but {messages[0]}" if messages else ""))
                slack = [line.split() for line in lines if line.startswith("slack ")]
                if len(slack) != 1:
                    item(False, f"{name}: no slack line")
                    continue
                setup, hold = float(slack[0][5]), float(slack[0][7])
                signed_setup = figure(run, f"setup_slack_{mode}_{corner}_ns")
                signed_hold = figure(run, f"hold_slack_{mode}_{corner}_ns")
                item(abs(setup - signed_setup) <= TOLERANCE_NS and abs(hold - signed_hold) <= TOLERANCE_NS,
                     f"{name}: setup {setup:.3f} ns, hold {hold:.3f} ns; sign-off {signed_setup:.3f} and {signed_hold:.3f} ns")


def without_date(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for line in file:
            if not line.startswith(b"*DATE"):
                sha.update(line)
    return sha.hexdigest()


# every view of the set was written from the parasitics of the level's last whole sign-off run, or from an extraction
# of that run's layout that equals them but for the date
def views(args):
    for level, folder in zip(LEVELS, args.views.split(",")):
        for view in VIEWS:
            mode, corner = ("shift", view[6:]) if view.startswith("shift_") else ("func", view)
            log = os.path.join(folder, f"views_{view}.log")
            used = re.findall(rf"^views: {mode} {corner} from (\S+)$", read(log), re.M) if os.path.exists(log) else []
            signed = os.path.join(args.signoff, run_name(args, level), "parasitics", f"{CORNERS[corner]}.spef")
            if len(used) != 1 or not os.path.exists(used[0]) or not os.path.exists(signed):
                item(False, f"{level}_{view}.lib: no sign-off parasitics named in {log}")
                continue
            same = used[0] == signed or without_date(used[0]) == without_date(signed)
            item(same, f"{level}_{view}.lib: written with {used[0]}" + ("" if same else f", which differs from {signed}"))


# the pin file against the abstract's south edge, west to east
def pins(args):
    text = read(os.path.join(args.set, "birch_sau.lef"))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    south = []
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        if re.search(r"USE (POWER|GROUND)", match.group(2)):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))
        if rect and float(rect.group(2)) <= 1e-6:
            south.append(((float(rect.group(1)) + float(rect.group(3))) / 2, match.group(1).replace("\\", "")))
    order = [name for _, name in sorted(south)]
    listed = [line.strip() for line in read(os.path.join(args.set, "south_edge_pins.txt")).splitlines()
              if line.strip() and not line.startswith("#")]
    first = next((at for at, (one, other) in enumerate(zip(order, listed)) if one != other), None)
    same = order == listed
    item(same and size is not None, f"south_edge_pins.txt: {len(listed)} pins, the abstract has {len(order)} on the "
         "south edge" + ("" if same else f", first apart at position {first}: {order[first] if first is not None else '-'} "
                         f"in the abstract, {listed[first] if first is not None else '-'} in the file"))


# a metal-only change keeps the top's abstract. Where it does not, each part that differs is named with the first word
# of every line that differs in it
PIN_BLOCK = r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$"
OBSTRUCTION_BLOCK = r"^\s*OBS\b(.*?)^\s*END[ \t]*$"


def abstract_parts(text):
    parts = {f"pin {match.group(1)}": match.group(2) for match in re.finditer(PIN_BLOCK, text, re.S | re.M)}
    obstruction = re.search(OBSTRUCTION_BLOCK, text, re.S | re.M)
    if obstruction:
        parts["obstructions"] = obstruction.group(1)
    parts["macro"] = re.sub(OBSTRUCTION_BLOCK, "", re.sub(PIN_BLOCK, "", text, flags=re.S | re.M), flags=re.S | re.M)
    return parts


def abstract_changes(mine, base):
    ours, theirs = abstract_parts(read(mine)), abstract_parts(read(base))
    changes = []
    for name in sorted(set(ours) | set(theirs)):
        if name not in theirs:
            changes.append(f"{name} added")
        elif name not in ours:
            changes.append(f"{name} removed")
        elif ours[name] != theirs[name]:
            lines = set(ours[name].splitlines()) ^ set(theirs[name].splitlines())
            words = sorted({line.split()[0] for line in lines if line.split()})
            changes.append(f"{name} in {', '.join(words) or 'the order of its lines'}")
    return changes or ["white space alone"]


def abstract_note(args):
    mine = os.path.join(args.set, "birch_sau.lef")
    if not args.base_lef or not os.path.exists(args.base_lef) or not os.path.exists(mine):
        return None, f"no {mine} or base abstract '{args.base_lef}' to compare"
    # the base's abstract as its own set delivered it, where it stands in a set
    sums = os.path.join(os.path.dirname(args.base_lef), "SHA256SUMS")
    if os.path.exists(sums):
        listed = {line.split()[1].lstrip("*"): line.split()[0] for line in read(sums).splitlines() if len(line.split()) == 2}
        if listed.get(os.path.basename(args.base_lef)) != digest(args.base_lef):
            return None, f"base abstract '{args.base_lef}' not as its set's SHA256SUMS lists it"
    if digest(mine) == digest(args.base_lef):
        return True, f"equal to the base's abstract byte for byte, SHA-256 {digest(mine)}"
    changes = abstract_changes(mine, args.base_lef)
    parts = f"{len(changes)} part" + ("s" if len(changes) > 1 else "")
    return False, f"differs from the base's abstract in {parts}: {'; '.join(changes[:6])}"


def abstract(args):
    same, note = abstract_note(args)
    item(bool(same), f"birch_sau.lef: {note}" + (f" ({args.base_lef})" if same is not None else ""))


def table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text) + "\n"


def clock_rows(work):
    rows = {}
    for short, corner in CORNERS.items():
        path = os.path.join(work, f"clocks_{short}.log")
        for line in read(path).splitlines() if os.path.exists(path) else []:
            words = line.split()
            if len(words) == 9 and words[0] == "clock":
                rows[(words[1], words[2], words[3])] = words[4:]
    wanted = [(clock, corner, group) for clock in CLOCKS["birch_sau"] for corner in CORNERS.values()
              for group in ("ports", "flops", "all")]
    lacking = [key for key in wanted if key not in rows]
    if lacking:
        raise SystemExit(f"MISS  clock report: no figures for {' '.join(lacking[0])}")
    labels = {"ports": "port registers", "flops": "all registers", "all": "all sinks, SRAMs included"}
    return [[f"``{clock}``", corner, labels[group]] + rows[(clock, corner, group)] for clock, corner, group in wanted]


def crossing_rows(work):
    found = {}
    for short in CORNERS:
        path = os.path.join(work, f"clocks_{short}.log")
        for line in read(path).splitlines() if os.path.exists(path) else []:
            words = line.split()
            if len(words) == 6 and words[0] == "crossing":
                found[(words[1], words[3])] = (float(words[4]), float(words[5]))
    wanted = [(launch, corner) for launch in ("clk", "axi_clk") for corner in CORNERS.values()]
    lacking = [key for key in wanted if key not in found]
    if lacking:
        raise SystemExit(f"MISS  clock report: no crossing from {lacking[0][0]} at {lacking[0][1]}")
    return found


# the first value of each table, at the least input transition
def clock_tree_paths(path):
    text = read(path)
    found = {}
    for clock in CLOCKS["birch_sau"]:
        start = text.find(f'pin("{clock}")')
        end = text.find("\n    pin(", start + 1)
        if start < 0:
            raise SystemExit(f"MISS  {path}: no pin {clock}")
        block = text[start:end if end > 0 else len(text)]
        for kind in ("min", "max"):
            match = re.search(kind + r"_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-\d.]+)", block)
            if not match:
                raise SystemExit(f"MISS  {path}: no {kind}_clock_tree_path on {clock}")
            found[(clock, kind)] = float(match.group(1))
    return found


def lef_macro(path):
    text = read(path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for name in ("VDD", "VSS"):
        block = re.search(rf"PIN {name}\b(.*?)END {name}\b", text, re.S)
        if not block:
            raise SystemExit(f"MISS  {path}: no pin {name}")
        layer = None
        for line in block.group(1).splitlines():
            named = re.match(r"\s*LAYER (\S+)", line)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if named:
                layer = named.group(1)
            elif rect and layer:
                pins.setdefault((name, layer), []).append(tuple(map(float, rect.groups())))
    obstruction = {}
    block = re.search(r"\bOBS\b(.*?)\bEND\b", text, re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            named = re.match(r"\s*LAYER (\S+)", line)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if named:
                layer = named.group(1)
            elif rect and layer:
                x1, y1, x2, y2 = map(float, rect.groups())
                obstruction[layer] = obstruction.get(layer, 0.0) + (x2 - x1) * (y2 - y1)
    return float(size.group(1)), float(size.group(2)), pins, obstruction


def edges_touched(width, height, rects):
    touched = [edge for edge, test in (("west", lambda r: r[0] <= 1e-6), ("east", lambda r: r[2] >= width - 1e-6),
                                       ("south", lambda r: r[1] <= 1e-6), ("north", lambda r: r[3] >= height - 1e-6))
               if any(test(rect) for rect in rects)]
    return ", ".join(touched) or "none"


def straps(width, height, rects):
    across = [rect for rect in rects if rect[2] - rect[0] >= width - 1e-6 or rect[3] - rect[1] >= height - 1e-6]
    if not across:
        spans = sorted({(round(r[2] - r[0], 3), round(r[3] - r[1], 3)) for r in rects})
        return "no strap; shapes of " + ", ".join(f"{w:g} x {h:g}" for w, h in spans[:3]) + " um"
    horizontal = [rect for rect in across if rect[2] - rect[0] >= width - 1e-6]
    lines = horizontal if len(horizontal) >= len(across) - len(horizontal) else [r for r in across if r not in horizontal]
    centres = sorted((r[1] + r[3]) / 2 if lines is horizontal else (r[0] + r[2]) / 2 for r in lines)
    widths = sorted({round(r[3] - r[1] if lines is horizontal else r[2] - r[0], 3) for r in lines})
    pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    direction = "horizontal" if lines is horizontal else "vertical"
    return (f"{len(lines)} straps {direction}, {' and '.join(f'{w:g}' for w in widths)} um wide, pitch "
            f"{' and '.join(f'{p:g}' for p in pitches) if pitches else '-'} um, centres {centres[0]:g} to {centres[-1]:g} um")


def layer_names():
    names = {}
    lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name and source:
            names[source.split("@")[0].strip()] = name
    return names


# distance from each edge of the outline to the nearest shape of every layer within the band; negative is outside
def edge_distances(gds, width, height, band):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    unit = layout.dbu
    die = db.Box(0, 0, round(width / unit), round(height / unit))
    reach = round(band / unit)
    windows = {
        "west": db.Box(die.left - reach, die.bottom - reach, die.left + reach, die.top + reach),
        "east": db.Box(die.right - reach, die.bottom - reach, die.right + reach, die.top + reach),
        "south": db.Box(die.left - reach, die.bottom - reach, die.right + reach, die.bottom + reach),
        "north": db.Box(die.left - reach, die.top - reach, die.right + reach, die.top + reach),
    }
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for edge, window in windows.items():
            shapes = top.begin_shapes_rec_touching(index, window)
            nearest = None
            while not shapes.at_end():
                if shapes.shape().is_text():
                    shapes.next()
                    continue
                box = shapes.shape().bbox().transformed(shapes.trans())
                distance = {"west": box.left - die.left, "east": die.right - box.right,
                            "south": box.bottom - die.bottom, "north": die.top - box.top}[edge]
                nearest = distance if nearest is None else min(nearest, distance)
                shapes.next()
            if nearest is not None and nearest * unit <= band:
                found.setdefault(f"{info.layer}/{info.datatype}", {})[edge] = nearest * unit
    return found


def constraint_rows(path):
    periods = {}
    rows = []
    lines = logical_lines(read(path))
    for line in lines:
        clock = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        generated = re.match(r"create_generated_clock -name (\S+) -source \S+ \{?(\S+?)\}?\]? -divide_by (\d+)", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
        elif generated:
            periods[generated.group(1)] = ("divide", int(generated.group(3)))
    base = next(value for value in periods.values() if not isinstance(value, tuple))
    for clock, value in periods.items():
        period = base * value[1] if isinstance(value, tuple) else value
        setup = re.search(rf"set_clock_uncertainty -setup (\S+) {clock}$", "\n".join(lines), re.M)
        hold = re.search(rf"set_clock_uncertainty -hold (\S+) {clock}$", "\n".join(lines), re.M)
        delays = {}
        for line in lines:
            delay = re.match(rf"set_(input|output)_delay (\S+) -clock \[get_clocks \{{{clock}\}}\] -max", line)
            if delay:
                delays.setdefault(delay.group(1), set()).add(float(delay.group(2)))
        rows.append([f"``{clock}``", f"{period:.3f}", f"{float(setup.group(1)):g} / {float(hold.group(1)):g}",
                     ", ".join(f"{value:g}" for value in sorted(delays.get("input", []))) or "-",
                     ", ".join(f"{value:g}" for value in sorted(delays.get("output", []))) or "-"])
    loads = {float(value) for value in re.findall(r"set_load -pin_load (?:-min |-max )?(\S+)", "\n".join(lines))}
    derates = re.findall(r"set_timing_derate -(early|late) (\S+)", "\n".join(lines))
    return rows, loads, derates


def figures(args):
    width, height, pins, obstruction = lef_macro(os.path.join(args.set, "birch_sau.lef"))
    text = ["Birch-SAU integration figures", "=============================", "",
            f"Figures of the hand-off set at {args.commit}, from its files and the last whole sign-off run of each "
            "level. Times are in ns.", ""]

    text += ["Clock insertion", "---------------", "",
             "Flat timing of the routed levels with sign-off's parasitics, one corner a session. Min is the earliest "
             "early arrival and max the latest late arrival, with the derates of the functional constraints. The "
             "skew is the spread of the sinks' arrivals midway between early and late, as the port budgets count "
             "them.", ""]
    text.append(table("Clock arrival from the clock pins, ns",
                      ["clock", "corner", "sinks", "count", "min", "max", "mean", "skew"], clock_rows(args.work)))

    arrivals = {}
    for line in read(os.path.join(args.work, "sdc_birch_sau_func.log")).splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "arrival":
            arrivals[(words[2], words[3])] = words[4]
    rows = [[f"``{clock}``", corner, f"{float(arrivals[(clock, corner)]):.3f}"]
            for clock in CLOCKS["birch_sau"] for corner in CORNERS.values() if (clock, corner) in arrivals]
    if len(rows) != len(CLOCKS["birch_sau"]) * len(CORNERS):
        raise SystemExit("MISS  no mean arrival of every clock and corner in sdc_birch_sau_func.log")
    text += ["", "The port delays of the constraints count from the mean arrival at the top's own registers, with "
             "the partitions timed by their views, as sign-off measures it.", ""]
    text.append(table("Mean clock arrival that the port delays count from, ns", ["clock", "corner", "mean"], rows))

    crossings = crossing_rows(args.work)
    rows = [[f"``{launch}`` to ``{'axi_clk' if launch == 'clk' else 'clk'}``", corner, f"{setup:.3f}", f"{hold:.3f}"]
            for (launch, corner), (setup, hold) in sorted(crossings.items(), key=lambda entry: entry[0][0] != "clk")]
    # a late axi_clk takes from the hold of clk to axi_clk and the setup of axi_clk to clk, an early one the reverse
    late = min(min(crossings[("clk", corner)][1], crossings[("axi_clk", corner)][0]) for corner in CORNERS.values())
    early = min(min(crossings[("clk", corner)][0], crossings[("axi_clk", corner)][1]) for corner in CORNERS.values())
    text += ["", "Paths between the clocks, with the rising edges aligned at the pins and the phase window of the "
             "constraints taken in their uncertainty. Their slack is what remains beyond that window, "
             f"{early:.3f} ns for an earlier ``axi_clk`` and {late:.3f} ns for a later one.", ""]
    text.append(table("Worst slack between the clocks, ns", ["paths", "corner", "setup", "hold"], rows))

    rows = []
    for short, corner in CORNERS.items():
        paths = clock_tree_paths(os.path.join(args.set, f"birch_sau_{short}.lib"))
        rows += [[f"``{clock}``", corner, f"{paths[(clock, 'min')]:.3f}", f"{paths[(clock, 'max')]:.3f}"]
                 for clock in CLOCKS["birch_sau"]]
    text += ["", "Timing views", "------------", "",
             "The clock tree paths of the top's functional timing views at the least input transition. The views "
             "are written from each mode's constraints without their driving cells, with the routed trees "
             "propagated and the parasitics of the last whole sign-off run.", ""]
    text.append(table("Clock tree paths of the views, rising edge, ns", ["clock", "corner", "min", "max"], rows))
    rows, loads, derates = constraint_rows(os.path.join(args.set, "birch_sau_func.sdc"))
    text += ["", table("Functional constraints, ns",
                       ["clock", "period", "uncertainty setup / hold", "input delays", "output delays"], rows),
             f"Output load {', '.join(f'{load * 1000:g}' for load in sorted(loads))} fF, derates "
             f"{', '.join(f'{side} {float(value):g}' for side, value in derates)}.", ""]

    rows = []
    for (net, layer), rects in sorted(pins.items()):
        rows.append([net, layer, str(len(rects)), edges_touched(width, height, rects), straps(width, height, rects)])
    text += ["Supplies", "--------", "", f"Outline {width:g} x {height:g} um.", ""]
    text.append(table("Supply pins of the abstract", ["net", "layer", "shapes", "edges reached", "straps"], rows))
    rows = []
    for level in LEVELS:
        run = report(args.signoff, run_name(args, level))
        for entry in check_items(run, "ir"):
            rows.append([run_name(args, level), entry["name"], entry["status"], entry["text"]])
    text += ["", table("Static IR drop, sign-off", ["level", "item", "status", "result"], rows)]
    run = report(args.signoff, args.top_run)
    text += [f"Power of the slot at the testbench workload: {figure(run, 'power_mw'):.1f} mW (top sign-off).", ""]

    text += ["Outline", "-------", ""]
    rows = [[layer, f"{area / (width * height) * 100:.1f}"] for layer, area in obstruction.items()]
    text.append(table("Obstructions of the abstract", ["layer", "share of the outline, %"], rows))
    names = layer_names()
    found = edge_distances(os.path.join(args.set, "birch_sau.gds"), width, height, args.band)
    rows = []
    for source, edges in sorted(found.items(), key=lambda entry: [int(v) for v in entry[0].split("/")]):
        rows.append([names.get(source, source), source] +
                    [f"{edges[edge]:.3f}" if edge in edges else "-" for edge in ("west", "east", "south", "north")])
    text += ["", f"Nearest shape of each GDS layer to each edge of the outline, within {args.band:g} um; a negative "
             "distance lies outside the outline.", ""]
    text.append(table("Shapes at the outline, um", ["layer", "GDS", "west", "east", "south", "north"], rows))
    with open(args.out, "w") as file:
        file.write("\n".join(text))
    print(f"figures written to {args.out}")


DESCRIPTIONS = [
    (r"birch_sau\.gds", "the slot's layout, merged with the four partitions' layout"),
    (r"sau_part\.gds", "the partition's layout, as the slot's GDS holds it"),
    (r"(\w+)\.lef", "abstract of {0}: outline, pins and obstructions of every routing layer"),
    (r"(\w+?)_shift_(slow|typ|fast)\.lib", "timing view of {0} in shift mode at the {1} corner"),
    (r"(\w+?)_(slow|typ|fast)\.lib", "timing view of {0} in func mode at the {1} corner"),
    (r"(\w+)\.v", "routed netlist of {0}"),
    (r"(\w+)_(func|shift)\.sdc", "constraints of {0} in {1} mode, resolved as plain SDC"),
    (r"(\w+)_((?:slow|typ|fast)_\w+)\.spef", "parasitics of {0} at {1}, from its last whole sign-off run"),
    (r"sau_part_budgets\.csv", "partition budgets, from the Birch-SAU partition budgets"),
    (r"south_edge_pins\.txt", "signal pins on the slot's south edge, west to east"),
    (r"integration_figures\.rst", "clock insertion, view clocks, supplies, IR drop and the outline's shapes"),
    (r"README\.rst", "this file"),
]


def describe(name):
    for pattern, text in DESCRIPTIONS:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*[f"``{group}``" if group in LEVELS else group for group in match.groups()])
    return None


def readme(args):
    expected = [f"{level}{suffix}" for level in LEVELS for suffix in
                [".gds", ".lef", ".v"] + [f"_{view}.lib" for view in VIEWS] + [f"_{mode}.sdc" for mode in MODES]
                + [f"_{corner}.spef" for corner in CORNERS.values()]]
    expected += ["sau_part_budgets.csv", "south_edge_pins.txt", "integration_figures.rst"]
    present = sorted(os.listdir(args.set))
    lacking = [name for name in expected if name not in present]
    unknown = [name for name in present if describe(name) is None and name != "SHA256SUMS"]
    item(not lacking, f"{len(expected) - len(lacking)} of {len(expected)} files of the set" +
         (f", not {lacking[0]}" if lacking else ""))
    item(not unknown, "every file described" + (f", not {unknown[0]}" if unknown else ""))
    if lacking or unknown:
        return
    rows = [[f"``{name}``", f"{os.path.getsize(os.path.join(args.set, name)):,}", describe(name)]
            for name in present if name not in ("README.rst", "SHA256SUMS")]
    corners = [[short, corner, f"``*_{short}.lib``, ``*_shift_{short}.lib``, ``*_{corner}.spef``"]
               for short, corner in CORNERS.items()]
    verdicts = []
    for name in [run_name(args, level) for level in LEVELS] + [f"{level}-power" for level in LEVELS
                                                                if run_name(args, level) == level]:
        path = os.path.join(args.signoff, name, "report.json")
        if not os.path.exists(path):
            item(False, f"no sign-off report {path}")
            return
        run = report(args.signoff, name)
        missed = [f"``{entry['name']}`` {entry['text']}" for check in run["checks"].values()
                  if check["status"] not in ("pass", "n/a") for entry in check["items"] if entry["status"] != "pass"]
        verdicts.append([f"``{name}``", run["verdict"], "; ".join(missed) or "none"])
    change = []
    if args.change:
        same, note = abstract_note(args)
        if same is None:
            item(False, f"birch_sau.lef: {note}")
            return
        top = report(args.signoff, args.top_run)
        frozen = {"pass": "passed", "fail": "failed", "open": "is open", "n/a": "had nothing to judge"}.get(top["checks"].get("frozen", {}).get("status"), "did not run")
        change = [f"This set is {args.change}. The top's layout, netlist, parasitics, constraints and timing views "
                  f"are the change's, from its final layout and the whole sign-off run of its own configuration "
                  f"``{args.top_run}``, which ended in SIGNOFF {top['verdict']}. The frozen check of that run, which "
                  f"holds the base layers, pins, pin order, outline and clock tree to the base's routed top, {frozen}. "
                  "The partition's files are the base's, unchanged. The top's power job ran on the base's top, "
                  "not on this change, and is not listed.", "",
                  f"The top's abstract ``birch_sau.lef`` is {note}.", ""]
    text = ["Birch-SAU hand-off set", "======================", "",
            "These are the views of Birch-SAU (``birch_sau``) and of its hardened partition (``sau_part``, "
            f"instances ``u_part0`` to ``u_part3``) for chip integration, made at {args.commit}. They come from "
            "the layouts that the last whole sign-off run of each level passed, and ``SHA256SUMS`` lists the "
            "checksum of every file.", ""] + change + [
            "Sign-off", "--------", "",
            "Each level's configuration holds the specification's targets and limits, and the set is made only "
            "from a pass of both. The power job's configurations add the power goals of release 1.4 to their level's, "
            "and a goal that they miss stays open.", "",
            table("Sign-off runs", ["configuration", "verdict", "open or failed"], verdicts),
            table("Files", ["file", "bytes", "content"], rows), "Corners and modes", "-----------------", "",
            table("Corners", ["corner", "library corner", "files"], corners),
            "The constraints come in two modes: ``func`` (``clk`` at 150 MHz, ``axi_clk`` at half that, "
            "``scan_en`` and ``test_mode`` at 0) and ``shift`` (both clocks at the 50 MHz tester clock, "
            "``scan_en`` and ``test_mode`` at 1). Each names the register whose clock arrival its port delays "
            "count from, so it is read with the routed netlist of its level. The partition's parasitics apply "
            "once under each instance path of the top.", "",
            "Timing views", "------------", "",
            "Each timing view models one level at one corner in one mode, and was written in a session that loaded "
            "that corner alone, from the final layout with the parasitics of the level's last whole sign-off run, "
            "the routed clock trees propagated and the mode's constraints less their driving cells. The partition's "
            "outputs carry the top's load from the routed top. The top's views take the partition's view of the same "
            "mode and corner. A view holds only the arcs between the ports and the clock pins, so paths inside the "
            "level are left out, and the clock tree paths hold the insertion delay of each clock pin. The func views "
            "hold ``scan_en`` and ``test_mode`` at 0 and time ``axi_clk`` as ``clk`` divided by 2, the shift views "
            "hold both at 1 and time both clocks at the 50 MHz tester clock, with ``rst_n`` reaching the reset pins "
            "directly.", "",
            "The integration figures and the rules for using these views are given in the Birch-SAU "
            "integration notes.", ""]
    with open(os.path.join(args.set, "README.rst"), "w") as file:
        file.write("\n".join(text))


parser = argparse.ArgumentParser(description="checks and documents of the hand-off set")
commands = parser.add_subparsers(dest="command", required=True)
for name in ("inputs", "sdc", "readback", "views", "abstract", "pins", "figures", "readme"):
    command = commands.add_parser(name)
    command.add_argument("--set", default="build/handoff/birch_sau")
    command.add_argument("--work", default="build/handoff/work")
    command.add_argument("--signoff", default="build/signoff")
    command.add_argument("--commit", default="")
    command.add_argument("--out", default="")
    command.add_argument("--band", type=float, default=20.0)
    command.add_argument("--views", default="build/birch_sau/views,build/sau_part/views")
    command.add_argument("--top-run", default="birch_sau")
    command.add_argument("--top-layout", default="build/birch_sau/layout")
    command.add_argument("--change", default="")
    command.add_argument("--base-lef", default="")
args = parser.parse_args()
{"inputs": inputs, "sdc": sdc, "readback": readback, "views": views, "abstract": abstract, "pins": pins,
 "figures": figures, "readme": readme}[args.command](args)
sys.exit(1 if misses else 0)
