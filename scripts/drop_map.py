# ---------------------------------------------------------------------------
# drop_map.py   PNG of the static drop at every cell pin
# ---------------------------------------------------------------------------
# Run as: python3 scripts/drop_map.py SIGNOFF_OUT SUPPLY_V DIE_W DIE_H PNG
#
# Reads sign-off's ir/VDD.voltage.csv and ir/VSS.voltage.csv. Each pixel
# shows the worst drop of the two rails among the pins that fall in it:
# white at none, yellow at half the limit of 1.6%, red at the limit. The
# scale is drawn below the map.

import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
import bitmap_text  # noqa: E402

out, supply, die_w, die_h, png_path = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), \
    float(sys.argv[4]), sys.argv[5]
LIMIT_PCT = 1.6
width_px = 1026
scale = width_px / die_w
height_px = int(die_h * scale) + 1
drop = np.full((height_px, width_px), -1.0)

for rail in ("VDD", "VSS"):
    path = Path(out) / "ir" / f"{rail}.voltage.csv"
    rows = 0
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            percent = (supply - volts if rail == "VDD" else volts) / supply * 100
            x = min(width_px - 1, int(float(row["X location"]) * scale))
            y = min(height_px - 1, int((die_h - float(row["Y location"])) * scale))
            drop[y, x] = max(drop[y, x], percent)
            rows += 1
    if rows == 0:
        sys.exit(f"{path}: no rows")
    worst = drop.max()
    print(f"{rail}: {rows} pins, worst drop so far {worst:.3f}%")

# Grow each pin over its neighbours, so that rows show as areas
filled = drop.copy()
for dy in (-1, 0, 1):
    for dx in (-1, 0, 1):
        filled = np.maximum(filled, np.roll(np.roll(drop, dy, axis=0), dx, axis=1))


def shade(percent):
    image = np.full(percent.shape + (3,), 255, dtype=np.uint8)
    known = percent >= 0
    share = np.clip(percent / LIMIT_PCT, 0, 1)
    low = np.clip(share / 0.5, 0, 1)
    high = np.clip((share - 0.5) / 0.5, 0, 1)
    image[..., 1] = np.where(known, 255 - 255 * high, 255).astype(np.uint8)
    image[..., 2] = np.where(known, 255 * (1 - low), 255).astype(np.uint8)
    return image


SCALE_PX = 100
image = np.full((height_px + SCALE_PX, width_px, 3), 255, dtype=np.uint8)
image[:height_px] = shade(filled)
image[0, :] = image[height_px - 1, :] = image[:height_px, 0] = image[:height_px, -1] = (0, 0, 0)

# Scale below the map

def text(column, row, words, size=2):
    bitmap_text.draw(image, column, row, words, size=size)


top = height_px + 14
text(16, top, f"Static drop, % of the {supply:.2f} V supply, worse of VDD and VSS at each pin")

left, bar_px, bar_top, bar_height = 30, 540, top + 30, 20
image[bar_top:bar_top + bar_height, left:left + bar_px] = shade(
    np.tile(np.linspace(0, LIMIT_PCT, bar_px), (bar_height, 1)))
image[bar_top - 1, left - 1:left + bar_px + 1] = image[bar_top + bar_height, left - 1:left + bar_px + 1] = (0, 0, 0)
image[bar_top:bar_top + bar_height, left - 1] = image[bar_top:bar_top + bar_height, left + bar_px] = (0, 0, 0)

for tick in np.linspace(0, LIMIT_PCT, 5):
    column = left + min(bar_px - 1, int(round(tick / LIMIT_PCT * bar_px)))
    image[bar_top + bar_height:bar_top + bar_height + 8, column - 1:column + 1] = (0, 0, 0)
    value = f"{tick:g}"
    text(column - len(value) * 6 + 1, bar_top + bar_height + 12, value + "%")
text(left + bar_px + 36, bar_top + 3, f"limit {LIMIT_PCT:g}%, red at or above it")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


data = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, image.shape[0], 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(data, 9)))
    png.write(chunk(b"IEND", b""))
print(f"worst drop {filled.max():.3f}% of {supply} V; wrote {png_path}")
