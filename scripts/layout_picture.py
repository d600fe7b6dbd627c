# ---------------------------------------------------------------------------
# layout_picture.py   PNG of a placed database, coloured by unit
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG [CONFIG]
#           [--mark FILE | --mark-new START_DATABASE] [--mark-label TEXT] [--wires FILE]

import argparse
import collections
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).parent))
import bitmap_text  # noqa: E402
import signoff_config  # noqa: E402

parser = argparse.ArgumentParser(prog="layout_picture.py")
parser.add_argument("database")
parser.add_argument("png")
parser.add_argument("config", nargs="?", default="signoff/cyanite_sync.toml")
marking = parser.add_mutually_exclusive_group()
marking.add_argument("--mark", metavar="FILE", help="instance names to mark, one a line")
marking.add_argument("--mark-new", metavar="START_DATABASE", help="mark every instance that START_DATABASE lacks")
parser.add_argument("--mark-label", metavar="TEXT", help="legend text of the marked cells")
parser.add_argument("--wires", metavar="FILE", help="segments to draw, LAYER X0 Y0 X1 Y1 in DBU a line")
arguments = parser.parse_args(sys.argv[1:])
database_path, png_path, config_path = arguments.database, arguments.png, arguments.config

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units_per_um = block.getDbUnitsPerMicron()
die = block.getDieArea()
instances = [instance for instance in block.getInsts() if not instance.getMaster().isFiller()]

# Cells to mark
marked, mark_label = [], None
if arguments.mark:
    names = {instance.getName() for instance in instances}
    with open(arguments.mark) as listing:
        wanted = [words[0] for words in (line.split("#")[0].split() for line in listing) if words]
    unknown = [name for name in wanted if name not in names]
    if unknown:
        sys.exit(f"{arguments.mark}: {len(unknown)} not in {database_path}: {' '.join(unknown[:5])}")
    wanted = set(wanted)
    marked = [instance for instance in instances if instance.getName() in wanted]
    mark_label = arguments.mark_label or "marked cells"
elif arguments.mark_new:
    start = odb.dbDatabase.create()
    odb.read_db(start, arguments.mark_new)
    start_names = {instance.getName() for instance in start.getChip().getBlock().getInsts()}
    marked = [instance for instance in instances if instance.getName() not in start_names]
    gone = len(start_names - {instance.getName() for instance in block.getInsts()})
    print(f"{len(marked)} cells not in {arguments.mark_new}, {gone} of its instances not here")
    mark_label = arguments.mark_label or "new cells"

unplaced = [instance.getName() for instance in marked if not instance.isPlaced()]
if unplaced:
    print(f"{len(unplaced)} marked cells are not placed and not drawn, first {unplaced[0]}")
marked = [instance for instance in marked if instance.isPlaced()]
mark_entry = f"{mark_label} ({len(marked)})" if mark_label else ""
wires = []
if arguments.wires:
    with open(arguments.wires) as listing:
        for words in (line.split("#")[0].split() for line in listing):
            if words:
                wires.append(tuple(int(word) for word in words[1:5]))
wire_length = sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in wires) / units_per_um
wire_entry = f"new wiring ({wire_length:.0f} um)"

width_px = 1200
legend_px = max(250, 54 + 12 * len(mark_entry), 54 + 12 * len(wire_entry) if wires else 0)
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


# The square leaves the marked cell visible inside it, so that cells of
# a cluster can still be told apart.
def mark(x, y, half, colour):
    column, row = pixel(x, y)

    def region(size):
        return (slice(max(row - size, 0), min(row + size + 1, height_px)),
                slice(max(column - size, 0), min(column + size + 1, width_px)))

    inside = image[region(half - 4)].copy()
    image[region(half)] = (0, 0, 0)
    image[region(half - 1)] = colour
    image[region(half - 3)] = (0, 0, 0)
    image[region(half - 4)] = inside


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


# Supply taps from the sign-off configuration or a file that it includes
sources = signoff_config.power_sources(config_path)
if sources is None:
    sys.exit(f"{config_path}: no [power] sources in it or its includes")
tap_colours = {"VDD": (255, 0, 0), "VSS": (0, 0, 255)}
for net_name, points in sources.items():
    for _, x, y in points:
        square(x * units_per_um, y * units_per_um, 4, tap_colours.get(net_name, (0, 0, 0)))

# New wiring, under the marked cells
wire_colour = (0, 170, 0)
for x0, y0, x1, y1 in wires:
    line((x0, y0), (x1, y1), wire_colour)

# Marked cells
mark_colour = (255, 0, 255)
for instance in marked:
    fill(instance.getBBox(), mark_colour)
for instance in marked:
    box = instance.getBBox()
    mark((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, 8, mark_colour)
if mark_label:
    print(f"{len(marked)} cells marked as {mark_label}")

# Die outline
image[0, :width_px] = image[-1, :width_px] = image[:, 0] = image[:, width_px - 1] = (0, 0, 0)

# ---------------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------------



def text(column, row, words, colour=(0, 0, 0), size=2):
    bitmap_text.draw(image, column, row, words.upper(), colour, size)


entries = [(colour, label) for colour, label in zip(colours, labels)]
entries += [(keepout_colour, "PLL keep-out"), (tap_colours["VDD"], "VDD tap"), (tap_colours["VSS"], "VSS tap"),
            ((255, 255, 255), "clk pin"), (None, "clock root")]
if mark_label:
    entries.append((mark_colour, mark_entry))
if wires:
    entries.append((wire_colour, wire_entry))
row = 20
for colour, label in entries:
    column = width_px + 16
    if colour == mark_colour:
        image[row:row + 18, column:column + 18] = (0, 0, 0)
        image[row + 1:row + 17, column + 1:column + 17] = mark_colour
        image[row + 3:row + 15, column + 3:column + 15] = (0, 0, 0)
        image[row + 4:row + 14, column + 4:column + 14] = (255, 255, 255)
        image[row + 7:row + 11, column + 7:column + 11] = mark_colour
    elif colour is None:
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
