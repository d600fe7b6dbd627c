# ---------------------------------------------------------------------------
# layout_picture.py   PNG of a placed database, coloured by unit
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG

import struct
import sys
import zlib

import numpy as np
import odb

database_path, png_path = sys.argv[1], sys.argv[2]
width_px = 1200

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units_per_um = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = width_px / die.dx()
height_px = int(die.dy() * scale) + 1
image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)

# Unit colours
colours = {
    "u_sample_buffer":   (70, 130, 180),
    "u_timing_recovery": (255, 140, 0),
    "u_interpolator":    (218, 165, 32),
    "u_matched_filters": (154, 205, 50),
    "u_detector":        (220, 20, 60),
    "u_traceback":       (138, 43, 226),
    "u_output":          (0, 139, 139),
    "u_apb_regs":        (105, 105, 105),
    "u_cfg_bridge":      (105, 105, 105),
    "u_status_bridge":   (105, 105, 105),
    "u_core_regs":       (105, 105, 105),
    "u_mbist":           (47, 79, 79),
}
other = (190, 190, 190)
macro_colour = (30, 30, 90)
keepout_colour = (255, 210, 210)


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    image[y0:y1, x0:x1] = colour


# Keep-out and other hard blockages
for blockage in block.getBlockages():
    if not blockage.isSoft():
        fill(blockage.getBBox(), keepout_colour)

# Cells, then macros on top
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isFiller() or master.getType() == "BLOCK":
        continue
    name = instance.getName()
    colour = other
    for prefix, unit_colour in colours.items():
        if name.startswith(prefix):
            colour = unit_colour
            break
    fill(instance.getBBox(), colour)

for instance in block.getInsts():
    if instance.getMaster().getType() == "BLOCK":
        fill(instance.getBBox(), macro_colour)

# Die outline
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))
header = struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", header))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"wrote {png_path}: {width_px} x {height_px} pixels, die {die.dx() / units_per_um:.2f} x {die.dy() / units_per_um:.2f} um")
