#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
from collections import defaultdict

# the clock port is left out, and so are the test controls, which case analysis holds
SKIPPED = {"clk", "scan_en", "test_mode"}


parser = argparse.ArgumentParser()
parser.add_argument("measured")
parser.add_argument("--run", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--previous", help="an include from an earlier top, whose loads are kept where they are worse")
parser.add_argument("--margin", type=float, default=0.3,
                    help="share added to each measured maximum load and taken off each minimum, for the top's next layout (default 0.3)")
args = parser.parse_args()

# the parasitics must be those of the layout measured, or the nets would carry another layout's wires
with open(os.path.join(args.run, "report.json")) as file:
    read = json.load(file)["inputs"]
signed = [sha for path, sha in read.items() if path.endswith("/layout/final.def")]
with open(args.layout, "rb") as file:
    layout = hashlib.sha256(file.read()).hexdigest()
if signed != [layout]:
    raise SystemExit(f"MISS  {args.run} did not extract {args.layout}")

loads = defaultdict(lambda: defaultdict(list))
slews = defaultdict(list)
buses = set()
for line in open(args.measured):
    words = line.split()
    group = re.sub(r"\[\d+\]$", "", words[2])
    if group != words[2]:
        buses.add(group)
    if group in SKIPPED:
        continue
    if words[0] == "load":
        loads[(group, words[3])][words[4]].append(float(words[5]))
    elif words[0] == "slew":
        slews[group].append(float(words[5]))
if not loads:
    raise SystemExit(f"no partition pin in {args.measured}")
# each partition layout moves the top's wires, so the include keeps the worse of this measurement and the earlier one
previous = {}
previous_layout = None
if args.previous and os.path.exists(args.previous):
    for line in open(args.previous):
        found = re.match(r"set_load -(max|min) ([0-9.]+) \[get_ports \{?(\w+)\*?\}?\]", line)
        if found:
            previous[(found.group(3), found.group(1))] = float(found.group(2))
        found = re.search(r"final\.def sha256 (\w+)", line)
        if found and previous_layout is None:
            previous_layout = found.group(1)

names = {group for group, _ in loads}
for bus in buses & names:
    if any(other != bus and other.startswith(bus) for other in names):
        raise SystemExit(f"{bus}* would match more than the bus {bus}")

lines = [f"# written by flow/port_environment.py from the routed top (final.def sha256 {layout[:12]}) and its sign-off",
         "# parasitics. Regenerate it with make port-environment."]
if previous:
    lines.append(f"# Each load is the worse of that measurement and the include it replaced (final.def sha256 {previous_layout}).")
lines += [
         "", "# outputs: the top's wire and pins, the worst instance at slow with max RC and the least at fast with min RC;",
         f"# each maximum with {args.margin:.0%} added and each minimum with {args.margin:.0%} taken off, since the top's wires",
         "# move with each layout of the partition",
         "# (two successive tops differed by up to 25% on one group)"]
for (group, direction), corners in sorted(loads.items()):
    if direction == "output":
        ports = f"[get_ports {{{group}*}}]" if group in buses else f"[get_ports {group}]"
        worst = max([max(corners["slow"]) * (1 + args.margin)] + [previous[(group, "max")]] * ((group, "max") in previous))
        least = min([min(corners["fast"]) * (1 - args.margin)] + [previous[(group, "min")]] * ((group, "min") in previous))
        lines.append(f"set_load -max {worst:.4f} {ports}")
        lines.append(f"set_load -min {least:.4f} {ports}")

# a transition on an input needs set_input_transition, which the timer ignores while the driving cell that sign-off asks
# for holds the port. A load that makes the driving cell reach the transition adds the cell's delay as well, about 1 ns
# at the slow corner, so the transitions are only listed and left to flat timing.
lines += ["", "# inputs: the slowest transition at the pins over the four instances at slow, in ns, timed only flat"]
for (group, direction), corners in sorted(loads.items()):
    if direction == "input":
        lines.append(f"#   {group} {max(slews[group]):.3f}")
with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"{args.out}: {sum(1 for line in lines if line.startswith('set_load'))} loads")
