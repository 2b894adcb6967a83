#!/usr/bin/env python3
"""Holds the routed top's loads on the partition pins to the partition's port-loads include.

The partition is signed off with one output load per port group, set in its ports include from an earlier top. This
check reads the loads that the layout flow's measurement script wrote for the final top, with the top's sign-off
parasitics, and fails where any instance's load is over the group's maximum at the slow corner or under its minimum at
the fast corner, where a group of the measurement has no load in the include, or where the parasitics are not those of
the measured layout.
"""
import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

# the clock port and the test controls, which case analysis holds, have no load in the include
SKIPPED = {"clk", "scan_en", "test_mode"}

parser = argparse.ArgumentParser()
parser.add_argument("measured", help="the measurement script's output for the final top")
parser.add_argument("include", help="the partition's port-loads include")
parser.add_argument("--run", required=True, help="the top's sign-off run whose parasitics were measured")
parser.add_argument("--def", dest="layout", required=True, help="the top's final DEF")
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
signed = [sha for path, sha in read.items() if path.endswith("/layout/final.def")]
report(signed == [layout], f"port loads: {args.run} extracted {args.layout} (sha256 {layout[:12]})")

limits = {}
for number, line in enumerate(open(args.include), 1):
    if not line.startswith("set_load"):
        continue
    found = re.fullmatch(r"set_load -(max|min) ([0-9.]+) \[get_ports \{?(\w+?)\*?\}?\]\s*", line)
    if not found:
        report(False, f"port loads: {args.include}:{number} not understood: {line.strip()}")
        continue
    limits[(found.group(3), found.group(1))] = float(found.group(2))

measured = defaultdict(list)
for number, line in enumerate(open(args.measured), 1):
    words = line.split()
    if len(words) != 6 or words[0] not in ("load", "slew"):
        report(False, f"port loads: {args.measured}:{number} not understood: {line.strip()}")
        continue
    if words[0] != "load" or words[3] != "output":
        continue
    group = re.sub(r"\[\d+\]$", "", words[2])
    if group in SKIPPED:
        continue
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
sys.exit(1 if failed else 0)
