# ---------------------------------------------------------------------------
# em_map.py   PNG of supply current density on Metal1 and Metal5
# ---------------------------------------------------------------------------
# Run as: openroad -no_init -no_splash -exit -python scripts/em_map.py
#           TECH_LEF LAYOUT IR_DIR PNG [X0 Y0 X1 Y1]
#
# Reads sign-off's ir/VDD.current.csv and ir/VSS.current.csv with the layout
# that the drop was solved on, and draws each wire segment across its joined
# width. The left panel is Metal1, the right Metal5. Colour runs from white
# through yellow at half the derated limit to red at the limit, a segment
# over the limit is black, and grey is no supply wire. The window defaults to
# the centre tap. The scale and each panel's limit are drawn below the panels.

import csv
import os
import struct
import sys
import zlib

import numpy as np
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bitmap_text  # noqa: E402
from check_em import CURRENT_SCALE, lef_limits, supply_geometry  # noqa: E402

LAYERS = ("Metal1", "Metal5")
UM_PER_PIXEL = 0.25
GAP_PIXELS = 12
SCALE_PIXELS = 190
TEXT_SIZE = 3
NO_WIRE = (215, 215, 215)


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def across(index, layer, x, y, horizontal):
    """Extent of the joined wires over a point, across the segment."""
    sides = [(box[1], box[3]) if horizontal else (box[0], box[2]) for box, _ in index.near(layer, x, y)]
    if not sides:
        return None
    return min(side[0] for side in sides), max(side[1] for side in sides)


def paint(panel, window, box, value):
    x0, y0, x1, y1 = window
    height = panel.shape[0]
    left = int((box[0] - x0) / UM_PER_PIXEL)
    right = max(left + 1, int(round((box[2] - x0) / UM_PER_PIXEL)))
    top = height - max(1, int(round((box[3] - y0) / UM_PER_PIXEL)))
    bottom = height - int((box[1] - y0) / UM_PER_PIXEL)
    bottom = max(bottom, top + 1)
    left, right = max(left, 0), min(right, panel.shape[1])
    top, bottom = max(top, 0), min(bottom, height)
    if left < right and top < bottom:
        region = panel[top:bottom, left:right]
        np.maximum(region, value, out=region)


# ---------------------------------------------------------------------------
# Currents
# ---------------------------------------------------------------------------

def draw_net(block, path, window, limits, panels, worst):
    net = block.findNet(os.path.basename(path).split(".")[0])
    if net is None:
        sys.exit(f"{path}: no such net in the layout")
    dbu = block.getDbUnitsPerMicron()
    wires, enclosures, _, _ = supply_geometry(block, net)
    x0, y0, x1, y1 = window
    rows = 0
    with open(path, newline="") as handle:
        lines = csv.reader(handle)
        next(lines)
        for layer0, ax, ay, layer1, bx, by, current in lines:
            if layer0 != layer1 or layer0 not in LAYERS:
                continue
            ax, ay, bx, by = (float(value) for value in (ax, ay, bx, by))
            if max(ax, bx) < x0 or min(ax, bx) > x1 or max(ay, by) < y0 or min(ay, by) > y1:
                continue
            horizontal = abs(bx - ax) > abs(by - ay)
            x, y = round((ax + bx) / 2 * dbu), round((ay + by) / 2 * dbu)
            extent = across(wires, layer0, x, y, horizontal) or across(enclosures, layer0, x, y, horizontal)
            if extent is None or extent[1] <= extent[0]:
                continue
            width = (extent[1] - extent[0]) / dbu
            density = CURRENT_SCALE * abs(float(current)) * 1e3 / width
            ratio = density / limits[layer0]
            if horizontal:
                box = (min(ax, bx), extent[0] / dbu, max(ax, bx), extent[1] / dbu)
            else:
                box = (extent[0] / dbu, min(ay, by), extent[1] / dbu, max(ay, by))
            paint(panels[layer0], window, box, ratio)
            if density > worst[layer0][0]:
                worst[layer0] = (density, net.getName(), (ax + bx) / 2, (ay + by) / 2, width)
            rows += 1
    if rows == 0:
        sys.exit(f"{path}: no {' or '.join(LAYERS)} segment in the window")


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

def colour(ratio):
    image = np.full(ratio.shape + (3,), 255, dtype=np.uint8)
    known = ratio >= 0
    low = np.clip(ratio / 0.5, 0, 1)
    high = np.clip((ratio - 0.5) / 0.5, 0, 1)
    image[..., 1] = (255 - 255 * high).astype(np.uint8)
    image[..., 2] = (255 * (1 - low)).astype(np.uint8)
    image[~known] = NO_WIRE
    image[ratio > 1] = (0, 0, 0)
    return image


def frame(image, top, left, bottom, right):
    image[top, left:right] = image[bottom - 1, left:right] = (0, 0, 0)
    image[top:bottom, left] = image[top:bottom, right - 1] = (0, 0, 0)


def text(image, column, row, words, size=TEXT_SIZE):
    bitmap_text.draw(image, column, row, words, size=size)


def scale(panel_width, window, limits):
    """Layer names under the panels, then the colour bar, as a strip of its own."""
    x0, y0, x1, y1 = window
    title = (f"Supply current density at {CURRENT_SCALE:g} x peak, % of the derated limit, "
             f"window ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um")
    names = [f"{layer}, 100% = {limits[layer]:g} mA/um" for layer in LAYERS]
    swatches = (((0, 0, 0), "over the limit"), (NO_WIRE, "no supply wire"))
    glyph = 6 * TEXT_SIZE
    bar_width, bar_height = 1000, 30
    swatch_width = sum(bar_height + 16 + (len(label) + 4) * glyph for _, label in swatches)
    width = max(2 * panel_width + GAP_PIXELS, len(title) * glyph + 24, 30 + bar_width + 80 + swatch_width)

    # Names side by side where the panels are wide enough, else one a line
    stacked = max(len(name) for name in names) * glyph + 24 > panel_width + GAP_PIXELS
    row = 60 if not stacked else 30 * len(LAYERS) + 30
    strip = np.full((SCALE_PIXELS + row - 60, width, 3), 255, dtype=np.uint8)
    for index, name in enumerate(names):
        if stacked:
            text(strip, 12, 12 + 30 * index, name)
        else:
            text(strip, index * (panel_width + GAP_PIXELS) + 12, 12, name)

    text(strip, 12, row, title)

    left, bar_top = 30, row + 42
    strip[bar_top:bar_top + bar_height, left:left + bar_width] = colour(
        np.tile(np.linspace(0, 1, bar_width), (bar_height, 1)))
    frame(strip, bar_top - 1, left - 1, bar_top + bar_height + 1, left + bar_width + 1)
    for percent in range(0, 101, 25):
        column = left + min(bar_width - 1, percent * bar_width // 100)
        strip[bar_top + bar_height:bar_top + bar_height + 10, column - 1:column + 2] = (0, 0, 0)
        text(strip, column - len(str(percent)) * glyph // 2 + TEXT_SIZE, bar_top + bar_height + 16, f"{percent}%")

    column = left + bar_width + 80
    for swatch, label in swatches:
        strip[bar_top:bar_top + bar_height, column:column + bar_height] = swatch
        frame(strip, bar_top - 1, column - 1, bar_top + bar_height + 1, column + bar_height + 1)
        text(strip, column + bar_height + 16, bar_top + 3, label)
        column += bar_height + 16 + (len(label) + 4) * glyph
    return strip


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, image):
    height, width = image.shape[:2]
    data = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(data, 9)))
        png.write(chunk(b"IEND", b""))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (5, 9):
        print("usage: em_map.py TECH_LEF LAYOUT IR_DIR PNG [X0 Y0 X1 Y1]")
        return 2
    tech_lef, layout, ir_dir, png_path = sys.argv[1:5]
    limits, _ = lef_limits(tech_lef)
    database = odb.dbDatabase.create()
    odb.read_db(database, layout)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Centre tap: the middle of the die on its centerline
    die = block.getDieArea()
    if len(sys.argv) == 9:
        window = tuple(float(value) for value in sys.argv[5:9])
    else:
        x, y = (die.xMax() + die.xMin()) / 2 / dbu, (die.yMax() + die.yMin()) / 2 / dbu
        window = (x - 180, y - 110, x + 180, y + 110)

    width = int(round((window[2] - window[0]) / UM_PER_PIXEL))
    height = int(round((window[3] - window[1]) / UM_PER_PIXEL))
    panels = {layer: np.full((height, width), -1.0) for layer in LAYERS}
    worst = {layer: (0.0, None, 0, 0, 0) for layer in LAYERS}
    for net in ("VDD", "VSS"):
        draw_net(block, os.path.join(ir_dir, f"{net}.current.csv"), window, limits, panels, worst)

    strip = scale(width, window, limits)
    image = np.full((height + strip.shape[0], strip.shape[1], 3), 255, dtype=np.uint8)
    for index, layer in enumerate(LAYERS):
        left = index * (width + GAP_PIXELS)
        image[:height, left:left + width] = colour(panels[layer])
        frame(image, 0, left, height, left + width)
    image[height:] = strip
    write_png(png_path, image)

    print(f"window ({window[0]:.2f}, {window[1]:.2f}) to ({window[2]:.2f}, {window[3]:.2f}) um, "
          f"{UM_PER_PIXEL} um a pixel, current x{CURRENT_SCALE}")
    for layer in LAYERS:
        density, net, x, y, segment_width = worst[layer]
        print(f"{layer:8s} worst {density:6.3f} mA/um against {limits[layer]:g} ({net} at "
              f"({x:.3f}, {y:.3f}), {segment_width:.3f} um wide)")
    print(f"wrote {png_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
