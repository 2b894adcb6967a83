#!/usr/bin/env python3
"""Holds the routed top's loads and edges at the partition pins to the partition's port include.

The partition is signed off with one output load per port group and one driving model per input group, set in its
ports include from an earlier top. This check reads the loads and input edges that the layout flow's measurement
script wrote for the final top, with the top's sign-off parasitics. It fails where any instance's output load is over
the group's maximum at the slow corner or under its minimum at the fast corner, where any instance's input edge is
slower at slow than the edge that the group's maximum driving model gives at the partition's pin, or faster at fast
than the minimum model's, where a group of the measurement has no load or driving model in the include, or where the
parasitics are not those of the measured layout. With a sign-off configuration it also fails where an output group's
load_ff there is not the include's maximum load. The models' edges are looked up in the kit's tables, with the
partition's pin capacitance from its timing views.
"""
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import liberty  # noqa: E402

# the clock port and the test controls, which case analysis holds, have no load in the include
SKIPPED = {"clk", "scan_en", "test_mode"}

parser = argparse.ArgumentParser()
parser.add_argument("measured", help="the measurement script's output for the final top")
parser.add_argument("include", help="the partition's port-loads include")
parser.add_argument("--run", required=True, help="the top's sign-off run whose parasitics were measured")
parser.add_argument("--def", dest="layout", required=True, help="the top's final DEF")
parser.add_argument("--views", nargs=2, metavar=("SLOW", "FAST"), required=True,
                    help="the partition's slow and fast timing views, for its pin capacitance")
parser.add_argument("--config", help="the partition's sign-off configuration, whose output loads must be the include's")
args = parser.parse_args()

failed = False


def report(passed, text):
    global failed
    failed |= not passed
    print(f"{'ok   ' if passed else 'MISS '} {text}")


try:
    with open(os.path.join(args.run, "report.json")) as file:
        read = json.load(file)["inputs"]
    with open(args.layout, "rb") as file:
        layout = hashlib.sha256(file.read()).hexdigest()
except (OSError, KeyError, ValueError) as error:
    report(False, f"port loads: can't read the run or the layout ({error})")
    sys.exit(1)
# a run of a metal-only change also reads the layout that its [frozen] table starts from, which it does not extract
try:
    with open(os.path.join(args.run, "report.json")) as file:
        name = json.load(file)["name"]
    with open(os.path.join("signoff", f"{name}.toml"), "rb") as file:
        start = tomllib.load(file).get("frozen", {}).get("start")
except (OSError, KeyError, ValueError) as error:
    report(False, f"port loads: can't read the run's configuration ({error})")
    sys.exit(1)
signed = [sha for path, sha in read.items() if path.endswith("/layout/final.def") and path != start]
report(signed == [layout], f"port loads: {args.run} extracted {args.layout} (sha256 {layout[:12]})")

limits = {}
drives = {}
for number, line in enumerate(open(args.include), 1):
    if line.startswith("set_driving_cell"):
        found = re.fullmatch(r"set_driving_cell -(max|min) -lib_cell (\S+) -pin (\S+) -input_transition_rise ([0-9.]+) "
                             r"-input_transition_fall ([0-9.]+) \[get_ports \{?(\w+?)\*?\}?\]\s*", line)
        if not found or found.group(4) != found.group(5):
            report(False, f"port loads: {args.include}:{number} not understood: {line.strip()}")
            continue
        drives[(found.group(6), found.group(1))] = (found.group(2), float(found.group(4)))
        continue
    if not line.startswith("set_load"):
        continue
    found = re.fullmatch(r"set_load -(max|min) ([0-9.]+) \[get_ports \{?(\w+?)\*?\}?\]\s*", line)
    if not found:
        report(False, f"port loads: {args.include}:{number} not understood: {line.strip()}")
        continue
    limits[(found.group(3), found.group(1))] = float(found.group(2))

measured = defaultdict(list)
edges = defaultdict(list)
for number, line in enumerate(open(args.measured), 1):
    words = line.split()
    if len(words) != 6 or words[0] not in ("load", "slew"):
        report(False, f"port loads: {args.measured}:{number} not understood: {line.strip()}")
        continue
    group = re.sub(r"\[\d+\]$", "", words[2])
    if group in SKIPPED:
        continue
    if words[0] == "slew":
        edges[(group, words[4])].append((float(words[5]), f"{words[1]}/{words[2]}"))
    elif words[3] == "output":
        measured[(group, words[4])].append((float(words[5]), f"{words[1]}/{words[2]}"))

if not measured:
    report(False, f"port loads: no output load in {args.measured}")
groups = sorted({group for group, _ in measured})
for group in groups:
    worst, where = max(measured.get((group, "slow"), [(float("nan"), "none")]))
    least, least_where = min(measured.get((group, "fast"), [(float("nan"), "none")]))
    high, low = limits.get((group, "max")), limits.get((group, "min"))
    if high is None or low is None:
        report(False, f"port loads: {group} has no maximum or minimum load in {args.include}")
        continue
    report(worst <= high, f"port loads: {group} at most {worst * 1000:.1f} fF at slow ({where}), "
                          f"include {high * 1000:.1f} fF")
    report(least >= low, f"port loads: {group} at least {least * 1000:.1f} fF at fast ({least_where}), "
                         f"include {low * 1000:.1f} fF")

# input edges against the driving models
try:
    libraries = {corner: liberty.Library(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                                                      f"sg13g2_stdcell_{name}.lib"))
                 for corner, name in (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))}
    pins = {corner: liberty.view_pin_capacitance(path) for corner, path in zip(("slow", "fast"), args.views)}
except (OSError, KeyError) as error:
    report(False, f"input edges: can't read the kit's tables or the views ({error})")
    sys.exit(1)
if not edges:
    report(False, f"input edges: no input edge in {args.measured}")
for group in sorted({group for group, _ in edges}):
    for side, corner, pick in (("max", "slow", max), ("min", "fast", min)):
        if (group, side) not in drives or (group, side) not in limits:
            report(False, f"input edges: {group} has no -{side} driving cell and load in {args.include}")
            continue
        cell, transition = drives[(group, side)]
        own = [pins[corner][name] for name in pins[corner] if re.sub(r"\[\d+\]$", "", name) == group]
        if not own:
            report(False, f"input edges: {group} has no pin in the {corner} view")
            continue
        try:
            model = liberty.cell_edges(libraries[corner], cell)
        except KeyError as error:
            report(False, f"input edges: {group} {error}")
            continue
        # the model's edge is taken at the group's heaviest pin at slow and its lightest at fast
        load = limits[(group, side)] + (max(own) if side == "max" else min(own))
        modelled = model.edge(transition, load, slowest=side == "max")
        edge, where = pick(edges.get((group, corner), [(float("nan"), "none")]))
        if side == "max":
            report(edge <= modelled, f"input edges: {group} at most {edge:.3f} ns at slow ({where}), "
                                     f"include {modelled:.3f} ns ({cell})")
        else:
            report(edge >= modelled, f"input edges: {group} at least {edge:.3f} ns at fast ({where}), "
                                     f"include {modelled:.3f} ns ({cell})")

# sign-off's output loads against the include's
if args.config:
    try:
        with open(args.config, "rb") as file:
            entries = tomllib.load(file).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        report(False, f"sign-off loads: can't read {args.config} ({error})")
        entries = []
    given = {}
    for entry in entries:
        if "load_ff" not in entry or "name" not in entry:
            continue
        for pattern in entry["name"]:
            given[pattern.rstrip("*")] = entry["load_ff"]
    outputs = sorted(group for group, side in limits if side == "max" and (group, "max") not in drives)
    if not outputs:
        report(False, f"sign-off loads: no output load in {args.include}")
    for group in outputs:
        include = limits[(group, "max")] * 1000
        if group not in given:
            report(False, f"sign-off loads: {group} has no load_ff in {args.config}, include {include:.1f} fF")
            continue
        report(abs(given[group] - include) < 0.05,
               f"sign-off loads: {group} {given[group]:.1f} fF in {args.config}, include {include:.1f} fF")
    for group in sorted(set(given) - set(outputs)):
        report(False, f"sign-off loads: {group} has a load_ff in {args.config} and no output load in {args.include}")
sys.exit(1 if failed else 0)
