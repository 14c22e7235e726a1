# Cell count by unit

import argparse
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="synthesized database, such as 1_synth.odb")
args = parser.parse_args()

if not os.path.isfile(args.database):
    print(f"FAIL  read: no database {args.database}")
    sys.exit(1)
db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None or db.getChip() is None:
    print(f"FAIL  read: cannot read {args.database}")
    sys.exit(1)
block = db.getChip().getBlock()


def unit_of(name):
    parts = name.split(".")
    if not parts[0].startswith("u_"):
        return "(top)"
    if parts[0] == "u_pixel" and len(parts) > 2:
        return ".".join(parts[:2])
    if re.match(r"u_(lbuf_[yc]|hist_bank|dct_bank|dly_bank)\d", parts[0]):
        return re.sub(r"\d+$", "", parts[0]) + "*"
    return parts[0]


def is_register(master):
    return master.isSequential() or master.isBlock()


# Walk back from every register and macro input, giving each logic cell to the first cone that reaches it
owner = {}
front = []
for inst in block.getInsts():
    if is_register(inst.getMaster()):
        unit = unit_of(inst.getName())
        front += [(iterm.getNet(), unit) for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
while front:
    following = []
    for net, unit in front:
        driver = net.getFirstOutput()
        if driver is None or is_register(driver.getInst().getMaster()):
            continue
        inst = driver.getInst()
        if inst.getName() in owner:
            continue
        owner[inst.getName()] = unit
        following += [(iterm.getNet(), unit) for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
    front = following

# Count cells and flip-flops by unit
cells = collections.Counter()
flops = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.isSequential():
        unit = unit_of(inst.getName())
        flops[unit] += 1
    else:
        unit = owner.get(inst.getName(), "(top)")
    cells[unit] += 1
for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{unit:24s} {count:7d} cells {flops[unit]:6d} flip-flops")
print(f"{'total':24s} {sum(cells.values()):7d} cells {sum(flops.values()):6d} flip-flops")

# Count the inverters on the QN outputs of the flip-flops
inverters = 0
only_inverters = 0
qn_flops = 0
for inst in block.getInsts():
    pin = inst.findITerm("QN") if inst.getMaster().isSequential() else None
    if pin is None or pin.getNet() is None:
        continue
    qn_flops += 1
    loads = [iterm for iterm in pin.getNet().getITerms() if iterm.isInputSignal()]
    driven = [iterm for iterm in loads if iterm.getInst().getMaster().getName().startswith("INV")]
    inverters += len(driven)
    only_inverters += 1 if loads and len(driven) == len(loads) else 0
print(f"QN outputs: {qn_flops} flip-flops, {inverters} inverters on them, {only_inverters} drive only inverters")
