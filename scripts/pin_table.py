# ---------------------------------------------------------------------------
# pin_table.py   Pin and tap current tables of the integration notes
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/pin_table.py DATABASE SIGNOFF CONFIG RUN PINS TAPS

import csv
import re
import sys
import textwrap
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
import signoff_config  # noqa: E402

database_path, signoff, config_path, run, pins_output, taps_output = sys.argv[1:7]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx() / dbu, die.dy() / dbu


def table(header, rows):
    """A reStructuredText simple table with aligned columns."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(cell.ljust(size) for cell, size in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(size) for cell, size in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        sys.exit(f"pin_table: {bterm.getName()} has {len(boxes)} shapes")
    box = boxes[0]
    x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    edges = [edge for edge, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                        ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    if len(edges) != 1:
        sys.exit(f"pin_table: {bterm.getName()} is not on one edge")
    edge = edges[0]
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    size = y1 - y0 if edge in ("west", "east") else x1 - x0
    pins.append((("west", "south", "east", "north").index(edge), along, bterm.getName(), bterm.getIoType().lower(),
                 box.getTechLayer().getName(), edge, (x0 + x1) / 2, (y0 + y1) / 2, size))
pins.sort()

# ---------------------------------------------------------------------------
# Tap currents
# ---------------------------------------------------------------------------

# Each tap's current is what leaves a window of its stripe around the tap:
# the stripe's own current at both ends of the window, and every via that the
# stripe feeds inside it. The window holds no other source of the rail.
window = 10.0
sources = signoff_config.power_sources(config_path)
if sources is None:
    sys.exit(f"{config_path}: no [power] sources in it or its includes")
currents = {}
for net, points in sources.items():
    segments = []
    with open(Path(signoff) / "ir" / f"{net}.current.csv") as stream:
        reader = csv.reader(stream)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, amperes in reader:
            segments.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(amperes)))
    total = 0.0
    for layer, x, y in points:
        fed = 0.0
        for layer0, x0, y0, layer1, x1, y1, amperes in segments:
            if layer0 == layer1 == layer and abs(x0 - x) < 1e-3 and abs(x1 - x) < 1e-3:
                low, high = min(y0, y1), max(y0, y1)
                if low < y - window < high or low < y + window < high:
                    fed += amperes
            elif (layer0 == layer) != (layer1 == layer):
                px, py = (x0, y0) if layer0 == layer else (x1, y1)
                if abs(px - x) < 3.0 and abs(py - y) < window:
                    fed += amperes
        currents[(net, x)] = fed
        total += fed
    # The taps together must carry the rail's whole current, the analysis's
    # power over the supply voltage (given there to three digits)
    log = (Path(signoff) / "ir" / "VDD.log").read_text()
    watts = float(re.search(r"Total power\s*:\s*(\S+) W", log)[1])
    volts = float(re.search(r"Supply voltage\s*:\s*(\S+) V", log)[1])
    if abs(total - watts / volts) > 0.01 * watts / volts:
        sys.exit(f"pin_table: {net} taps carry {total * 1e3:.2f} mA, against {watts / volts * 1e3:.2f} mA")
    print(f"{net}: {total * 1e3:.2f} mA over {len(points)} taps, {watts / volts * 1e3:.2f} mA from the analysis")

tap_x = [(2 * i + 1) * width / 10 for i in range(5)]
tap_rows = []
for index, x in enumerate(tap_x):
    vdd = min(sources["VDD"], key=lambda point: abs(point[1] - x))
    vss = min(sources["VSS"], key=lambda point: abs(point[1] - x))
    tap_rows.append((str(index + 1), f"{x:,.2f}", f"{currents[('VDD', vdd[1])] * 1e3:.2f}",
                     f"{currents[('VSS', vss[1])] * 1e3:.2f}",
                     f"{currents[('VDD', vdd[1])] * 1.25e3:.2f}", f"{currents[('VSS', vss[1])] * 1.25e3:.2f}"))
vdd_total = sum(value for (net, _), value in currents.items() if net == "VDD")
vss_total = sum(value for (net, _), value in currents.items() if net == "VSS")
tap_rows.append(("all", "", f"{vdd_total * 1e3:.2f}", f"{vss_total * 1e3:.2f}",
                 f"{vdd_total * 1.25e3:.2f}", f"{vss_total * 1.25e3:.2f}"))

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

banner = f".. Generated by scripts/pin_table.py from the final database and sign-off run of {run}. Do not edit."

lines = [banner, ""]
lines += textwrap.wrap(f"The pins of the final database of {run} are listed below, by edge and position "
                       "along it. The table is generated by scripts/pin_table.py. Positions are the centres of "
                       "the pin shapes, from the outline's south-west corner, and the width is measured along "
                       "the edge.", 88) + [""]
lines += table(["Pin", "Direction", "Layer", "Edge", "x (um)", "y (um)", "Width (um)"],
               [(name, direction, layer, edge, f"{x:.2f}", f"{y:.2f}", f"{size:.2f}")
                for _, _, name, direction, layer, edge, x, y, size in pins])
Path(pins_output).write_text("\n".join(lines) + "\n")

lines = [banner, ""]
lines += textwrap.wrap(
    f"The current that each tap feeds into its rail at the peak workload is listed below, from the "
    f"per-segment currents of the sign-off drop analysis of {run}, by scripts/pin_table.py. It is the "
    f"current that leaves {window:.0f} um of the tap's TopMetal1 stripe on either side of the tap, along the "
    "stripe and through the vias that the stripe feeds there. The script checks that the five taps of each "
    "rail add up to the analysis's power over the supply voltage within 1%. The limits of the specification "
    "apply at 1.25 times these figures.", 88) + [""]
lines += table(["Tap", "x (um)", "VDD (mA)", "VSS (mA)", "VDD x 1.25 (mA)", "VSS x 1.25 (mA)"], tap_rows)
Path(taps_output).write_text("\n".join(lines) + "\n")
print(f"wrote {pins_output} ({len(pins)} pins) and {taps_output} ({len(tap_rows) - 1} taps)")
