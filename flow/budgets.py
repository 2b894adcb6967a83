#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys


def list_tables(text):
    tables = []
    lines = text.splitlines()
    at = 0
    while at < len(lines):
        match = re.match(r"\.\. list-table::\s*(.*)", lines[at])
        at += 1
        if not match:
            continue
        caption = match.group(1).strip()
        rows = []
        while at < len(lines) and (not lines[at].strip() or lines[at].startswith("   ")):
            line = lines[at]
            at += 1
            row = re.match(r"   \* - ?(.*)", line)
            cell = re.match(r"     - ?(.*)", line)
            if row:
                rows.append([row.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        tables.append((caption, rows))
    return tables


def column_name(title):
    return re.sub(r"[^a-z0-9]+", "_", title.lower()).strip("_")


def port_delays(sdc_text):
    delays = {}
    for line in sdc_text.splitlines():
        match = re.match(r"set_(input|output)_delay\s+(\S+)\s.*-max\b.*\[get_ports \{([^}]+)\}\]\s*$", line)
        if match:
            delays[(match.group(3), match.group(1))] = float(match.group(2))
    return delays


parser = argparse.ArgumentParser(description="partition budgets from their document, checked against the constraints")
parser.add_argument("document")
parser.add_argument("--sdc", required=True, help="the partition's resolved functional constraints")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.document) as file:
    tables = [(caption, rows) for caption, rows in list_tables(file.read())
              if rows and rows[0][0].lower() == "ports" and caption.endswith(", ns")]
if not tables:
    sys.exit(f"MISS  {args.document}: no list-table with a ports column and a caption ending in ', ns'")
with open(args.sdc) as file:
    delays = port_delays(file.read())
if not delays:
    sys.exit(f"MISS  {args.sdc}: no port delay with -max")

misses = 0
covered = set()
records = []
fields = ["ports", "direction"]
for caption, rows in tables:
    header = [column_name(title) for title in rows[0]]
    outside = [name for name in header if name.startswith("delay_outside")]
    if len(outside) != 1:
        sys.exit(f"MISS  table '{caption}': no single column for the delay outside the partition in {rows[0]}")
    for row in rows[1:]:
        if len(row) != len(header):
            sys.exit(f"MISS  table '{caption}': row {row} has {len(row)} cells for {len(header)} columns")
        cells = dict(zip(header, row))
        ports = re.findall(r"``([^`]+)``", cells["ports"])
        stated = re.search(r"\((input|output)\)", cells["ports"])
        direction = cells.get("direction") or (stated.group(1) if stated else None)
        if direction not in ("input", "output") or not ports:
            sys.exit(f"MISS  table '{caption}': no ports or direction in {row}")
        record = {"ports": " ".join(ports), "direction": direction}
        for name, value in cells.items():
            if name in ("ports", "direction"):
                continue
            try:
                record[name + "_ns"] = float(value)
            except ValueError:
                sys.exit(f"MISS  table '{caption}': {name} is not a number in {row}")
            if name + "_ns" not in fields:
                fields.append(name + "_ns")
        matched = [(port, side) for port, side in delays
                   if side == direction and any(fnmatch.fnmatchcase(port.split("[")[0], pattern) for pattern in ports)]
        wrong = [port for port, side in matched if abs(delays[(port, side)] - record[outside[0] + "_ns"]) > 1e-9]
        covered.update(matched)
        record["port_bits"] = len(matched)
        records.append(record)
        ok = matched and not wrong
        misses += not ok
        detail = f"{len(matched)} {direction} port bits at {record[outside[0] + '_ns']} ns"
        if not matched:
            detail = f"no {direction} port of the constraints matches"
        elif wrong:
            detail += f", but the constraints give {delays[(wrong[0], direction)]} ns on {len(wrong)}, such as {wrong[0]}"
        print(f"{'ok  ' if ok else 'MISS'}  {record['ports']}: {detail}")

outside_tables = sorted(port for port, side in set(delays) - covered)
if outside_tables:
    print(f"note: {len(outside_tables)} constrained port bits are in no budget table, such as {outside_tables[0]}")

fields.append("port_bits")
with open(args.out, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=fields)
    writer.writeheader()
    writer.writerows(records)
sys.exit(1 if misses else 0)
