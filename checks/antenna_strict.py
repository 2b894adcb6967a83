"""Antenna check of a merged GDS that counts a gate's diode only where the diode is on the gate's own net.

The kit's antenna deck passes a gate whose net reaches a diode only through a higher metal, so nets across a
hardened partition's edge can break the rule in the GDS while the router's check passes. This script writes a
stricter copy of the kit's deck into the output folder at run time (the kit's file is read, never changed or
kept), runs it in KLayout's batch mode and counts the items of each rule in its report.

Every item is a miss. A report that is missing, unreadable or lacks the deck's rules is a miss too.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
kit_deck = (decks / "antenna.drc").read_text()

# the three edits: no diode flag from the whole net, a ratio of 0 where the gate's own net holds a diode,
# and the kit's folder for the deck's included files
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{decks}'"),
]
deck = kit_deck
for pattern, replacement in edits:
    deck, count = re.subn(pattern, lambda _m: replacement, deck)
    if count == 0:
        print(f"MISS  deck: the kit's antenna deck has no match for {pattern}, so the strict copy cannot be made")
        sys.exit(1)

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
(out / "strict.drc").write_text(deck)
report = out / "antenna.lyrdb"
if report.exists():
    report.unlink()
with open(out / "klayout.log", "w") as log:
    run = subprocess.run(["klayout", "-b", "-r", str(out / "strict.drc"), "-rd", f"input={Path(args.gds).resolve()}",
                          "-rd", f"topcell={args.top}", "-rd", f"report={report}"],
                         stdout=log, stderr=subprocess.STDOUT, cwd=out)

print(f"strict antenna check of {args.gds} (top cell {args.top}), report {report}")
misses = 0
if run.returncode != 0:
    print(f"MISS  the deck ended with status {run.returncode} (see {out / 'klayout.log'})")
    sys.exit(1)
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"MISS  no readable report: {error}")
    sys.exit(1)

rules = [c.findtext("name") for c in root.iter("category")]
rules = [r for r in rules if r and r.startswith("Ant.")]
if not rules:
    print("MISS  the report names no antenna rule")
    sys.exit(1)
counts = {rule: 0 for rule in rules}
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule in rules:
    if counts[rule]:
        misses += 1
        print(f"MISS  {rule}: {counts[rule]} items")
print(f"{'ok  ' if not misses else 'MISS'}  {len(rules)} antenna rules, "
      f"{sum(counts.values())} items in all, {misses} rules with items")
sys.exit(1 if misses else 0)
