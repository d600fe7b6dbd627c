# ---------------------------------------------------------------------------
# layout_picture.py   PNG of a placed database, coloured by unit
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG [CONFIG]

import collections
import struct
import sys
import tomllib
import zlib

import numpy as np
import odb

database_path, png_path = sys.argv[1], sys.argv[2]
config_path = sys.argv[3] if len(sys.argv) > 3 else "signoff/cyanite_sync.toml"
width_px = 1200
legend_px = 250

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units_per_um = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = width_px / die.dx()
height_px = int(die.dy() * scale) + 1
image = np.full((height_px, width_px + legend_px, 3), 255, dtype=np.uint8)

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

#   label              colour            top-level instances
units = [
    ("sample buffer",   (70, 130, 180),   ["u_sample_buffer"]),
    ("interpolator",    (218, 165, 32),   ["u_interpolator"]),
    ("matched filters", (154, 205, 50),   ["u_matched_filters"]),
    ("detector",        (220, 20, 60),    ["u_detector"]),
    ("timing recovery", (255, 140, 0),    ["u_timing_recovery"]),
    ("traceback",       (138, 43, 226),   ["u_traceback"]),
    ("output",          (0, 139, 139),    ["u_output"]),
    ("control",         (120, 120, 120),  ["u_apb_regs", "u_cfg_bridge", "u_status_bridge", "u_core_regs",
                                           "u_core_reset", "u_dc_reset", "u_apb_reset", "u_dc_reset_bridge",
                                           "u_flush_ctrl"]),
    ("memory test",     (85, 107, 47),    ["u_mbist"]),
]
unit_of_prefix = {prefix: index for index, (_, _, prefixes) in enumerate(units) for prefix in prefixes}
clock_tree = len(units)
top_level = len(units) + 1
colours = [colour for _, colour, _ in units] + [(0, 0, 0), (200, 200, 200)]
labels = [label for label, _, _ in units] + ["clock tree", "top level"]
keepout_colour = (255, 215, 215)


def unit_of_name(name):
    head = name.replace("\\", "").split(".", 1)[0]
    return unit_of_prefix.get(head)


def driven_nets(instance):
    return [term.getNet() for term in instance.getITerms()
            if term.isOutputSignal() and term.getNet() is not None]


# Cells keep their unit's prefix only where synthesis kept a register or a
# named wire. The rest, and every buffer that the flow added, take the unit
# that most of their neighbours on small signal nets belong to.
instances = [instance for instance in block.getInsts() if not instance.getMaster().isFiller()]
unit = {}
for instance in instances:
    nets = driven_nets(instance)
    if any(net.getSigType() == "CLOCK" for net in nets) and instance.getMaster().getType() != "BLOCK" \
            and unit_of_name(instance.getName()) is None:
        unit[instance.getName()] = clock_tree
        continue
    found = unit_of_name(instance.getName())
    if found is None:
        found = next((unit_of_name(net.getName()) for net in nets if unit_of_name(net.getName()) is not None), None)
    if found is not None:
        unit[instance.getName()] = found

neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    names = [term.getInst().getName() for term in net.getITerms()]
    if 1 < len(names) <= 32:
        for name in names:
            neighbours[name].extend(other for other in names if other != name)

for _ in range(64):
    found = {}
    for instance in instances:
        name = instance.getName()
        if name in unit:
            continue
        votes = collections.Counter(unit[other] for other in neighbours[name]
                                    if other in unit and unit[other] != clock_tree)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

def pixel(x, y):
    return int((x - die.xMin()) * scale), int((die.yMax() - y) * scale)


def fill(box, colour):
    x0, y0 = pixel(box.xMin(), box.yMax())
    x1, y1 = pixel(box.xMax(), box.yMin())
    image[y0:max(y0 + 1, y1), x0:max(x0 + 1, x1)] = colour


def square(x, y, half, colour):
    column, row = pixel(x, y)
    image[max(row - half - 1, 0):row + half + 2, max(column - half - 1, 0):column + half + 2] = (0, 0, 0)
    image[max(row - half, 0):row + half + 1, max(column - half, 0):column + half + 1] = colour


def ring(x, y, radius, colour, width=2):
    column, row = pixel(x, y)
    rows, columns = np.ogrid[:height_px, :width_px]
    distance = np.sqrt((rows - row) ** 2 + (columns - column) ** 2)
    image[:, :width_px][(distance >= radius - width) & (distance <= radius)] = colour


def line(start, end, colour):
    (x0, y0), (x1, y1) = pixel(*start), pixel(*end)
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        column = x0 + (x1 - x0) * step // steps
        row = y0 + (y1 - y0) * step // steps
        image[max(row - 1, 0):row + 1, max(column - 1, 0):column + 1] = colour


# Keep-out and other hard blockages
for blockage in block.getBlockages():
    if not blockage.isSoft():
        fill(blockage.getBBox(), keepout_colour)

# Cells, then macros in a darker shade of their unit
for instance in instances:
    if instance.getMaster().getType() != "BLOCK":
        fill(instance.getBBox(), colours[unit.get(instance.getName(), top_level)])
for instance in instances:
    if instance.getMaster().getType() == "BLOCK":
        colour = colours[unit.get(instance.getName(), top_level)]
        box = instance.getBBox()
        fill(box, tuple(value // 2 for value in colour))
        x0, y0 = pixel(box.xMin(), box.yMax())
        x1, y1 = pixel(box.xMax(), box.yMin())
        image[y0, x0:x1] = image[y1 - 1, x0:x1] = image[y0:y1, x0] = image[y0:y1, x1 - 1] = (0, 0, 0)

# Clock root: the clk pin and the tree's root buffer, the first cell after
# the pin whose output fans out
clock_port = block.findBTerm("clk")
pin_box = clock_port.getBBox()
pin_point = ((pin_box.xMin() + pin_box.xMax()) // 2, (pin_box.yMin() + pin_box.yMax()) // 2)
net, root = clock_port.getNet(), None
for _ in range(16):
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    if len(loads) != 1:
        break
    root = loads[0].getInst()
    outputs = driven_nets(root)
    if len(outputs) != 1:
        break
    net = outputs[0]
if root is not None:
    box = root.getBBox()
    root_point = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    line(pin_point, root_point, (0, 0, 0))
    ring(*root_point, 9, (0, 0, 0), 3)
    print(f"clock root {root.getName()} ({root.getMaster().getName()}) at "
          f"({root_point[0] / units_per_um:.1f}, {root_point[1] / units_per_um:.1f}) um")
else:
    print("clock root: the clk pin drives its sinks directly, no tree yet")
square(*pin_point, 5, (255, 255, 255))
print(f"clk pin at ({pin_point[0] / units_per_um:.1f}, {pin_point[1] / units_per_um:.1f}) um")

# Supply taps from the sign-off configuration
sources = tomllib.loads(open(config_path).read())["power"]["sources"]
tap_colours = {"VDD": (255, 0, 0), "VSS": (0, 0, 255)}
for net_name, points in sources.items():
    for _, x, y in points:
        square(x * units_per_um, y * units_per_um, 4, tap_colours.get(net_name, (0, 0, 0)))

# Die outline
image[0, :width_px] = image[-1, :width_px] = image[:, 0] = image[:, width_px - 1] = (0, 0, 0)

# ---------------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------------

# 5 x 7 glyphs, one byte a column, the top row in bit 0
glyphs = {
    "A": "7c1211127c", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f021c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "2649494932", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543", " ": "0000000000", "-": "0808080808", "(": "001c224100", ")": "0041221c00",
}


def text(column, row, words, colour=(0, 0, 0), size=2):
    for index, character in enumerate(words.upper()):
        columns = bytes.fromhex(glyphs.get(character, glyphs[" "]))
        for offset, bits in enumerate(columns):
            for bit in range(7):
                if bits >> bit & 1:
                    x = column + (index * 6 + offset) * size
                    y = row + bit * size
                    image[y:y + size, x:x + size] = colour


entries = [(colour, label) for colour, label in zip(colours, labels)]
entries += [(keepout_colour, "PLL keep-out"), (tap_colours["VDD"], "VDD tap"), (tap_colours["VSS"], "VSS tap"),
            ((255, 255, 255), "clk pin"), (None, "clock root")]
row = 20
for colour, label in entries:
    column = width_px + 16
    if colour is None:
        rows, columns = np.ogrid[:18, :18]
        mask = np.abs(np.sqrt((rows - 8.5) ** 2 + (columns - 8.5) ** 2) - 7) <= 1.5
        image[row:row + 18, column:column + 18][mask] = (0, 0, 0)
    else:
        image[row:row + 18, column:column + 18] = (0, 0, 0)
        image[row + 2:row + 16, column + 2:column + 16] = colour
    text(column + 28, row + 2, label)
    row += 28

counts = collections.Counter(unit.get(instance.getName(), top_level) for instance in instances)
for index, label in enumerate(labels):
    print(f"{label:16s} {counts[index]:7d} cells")


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


total_px = width_px + legend_px
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))
header = struct.pack(">IIBBBBB", total_px, height_px, 8, 2, 0, 0, 0)
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", header))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"wrote {png_path}: {total_px} x {height_px} pixels, die {die.dx() / units_per_um:.2f} x {die.dy() / units_per_um:.2f} um")
