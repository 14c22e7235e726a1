# Floorplan and scan targets

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("placed", help="placed database")
parser.add_argument("floorplan", help="database at the end of the floorplan step")
parser.add_argument("config", help="flow settings")
parser.add_argument("--before-scan", action="store_true", help="accept a design whose chains are not stitched yet")
args = parser.parse_args()

UTILIZATION = 54.0
ASPECT = 3.0
CORE_ROWS = 509
DIE_UM = (418.77, 139.59)
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
CHAINS = 16

failures = 0


def report(passed, item, detail):
    global failures
    failures += 0 if passed else 1
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}", flush=True)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL  read: no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"FAIL  read: cannot read {path}")
        sys.exit(1)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(box, block):
    return microns(block, box.dx()) * microns(block, box.dy())


# Read the flow settings
print(f"Reading {args.config}", flush=True)
if not os.path.isfile(args.config):
    print(f"FAIL  read: no settings {args.config}")
    sys.exit(1)
settings = {}
with open(args.config) as config:
    for line in config:
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

report(settings.get("FLOORPLAN_CORE_ROWS") == f"{CORE_ROWS}", "setting FLOORPLAN_CORE_ROWS",
       settings.get("FLOORPLAN_CORE_ROWS"))
report(settings.get("FLOORPLAN_ASPECT_RATIO") == f"{ASPECT:g}", "setting FLOORPLAN_ASPECT_RATIO",
       settings.get("FLOORPLAN_ASPECT_RATIO"))
report(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "setting MAX_ROUTING_LAYER",
       settings.get("MAX_ROUTING_LAYER"))

# Utilization at the floorplan
print(f"Reading {args.floorplan}", flush=True)
_, floorplan = load(args.floorplan)
used = sum(microns(floorplan, inst.getMaster().getWidth()) * microns(floorplan, inst.getMaster().getHeight())
           for inst in floorplan.getInsts() if inst.getMaster().getType() != "CORE_WELLTAP")
utilization = 100 * used / area(floorplan.getCoreArea(), floorplan)
report(abs(utilization - UTILIZATION) <= 1.0, "utilization at floorplan",
       f"{utilization:.2f}% of the core (target {UTILIZATION:g} +- 1)")

# Outline
print(f"Reading {args.placed}", flush=True)
db, block = load(args.placed)
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()
die_um = (microns(block, die.dx()), microns(block, die.dy()))
report(all(abs(measured - frozen) < 0.0005 for measured, frozen in zip(die_um, DIE_UM)), "die at the frozen outline",
       f"{die_um[0]:.3f} x {die_um[1]:.3f} um (frozen {DIE_UM[0]} x {DIE_UM[1]})")
for name, box in (("die", die), ("core", core)):
    ratio = box.dx() / box.dy()
    report(abs(ratio / ASPECT - 1) <= 0.02, f"{name} aspect",
           f"{microns(block, box.dx()):.2f} x {microns(block, box.dy()):.2f} um, {ratio:.3f}:1 (target {ASPECT:g}:1 +- 2%)")

# Macros by kind, west to east
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def bank(master, prefix):
    found = [inst for inst in macros
             if inst.getMaster().getName() == master and inst.getName().startswith(prefix)]
    return sorted(found, key=lambda inst: inst.getBBox().xMin())


lbufs = bank("fakeram7_256x256", "u_lbuf_")
dcts = bank("fakeregfile_64x64", "u_dct_bank")
hists = bank("fakeregfile_64x64", "u_hist_bank")
delays = bank("fakeram7_128x64", "u_dly_bank")
report(len(macros) == 16 and (len(lbufs), len(dcts), len(hists), len(delays)) == (6, 4, 4, 2), "macro count",
       f"{len(macros)} macros: {len(lbufs)} line buffers, {len(dcts)} DCT, {len(hists)} histogram, {len(delays)} delay banks")


def orientations(insts):
    return [inst.getOrient() for inst in insts]


for name, insts, edge, expected in (
        ("line buffers", lbufs, "north", ["MY", "R0"] * 3),
        ("DCT banks", dcts, "north", ["MY", "R0"] * 2),
        ("histogram banks", hists, "south", ["MY", "R0"] * 2),
        ("delay banks", delays, "south", ["MY"] * 2)):
    report(orientations(insts) == expected, f"{name} orientation",
           f"{' '.join(orientations(insts))} west to east (expected {' '.join(expected)})")
    if edge == "north":
        gaps = [core.yMax() - inst.getBBox().yMax() for inst in insts]
    else:
        gaps = [min(inst.getBBox().yMin() for inst in insts) - core.yMin()]
    report(insts != [] and all(0 <= gap <= 0.27 * block.getDbUnitsPerMicron() for gap in gaps),
           f"{name} on the {edge} edge", f"largest gap {microns(block, max(gaps, default=0)):.3f} um")

channels = [microns(block, east.getBBox().xMin() - west.getBBox().xMax()) for west, east in zip(lbufs[0::2], lbufs[1::2])]
report(len(channels) == 3 and all(14.0 <= width <= 16.0 for width in channels), "line-buffer channels",
       " ".join(f"{width:.2f}" for width in channels) + " um (target about 15)")

# Macros inside the core, apart from each other, and fixed
outside = [inst.getName() for inst in macros
           if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                   and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
overlapping = [f"{a.getName()}/{b.getName()}" for i, a in enumerate(macros) for b in macros[i + 1:]
               if a.getBBox().xMin() < b.getBBox().xMax() and b.getBBox().xMin() < a.getBBox().xMax()
               and a.getBBox().yMin() < b.getBBox().yMax() and b.getBBox().yMin() < a.getBBox().yMax()]
loose = [inst.getName() for inst in macros if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
report(outside == [] and overlapping == [] and loose == [], "macros legal",
       " ".join(outside + overlapping + loose) or "inside the core, no overlap, fixed")

# Macros on the manufacturing grid with their M4 pins on track
grid = tech.getManufacturingGrid()
off_grid = [inst.getName() for inst in macros
            if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
report(off_grid == [], "macros on the manufacturing grid", ", ".join(off_grid) or f"all {len(macros)}")
m4 = tech.findLayer("M4")
tracks = block.findTrackGrid(m4)
track_y = set(tracks.getGridY()) if tracks else set()
off_track = []
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getMPins() == []:
            continue
        box = iterm.getBBox()
        if (box.yMin() + box.yMax()) // 2 not in track_y:
            off_track.append(inst.getName())
report(track_y != set() and off_track == [], "macro pins on M4 tracks",
       f"{len(set(off_track))} macros off track" if off_track else f"all {len(macros)}")

# Keep-outs: no row within the halo of a macro, and soft blockages at the line-buffer channel mouths
halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron())
halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron())
intruding = 0
for inst in macros:
    box = inst.getBBox()
    for row in block.getRows():
        rbox = row.getBBox()
        if (rbox.xMin() < box.xMax() + halo_x and rbox.xMax() > box.xMin() - halo_x
                and rbox.yMin() < box.yMax() + halo_y and rbox.yMax() > box.yMin() - halo_y):
            intruding += 1
report(halo_x > 0 and halo_y > 0 and intruding == 0, "macro halos",
       f"{microns(block, halo_x):g} x {microns(block, halo_y):g} um, {intruding} rows inside")
mouths = 0
for west, east in zip(lbufs[0::2], lbufs[1::2]):
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if (blockage.isSoft() and box.xMin() >= west.getBBox().xMax() and box.xMax() <= east.getBBox().xMin()
                and box.yMin() < west.getBBox().yMin() < box.yMax()):
            mouths += 1
            break
report(mouths == 3, "channel mouth blockages", f"{mouths} of 3 line-buffer channels")

# Every supply pin of every instance on its net
unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
               for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
report(unconnected == [], "supply connections",
       f"{len(unconnected)} unconnected, such as {' '.join(unconnected[:4])}" if unconnected else "all connected")

# Pin sides
mid_x = (die.xMin() + die.xMax()) // 2


def pin_place(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes or bterm.getFirstPinPlacementStatus() == "NONE":
        return None
    box = boxes[0]
    if box.yMax() == die.yMax():
        side = "north"
    elif box.yMin() == die.yMin():
        side = "south"
    elif box.xMin() == die.xMin():
        side = "west"
    elif box.xMax() == die.xMax():
        side = "east"
    else:
        side = "inside"
    return side, (box.xMin() + box.xMax()) // 2, box.getTechLayer()


clock_channel = (lbufs[0].getBBox().xMax(), lbufs[1].getBBox().xMin()) if len(lbufs) > 1 else (0, 0)
groups = {
    "pixel input": (r"s_axis_", lambda side, x: side == "north" and x < mid_x and x < lbufs[0].getBBox().xMin(),
                    "north edge, west half, west of the line buffers"),
    "pixel output": (r"m_axis_", lambda side, x: side == "south" and x > mid_x, "south edge, east half"),
    "APB, BIST and scan": (r"(pclk$|presetn$|apb_|bist_|scan_)", lambda side, x: side == "west", "west edge"),
    "clock and reset": (r"(clk|rst_n)$", lambda side, x: side == "north" and clock_channel[0] < x < clock_channel[1],
                        "north edge at the westernmost line-buffer channel"),
}
misplaced = {group: [] for group in groups}
counts = {group: 0 for group in groups}
signal_above = []
top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
supply_layers = set()
for bterm in block.getBTerms():
    place = pin_place(bterm)
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply_layers.update(box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes())
        continue
    group = next((name for name, (pattern, _, _) in groups.items() if re.match(pattern, bterm.getName())), None)
    if group is None:
        report(False, "pin side", f"{bterm.getName()} belongs to no interface")
        continue
    counts[group] += 1
    if place is None or not groups[group][1](place[0], place[1]):
        misplaced[group].append(bterm.getName())
    elif place[2].getRoutingLevel() > top_level:
        signal_above.append(bterm.getName())
for group, (_, _, where) in groups.items():
    report(counts[group] > 0 and misplaced[group] == [], f"pins of {group}",
           f"{counts[group]} pins, {where}" + (f"; misplaced: {' '.join(misplaced[group][:8])}" if misplaced[group] else ""))
report(signal_above == [], f"no signal pin above {TOP_SIGNAL_LAYER}", " ".join(signal_above) or "none")
report(supply_layers == {SUPPLY_PIN_LAYER}, "supply pins", f"on {' '.join(sorted(supply_layers)) or 'no layer'}")


# Scan chains: follow each scan input through buffers and scan flip-flops to a scan output
def sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def follow(net):
    """The next scan flip-flop or scan output reached from a net, through buffers, inverters and lock-up latches."""
    queue, seen = [net], set()
    while queue:
        current = queue.pop(0)
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(other.getName().startswith("scan_out") for other in current.getBTerms()):
            return "out", None
        for iterm in sinks(current):
            if iterm.getMTerm().getName() == "SI":
                return "flop", iterm.getInst()
        for iterm in sinks(current):
            if re.match(r"(BUF|INV|HB|DLL)", iterm.getInst().getMaster().getName()):
                queue.extend(other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal())
    return None, None


def chain_length(bterm):
    net, length, visited = bterm.getNet(), 0, set()
    while True:
        kind, inst = follow(net)
        if kind == "out":
            return length
        if kind is None or inst.getName() in visited:
            return None
        visited.add(inst.getName())
        length += 1
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            return None
        net = outputs[0].getNet()


print("Tracing scan chains", flush=True)
lengths = [chain_length(bterm) for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
stitched = [length for length in lengths if length]
if not stitched and args.before_scan:
    print(f"NOTE  scan chains: none stitched yet, {len(lengths)} scan inputs (accepted with --before-scan)")
elif not stitched:
    report(False, "scan chains", f"none stitched: no scan input reaches a scan output through scan flip-flops")
else:
    report(len(stitched) == CHAINS, "scan chain count", f"{len(stitched)} (target {CHAINS})")
    spread = max(stitched) / min(stitched) - 1
    report(spread <= 0.10, "scan chain lengths",
           f"{min(stitched)} to {max(stitched)} flip-flops, {100 * spread:.1f}% apart (target 10%)")

print(f"{'FLOORPLAN CHECK FAIL' if failures else 'FLOORPLAN CHECK PASS'} ({failures} failed)")
sys.exit(1 if failures else 0)
