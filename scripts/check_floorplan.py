# ---------------------------------------------------------------------------
# check_floorplan.py   Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The die width moves in steps of 12 um, which moves the starting
# utilization by up to 0.3 points.
UTILIZATION           = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO          = 1.5
ASPECT_TOLERANCE      = 0.005
KEEPOUT_WIDTH         = 0.20
KEEPOUT_HEIGHT        = 0.25

MACRO_HALO            = 20.0
MACRO_ORIENTS         = {"R0", "MX"}
MAX_CHANNEL           = 100.0

# A tap's stripes lie within TAP_REACH of the point, VDD west and VSS east
TAPS                  = 5
STRIPES_PER_TAP       = 10
TAP_REACH             = 2.0

CHAIN_CLOCKS          = ["clk"] * 6 + ["dc_clk", "pclk"]
ROUTING_LAYERS        = ("Metal2", "TopMetal1")
CHIP_LAYERS           = {"TopMetal2", "TopVia2"}

# Die, rows, macros and pins of release 1.2, which the block must keep
PINS_OUTLINE          = "flow/pins_outline.def"

PIN_SIDES = {
    "west":  ["s_axis_*", "dc_clk", "dc_rst_n"],
    "east":  ["m_axis_*"],
    "south": ["clk", "rst_n", "pclk", "presetn", "paddr*", "psel", "penable", "pwrite",
              "pwdata*", "prdata*", "pready", "pslverr", "test_mode", "scan_*"],
}

failures = []


def fail(message):
    failures.append(message)


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def check_settings(settings):
    def number(name):
        try:
            return float(settings[name])
        except (KeyError, ValueError):
            fail(f"settings: {name} is missing or not a number")
            return float("nan")

    if abs(number("UTILIZATION") - UTILIZATION) > 1e-9:
        fail(f"settings: UTILIZATION is {settings.get('UTILIZATION')}, the target is {UTILIZATION}")
    if abs(number("ASPECT_RATIO") - ASPECT_RATIO) > 1e-9:
        fail(f"settings: ASPECT_RATIO is {settings.get('ASPECT_RATIO')}, the outline is 3:2")
    if abs(number("KEEPOUT_WIDTH") - KEEPOUT_WIDTH) > 1e-9 or \
            abs(number("KEEPOUT_HEIGHT") - KEEPOUT_HEIGHT) > 1e-9:
        fail("settings: the keep-out must be a fifth of the width by a quarter of the height")
    if abs(number("MACRO_HALO") - MACRO_HALO) > 1e-9:
        fail(f"settings: MACRO_HALO is {settings.get('MACRO_HALO')}, the halo is {MACRO_HALO} um")
    if number("TAP_COUNT") != TAPS or number("TM1_PER_TAP") != STRIPES_PER_TAP:
        fail("settings: TopMetal1 must have five taps and a pitch of W/50 per rail")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        fail(f"settings: routing layers are {layers[0]}..{layers[1]}, "
             f"the block owns {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
    if settings.get("SCAN_CHAINS", "").split() != CHAIN_CLOCKS:
        fail(f"settings: SCAN_CHAINS is '{settings.get('SCAN_CHAINS')}', "
             f"expected '{' '.join(CHAIN_CLOCKS)}'")
    for side, patterns in PIN_SIDES.items():
        if settings.get(f"PINS_{side.upper()}", "").split() != patterns:
            fail(f"settings: PINS_{side.upper()} differs from the {side} edge's interfaces")


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# dbWire.getBBox returns a type that the Python binding does not wrap, so the
# routed shapes are walked path by path
def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape.getBox()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def check_outline(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width / height - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        fail(f"outline: {width:.2f} x {height:.2f} um is not 3:2 with the long side east-west")

    keepout = (die[0] + (1 - KEEPOUT_WIDTH) * width, die[1] + (1 - KEEPOUT_HEIGHT) * height,
               die[2], die[3])
    keepout_in_core = (max(keepout[0], core[0]), max(keepout[1], core[1]),
                       min(keepout[2], core[2]), min(keepout[3], core[3]))
    free = (core[2] - core[0]) * (core[3] - core[1]) - \
        (keepout_in_core[2] - keepout_in_core[0]) * (keepout_in_core[3] - keepout_in_core[1])

    cell_area = odb.dbDoubleProperty.find(block, "start_cell_area")
    macro_area = odb.dbDoubleProperty.find(block, "start_macro_area")
    if cell_area is None or macro_area is None:
        fail("utilization: the database holds no starting areas from the floorplan")
    else:
        utilization = (cell_area.getValue() + macro_area.getValue()) / free
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            fail(f"utilization: starting utilization {utilization:.4f}, target {UTILIZATION} "
                 f"+/- {UTILIZATION_TOLERANCE}")
        print(f"starting utilization {utilization:.4f}")
    print(f"die {width:.2f} x {height:.2f} um, keep-out from ({keepout[0]:.2f}, {keepout[1]:.2f})")
    return die, core, keepout


def check_keepout(block, dbu, keepout):
    # Blockages: placement over the core part, routing on every owned layer
    tech = block.getDataBase().getTech()
    covered = False
    for blockage in block.getBlockages():
        box = box_um(blockage.getBBox(), dbu)
        if box[0] <= keepout[0] + 0.01 and box[1] <= keepout[1] + 0.01:
            covered = True
    if not covered:
        fail("keep-out: no placement blockage covers it")
    # The spares' Metal2 obstructions lie south-west of the keep-out too, so
    # a blockage must also reach its north-east corner
    levels = range(tech.findLayer(ROUTING_LAYERS[0]).getRoutingLevel() - 1,
                   tech.findLayer(ROUTING_LAYERS[1]).getRoutingLevel() + 1)
    for level in levels:
        layer = tech.findRoutingLayer(level)
        if not any(obstruction.getBBox().getTechLayer() == layer and
                   box_um(obstruction.getBBox(), dbu)[0] <= keepout[0] + 0.01 and
                   box_um(obstruction.getBBox(), dbu)[1] <= keepout[1] + 0.01 and
                   box_um(obstruction.getBBox(), dbu)[2] >= keepout[2] - 0.01 and
                   box_um(obstruction.getBBox(), dbu)[3] >= keepout[3] - 0.01
                   for obstruction in block.getObstructions()):
            fail(f"keep-out: no routing blockage on {layer.getName()}")

    # Nothing inside it
    for inst in block.getInsts():
        if inst.isPlaced() and overlap(box_um(inst.getBBox(), dbu), keepout):
            fail(f"keep-out: instance {inst.getName()} lies in it")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlap(box_um(shape, dbu), keepout):
                    fail(f"keep-out: supply shape of {net.getName()} lies in it")
                    break
        if any(overlap(box_um(box, dbu), keepout) for box in wire_boxes(net)):
            fail(f"keep-out: wire of {net.getName()} lies in it")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if overlap(box_um(box, dbu), keepout):
                    fail(f"keep-out: pin {bterm.getName()} lies in it")


def check_macros(block, dbu, core, keepout):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}
    for inst in macros:
        name, box = inst.getName(), boxes[inst.getName()]
        if inst.getOrient() not in MACRO_ORIENTS:
            fail(f"macro {name}: orientation {inst.getOrient()}, only R0 or MX")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or \
                box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"macro {name}: outside the core")
        if overlap(box, keepout):
            fail(f"macro {name}: in the keep-out")
        halo = (box[0] - MACRO_HALO + 1e-3, box[1] - MACRO_HALO + 1e-3,
                box[2] + MACRO_HALO - 1e-3, box[3] + MACRO_HALO - 1e-3)
        for other in macros:
            if other is not inst and overlap(halo, boxes[other.getName()]):
                fail(f"macro {name}: {other.getName()} lies within its halo")

        # Pins (on the master's bottom edge) face a channel and the pins of a
        # macro across it
        def across(other):
            theirs = boxes[other.getName()]
            if other.getOrient() == inst.getOrient() or min(box[2], theirs[2]) <= max(box[0], theirs[0]):
                return False
            gap = box[1] - theirs[3] if inst.getOrient() == "R0" else theirs[1] - box[3]
            return 0 <= gap <= MAX_CHANNEL

        if not any(across(other) for other in macros if other is not inst):
            fail(f"macro {name}: its pins face no other macro across a channel")
    return macros


def check_pins(block, dbu, die, macros):
    survivor = [box_um(inst.getBBox(), dbu) for inst in macros
                if inst.getMaster().getName().startswith("RM_IHPSG13_1P_")]
    survivor_west = min(box[0] for box in survivor) if survivor else die[2]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        sides = [side for side, patterns in PIN_SIDES.items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(sides) != 1:
            fail(f"pin {name}: belongs to no edge")
            continue
        boxes = [box_um(box, dbu) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name}: not placed")
            continue
        box = boxes[0]
        side = sides[0]
        if side == "west" and box[0] > die[0] + 1e-3:
            fail(f"pin {name}: not on the west edge")
        if side == "east" and box[2] < die[2] - 1e-3:
            fail(f"pin {name}: not on the east edge")
        if side == "south" and (box[1] > die[1] + 1e-3 or box[2] > survivor_west):
            fail(f"pin {name}: not on the south edge west of the survivor block")


def check_taps(block, dbu, die):
    width, height = die[2] - die[0], die[3] - die[1]
    stripes = {"VDD": [], "VSS": []}
    for net in block.getNets():
        if net.getName() not in stripes:
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1":
                    stripes[net.getName()].append(box_um(shape, dbu))
    for index in range(TAPS):
        x = die[0] + (2 * index + 1) * width / (2 * TAPS)
        y = die[1] + height / 2
        west = [s for s in stripes["VDD"] if s[2] <= x + 1e-6 and x - s[2] <= TAP_REACH and s[1] <= y <= s[3]]
        east = [s for s in stripes["VSS"] if s[0] >= x - 1e-6 and s[0] - x <= TAP_REACH and s[1] <= y <= s[3]]
        if not west:
            fail(f"tap {index} at ({x:.3f}, {y:.3f}): no VDD stripe on TopMetal1 just west")
        if not east:
            fail(f"tap {index} at ({x:.3f}, {y:.3f}): no VSS stripe on TopMetal1 just east")
    pitch = width / (TAPS * STRIPES_PER_TAP)
    for net, boxes in stripes.items():
        lefts = sorted({round(box[0], 3) for box in boxes})
        for left, right in zip(lefts, lefts[1:]):
            if abs((right - left) - pitch) > 0.01:
                fail(f"{net}: TopMetal1 stripes at {left} and {right} are not W/50 = {pitch:.3f} apart")
                break


def shape_layers(shape):
    if not shape.isVia():
        return {shape.getTechLayer().getName()}
    via = shape.getTechVia() or shape.getBlockVia()
    return {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}


def check_layers(block, dbu):
    tech = block.getDataBase().getTech()
    names = []
    for level in (block.getMinRoutingLayer(), block.getMaxRoutingLayer()):
        layer = tech.findRoutingLayer(level) if level > 0 else None
        names.append(layer.getName() if layer is not None else "unset")
    if tuple(names) != ROUTING_LAYERS:
        fail(f"routing layers: the database routes {names[0]}..{names[1]}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                chip = shape_layers(shape) & CHIP_LAYERS
                if chip:
                    fail(f"layers: {net.getName()} has a shape on {sorted(chip)}")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in CHIP_LAYERS:
                    fail(f"layers: pin {bterm.getName()} on {box.getTechLayer().getName()}")


# ---------------------------------------------------------------------------
# Release outline and pins
# ---------------------------------------------------------------------------

DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
               "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}


def read_outline(path):
    """Die, rows, components and pins of the pins-and-outline DEF, in DEF
    units. Each pin is a set of (layer, x0, y0, x1, y1) boxes."""
    outline = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "directions": {}}
    with open(path) as handle:
        text = "\n".join(line.split("#", 1)[0] for line in handle)
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if section and words[:2] == ["END", section]:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN") or words == ["END", "DESIGN"]:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            outline["units"] = numbers[0]
        elif words[0] == "DIEAREA" and len(numbers) == 4:
            outline["die"] = tuple(numbers)
        elif words[0] == "ROW" and len(words) == 13 and words[6:12:2] == ["DO", "BY", "STEP"]:
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            outline["rows"].append((words[2], x, y, words[5], count, step))
        elif words[0] in ("COMPONENTS", "PINS") and len(words) == 2:
            section = words[0]
        elif section == "COMPONENTS" and words[0] == "-" and words[3:5] == ["+", "FIXED"] and len(numbers) == 2:
            outline["components"][words[1]] = (numbers[0], numbers[1], words[-1])
        elif section == "PINS" and words[0] == "-" and "DIRECTION" in words:
            name = words[1]
            outline["directions"][name] = words[words.index("DIRECTION") + 1]
            boxes = set()
            for port in " ".join(words).split("+ PORT")[1:]:
                match = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \) N$", port.strip())
                if match is None:
                    raise ValueError(f"pin {name} has a port without a FIXED N place")
                x, y = int(match.group(1)), int(match.group(2))
                for layer, x0, y0, x1, y1 in re.findall(
                        r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    boxes.add((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
            if not boxes:
                raise ValueError(f"pin {name} has no shape")
            outline["pins"][name] = boxes
        else:
            raise ValueError(f"unparsed statement '{' '.join(words)[:60]}'")
    if outline["units"] is None or outline["die"] is None or not outline["rows"] or not outline["pins"]:
        raise ValueError("units, die area, rows or pins are missing")
    return outline


def check_release(block, dbu):
    try:
        outline = read_outline(PINS_OUTLINE)
    except (OSError, ValueError, IndexError) as error:
        fail(f"outline: cannot read {PINS_OUTLINE}: {error}")
        return
    if outline["units"] != dbu:
        fail(f"outline: {PINS_OUTLINE} has {outline['units']} units per micron, the database {dbu}")
        return

    def um(box):
        return "(" + ", ".join(f"{value / dbu:.3f}" for value in box) + ")"

    def shape(entry):
        return f"{entry[0]} {um(entry[1:])}"

    # Die, and the core as the bounding box of the rows
    die = block.getDieArea()
    die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    if die != outline["die"]:
        fail(f"outline: die {um(die)} differs from {PINS_OUTLINE} {um(outline['die'])}")
    if not block.getRows():
        fail("rows: the database has none")
        return
    height = block.getRows()[0].getSite().getHeight()
    rows = set(outline["rows"])
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[4] * row[5] for row in rows), max(row[2] for row in rows) + height)
    box = block.getCoreArea()
    box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if box != core:
        fail(f"outline: core {um(box)} differs from {PINS_OUTLINE} {um(core)}")
    ours = {(row.getSite().getName(), *row.getOrigin(), DEF_ORIENTS[row.getOrient()],
             row.getSiteCount(), row.getSpacing()) for row in block.getRows()}
    if ours != rows:
        fail(f"rows: {len(ours - rows)} rows of the database and {len(rows - ours)} of "
             f"{PINS_OUTLINE} have no match")

    # Macros at their release places
    macros = {inst.getName(): (*inst.getLocation(), DEF_ORIENTS[inst.getOrient()])
              for inst in block.getInsts() if inst.getMaster().isBlock()}
    for name in sorted(set(macros) | set(outline["components"])):
        if macros.get(name) != outline["components"].get(name):
            fail(f"macro {name}: at {macros.get(name)}, {PINS_OUTLINE} has {outline['components'].get(name)}")

    # Every pin, supplies included, with the same shapes on the same layers
    equal = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        release = outline["pins"].get(name)
        boxes = {(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
        if release is None:
            fail(f"pin {name}: not in {PINS_OUTLINE}")
        elif bterm.getIoType() != outline["directions"][name]:
            fail(f"pin {name}: {bterm.getIoType()}, {outline['directions'][name]} in {PINS_OUTLINE}")
        elif boxes != release:
            found = [f"has {shape(entry)}" for entry in sorted(boxes - release)[:1]]
            lost = [f"lacks {shape(entry)}" for entry in sorted(release - boxes)[:1]]
            fail(f"pin {name}: differs from {PINS_OUTLINE} ({', '.join(found + lost)})")
        else:
            equal += 1
    for name in sorted(set(outline["pins"]) - {bterm.getName() for bterm in block.getBTerms()}):
        fail(f"pin {name}: in {PINS_OUTLINE}, not in the database")
    print(f"release outline: {equal} of {len(outline['pins'])} pins, {len(rows)} rows and "
          f"{len(outline['components'])} macros in {PINS_OUTLINE}")


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("D") is not None


def is_buffer(inst):
    master = inst.getMaster()
    return master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")) and inst.findITerm("A") is not None


def driven_by_port(net, name):
    """Whether the port drives the net through buffers."""
    for _ in range(32):
        if any(bterm.getName() == name for bterm in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None or not is_buffer(driver.getInst()):
            return False
        net = driver.getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


def is_test_mode_gate(inst, pin):
    """An AND gate ahead of scan_out whose other input is test_mode."""
    if not inst.getMaster().getName().startswith("sg13g2_and2_") or pin not in ("A", "B"):
        return False
    other = inst.findITerm("B" if pin == "A" else "A").getNet()
    return other is not None and driven_by_port(other, "test_mode")


def scan_loads(net, seen=None):
    """SCD pins and output ports reached from a net through buffers and the
    test_mode gates ahead of scan_out."""
    seen = seen or set()
    pins = []
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD" and is_scan_flop(inst):
            pins.append(inst)
        elif (is_buffer(inst) and iterm.getMTerm().getName() == "A" or
              is_test_mode_gate(inst, iterm.getMTerm().getName())) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("X")
            if output is not None and output.getNet() is not None:
                more_pins, more_ports = scan_loads(output.getNet(), seen)
                pins += more_pins
                ports += more_ports
    return pins, ports


def functional_loads(net, seen=None):
    """Input pins other than SCD reached from a net through buffers."""
    seen = seen or set()
    loads = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SCD":
            continue
        if is_buffer(inst) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("X")
            if output is not None and output.getNet() is not None:
                loads += functional_loads(output.getNet(), seen)
        else:
            loads.append(iterm)
    return loads


def source_flop(iterm):
    """The flop that drives a pin through buffers, if any."""
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if is_scan_flop(inst):
            return inst
        if not is_buffer(inst):
            return None
        iterm = inst.findITerm("A")
    return None


def idle_spare(inst, spare):
    """A spare flop whose clock pin still hangs on its spare gate."""
    if not inst.getName().startswith(spare):
        return False
    net = inst.findITerm("CLK").getNet()
    driver = driver_of(net) if net is not None else None
    return driver is None or driver.getInst().getName().startswith(spare)


def check_chains(block):
    # Idle spare flops are in no chain. A spare flop that a change has moved
    # onto a clock leaf is held to the rules of any other flop.
    spare = os.environ.get("SPARE_PREFIX", "spare") + "_"
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    idle = {inst.getName() for inst in scan_flops if idle_spare(inst, spare)}
    flops = [inst for inst in scan_flops if inst.getName() not in idle]
    domain = {inst.getName(): clock_root(inst.findITerm("CLK")) for inst in scan_flops}
    for inst in flops:
        if inst.getName().startswith(spare):
            print(f"spare flop in use: {inst.getName()} on {inst.findITerm('CLK').getNet().getName()}, "
                  f"clock {domain[inst.getName()]}")
    placed = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"chain {chain}: scan_in[{chain}] drives nothing")
            continue
        net = port.getNet()
        members = []
        while True:
            pins, ports = scan_loads(net)
            if len(pins) + len(ports) != 1:
                fail(f"chain {chain}: after {len(members)} flops the chain forks or stops "
                     f"({len(pins)} scan inputs, ports {ports})")
                break
            if ports:
                if ports[0] != f"scan_out[{chain}]":
                    fail(f"chain {chain}: ends at {ports[0]}")
                break
            inst = pins[0]
            if inst.getName() in placed:
                fail(f"chain {chain}: {inst.getName()} is stitched twice")
                break
            if inst.getName() in idle:
                fail(f"chain {chain}: {inst.getName()} is an idle spare flop")
            placed.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("Q").getNet()
            if net is None:
                fail(f"chain {chain}: {inst.getName()} drives nothing")
                break
        others = {domain[inst.getName()] for inst in members} - {clock}
        if others:
            fail(f"chain {chain}: flops of {sorted(others)} in a chain of {clock}")
        if members:
            last = members[-1]
            loads = functional_loads(last.findITerm("Q").getNet())
            source = source_flop(last.findITerm("D"))
            crossing = source is not None and domain.get(source.getName()) != domain[last.getName()]
            single = len(loads) == 1 and loads[0].getMTerm().getName() == "D" and \
                is_scan_flop(loads[0].getInst())
            if crossing or single:
                fail(f"chain {chain}: ends on {last.getName()}, which may be a synchronizer stage")
        print(f"chain {chain}: {len(members):5d} flops on {clock}")
    missing = [inst.getName() for inst in flops if inst.getName() not in placed]
    if missing:
        fail(f"scan: {len(missing)} scan flops in no chain, for example {missing[0]}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) < 3:
        print("usage: check_floorplan.py DB SETTINGS [OVERRIDE ...]")
        return 2
    settings = read_settings(sys.argv[2:])
    check_settings(settings)

    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        print(f"cannot read {sys.argv[1]}")
        return 2
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    die, core, keepout = check_outline(block, dbu)
    check_keepout(block, dbu, keepout)
    macros = check_macros(block, dbu, core, keepout)
    check_pins(block, dbu, die, macros)
    check_release(block, dbu)
    check_taps(block, dbu, die)
    check_layers(block, dbu)
    check_chains(block)

    for message in failures:
        print(f"FAIL {message}")
    print(f"floorplan check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
