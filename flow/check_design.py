# SLVT share of the cells

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="database (.odb, run with openroad -python) or Verilog netlist")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
args = parser.parse_args()

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(message):
    print(f"FAIL  {message}")
    print("SLVT CHECK FAIL")
    sys.exit(1)


# Count the instances of each master, from a database or a netlist
if not os.path.isfile(args.design):
    fail(f"no design {args.design}")
print(f"Reading {args.design}", flush=True)
masters = collections.Counter()
if args.design.endswith(".odb"):
    try:
        import odb
    except ImportError:
        fail("reading a database needs openroad -python")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.design) is None or db.getChip() is None:
        fail(f"cannot read {args.design}")
    for inst in db.getChip().getBlock().getInsts():
        masters[inst.getMaster().getName()] += 1
else:
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with open(args.design) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                masters[match.group(1)] += 1

# Sort the standard cells by threshold, leaving out macros, taps, fill and decaps
counts = collections.Counter()
for master, count in masters.items():
    match = CELL.match(master)
    if match and not PHYSICAL.match(match.group(1)):
        counts[match.group(2)] += count
total = sum(counts.values())
if total == 0:
    fail(f"no standard cells in {args.design}")
for flavor in ("L", "R", "SL", "SRAM"):
    if counts[flavor]:
        print(f"  {NAMES[flavor]:5} {counts[flavor]:7d} cells  {100 * counts[flavor] / total:5.1f}%")

# Hold the SLVT share to the limit
share = 100 * counts["SL"] / total
passed = share <= args.limit
print(f"{'PASS' if passed else 'FAIL'}  SLVT share: {counts['SL']} of {total} cells, {share:.1f}%"
      f" (limit {args.limit:g}%)")
print("SLVT CHECK PASS" if passed else "SLVT CHECK FAIL")
sys.exit(0 if passed else 1)
