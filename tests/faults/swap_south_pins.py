"""Swaps the places of two signal pins in a top DEF, in place, so that the south edge leaves the interface's order
while every pin keeps its layer, shape and track. It is the bad input on which the floorplan check's pin order and
pitch items must fail."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pins", nargs=2, default=["bundle_data[15]", "bundle_data[16]"])
args = parser.parse_args()

text = open(args.def_file).read()
start, end = text.index("\nPINS"), text.index("END PINS")
entries = text[start:end].split("\n    - ")
places = {}
for index, entry in enumerate(entries):
    place = re.search(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", entry)
    if entry.split()[0] in args.pins and place:
        places[entry.split()[0]] = (index, place.group(0))
if len(places) != 2:
    raise SystemExit(f"placed pins {sorted(places)} of {args.pins}")
(first, first_place), (second, second_place) = (places[name] for name in args.pins)
entries[first] = entries[first].replace(first_place, second_place)
entries[second] = entries[second].replace(second_place, first_place)
open(args.def_file, "w").write(text[:start] + "\n    - ".join(entries) + text[end:])
print(f"{args.pins[0]} and {args.pins[1]} swapped in {args.def_file}")
