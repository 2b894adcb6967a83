import argparse
import collections
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
SECTION = "South-edge pin order"
BORDER = re.compile(r"=+( +=+)+")


def fail(text):
    sys.exit(f"pin order: {text}")


def section_lines(path):
    lines = open(path).read().splitlines()
    starts = [i for i in range(len(lines) - 1) if lines[i].strip() == SECTION and re.fullmatch(r"-{3,}", lines[i + 1])]
    if len(starts) != 1:
        fail(f"{len(starts)} sections {SECTION!r} in {path}")
    body = []
    for index in range(starts[0] + 2, len(lines)):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if lines[index].strip() and re.fullmatch(r"[-=]{3,}", following):
            break
        body.append(lines[index])
    return body


def cells(line, columns):
    values = []
    for (start, end), (following, _) in zip(columns, columns[1:]):
        if line[end:following].strip():
            fail(f"text between the columns of a table: {line.strip()!r}")
        values.append(line[start:end])
    values.append(line[columns[-1][0]:])
    return [value.strip().replace("``", "") for value in values]


def tables(lines):
    found = {}
    index = 0
    while index < len(lines):
        if not BORDER.fullmatch(lines[index].rstrip()):
            index += 1
            continue
        columns = [match.span() for match in re.finditer(r"=+", lines[index])]
        rows, borders = [], 0
        index += 1
        while index < len(lines) and borders < 2:
            if BORDER.fullmatch(lines[index].rstrip()):
                borders += 1
            elif lines[index].strip():
                rows.append(cells(lines[index], columns))
            index += 1
        if borders < 2 or len(rows) < 2:
            fail("a table without its closing border or rows")
        header = rows[0]
        found[header[0]] = [dict(zip(header, row)) for row in rows[1:]]
    for name in ("span", "layer", "slot"):
        if name not in found:
            fail(f"no table headed {name!r} in the section")
    return found


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{what}: {text!r} is no number")


def count(text, what):
    if not text.isdigit():
        fail(f"{what}: {text!r} is no count")
    return int(text)


def bits(first, last):
    if not last:
        return [first]
    low, high = re.fullmatch(r"(\w+)\[(\d+)\]", first), re.fullmatch(r"(\w+)\[(\d+)\]", last)
    if not low or not high or low.group(1) != high.group(1):
        fail(f"{first} to {last} is not one bus")
    start, stop = int(low.group(2)), int(high.group(2))
    step = 1 if stop >= start else -1
    return [f"{low.group(1)}[{bit}]" for bit in range(start, stop + step, step)]


def read_interface(path=INTERFACE):
    found = tables(section_lines(path))
    layers = {row["layer"]: {key: number(row[f"{key} (um)"], f"layer {row['layer']} {key}") for key in ("grid", "width", "depth")}
              for row in found["layer"]}

    pins = []
    group = None
    for row in found["slot"]:
        group = row["group"] or group
        names = bits(row["first pin"], row["last pin"])
        if count(row["slot"], f"slot of {row['first pin']}") != len(pins):
            fail(f"{row['first pin']} is in slot {row['slot']}, the rows before it end at slot {len(pins) - 1}")
        if count(row["pins"], f"pins of {row['first pin']}") != len(names):
            fail(f"{row['first pin']} to {row['last pin']} counts {row['pins']} pins for {len(names)} bits")
        if row["layer"] not in layers:
            fail(f"{row['first pin']} on {row['layer']}, which the layer table lacks")
        pins += [{"slot": len(pins) + bit, "name": name, "layer": row["layer"], "group": group} for bit, name in enumerate(names)]
    duplicates = sorted(name for name, times in collections.Counter(pin["name"] for pin in pins).items() if times > 1)
    if duplicates:
        fail(f"pins named twice: {' '.join(duplicates)}")

    spans = []
    for row in found["span"]:
        slots = re.fullmatch(r"(\d+) to (\d+)", row["slots"])
        if not slots:
            fail(f"span {row['span']} slots: {row['slots']!r}")
        first, last = int(slots.group(1)), int(slots.group(2))
        if first != (spans[-1]["last"] + 1 if spans else 0):
            fail(f"span {row['span']} starts at slot {first}")
        ends = []
        for key in ("west end (um)", "east end (um)"):
            match = re.fullmatch(r"(west|centre|east) ([+-]) ([\d.]+)", row[key])
            if not match:
                fail(f"span {row['span']} {key}: {row[key]!r}")
            ends.append((match.group(1), float(match.group(3)) * (1 if match.group(2) == "+" else -1)))
        pitch = row["pitch (um)"]
        spans.append({"span": row["span"], "first": first, "last": last, "ends": ends,
                      "pitch": None if pitch == "even" else number(pitch, f"span {row['span']} pitch")})
    if not spans or spans[-1]["last"] != len(pins) - 1:
        fail(f"the spans end at slot {spans[-1]['last'] if spans else -1}, the pins at {len(pins) - 1}")
    for pin in pins:
        pin["span"] = next(span["span"] for span in spans if span["first"] <= pin["slot"] <= span["last"])
    return {"layers": layers, "spans": spans, "pins": pins}


def positions(interface, west, east, centre):
    references = {"west": west, "east": east, "centre": centre}
    placed = []
    for span in interface["spans"]:
        low, high = (references[name] + offset for name, offset in span["ends"])
        slots = span["last"] - span["first"] + 1
        pitch = (high - low) / slots if span["pitch"] is None else span["pitch"]
        if abs(pitch * slots - (high - low)) > 1e-6:
            fail(f"span {span['span']}: {slots} slots at {pitch} um do not fill {high - low:.3f} um")
        for pin in interface["pins"][span["first"]:span["last"] + 1]:
            grid = interface["layers"][pin["layer"]]["grid"]
            nominal = low + (pin["slot"] - span["first"] + 0.5) * pitch
            # a slot halfway between two tracks takes the eastern one, whatever the rounding of its position
            track = west + grid * math.floor((nominal - west) / grid + 0.5 + 1e-6)
            placed.append(dict(pin, nominal=nominal, x=round(track, 4), pitch=pitch))
    return placed


def main():
    parser = argparse.ArgumentParser(description="the floorplan's south-edge pin file from the interface's pin order")
    parser.add_argument("out", nargs="?", default=os.path.join(ROOT, "floorplan", "south_edge_pins.txt"))
    parser.add_argument("--interface", default=INTERFACE)
    parser.add_argument("--die-width", type=float, help="print each pin's position on a die this wide instead")
    parser.add_argument("--centre", type=float, help="centre line of the spine, default half the die width")
    args = parser.parse_args()
    interface = read_interface(args.interface)

    if args.die_width:
        centre = args.centre if args.centre is not None else args.die_width / 2
        for pin in positions(interface, 0.0, args.die_width, centre):
            print(f"{pin['slot']:4d}  {pin['name']:20s} {pin['layer']:8s} {pin['x']:9.2f}")
        return

    # the file keeps its date when the order is unchanged, so that an edit elsewhere in the interface
    # does not remake the top's floorplan
    text = f"# generated by floorplan/pin_order.py from the Birch-SAU interface, section {SECTION}\n"
    text += "".join(pin["name"] + "\n" for pin in interface["pins"])
    old = open(args.out).read() if os.path.exists(args.out) else None
    if old != text:
        with open(args.out, "w") as out:
            out.write(text)
    groups = len({pin["group"] for pin in interface["pins"]})
    print(f"{args.out}: {len(interface['pins'])} pins in {groups} groups, {'unchanged' if old == text else 'written'}")


if __name__ == "__main__":
    main()
