#!/usr/bin/env python3
# Pin tables from the block's LEF

import argparse
import re
import textwrap
from pathlib import Path

BEGIN = ".. Pin tables begin\n"
END = ".. Pin tables end\n"
EDGES = ("north", "south", "west", "east")


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        raise SystemExit(f"lef pins: {path} has no SIZE, so it is no block abstract")
    width, height = (float(value) for value in size.groups())
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)", body).group(1).lower()
        use = re.search(r"USE\s+(\S+)", body).group(1).lower()
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        pins.append({"name": name, "direction": direction, "use": use, "shapes": shapes})
    if not pins:
        raise SystemExit(f"lef pins: {path} has no pins")
    return width, height, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    distances = {"north": height - y1, "south": y0, "west": x0, "east": width - x1}
    return min(distances, key=distances.get)


def signal_rows(width, height, pins):
    edges = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["use"] != "signal":
            continue
        shape = pin["shapes"][0]
        layer, x0, y0, x1, y1 = shape
        edge = edge_of(shape, width, height)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edges[edge].append((x if edge in ("north", "south") else -y, pin["name"], pin["direction"], layer,
                            "%.3f" % x, "%.3f" % y))
    return {edge: [row[1:] for row in sorted(rows)] for edge, rows in edges.items() if rows}


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        straps = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if y1 - y0 > x1 - x0:
                straps[(layer, round(x0, 3), round(x1, 3))] = (layer, x0, x1)
        layers = sorted({strap[0] for strap in straps.values()})
        lefts = sorted(strap[1] for strap in straps.values())
        widths = sorted({round(strap[2] - strap[1], 3) for strap in straps.values()})
        pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        rows.append((pin["name"], ", ".join(layers), str(len(straps)), " or ".join("%.3f" % w for w in widths),
                     " or ".join("%.2f" % p for p in pitches), "%.2f to %.2f" % (lefts[0], lefts[-1])))
    return rows


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


def csv_table(title, header, rows):
    lines = [".. csv-table:: %s" % title, "   :header: %s" % ", ".join(header), ""]
    lines += ["   " + ", ".join(row) for row in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of the integration notes from the LEF")
    parser.add_argument("lef")
    parser.add_argument("document")
    parser.add_argument("--run", required=True, help="run whose LEF this is, for example r05")
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef)
    signals = signal_rows(width, height, pins)
    supplies = supply_rows(pins)
    count = sum(len(rows) for rows in signals.values())
    print(f"lef pins: {len(pins)} pins of a {width} x {height} um block, {count} signal pins, {len(supplies)} supply nets")

    text = textwrap.fill(f"Written by ``scripts/lef_pins.py`` from ``{Path(arguments.lef).name}`` of run "
                         f"{arguments.run}. The block is {width:.2f} x {height:.2f} um. Coordinates are pin centres "
                         "in um from its lower left corner, and each edge lists its pins west to east or north to "
                         "south.", 116, break_on_hyphens=False) + "\n\n"
    for edge, rows in signals.items():
        text += csv_table("%s edge, %d pins" % (edge.capitalize(), len(rows)),
                          ("Pin", "Direction", "Layer", "x", "y"), [(f"``{row[0]}``", *row[1:]) for row in rows])
        text += "\n"
    header = ("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Left edges x (um)")
    text += list_table("Supply pins", header, [(f"``{row[0]}``", *row[1:]) for row in supplies])

    document = Path(arguments.document)
    content = document.read_text()
    if BEGIN not in content or END not in content:
        raise SystemExit(f"lef pins: {document} has no '{BEGIN.strip()}' and '{END.strip()}' lines")
    head, rest = content.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    document.write_text(head + BEGIN + "\n" + text + "\n" + END + tail)
    print(f"lef pins: wrote the tables into {document}")


if __name__ == "__main__":
    main()
