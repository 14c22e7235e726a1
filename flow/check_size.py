# Cell count against the requirements' size

import argparse
import collections
import os
import re
import sys

# The requirements give the size to one significant figure (about 50,000 cells), which stands for any count from
# 45,000 to 55,000, so the tolerance is 10% either way.
parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized Verilog netlist, such as 1_2_yosys.v")
parser.add_argument("--cells", type=int, default=50000, help="the requirements' size in cells")
parser.add_argument("--tolerance", type=float, default=10.0, help="allowed difference from it in percent")
args = parser.parse_args()

CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram7|fakeregfile)_\d+x\d+$")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")
STATEMENT = re.compile(r"^(input|output|inout|wire|assign)\b.*;$")
CONNECTION = re.compile(r"^\.\w+\(.*\),?$")


# Exit with 2 where the count cannot be made, so that a listed miss (exit status 1) never covers it
def fail(message):
    print(f"FAIL  {message}")
    print("SIZE CHECK FAIL")
    sys.exit(2)


# Read the netlist, refusing any line that is not part of a mapped flat netlist
if not os.path.isfile(args.netlist):
    fail(f"no netlist {args.netlist}")
print(f"Reading {args.netlist}", flush=True)
masters = collections.Counter()
modules = 0
ended = 0
in_header = False
try:
    with open(args.netlist) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if in_header:
                in_header = not text.endswith(";")
                continue
            if not text or text.startswith(("//", "(*")) or text.startswith("/*") and text.endswith("*/"):
                continue
            if text.startswith("module "):
                modules += 1
                in_header = not text.endswith(";")
                continue
            if text == "endmodule":
                ended += 1
                continue
            if text == ");" or STATEMENT.match(text) or CONNECTION.match(text):
                continue
            match = INSTANCE.match(text)
            if match is None:
                fail(f"line {number} is not part of a mapped netlist: {text[:80]}")
            masters[match.group(1)] += 1
except (OSError, UnicodeDecodeError) as error:
    fail(f"cannot read {args.netlist}: {error}")
if modules != 1 or ended != 1:
    fail(f"{modules} modules and {ended} endmodule lines, where a flat netlist has one of each")

# Count the standard cells as the sign-off figure synth_cells does, with macros, taps, fill and decaps aside
cells = 0
macros = 0
unknown = []
for master, count in masters.items():
    if CELL.match(master) and not PHYSICAL.match(master):
        cells += count
    elif MACRO.match(master):
        macros += count
    elif not PHYSICAL.match(master):
        unknown.append(master)
if unknown:
    fail(f"cell types of neither the kit nor its macros: {', '.join(sorted(unknown)[:5])}")
if cells == 0:
    fail(f"no standard cells in {args.netlist}")
print(f"  {cells} standard cells, {macros} macros")

# Hold the count to the requirements' figure
passed = abs(cells - args.cells) * 100 <= args.tolerance * args.cells
difference = 100 * (cells - args.cells) / args.cells
low = args.cells * (1 - args.tolerance / 100)
high = args.cells * (1 + args.tolerance / 100)
print(f"{'PASS' if passed else 'FAIL'}  size: {cells} cells after synthesis, {abs(difference):.1f}%"
      f" {'over' if difference > 0 else 'under'} {args.cells}, where {args.tolerance:g}% allows"
      f" {low:.0f} to {high:.0f}")
print("SIZE CHECK PASS" if passed else "SIZE CHECK FAIL")
sys.exit(0 if passed else 1)
