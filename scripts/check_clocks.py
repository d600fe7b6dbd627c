# ---------------------------------------------------------------------------
# check_clocks.py   Clock trees, trunk rules and starting utilization
# ---------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

UTILIZATION           = 0.53
UTILIZATION_TOLERANCE = 0.005

# Tree bars as shares of each clock's period, on the late arrivals at the
# register clock pins. Skew is the latest arrival less the earliest.
CLOCKS                = ("clk", "dc_clk", "pclk")
MAX_SKEW              = 0.05
MAX_INSERTION         = 0.25

# Registers clocked late on purpose, as the flow's settings name them
LATE_REGISTERS        = os.environ.get("LATE_CLOCK_REGISTERS", "").split()

# Trunk nets: width and spacing against each layer's default
RULE_FACTOR           = 2.0
LISTED                = 20

# The router narrows a wire to the default width on its last stretch into a
# pin. A narrow segment that short, ending on a cell or port of its net, is
# counted as such a taper and allowed.
TAPER_LENGTH          = 3.0

# Cells that carry a clock on: repeaters from input to output, clock gates
# from CLK to GCLK. Any other input on a clock net is a sink.
REPEATERS             = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
CLOCK_GATES           = ("sg13g2_slgcp_", "sg13g2_lgcp_")
# Spare cells: their gates are sinks of a leaf net, their flops never clocked
# unless a change has moved a flop's clock pin onto a leaf net
SPARE_PREFIX          = os.environ.get("SPARE_PREFIX", "spare") + "_"

failures = []


def fail(message):
    failures.append(message)


# ---------------------------------------------------------------------------
# Clock networks
# ---------------------------------------------------------------------------

def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


# A dummy load of the tree builder (a repeater with its output open) is a sink
def carries(iterm):
    name = iterm.getInst().getMaster().getName()
    if not iterm.isInputSignal() or not outputs(iterm.getInst()):
        return False
    if iterm.getInst().getName().startswith(SPARE_PREFIX):
        return False
    if name.startswith(REPEATERS):
        return True
    return name.startswith(CLOCK_GATES) and iterm.getMTerm().getName() == "CLK"


def clock_nets(block, clock):
    """Every net from the clock's port down to the sinks."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        fail(f"{clock}: no port or no net on it")
        return []
    nets, queue, seen = [], [port.getNet()], set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        nets.append(net)
        for iterm in net.getITerms():
            if carries(iterm):
                queue += outputs(iterm.getInst())
    return nets


def is_trunk(net):
    return any(carries(iterm) for iterm in net.getITerms())


def has_tree(block, clock, nets):
    repeaters = {iterm.getInst().getName() for net in nets for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(REPEATERS)}
    if nets and not repeaters:
        sinks = sum(1 for iterm in nets[0].getITerms() if iterm.isInputSignal())
        fail(f"{clock}: no clock tree, the port drives {sinks} pins without a buffer")
    return bool(repeaters)


# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------

def check_utilization(block, netlist):
    database = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()
    cell_area = macro_area = 0.0
    unknown = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match is None or match.group(1) == "module":
                continue
            master = database.findMaster(match.group(1))
            if master is None:
                unknown.add(match.group(1))
                continue
            area = master.getWidth() * master.getHeight() / dbu / dbu
            if master.isBlock():
                macro_area += area
            else:
                cell_area += area
    if unknown:
        fail(f"utilization: cells of the netlist without a LEF view: {sorted(unknown)[:5]}")
    if cell_area == 0.0:
        fail(f"utilization: no cells found in {netlist}")
        return

    # Keep-out: the hard placement blockage over the core's northeast corner
    core = block.getCoreArea()
    keepouts = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()
                and blockage.getBBox().xMax() >= core.xMax() and blockage.getBBox().yMax() >= core.yMax()]
    if not keepouts:
        fail("utilization: no placement blockage holds the core's northeast corner")
        return
    box = keepouts[0]
    keepout = (core.xMax() - max(box.xMin(), core.xMin())) * (core.yMax() - max(box.yMin(), core.yMin()))
    free = (core.dx() * core.dy() - keepout) / dbu / dbu

    utilization = (cell_area + macro_area) / free
    print(f"cells {cell_area:12.0f} um2   macros {macro_area:10.0f} um2   "
          f"core less keep-out {free:12.0f} um2")
    print(f"starting utilization {100 * utilization:.2f}%, "
          f"target {100 * UTILIZATION:.1f} +/- {100 * UTILIZATION_TOLERANCE:.1f} points")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization: {100 * utilization:.2f}% is off the {100 * UTILIZATION:.0f}% target")


# ---------------------------------------------------------------------------
# Trunk rules and wires
# ---------------------------------------------------------------------------

def wire_segments(wire):
    """(layer, non-default rule or None, start, end) of each routed segment."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    rule = point = None
    starts = (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE)
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in starts:
            rule = point = None
        elif opcode == decoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            here = tuple(decoder.getPoint() if opcode == decoder.POINT else decoder.getPoint_ext()[:2])
            if point is not None and here != point:
                segments.append((decoder.getLayer(), rule, point, here))
            point = here
    return segments


def is_taper(net, start, end, dbu):
    if abs(end[0] - start[0]) + abs(end[1] - start[1]) > TAPER_LENGTH * dbu:
        return False
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    boxes += [box for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
    return any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()
               for box in boxes for x, y in (start, end))


def rule_problem(rule, layer):
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        return f"has no width for {layer.getName()}"
    if layer_rule.getWidth() < RULE_FACTOR * layer.getWidth() or \
            layer_rule.getSpacing() < RULE_FACTOR * layer.getSpacing():
        return f"is not double width and spacing on {layer.getName()}"
    return None


def check_rules(block):
    tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()

    # Layers of an unrouted net: the clock's own range, else the signal range
    low, high = block.getMinLayerForClock(), block.getMaxLayerForClock()
    if low <= 0 or high <= 0:
        low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    planned = [tech.findRoutingLayer(level) for level in range(low, high + 1)]

    for clock in CLOCKS:
        nets = clock_nets(block, clock)
        if not has_tree(block, clock, nets):
            continue
        trunks = [net for net in nets if is_trunk(net)]
        missing, wrong, routed, tapers, narrow, narrow_um = [], [], 0, 0, 0, 0.0
        for net in trunks:
            rule = net.getNonDefaultRule()
            if rule is None:
                missing.append(net.getName())
                continue
            wire = net.getWire()
            segments = wire_segments(wire) if wire is not None else []
            routed += bool(segments)
            layers = {segment[0].getName(): segment[0] for segment in segments} or \
                {layer.getName(): layer for layer in planned}
            problems = [rule_problem(rule, layer) for layer in layers.values()]
            problems = [problem for problem in problems if problem]
            if problems:
                wrong.append(f"{net.getName()} of {clock}: {rule.getName()} {problems[0]}")
            for layer, own, start, end in segments:
                layer_rule = own.getLayerRule(layer) if own is not None else None
                if layer_rule is not None and layer_rule.getWidth() >= RULE_FACTOR * layer.getWidth():
                    continue
                if is_taper(net, start, end, dbu):
                    tapers += 1
                else:
                    narrow += 1
                    narrow_um += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu

        print(f"{clock:7s} {len(trunks):5d} trunk nets ({routed} routed), "
              f"{len(nets) - len(trunks):5d} leaf nets, {len(missing)} without a rule, "
              f"{len(wrong)} with a rule under double, {narrow} narrow segments ({narrow_um:.1f} um), "
              f"{tapers} pin tapers")
        for name in missing[:LISTED]:
            fail(f"rules: {name} of {clock} carries no non-default rule")
        for text in wrong[:LISTED]:
            fail(f"rules: {text}")
        if len(missing) > LISTED or len(wrong) > LISTED:
            fail(f"rules: {len(missing)} {clock} trunk nets without a rule and "
                 f"{len(wrong)} under double in all")
        if narrow:
            fail(f"rules: {clock} trunk nets have {narrow} wire segments ({narrow_um:.1f} um) "
                 f"narrower than double width")


# ---------------------------------------------------------------------------
# Insertion delay and skew
# ---------------------------------------------------------------------------

def tcl(design, command):
    status, _, result = design.evalTclString(
        f"format \"%d %s\" [catch {{{command}}} ::check_result] $::check_result").partition(" ")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {result}")
    return result


def load_timing(path, corner, spef):
    libraries = os.environ.get(f"{corner.upper()}_LIBS", "").split()
    if not libraries:
        raise RuntimeError(f"{corner.upper()}_LIBS is not set")
    tech = Tech()
    for library in libraries:
        tech.readLiberty(library)
    design = Design(tech)
    design.readDb(path)

    # Functional mode with the tree's own latency
    tcl(design, "set ::sdc_mode func")
    tcl(design, "set ::clock_tree_built 1")
    for sdc in os.environ["CONSTRAINTS"].split():
        tcl(design, f"read_sdc {sdc}")
    tcl(design, f"source {os.environ['WIRE_RC_TCL']}")
    if spef:
        tcl(design, f"read_spef {spef}")
    else:
        tcl(design, "estimate_parasitics -placement")
    return tech, design


def idle_spare(block, name):
    # A spare flop whose clock pin still hangs on a spare gate
    inst = block.findInst(name.strip("{}").replace("\\", "").rsplit("/", 1)[0])
    if inst is None or not inst.getName().startswith(SPARE_PREFIX):
        return False
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock is not None else None
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    return not drivers or all(driver.getName().startswith(SPARE_PREFIX) for driver in drivers)


def leaf_slews(design, block, clock, sinks, corner):
    # Slew at every clock pin of each leaf net that holds a spare flop in use,
    # reported against the clock's worst sink slew; sign-off's clock slew
    # figure holds the bar at typical
    pins = tcl(design, f"join [lmap pin [all_registers -rise_clock {clock} -edge_triggered -clock_pins] "
                       "{list [get_full_name $pin] [get_property $pin slew_max]}] \\n")
    slews = {name: float(value) for name, value in (row.split() for row in pins.splitlines())}
    worst = max(slews.values())
    for name in sinks:
        inst = block.findInst(name.strip("{}").replace("\\", "").rsplit("/", 1)[0])
        leaf = inst.findITerm("CLK").getNet()
        names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in leaf.getITerms()
                 if iterm.isInputSignal()]
        values = [value for pin, value in slews.items()
                  if pin.strip("{}").replace("\\", "") in names]
        if not values:
            fail(f"{clock} at {corner}: no slew on the clock pins of {leaf.getName()}")
            continue
        print(f"{'':7s} {corner:6s} {len(names):6d} {min(values):7.3f} {'':7s} {max(values):7.3f}"
              f"           slew on {leaf.getName()}, leaf of {inst.getName()}; worst {clock} sink "
              f"{worst:.3f}, not judged")


def check_tree(design, corner):
    block = design.getBlock()
    database = block.getDataBase()
    print(f"{'clock':7s} {'corner':6s} {'sinks':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} "
          f"{'skew':>7s}   bars (ns)")
    for clock in CLOCKS:
        if not has_tree(block, clock, clock_nets(block, clock)):
            continue
        period = float(tcl(design, f"get_property [get_clocks {clock}] period"))
        rows = tcl(design, f"join [lmap pin [all_registers -rise_clock {clock} -edge_triggered -clock_pins] "
                           "{list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] "
                           "[get_property $pin arrival_max_rise]}] \\n")
        arrivals, macros, late, spares = {}, [], [], []
        for row in rows.splitlines():
            name, cell, arrival = row.split()
            if name.strip("{}").startswith(SPARE_PREFIX):
                if idle_spare(block, name):
                    continue
                spares.append(name)
            master = database.findMaster(cell)
            if master is not None and master.isBlock():
                macros.append(float(arrival))
            elif any(fnmatch.fnmatchcase(name.strip("{}").replace("\\", "").rsplit("/", 1)[0], pattern)
                     for pattern in LATE_REGISTERS):
                late.append(float(arrival))
            else:
                arrivals[name] = float(arrival)
        if not arrivals:
            fail(f"{clock} at {corner}: no register clock pins")
            continue

        latest = max(arrivals, key=arrivals.get)
        earliest = min(arrivals, key=arrivals.get)
        mean = sum(arrivals.values()) / len(arrivals)
        skew = arrivals[latest] - arrivals[earliest]
        max_skew, max_insertion = MAX_SKEW * period, MAX_INSERTION * period
        print(f"{clock:7s} {corner:6s} {len(arrivals):6d} {arrivals[earliest]:7.3f} {mean:7.3f} "
              f"{arrivals[latest]:7.3f} {skew:7.3f}   skew {max_skew:.3f}, insertion {max_insertion:.3f}")
        if macros:
            print(f"{'':7s} {'':6s} {len(macros):6d} {min(macros):7.3f} {'':7s} {max(macros):7.3f}"
                  f"           macro clock pins, not judged")
        if late:
            print(f"{'':7s} {'':6s} {len(late):6d} {min(late):7.3f} {'':7s} {max(late):7.3f}"
                  f"           late branch of the specification, not judged")
        if spares:
            print(f"{'':7s} {'':6s} {len(spares):6d} {min(arrivals[s] for s in spares):7.3f} {'':7s} "
                  f"{max(arrivals[s] for s in spares):7.3f}           spare flops in use, judged with the rest")
            leaf_slews(design, block, clock, spares, corner)
        if skew > max_skew:
            fail(f"{clock} at {corner}: skew {skew:.3f} ns from {earliest} to {latest}, "
                 f"bar {max_skew:.3f} ns")
        if arrivals[latest] > max_insertion:
            fail(f"{clock} at {corner}: insertion {arrivals[latest]:.3f} ns at {latest}, "
                 f"bar {max_insertion:.3f} ns")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    arguments = sys.argv[1:]
    if len(arguments) < 3 or arguments[0] not in ("layout", "slow", "fast"):
        print("usage: check_clocks.py layout DB NETLIST | check_clocks.py slow|fast DB SPEF|-")
        return 2
    part, path = arguments[0], arguments[1]
    if not os.path.isfile(path):
        print(f"FAIL cannot read {path}")
        return 1

    if part == "layout":
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None:
            print(f"FAIL cannot read {path}")
            return 1
        block = database.getChip().getBlock()
        if not os.path.isfile(arguments[2]):
            fail(f"utilization: no netlist {arguments[2]}")
        else:
            check_utilization(block, arguments[2])
        check_rules(block)
    else:
        spef = "" if arguments[2] == "-" else arguments[2]
        try:
            # The design's database lives only as long as its Tech object
            tech, design = load_timing(path, part, spef)
            check_tree(design, part)
        except (RuntimeError, KeyError, ValueError) as error:
            fail(f"timing at {part}: {error}")

    for message in failures:
        print(f"FAIL {message}")
    print(f"clock check ({part}): {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
