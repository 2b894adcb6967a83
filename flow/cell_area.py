import argparse
import re
import sys

parser = argparse.ArgumentParser(description="standard-cell area of a netlist, before and after the scan swap")
parser.add_argument("netlist")
parser.add_argument("lefs", nargs="+")
args = parser.parse_args()

sizes = {}
for path in args.lefs:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

counts = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(args.netlist).read(), re.M):
    master = match.group(1)
    if master in sizes:
        counts[master] = counts.get(master, 0) + 1

def area(master):
    width, height = sizes[master]
    return width * height

cells = {m: n for m, n in counts.items() if m.startswith("sg13g2_")}
macros = {m: n for m, n in counts.items() if not m.startswith("sg13g2_")}
flops = {m: n for m, n in cells.items() if re.match(r"sg13g2_dfrbpq?_\d$", m)}
cell_area = sum(area(m) * n for m, n in cells.items())
scan_extra = sum((area(m.replace("sg13g2_", "sg13g2_s")) - area(m)) * n for m, n in flops.items())
buffers = sum(n for m, n in cells.items() if re.match(r"sg13g2_buf_\d+$", m))

print(f"cells {sum(cells.values())}")
print(f"buffers {buffers}")
print(f"flops {sum(flops.values())}")
print(f"cell_area_um2 {cell_area:.0f}")
print(f"scan_area_um2 {scan_extra:.0f}")
print(f"cell_area_scan_um2 {cell_area + scan_extra:.0f}")
for master, n in sorted(macros.items()):
    print(f"macro {master} {n} {area(master) * n:.0f}")
