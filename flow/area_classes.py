import argparse
import re

parser = argparse.ArgumentParser(description="placed cell area of a DEF by class, for sizing an outline")
parser.add_argument("def_file")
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


def area(master):
    width, height = sizes[master]
    return width * height


# by master first, then by the name that the flow's stage gave a new cell
by_master = [
    ("fill", r"sg13g2_(fill|decap)_\d+$"),
    ("sram", r"RM_IHPSG13_"),
    ("partition", r"sau_part$"),
    ("flop", r"sg13g2_s?dfrbpq?_\d+$"),
    ("clock gate", r"sg13g2_s?lgcp_\d+$"),
    ("tie", r"sg13g2_tie(hi|lo)$"),
    ("antenna", r"sg13g2_antennanp$"),
]
by_name = [
    ("clock tree", r"(clkbuf|clkload|early_clock|clock_balance)"),
    ("hold repair", r"hold\d"),
    ("setup repair", r"(rebuffer|split|sizeup|gate_clone)"),
    ("design repair", r"(fanout|wire|max_length|load_slew|max_cap)"),
    ("port buffer", r"(input|output)\d"),
]

text = open(args.def_file).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
totals = {}
upsized = 0.0
for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
    label = next((label for label, pattern in by_master if re.match(pattern, master)), None)
    if label is None:
        label = next((label for label, pattern in by_name if re.match(pattern, name)), "logic")
    count, total = totals.get(label, (0, 0.0))
    totals[label] = (count + 1, total + area(master))
    drive = re.match(r"(sg13g2_\w+_)(\d+)$", master)
    if label == "logic" and drive and drive.group(2) != "1" and drive.group(1) + "1" in sizes:
        upsized += area(master) - area(drive.group(1) + "1")

cells = sum(total for label, (count, total) in totals.items() if label not in ("fill", "sram", "partition"))
print(f"{'class':<14} {'cells':>8} {'area_um2':>10} {'share':>7}")
for label, (count, total) in sorted(totals.items(), key=lambda item: -item[1][1]):
    share = f"{100 * total / cells:6.1f}%" if label not in ("fill", "sram", "partition") else ""
    print(f"{label:<14} {count:>8} {total:>10.0f} {share:>7}")
print(f"{'cells':<14} {sum(c for l, (c, t) in totals.items() if l not in ('fill', 'sram', 'partition')):>8} {cells:>10.0f}")
print(f"logic above its smallest drive: {upsized:.0f} um2")
