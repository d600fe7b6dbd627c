# ---------------------------------------------------------------------------
# check_em.py   Supply electromigration against the derated LEF limits
# ---------------------------------------------------------------------------

import csv
import math
import os
import sys

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Peak current is 1.25 times the workload's, and the limit for 125 C and
# 15 years of continuous duty is half the LEF's DC limit
CURRENT_SCALE = 1.25
LIMIT_SHARE   = 0.5

# Least margin under the limit that every layer and via must keep (percent)
MARGIN_TARGET = 10.0

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The solver merges the nodes of a shape that lie closer than ten track
# pitches (at most 10 um), so a via's row can end that far from the via
MERGE_PITCHES = 10
MERGE_LIMIT   = 10.0

BUCKET        = 10.0

failures = []


def fail(message):
    failures.append(message)


# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

# A cut layer's DCCURRENTDENSITY is read per cut, as the specification takes
# the kit's figures, although LEF defines it per square micron.
def lef_limits(path):
    """Derated DC limit of each layer: mA per um of width, or mA per cut."""
    limits, kinds, layer = {}, {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
            elif layer is not None and words == ["END", layer]:
                layer = None
            elif layer is not None and words[:1] == ["TYPE"]:
                kinds[layer] = words[1]
            elif layer is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = LIMIT_SHARE * float(words[2])
    return limits, kinds


# ---------------------------------------------------------------------------
# Supply geometry
# ---------------------------------------------------------------------------

class Index:
    """Boxes by layer in square buckets, for point queries."""

    def __init__(self, dbu):
        self.size = int(BUCKET * dbu)
        self.buckets = {}

    def add(self, layer, box, item):
        for i in range(box[0] // self.size, box[2] // self.size + 1):
            for j in range(box[1] // self.size, box[3] // self.size + 1):
                self.buckets.setdefault((layer, i, j), []).append((box, item))

    def near(self, layer, x, y, reach=0):
        found = {}
        for i in range((x - reach) // self.size, (x + reach) // self.size + 1):
            for j in range((y - reach) // self.size, (y + reach) // self.size + 1):
                for box, item in self.buckets.get((layer, i, j), []):
                    if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                        found[id(item)] = (box, item)
        return list(found.values())


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        boxes.append((box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return boxes


def supply_geometry(block, net):
    """Wires and pins of the net, the metal of its vias, and its via arrays."""
    dbu = block.getDbUnitsPerMicron()
    wires, enclosures, vias, arrays = Index(dbu), Index(dbu), Index(dbu), []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                wires.add(sbox.getTechLayer().getName(), box, box)
                continue
            via = sbox.getTechVia() or sbox.getBlockVia()
            x, y = sbox.getViaXY()
            shapes = via_boxes(via, x, y)
            for layer, box in shapes:
                if layer.getType() == "ROUTING":
                    enclosures.add(layer.getName(), box, box)
            cuts = [(layer, box) for layer, box in shapes if layer.getType() == "CUT"]
            if cuts:
                boxes = [box for _, box in cuts]
                extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                          max(box[2] for box in boxes), max(box[3] for box in boxes))
                array = {"cut": cuts[0][0].getName(), "cuts": len(cuts), "box": extent, "current": 0.0}
                vias.add(via.getBottomLayer().getName(), extent, array)
                arrays.append(array)
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                wires.add(layer.getName(), box, box)
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                box = (pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax())
                wires.add(pin_box.getTechLayer().getName(), box, box)
    return wires, enclosures, vias, arrays


def gap(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def wire_width(index, layer, x, y, horizontal):
    """Joined wires and pins over a point, across the segment.

    A cell's supply pin lies inside the row's rail, and the current at the
    point runs through both, so the narrower pin alone would overstate it.
    """
    sides = [(box[1], box[3]) if horizontal else (box[0], box[2]) for box, _ in index.near(layer, x, y)]
    return max(side[1] for side in sides) - min(side[0] for side in sides) if sides else 0


def via_width(index, layer, x, y, horizontal):
    """Joined via metal over a point, across the segment."""
    sides = [(box[1], box[3]) if horizontal else (box[0], box[2]) for box, _ in index.near(layer, x, y)]
    return max(side[1] for side in sides) - min(side[0] for side in sides) if sides else 0


# ---------------------------------------------------------------------------
# Currents
# ---------------------------------------------------------------------------

def check_net(block, path, limits, kinds):
    net_name = os.path.basename(path).split(".")[0]
    net = block.findNet(net_name)
    tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    if net is None:
        fail(f"{net_name}: no such net in the layout")
        return
    wires, enclosures, vias, arrays = supply_geometry(block, net)

    rows = segments = 0
    unparsed, over, worst = [], [], {}

    def reach(layer):
        return int(min(MERGE_LIMIT * dbu, MERGE_PITCHES * max(1, layer.getPitch())))

    def judge(layer, density, text):
        if layer not in limits:
            fail(f"{net_name}: no DC limit in the LEF for {layer}")
            limits[layer] = math.inf
        if layer not in worst or density > worst[layer][0]:
            worst[layer] = (density, text)
        if density > limits[layer]:
            over.append(layer)

    with open(path, newline="") as handle:
        lines = csv.reader(handle)
        if next(lines, None) != HEADER:
            fail(f"{path}: not a current file of the solver (header)")
            return
        for number, row in enumerate(lines, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
                milliamps = CURRENT_SCALE * abs(float(current)) * 1e3
                bottom, top = tech.findLayer(layer0), tech.findLayer(layer1)
                if bottom is None or top is None:
                    raise ValueError("unknown layer")
            except ValueError as error:
                unparsed.append(f"line {number}: {error}")
                continue
            rows += 1

            # Wire: the solver's width runs across the longer direction. A
            # via's own metal counts only where no wire or pin lies.
            if layer0 == layer1:
                horizontal = abs(x1 - x0) > abs(y1 - y0)
                x, y = (x0 + x1) // 2, (y0 + y1) // 2
                width = (wire_width(wires, layer0, x, y, horizontal) or
                         via_width(enclosures, layer0, x, y, horizontal)) / dbu
                if width <= 0 or (x0, y0) == (x1, y1):
                    unparsed.append(f"line {number}: no {net_name} wire on {layer0} at "
                                    f"({x / dbu:.3f}, {y / dbu:.3f})")
                    continue
                segments += 1
                judge(layer0, milliamps / width,
                      f"{milliamps:8.3f} mA in {width:7.3f} um at ({x / dbu:.3f}, {y / dbu:.3f})")
                continue

            # Via: the solver joins the nodes of neighbouring cuts, so a row
            # can carry part of an array or several arrays. Its current goes
            # to the nearest array between its layers, which errs high.
            if bottom.getRoutingLevel() > top.getRoutingLevel():
                bottom, top, x0, y0, x1, y1 = top, bottom, x1, y1, x0, y0
            if top.getRoutingLevel() != bottom.getRoutingLevel() + 1:
                unparsed.append(f"line {number}: {layer0} to {layer1} is neither a wire nor a via")
                continue
            nearby = [array for _, array in vias.near(bottom.getName(), x0, y0, max(reach(bottom), reach(top)))]
            if not nearby:
                unparsed.append(f"line {number}: no {net_name} via on {bottom.getName()} near "
                                f"({x0 / dbu:.3f}, {y0 / dbu:.3f})")
                continue
            nearest = min(nearby, key=lambda array: gap(array["box"], x0, y0) + gap(array["box"], x1, y1))
            nearest["current"] += milliamps

    # Vias: each array's current spread over its cuts
    carrying = [array for array in arrays if array["current"] > 0]
    for array in carrying:
        box = array["box"]
        judge(array["cut"], array["current"] / array["cuts"],
              f"{array['current']:8.3f} mA in {array['cuts']:4d} cuts at "
              f"({(box[0] + box[2]) / 2 / dbu:.3f}, {(box[1] + box[3]) / 2 / dbu:.3f})")

    # Worst segment or array of each layer
    print(f"{net_name}: {rows} rows, {segments} wire segments, {len(carrying)} via arrays")
    print(f"{'layer':10s} {'worst':>9s} {'limit':>7s} {'margin':>8s}   current x{CURRENT_SCALE}")
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        density, text = worst[layer]
        unit = "mA/cut" if kinds.get(layer) == "CUT" else "mA/um"
        margin = 100 * (1 - density / limits[layer])
        print(f"{layer:10s} {density:9.3f} {limits[layer]:7.3f} {margin:7.1f}%   {text}  ({unit})")
        if 0 <= margin < MARGIN_TARGET:
            fail(f"{layer} of {net_name}: least margin {margin:.1f}% at {text.split(' at ')[-1]}, "
                 f"under the target of {MARGIN_TARGET:g}%")
    if rows == 0:
        fail(f"{path}: no currents")
    for text in unparsed[:10]:
        fail(f"{path} {text}")
    if len(unparsed) > 10:
        fail(f"{path}: {len(unparsed)} lines not understood in all")
    for layer in sorted(set(over)):
        fail(f"{layer} of {net_name}: {over.count(layer)} {'arrays' if kinds.get(layer) == 'CUT' else 'segments'} "
             f"over the limit of {limits[layer]:g}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        print("usage: check_em.py TECH_LEF LAYOUT NET.current.csv ...")
        return 2
    limits, kinds = lef_limits(sys.argv[1])
    if not limits:
        fail(f"{sys.argv[1]}: no DCCURRENTDENSITY found")

    # Layout: the database that the drop was solved on, or a DEF
    database = odb.dbDatabase.create()
    layout = sys.argv[2]
    if layout.endswith(".def") and os.path.isfile(layout):
        odb.read_lef(database, sys.argv[1])
        odb.read_def(database.getTech(), layout)
    elif os.path.isfile(layout):
        odb.read_db(database, layout)
    if database.getChip() is None:
        fail(f"cannot read the layout {layout}")
    else:
        block = database.getChip().getBlock()
        for path in sys.argv[3:]:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail(f"{path}: missing or empty")
            else:
                check_net(block, path, limits, kinds)

    for message in failures:
        print(f"FAIL {message}")
    print(f"electromigration check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
