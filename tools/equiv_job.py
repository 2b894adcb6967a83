#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

LOOSE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def strip_ports(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: the netlist has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration for {port}")
    return text


def loose_findings(path):
    lines = path.read_text().splitlines() if path.exists() else []
    return [line for line in lines if line.split(maxsplit=1)[:1] and line.split()[0] in LOOSE_FINDINGS]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes an equivalence job for one level.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True, help="run folder, holding in/ref.v from the reference step")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    inputs = arguments.folder / "in"
    if not (inputs / "ref.v").exists():
        sys.exit(f"equiv_job: {inputs / 'ref.v'} is missing")

    netlist = strip_ports(arguments.netlist.read_text(), arguments.remove_port)
    (inputs / "net.v").write_text(netlist)

    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(arguments.stages, inputs / "stages")

    boxes = inputs / "ref.v.boxes"
    golden = ["in/ref.v", "in/ref.v.boxes"] if boxes.exists() else ["in/ref.v"]
    candidate = ["in/net.v", "in/ref.v.boxes"] if boxes.exists() else ["in/net.v"]

    # an x in the reference matches anything only where the reader reports one
    loose = loose_findings(inputs / "ref.findings")
    for line in loose:
        print(f"equiv_job: reference finding taken as don't care: {line}")

    constants = dict(item.split("=", 1) for item in arguments.constant)
    job = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
    ]
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    # glitch and pulse guards need one clock; with two, crossings are left to sign-off
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    (arguments.folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
