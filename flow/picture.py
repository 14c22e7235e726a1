# Layout picture

import struct
import sys
import zlib

import odb

database_path, png_path = sys.argv[1], sys.argv[2]
scale = 4.0

# Colours of the units, found by the register names they keep
units = [
    ("u_pixel", (230, 120, 40)),
    ("u_qest", (60, 140, 210)),
    ("u_hist", (40, 170, 160)),
    ("u_dct", (150, 90, 200)),
    ("u_norm", (200, 80, 150)),
    ("u_lbuf", (210, 180, 40)),
    ("u_dly", (210, 180, 40)),
    ("u_core_regs", (90, 170, 60)),
    ("u_apb_regs", (90, 170, 60)),
    ("u_mbist", (160, 160, 60)),
]
macro_colour = (70, 70, 80)
cell_colour = (205, 205, 210)
background = (255, 255, 255)

# Read the database
print(f"picture: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units_per_um = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units_per_um * scale) + 1
height = int(die.dy() / units_per_um * scale) + 1
pixels = [bytearray(background * width) for _ in range(height)]

# Paint one box of the database
def paint(box, colour):
    x0 = int(box.xMin() / units_per_um * scale)
    x1 = max(x0 + 1, int(box.xMax() / units_per_um * scale))
    y0 = int(box.yMin() / units_per_um * scale)
    y1 = max(y0 + 1, int(box.yMax() / units_per_um * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = bytes(colour)

# Paint cells, then registers by unit, then macros
registers = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    name = instance.getName().replace("\\", "")
    colour = next((unit_colour for prefix, unit_colour in units if name.startswith(prefix)), None)
    if colour is None or not master.isSequential():
        paint(instance.getBBox(), cell_colour)
    else:
        registers.append((instance, colour))
for instance, colour in registers:
    paint(instance.getBBox(), colour)
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), macro_colour)

# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(png_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture: wrote {png_path}, {width} x {height} pixels")
