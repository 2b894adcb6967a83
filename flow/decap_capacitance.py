import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="small-signal capacitance between VDD and VSS of the kit's decap cells")
parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
parser.add_argument("--corner", default="mos_tt")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--work", default="build/decap")
args = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
os.makedirs(args.work, exist_ok=True)
shutil.copy(os.path.join(kit, "libs.tech", "ngspice", ".spiceinit"), args.work)

# one cell a deck; the imaginary part of the supply current at 1 MHz gives the capacitance
frequency = 1e6
results = {}
for cell in args.cells:
    deck = os.path.join(args.work, f"{cell}.spice")
    with open(deck, "w") as out:
        out.write(f"""{cell} between VDD and VSS at {args.supply} V
.lib cornerMOSlv.lib {args.corner}
.include {os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")}
vsupply vdd 0 dc {args.supply} ac 1
xcell vdd 0 {cell}
.control
ac lin 1 {frequency:g} {frequency:g}
let farads = imag(i(vsupply)) / (-2 * pi * {frequency:g})
print farads
.endc
.end
""")
    run = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=args.work, capture_output=True, text=True,
                         env=dict(os.environ, PDK="ihp-sg13g2"), timeout=120)
    match = re.search(r"^farads\s*=\s*(\S+)", run.stdout, re.MULTILINE)
    if run.returncode != 0 or not match:
        sys.exit(f"{cell}: no capacitance from ngspice (exit {run.returncode})\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    results[cell] = float(match.group(1))
    print(f"{cell} {results[cell] * 1e15:.2f} fF")
