# ---------------------------------------------------------------------------
# check_spares.py   Spare cell groups against the flow's settings
# ---------------------------------------------------------------------------

import fnmatch
import math
import re
import sys
from collections import defaultdict, deque

import odb

failures = []


def fail(message):
    failures.append(message)


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    needed = ["SPARE_PREFIX", "SPARE_CELLS", "SPARE_CLOCK_GATE", "SPARE_GROUPS", "SPARE_REACH",
              "SPARE_FANOUT", "TIE_LOW", "TIE_HIGH", "MACRO_HALO", "SPARE_AREAS", "SPARE_AREA_GROUPS",
              "SPARE_AREA_REACH", "SPARE_AREA_CELLS", "SPARE_OBSTRUCTION_LAYER", "SPARE_CLOCK_NEIGHBOURS",
              "SPARE_CLOCK_REACH"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise SystemExit(f"settings: {', '.join(missing)} missing from {path}")
    return settings


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def farthest(points, centres):
    # Largest distance from a point to its nearest group, through a grid of
    # buckets of the groups
    size = 100.0
    buckets = defaultdict(list)
    for x, y in centres:
        buckets[(int(x // size), int(y // size))].append((x, y))
    worst, where = 0.0, None
    for x, y in points:
        bx, by = int(x // size), int(y // size)
        best = math.inf
        ring = 0
        while ring * size < best + size and ring < 40:
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) != ring:
                        continue
                    for gx, gy in buckets.get((i, j), ()):
                        best = min(best, math.hypot(x - gx, y - gy))
            ring += 1
        if best > worst:
            worst, where = best, (x, y)
    return worst, where


def row_points(block, dbu):
    points = []
    for row in block.getRows():
        x0, y0, x1, y1 = box_um(row.getBBox(), dbu)
        count = int((x1 - x0) / 2.0)
        points += [(x0 + 2.0 * i, (y0 + y1) / 2) for i in range(count + 1)]
        points.append((x1, (y0 + y1) / 2))
    return points


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def driver_master(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    for other in net.getITerms():
        if other.isOutputSignal():
            return other.getInst().getMaster().getName()
    return None


def input_pins(inst):
    return [i for i in inst.getITerms()
            if i.getMTerm().getIoType() == "INPUT" and i.getMTerm().getSigType() in ("SIGNAL", "CLOCK")]


# ---------------------------------------------------------------------------
# Spares in use
# ---------------------------------------------------------------------------

def in_use(insts, settings):
    # A spare is in use when an input other than a clock has left its tie
    # net, a flop's clock has left the group's gate, or an output drives a
    # load. Tie cells and the gate's GCLK never count.
    ties = (settings["TIE_LOW"][0], settings["TIE_HIGH"][0])
    gate_master = settings["SPARE_CLOCK_GATE"][0]
    gates = [inst for inst in insts if inst.getMaster().getName() == gate_master]
    gated = gates[0].findITerm("GCLK").getNet() if len(gates) == 1 else None
    used = []
    for inst in insts:
        master = inst.getMaster().getName()
        if master in ties:
            continue
        inputs = [i for i in input_pins(inst) if i.getMTerm().getSigType() != "CLOCK"]
        moved = any(driver_master(iterm) not in ties for iterm in inputs)
        clock = inst.findITerm("CLK")
        if clock is not None and master != gate_master and gated is not None and clock.getNet() is not None:
            moved = moved or clock.getNet().getName() != gated.getName()
        loads = master != gate_master and any(
            len(iterm.getNet().getITerms()) + len(iterm.getNet().getBTerms()) > 1
            for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None)
        if moved or loads:
            used.append(inst)
    return used


def clock_port(net):
    # Port behind a net through buffers and inverters
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().findITerm("A") is None:
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            return None
    return None


def scan_neighbour(net, pin):
    # The scan flop on the other end of a chain link: the driver of the
    # flop's SCD net, or the reader of its Q net
    if net is None:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.findITerm("SCD") is None:
            continue
        if pin == "Q" and iterm.isOutputSignal() or pin == "SCD" and iterm.getMTerm().getName() == "SCD":
            return inst
    return None


def buffer_root(net):
    # The net at the root of the buffer tree that a net belongs to, so that
    # a flop may take any copy of a reset or scan enable with a free slot
    for _ in range(64):
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return net
        source = drivers[0].getInst().findITerm("A").getNet()
        if source is None:
            return net
        net = source
    return net


def check_used_flop(inst, settings):
    # A flop in use sits on a pclk leaf net within the fanout limit, linked
    # into the chain between two flops of that leaf, and on the buffer trees
    # of their reset and scan enable
    fanout = int(settings["SPARE_FANOUT"][0])
    name = inst.getName()
    leaf = inst.findITerm("CLK").getNet()
    if leaf is None or clock_port(leaf) != "pclk":
        fail(f"{name}/CLK: on {leaf.getName() if leaf else 'no net'}, not on a pclk leaf net")
        return
    sinks = [i for i in leaf.getITerms() if i.isInputSignal()]
    if len(sinks) > fanout:
        fail(f"{name}/CLK: leaf net {leaf.getName()} has {len(sinks)} loads, over the fanout limit of {fanout}")
    before = scan_neighbour(inst.findITerm("SCD").getNet(), "Q")
    after = scan_neighbour(inst.findITerm("Q").getNet(), "SCD")
    for role, other in (("scan input from", before), ("scan output to", after)):
        if other is None:
            fail(f"{name}: no {role} a scan flop")
            continue
        clock = other.findITerm("CLK").getNet()
        if clock is None or clock.getName() != leaf.getName():
            fail(f"{name}: {role} {other.getName()}, which is not on {leaf.getName()}")
        for pin in ("RESET_B", "SCE"):
            own, theirs = inst.findITerm(pin).getNet(), other.findITerm(pin).getNet()
            if own is None or theirs is None or buffer_root(own).getName() != buffer_root(theirs).getName():
                fail(f"{name}/{pin}: not on the buffer tree of {other.getName()}/{pin}")
    print(f"{name}: on {leaf.getName()} ({len(sinks)} sinks), chain link "
          f"{before.getName() if before else '?'} -> {name} -> {after.getName() if after else '?'}")


# ---------------------------------------------------------------------------
# Clock of the neighbours
# ---------------------------------------------------------------------------

def clock_source(net):
    # Port behind a clock net, through buffers, inverters and clock gates
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("A") or inst.findITerm("CLK")
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def pin_xy(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        x, y = iterm.getInst().getLocation()
    return x, y


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def check_gate_clock(gate, registers, settings, dbu):
    prefix = settings["SPARE_PREFIX"][0] + "_"
    # After the tree, the gate's CLK is on a leaf net of the clock that most
    # of its nearest registers use, within reach of the leaf's nearest pin
    count = int(settings["SPARE_CLOCK_NEIGHBOURS"][0])
    reach = float(settings["SPARE_CLOCK_REACH"][0])
    clock = gate.findITerm("CLK")
    x, y = pin_xy(clock)
    nearest = sorted(registers, key=lambda entry: abs(entry[0] - x) + abs(entry[1] - y))[:count]
    votes = defaultdict(int)
    for entry in nearest:
        votes[entry[2]] += 1
    # A tie leaves every clock of the most votes right
    most = max(votes.values()) if votes else 0
    tied = sorted(name for name in votes if votes[name] == most)
    wanted = tied[0] if tied else None
    net = clock.getNet()
    if net is None:
        fail(f"{gate.getName()}/CLK: open")
        return None
    source = clock_source(net)
    drivers = [i.getInst().getMaster().getName() for i in net.getITerms() if i.isOutputSignal()]
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if source not in tied:
        fail(f"{gate.getName()}/CLK: on {net.getName()} of {source}, while {votes[wanted]} of its "
             f"{len(nearest)} nearest registers use {wanted}")
    trunk = any(is_buffer(i.getInst().getMaster().getName()) or
                (i.getInst().findITerm("GCLK") is not None and not i.getInst().getName().startswith(prefix))
                for i in loads)
    if not drivers or not is_buffer(drivers[0]) or trunk:
        fail(f"{gate.getName()}/CLK: on {net.getName()}, which is not a leaf net of a built tree")
    if len(loads) > int(settings["SPARE_FANOUT"][0]):
        fail(f"{gate.getName()}/CLK: leaf net {net.getName()} has {len(loads)} loads, "
             f"over the fanout limit of {settings['SPARE_FANOUT'][0]}")
    others = [pin_xy(i) for i in net.getITerms() if i != clock]
    distance = min((abs(px - x) + abs(py - y)) / dbu for px, py in others) if others else math.inf
    if distance > reach:
        fail(f"{gate.getName()}/CLK: {distance:.1f} um from the nearest pin of {net.getName()}, over {reach:g} um")
    return source, distance


# ---------------------------------------------------------------------------
# Metal2 over the spares
# ---------------------------------------------------------------------------

STEP = 0.05
MARGIN = 1.0


def obstruction_index(block, layer, dbu):
    index = defaultdict(list)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != layer:
            continue
        rect = box_um(box, dbu)
        for i in range(int(rect[0] // 10), int(rect[2] // 10) + 1):
            for j in range(int(rect[1] // 10), int(rect[3] // 10) + 1):
                index[(i, j)].append(rect)
    return index


def enclosed(pin, cell, index):
    # Whether a wire on the layer can reach the pin from outside its cell:
    # the free area around the pin, on a grid of STEP, must not reach
    # MARGIN beyond the cell's box
    x0, y0 = cell[0] - MARGIN, cell[1] - MARGIN
    columns = int((cell[2] - cell[0] + 2 * MARGIN) / STEP) + 1
    rows = int((cell[3] - cell[1] + 2 * MARGIN) / STEP) + 1
    rects = set()
    for i in range(int(x0 // 10), int((cell[2] + MARGIN) // 10) + 1):
        for j in range(int(y0 // 10), int((cell[3] + MARGIN) // 10) + 1):
            rects.update(index.get((i, j), ()))

    def blocked(c, r):
        x, y = x0 + c * STEP, y0 + r * STEP
        return any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects)

    start = (int(((pin[0] + pin[2]) / 2 - x0) / STEP), int(((pin[1] + pin[3]) / 2 - y0) / STEP))
    if blocked(*start):
        return "under an obstruction"
    seen = {start}
    queue = deque([start])
    while queue:
        c, r = queue.popleft()
        if c in (0, columns - 1) or r in (0, rows - 1):
            return "open"
        for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            point = (c + step[0], r + step[1])
            if point not in seen and not blocked(*point):
                seen.add(point)
                queue.append(point)
    return None


def wire_shapes(net, layers, dbu):
    # Metal of a routed net on the given layers, wires and via pads
    wire = net.getWire()
    shapes = []
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes = [(box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                         for box in via.getBoxes()]
            else:
                boxes = [(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
            for layer, box in boxes:
                if layer is not None and layer.getName() in layers:
                    shapes.append((layer.getName(), tuple(value / dbu for value in box)))
    return shapes


def check_covers(block, spares, dbu):
    # No other net's wire over a spare's input pin on Metal1 or Metal2
    layers = ("Metal1", "Metal2")
    pins = defaultdict(list)
    count = 0
    for inst in spares:
        for iterm in input_pins(inst):
            own = iterm.getNet().getName() if iterm.getNet() is not None else None
            for layer, rect in iterm.getGeometries():
                if layer.getName() == "Metal1":
                    box = (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)
                    pins[(int(box[0] // 10), int(box[1] // 10))].append((box, own, iterm))
            count += 1
    covered = {}
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        for layer, shape in wire_shapes(net, layers, dbu):
            near = [entry for i in range(int(shape[0] // 10) - 1, int(shape[2] // 10) + 1)
                    for j in range(int(shape[1] // 10) - 1, int(shape[3] // 10) + 1)
                    for entry in pins.get((i, j), ()) if entry[1] != net.getName()]
            for box, own, iterm in near:
                if overlap(shape, box):
                    name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                    covered.setdefault(name, f"{net.getName()} on {layer}")
    for name in sorted(covered):
        fail(f"{name}: covered by {covered[name]}")
    return count, routed, len(covered)


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

def check_group(name, insts, settings, clock_tree, port_net, used=frozenset()):
    tie_low, tie_high = settings["TIE_LOW"][0], settings["TIE_HIGH"][0]
    gate_master = settings["SPARE_CLOCK_GATE"][0]
    fanout = int(settings["SPARE_FANOUT"][0])
    cells = settings["SPARE_CELLS"]
    wanted = {cells[i]: int(cells[i + 1]) for i in range(0, len(cells), 2)}
    wanted[gate_master] = 1

    by_master = defaultdict(list)
    for inst in insts:
        by_master[inst.getMaster().getName()].append(inst)
    for master, count in wanted.items():
        if len(by_master[master]) != count:
            fail(f"{name}: {len(by_master[master])} of {count} {master}")
    extra = set(by_master) - set(wanted) - {tie_low, tie_high}
    if extra:
        fail(f"{name}: cells of {sorted(extra)}, which the settings do not name")

    for inst in insts:
        if not inst.isPlaced() or not inst.isFixed():
            fail(f"{inst.getName()}: status {inst.getPlacementStatus()}, not fixed in place")
        if not inst.isDoNotTouch():
            fail(f"{inst.getName()}: not dont_touch")

    # Inputs: flop and gate pins tied low but RESET_B, every other input tied
    gates = by_master[gate_master]
    for inst in insts:
        master = inst.getMaster().getName()
        if master in (tie_low, tie_high) or inst.getName() in used:
            continue
        for iterm in input_pins(inst):
            pin = iterm.getMTerm().getName()
            if iterm.getMTerm().getSigType() == "CLOCK":
                continue
            driver = driver_master(iterm)
            if driver not in (tie_low, tie_high):
                fail(f"{inst.getName()}/{pin}: driven by {driver or 'nothing'}, not by a tie cell")
            elif inst.findITerm("CLK") is not None:
                expected = tie_high if pin == "RESET_B" else tie_low
                if driver != expected:
                    fail(f"{inst.getName()}/{pin}: tied by {driver}, must be {expected}")

    # Tie cells within the fanout limit
    for inst in by_master[tie_low] + by_master[tie_high]:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                loads = [i for i in iterm.getNet().getITerms() if i.isInputSignal()]
                if len(loads) > fanout:
                    fail(f"{inst.getName()}: {len(loads)} loads, over the fanout limit of {fanout}")

    # Outputs open, the gate's GCLK aside
    for inst in insts:
        master = inst.getMaster().getName()
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or master in (tie_low, tie_high, gate_master) or inst.getName() in used:
                continue
            net = iterm.getNet()
            if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail(f"{inst.getName()}/{iterm.getMTerm().getName()}: drives {net.getName()}")

    # Flop clocks behind the group's gate, whose CLK is on clk
    if len(gates) != 1:
        return
    gate = gates[0]
    gated = gate.findITerm("GCLK").getNet()
    flops = [inst for inst in insts
             if inst.findITerm("CLK") is not None and inst != gate and inst.getName() not in used]
    if gated is None:
        fail(f"{gate.getName()}: GCLK drives nothing")
    else:
        clocked = {i.getInst().getName() for i in gated.getITerms() if i.isInputSignal()}
        if clocked != {inst.getName() for inst in flops}:
            fail(f"{gate.getName()}: GCLK clocks {sorted(clocked)}, not the group's flops")
    clock_net = gate.findITerm("CLK").getNet()
    if clock_net is None:
        fail(f"{gate.getName()}/CLK: open")
    elif not clock_tree and clock_net != port_net:
        fail(f"{gate.getName()}/CLK: on {clock_net.getName()}, not on the clk port net before the tree")


def main():
    if len(sys.argv) not in (3, 5) or len(sys.argv) == 5 and \
            (sys.argv[3] != "--in-use" or not sys.argv[4].isdigit()):
        print("usage: check_spares.py DB SETTINGS [--in-use COUNT]")
        return 2
    expected = int(sys.argv[4]) if len(sys.argv) == 5 else 0
    settings = read_settings(sys.argv[2])
    prefix = settings["SPARE_PREFIX"][0]
    reach = float(settings["SPARE_REACH"][0])
    halo = float(settings["MACRO_HALO"][0])

    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        print(f"cannot read {sys.argv[1]}")
        return 2
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = list(block.getInsts())
    clock_tree = any(re.fullmatch(r"clock_leaf_\d+_buffer", inst.getName()) for inst in insts)
    port = block.findBTerm("clk")
    port_net = port.getNet() if port is not None else None

    # Groups by name
    groups = defaultdict(list)
    pattern = re.compile(re.escape(prefix) + r"_(\d+)_\w+$")
    for inst in insts:
        match = pattern.match(inst.getName())
        if match:
            groups[int(match.group(1))].append(inst)
        elif inst.getName().startswith(prefix + "_"):
            fail(f"{inst.getName()}: spare name without a group number")
    count = int(settings["SPARE_GROUPS"][0]) + int(settings["SPARE_AREA_GROUPS"][0])
    if len(groups) != count:
        fail(f"groups: {len(groups)}, the settings ask for {count}")
    # Spares in use are listed and held to their own rules only when the run
    # expects some; otherwise every spare keeps the rules of an unused one
    used = {number: in_use(groups[number], settings) for number in sorted(groups)}
    listed = sorted((inst for cells in used.values() for inst in cells), key=lambda inst: inst.getName())
    for inst in listed:
        outputs = [i.getNet().getName() for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
        print(f"in use: {inst.getName():24s} {inst.getMaster().getName():18s} {' '.join(outputs) or '-'}")
    if len(listed) != expected:
        fail(f"in use: {len(listed)} spare cells, the run expects {expected}")
    for number in sorted(groups):
        check_group(f"{prefix}_{number:02d}", groups[number], settings, clock_tree, port_net,
                    {inst.getName() for inst in used[number]} if expected else frozenset())
        for inst in used[number] if expected else ():
            if inst.findITerm("CLK") is not None and inst.getMaster().getName() != settings["SPARE_CLOCK_GATE"][0]:
                check_used_flop(inst, settings)

    # Keep-out and macro halos
    core = block.getCoreArea()
    keepouts = [box_um(b.getBBox(), dbu) for b in block.getBlockages()
                if not b.isSoft() and b.getBBox().xMax() >= core.xMax() and b.getBBox().yMax() >= core.yMax()]
    if not keepouts:
        fail("keep-out: no placement blockage holds the core's northeast corner")
    halos = []
    for inst in insts:
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
            halos.append((inst.getName(), (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    for number in sorted(groups):
        for inst in groups[number]:
            box = box_um(inst.getBBox(), dbu)
            if any(overlap(box, keepout) for keepout in keepouts):
                fail(f"{inst.getName()}: in the keep-out")
            for macro, area in halos:
                if overlap(box, area):
                    fail(f"{inst.getName()}: within {halo:g} um of {macro}")

    # Spread: every row point and every placed standard cell within reach
    # of a group's centre
    centres = []
    for number in sorted(groups):
        boxes = [box_um(inst.getBBox(), dbu) for inst in groups[number]]
        centres.append(centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                               max(b[2] for b in boxes), max(b[3] for b in boxes))))
    if centres:
        cells = [centre(box_um(inst.getBBox(), dbu)) for inst in insts
                 if inst.isPlaced() and not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                 and not inst.getName().startswith(prefix + "_")]
        for what, points in (("row point", row_points(block, dbu)), ("standard cell", cells)):
            if not points:
                print(f"spread: no placed {what}s")
                continue
            worst, where = farthest(points, centres)
            print(f"spread: {len(points)} {what}s, farthest {worst:.1f} um from a group, "
                  f"at ({where[0]:.1f}, {where[1]:.1f})")
            if worst > reach:
                fail(f"spread: a {what} at ({where[0]:.1f}, {where[1]:.1f}) is {worst:.1f} um "
                     f"from every group, over {reach:g} um")

        # Control areas: their row points and the control logic's cells
        # within the area reach. The clones of a clock gate that the tree
        # builder places among its registers are tree cells, and left out.
        area_reach = float(settings["SPARE_AREA_REACH"][0])
        numbers = [float(value) for value in settings["SPARE_AREAS"]]
        areas = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
        patterns = settings["SPARE_AREA_CELLS"]
        control = [centre(box_um(inst.getBBox(), dbu)) for inst in insts
                   if inst.isPlaced() and not inst.getName().startswith(prefix + "_") and
                   "_clone_" not in inst.getName() and
                   any(fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern) for pattern in patterns)]
        inside = [point for point in row_points(block, dbu)
                  if any(a[0] <= point[0] <= a[2] and a[1] <= point[1] <= a[3] for a in areas)]
        for what, points in (("control area row point", inside), ("control cell", control)):
            if not points:
                fail(f"areas: no {what}s")
                continue
            worst, where = farthest(points, centres)
            print(f"areas: {len(points)} {what}s, farthest {worst:.1f} um from a group, "
                  f"at ({where[0]:.1f}, {where[1]:.1f})")
            if worst > area_reach:
                fail(f"areas: a {what} at ({where[0]:.1f}, {where[1]:.1f}) is {worst:.1f} um "
                     f"from every group, over {area_reach:g} um")

    # Metal2 over the spares closed around every input pin of a spare, where
    # the flow obstructs it
    spare_cells = [inst for number in sorted(groups) for inst in groups[number]
                   if inst.getMaster().getName() not in (settings["TIE_LOW"][0], settings["TIE_HIGH"][0])]
    if settings["SPARE_OBSTRUCTION_LAYER"]:
        layer = settings["SPARE_OBSTRUCTION_LAYER"][0]
        index = obstruction_index(block, layer, dbu)
        checked = 0
        for inst in spare_cells:
            for iterm in input_pins(inst):
                state = enclosed(box_um(iterm.getBBox(), dbu), box_um(inst.getBBox(), dbu), index)
                checked += 1
                if state:
                    fail(f"{inst.getName()}/{iterm.getMTerm().getName()}: {state} on {layer}")
        print(f"obstructions: {sum(1 for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == layer)} "
              f"on {layer}, {checked} spare input pins checked")
    else:
        print("obstructions: none set over the spares")

    # Routed layouts: no other net's wire over a spare input pin
    if any(net.getWire() is not None for net in block.getNets()):
        pins, routed, covered = check_covers(block, spare_cells, dbu)
        print(f"wires: {routed} routed nets, {covered} of {pins} spare input pins covered by another net")

    # Clock trees built: each gate on its neighbours' clock
    if clock_tree:
        registers = []
        for inst in insts:
            clock = inst.findITerm("CLK")
            if clock is None or inst.getName().startswith(prefix + "_") or inst.findITerm("GCLK") is not None \
                    or inst.getMaster().isBlock() or clock.getNet() is None:
                continue
            source = clock_source(clock.getNet())
            if source:
                registers.append((*pin_xy(clock), source))
        hooked = defaultdict(int)
        longest = 0.0
        for inst in spare_cells:
            if inst.getMaster().getName() == settings["SPARE_CLOCK_GATE"][0]:
                found = check_gate_clock(inst, registers, settings, dbu)
                if found:
                    hooked[found[0]] += 1
                    longest = max(longest, found[1])
        print(f"gate clocks: {', '.join(f'{n} on {c}' for c, n in sorted(hooked.items()))}, "
              f"longest to the leaf's nearest pin {longest:.1f} um")

    spares = sum(len(g) for g in groups.values())
    logic = sum(1 for g in groups.values() for inst in g
                if inst.getMaster().getName() not in (settings["TIE_LOW"][0], settings["TIE_HIGH"][0]))
    others = sum(1 for inst in insts if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                 and not inst.getName().startswith(prefix + "_"))
    print(f"groups: {len(groups)}, {spares} spare cells ({logic} without ties), "
          f"{100.0 * logic / max(others, 1):.2f}% of {others} other cells, "
          f"gate clocks {'on leaf nets' if clock_tree else 'on the clk port net (no tree yet)'}, "
          f"{len(listed)} in use")
    for message in failures:
        print(f"FAIL {message}")
    print(f"spare check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
