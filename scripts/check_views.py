#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py   Hand-off views read back against specification and sign-off
# ---------------------------------------------------------------------------
# Run as: check_views.py abstract LEF CONFIG SPECIFICATION
#         check_views.py models VIEWS SIGNOFF
#         check_views.py constraints MODE CORNER VIEWS SIGNOFF LIBERTY...

import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import signoff_config  # noqa: E402

# ---------------------------------------------------------------------------
# Tolerances
# ---------------------------------------------------------------------------

# The models are written without the SDC's driving cells and derates, with
# a 0.1 ns slew at every input, so each one is compared with a timing run of
# the views' netlist on sign-off's parasitics and libraries under the same
# conditions. The chip applies its own drivers and derates to the model.
ARC_TOLERANCE_NS = 0.03
INPUT_SLEW_NS = 0.1

# The written SDC names one reference register for each clock, chosen at the
# typical corner, where sign-off takes the register nearest the mean arrival
# at each corner. Both read the same parasitics and libraries, so the port
# paths' slacks may differ by the two registers' difference in arrival at
# that corner, which the check adds to its tolerance.
SLACK_TOLERANCE_NS = 0.01

POSITION_TOLERANCE_UM = 0.005
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

# Four sample-buffer and eight survivor macros
MACRO_COUNT = 12

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODELS = [("func", "slow"), ("func", "typical"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def done(part):
    if failures:
        print(f"{part}: {len(failures)} failures")
        sys.exit(1)
    print(f"{part}: pass")
    sys.exit(0)


def number(text):
    return float(text.replace(",", ""))


# ---------------------------------------------------------------------------
# Rectangles
# ---------------------------------------------------------------------------

def union_area(rects, clip):
    """Area of the union of rects inside clip, by vertical slabs."""
    cx0, cy0, cx1, cy1 = clip
    inside = [(max(x0, cx0), max(y0, cy0), min(x1, cx1), min(y1, cy1)) for x0, y0, x1, y1 in rects]
    inside = [r for r in inside if r[2] > r[0] and r[3] > r[1]]
    edges = sorted({x for r in inside for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in inside if r[0] <= left and r[2] >= right)
        covered, top = 0.0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(path):
    """Size, pins {name: (direction, use, [(layer, rect)])} and obstructions [(layer, rect)]."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (direction[1] if direction else "", use[1] if use else "SIGNAL", shapes(body, path))
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    return float(size[1]), float(size[2]), pins, shapes(obstruction[1], path) if obstruction else []


def shapes(body, path):
    found, layer = [], None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if len(values) != 4 or layer is None:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
            x0, y0, x1, y1 = values
            found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] not in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
    return found


def simple_table(text, title):
    """Rows of the first simple table after a section title."""
    heading = re.search(rf"^{re.escape(title)}\n[-=~^]+\n", text, re.M)
    if not heading:
        raise ValueError(f"specification: no section {title}")
    lines = text[heading.end():].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise ValueError(f"specification: section {title} has no table")
    starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if line.strip():
            cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [len(line)])]
            rows.append(cells)
    return rows


def interface_ports(text):
    """Interface name to its port patterns, from the Interfaces list table."""
    section = re.search(r"^Interfaces\n=+\n(.*?)^\S[^\n]*\n=+\n", text, re.M | re.S)
    if not section:
        raise ValueError("specification: no section Interfaces")
    found = {}
    for row in re.split(r"^\s*\* - ", section[1], flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        found[cells[0]] = re.findall(r"``([^`]+)``", cells[-1])
    return found


def read_liberty(path):
    """Pins {name: direction} and arcs {pin: [(related, type, {group: values})]} of the one cell."""
    text = Path(path).read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins, arcs = {}, {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        body = block_at(text, match.end() - 1)
        name = match[1]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction[1] if direction else ""
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = block_at(body, timing.end() - 1)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", group):
                content = block_at(group, table.end() - 1)
                index = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", content)
                values = re.search(r"values\s*\(\s*\"([^\"]+)\"", content)
                if values:
                    tables[table[1]] = ([float(v) for v in index[1].split(",")] if index else None,
                                        [float(v) for v in values[1].split(",")])
            arcs.setdefault(name, []).append((related[1] if related else "", kind[1] if kind else "combinational", tables))
    return cells[0], pins, arcs


def block_at(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced braces")


def lookup(table, load):
    index, values = table
    if index is None or len(values) == 1:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if load <= high or high == index[-1]:
            return first + (second - first) * (load - low) / (high - low)
    return values[-1]


def read_sdc(path):
    """Periods, setup uncertainties, port delays {port: (clock, max, reference pin)} and loads from a written SDC."""
    text = Path(path).read_text().replace("\\\n", " ")
    periods = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)}
    uncertainty = {name: float(value) for value, name in re.findall(r"^set_clock_uncertainty -setup (\S+) (\S+)", text, re.M)}
    delays = {}
    for kind, value, clock, pin, ports in re.findall(
            r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*?"
            r"(?:-reference_pin \[get_pins \{([^}]+)\}\] )?\[get_ports \{([^}]+)\}\]", text, re.M):
        for port in ports.split():
            delays[(kind, port)] = (clock, float(value), pin)
    loads = {}
    for value, ports in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]", text, re.M):
        for port in ports.split():
            loads[port] = float(value)
    late = re.findall(r"^set_timing_derate -late (\S+)\s*$", text, re.M)
    if len(late) != 1:
        raise ValueError(f"{path}: {len(late)} design-wide late derates, against one")
    return periods, uncertainty, delays, loads, float(late[0])


def read_signoff(path):
    """Reference latency per clock, worst slack per mode figure and port rows of a sign-off timing table."""
    references, worst, rows = {}, {}, []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            references[fields[1]] = float(fields[3])
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            rows.append(fields)
    return references, worst, rows


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    tolerance = POSITION_TOLERANCE_UM
    sides = [side for side, touches in (("west", x0 <= tolerance), ("east", x1 >= width - tolerance),
                                         ("south", y0 <= tolerance), ("north", y1 >= height - tolerance)) if touches]
    return sides[0] if len(sides) == 1 else None


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

def check_abstract(lef_path, config_path, specification_path):
    width, height, pins, obstructions = read_lef(lef_path)
    specification = Path(specification_path).read_text()

    # Outline and keep-out
    outline = re.search(r"^Outline W x H\s+([\d,.]+) x ([\d,.]+) um", specification, re.M)
    keepout = re.search(r"^Keep-out .*?x >= ([\d,.]+), y >= ([\d,.]+) um", specification, re.M)
    if not outline or not keepout:
        raise ValueError("specification: no outline or keep-out row")
    if abs(number(outline[1]) - width) > POSITION_TOLERANCE_UM or abs(number(outline[2]) - height) > POSITION_TOLERANCE_UM:
        fail(f"outline {width} x {height} um against {outline[1]} x {outline[2]} um")
    keepout_box = (number(keepout[1]), number(keepout[2]), width, height)
    print(f"outline {width} x {height} um, keep-out x >= {keepout_box[0]}, y >= {keepout_box[1]}")

    # Supply taps
    supplies = {name: pin for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")}
    sources = signoff_config.power_sources(config_path) or {}
    if sorted(supplies) != ["VDD", "VSS"] or sorted(sources) != ["VDD", "VSS"]:
        fail(f"supply pins {sorted(supplies)} and tap sources {sorted(sources)}, against VDD and VSS")
    taps = [(2 * i + 1) * width / 10 for i in range(5)]
    centerline = height / 2
    for net in sorted(set(supplies) & set(sources)):
        stripes = [rect for layer, rect in supplies[net][2] if layer == "TopMetal1"]
        others = sorted({layer for layer, _ in supplies[net][2]} - {"TopMetal1"})
        if others:
            fail(f"{net} has pin shapes on {', '.join(others)}, against TopMetal1 only")
        points = sources[net]
        if len(points) != len(taps):
            fail(f"{net} has {len(points)} tap sources, against 5")
        for tap, (layer, x, y) in zip(taps, sorted(points, key=lambda point: point[1])):
            side = x < tap if net == "VDD" else x > tap
            if layer != "TopMetal1" or abs(y - centerline) > POSITION_TOLERANCE_UM or not side or abs(x - tap) > 6.0:
                fail(f"{net} tap source {layer} ({x}, {y}) is not just {'west' if net == 'VDD' else 'east'} "
                     f"of the tap at ({tap:.3f}, {centerline:.3f})")
            landing = [rect for rect in stripes if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if landing:
                print(f"{net} tap at x = {tap:.2f}: stripe x {landing[0][0]:.2f} to {landing[0][2]:.2f}, "
                      f"y {landing[0][1]:.2f} to {landing[0][3]:.2f}")
            else:
                fail(f"{net} tap source ({x}, {y}) lands on no {net} TopMetal1 stripe of the abstract")
        print(f"{net}: {len(stripes)} TopMetal1 stripes")

    # Chip layers and the keep-out
    for layer, rect in [(layer, rect) for _, _, found in pins.values() for layer, rect in found] + obstructions:
        if layer in CHIP_LAYERS:
            fail(f"shape on {layer} at {rect}, a layer of the chip")
        if overlaps(rect, keepout_box):
            fail(f"{layer} shape {rect} enters the keep-out")

    # Obstructions: none over a pin, every block layer covered outside the
    # keep-out, pins aside
    pin_shapes = [(layer, rect, name) for name, (_, _, found) in pins.items() for layer, rect in found]
    covered_pins = sorted({name for layer, rect, name in pin_shapes
                           for found, other in obstructions if found == layer and overlaps(rect, other)})
    if covered_pins:
        fail(f"obstructions cover {len(covered_pins)} pins ({', '.join(covered_pins[:6])}"
             f"{', ...' if len(covered_pins) > 6 else ''})")
    free = width * height - (keepout_box[2] - keepout_box[0]) * (keepout_box[3] - keepout_box[1])
    for layer in BLOCK_LAYERS:
        rects = [rect for found, rect in obstructions if found == layer]
        rects += [rect for _, _, found in pins.values() for shape_layer, rect in found if shape_layer == layer]
        covered = union_area(rects, (0, 0, width, height)) - union_area(rects, keepout_box)
        if covered < free * (1 - 1e-6):
            fail(f"{layer} obstructions and pins cover {covered:.0f} of {free:.0f} um2 outside the keep-out")
        else:
            print(f"{layer}: covered outside the keep-out")

    # Signal pins against the pin table
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    interfaces = interface_ports(specification)
    table = simple_table(specification, "Pins")
    patterns = {}
    for edge, ports, count, span in table:
        names = re.findall(r"``([^`]+)``", ports)
        for word in re.sub(r"``[^`]+``", "", ports).replace(",", " ").split():
            names += next((found for interface, found in interfaces.items()
                           if any(token.startswith(word) for token in interface.replace(",", " ").split())), [])
        patterns[edge.lower()] = (names, int(count), span)
    placed = {}
    for name, (_, _, found) in sorted(signals.items()):
        if len(found) != 1:
            fail(f"pin {name} has {len(found)} shapes, against one")
            continue
        layer, rect = found[0]
        edge = edge_of(rect, width, height)
        if edge is None:
            fail(f"pin {name} at {rect} is not on one edge")
            continue
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {layer}, outside the signal layers")
        names = patterns.get(edge, ([], 0, ""))[0]
        if not any(fnmatch.fnmatchcase(bus_name(name), pattern) for pattern in names):
            fail(f"pin {name} is on the {edge} edge, against the pin table")
        placed.setdefault(edge, []).append((name, layer, rect))
    for edge, (names, count, span) in patterns.items():
        found = placed.get(edge, [])
        layers = sorted({layer for _, layer, _ in found})
        if len(found) != count:
            fail(f"{edge} edge has {len(found)} pins, against {count}")
        if not found or count == 0:
            print(f"{edge}: {len(found) or 'no'} pins")
            continue
        along = [(rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2 for _, _, rect in found]
        low, high = min(along), max(along)
        bounds = re.search(r"([xy]) (\d[\d,.]*\d|\d) to (\d[\d,.]*\d|\d)", span)
        if bounds:
            first, last = number(bounds[2]), number(bounds[3])
            outside = sorted(name for (name, _, _), value in zip(found, along)
                             if value < first - POSITION_TOLERANCE_UM or value > last + POSITION_TOLERANCE_UM)
            if outside:
                fail(f"{edge} pins span {bounds[1]} {low:.2f} to {high:.2f}, against {bounds[2]} to {bounds[3]}: "
                     f"{len(outside)} pins outside ({', '.join(outside[:6])}{', ...' if len(outside) > 6 else ''})")
        elif "centerline" in span:
            # About the centerline: the span's middle within a tenth of the height
            if abs((low + high) / 2 - centerline) > height / 10:
                fail(f"{edge} pins span y {low:.2f} to {high:.2f}, not about the centerline y = {centerline:.2f}")
        else:
            fail(f"{edge} edge: span '{span}' of the pin table is not understood")
        print(f"{edge}: {len(found)} pins on {', '.join(layers)}, {low:.2f} to {high:.2f} um")
    done("abstract")


# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------

def port_timing(jobs):
    """Reference arrivals and worst setup slack of every port, one timer session per model."""
    running = []
    for mode, corner, folder, netlist, sdc, spef, libraries in jobs:
        lines, command = [], ""
        for line in sdc.read_text().splitlines():
            command += line + "\n"
            if line.endswith("\\"):
                continue
            if not re.match(r"^\s*(set_driving_cell|set_timing_derate)\b", command):
                lines.append(command.rstrip("\n"))
            command = ""
        ideal = folder / f"{mode}_{corner}_ports.sdc"
        ideal.write_text("\n".join(lines) + "\n")
        pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", sdc.read_text())))
        script = "\n".join([*(f"read_liberty {lib}" for lib in libraries),
                            f"read_verilog {netlist}", f"link_design {netlist.stem}",
                            f"read_sdc {ideal}",
                            f"set_input_transition {INPUT_SLEW_NS} [all_inputs]",
                            "sta::set_analysis_type_cmd on_chip_variation",
                            "sta::set_recovery_removal_checks_enabled 1",
                            "sta::set_gated_clk_checks_enabled 1",
                            f"read_spef {spef}",
                            "report_worst_slack -max -digits 4",
                            *(f'puts "REFERENCE {pin} [get_property [get_pins {{{pin}}}] arrival_max_rise]"' for pin in pins),
                            "foreach port [all_inputs -no_clocks] {",
                            "  set paths [find_timing_paths -from $port -path_delay max]",
                            "  if {[llength $paths]} { puts \"INPUT [get_full_name $port] [get_property [lindex $paths 0] slack]\" }",
                            "}",
                            "foreach port [all_outputs] {",
                            "  set paths [find_timing_paths -to $port -path_delay max]",
                            "  if {[llength $paths]} { puts \"OUTPUT [get_full_name $port] [get_property [lindex $paths 0] slack]\" }",
                            "}",
                            "puts \"RESULT done\""])
        path = folder / f"{mode}_{corner}_ports.tcl"
        path.write_text(script + "\n")
        log = folder / f"{mode}_{corner}_ports.log"
        running.append((mode, corner, log, subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(path)],
                                                            stdout=open(log, "w"), stderr=subprocess.STDOUT)))
    found = {}
    for mode, corner, log, process in running:
        process.wait(timeout=3600)
        output = log.read_text()
        if process.returncode != 0 or "RESULT done" not in output:
            fail(f"sta stopped on the port timing of {mode} at {corner} (see {log})")
            continue
        for line in output.splitlines():
            if re.match(r"^(Error|\[ERROR)", line):
                fail(f"sta: {line.strip()}")
        references = {pin: float(value) for pin, value in re.findall(r"^REFERENCE (\S+) (\S+)", output, re.M)}
        slacks = {}
        for kind, port, value in re.findall(r"^(INPUT|OUTPUT) (\S+) (\S+)", output, re.M):
            try:
                slacks[(kind.lower(), port)] = float(value)
            except ValueError:
                fail(f"sta: {kind.lower()} {port} has slack {value} at {corner}")
        found[(mode, corner)] = (references, slacks)
    return found


def check_models(views, signoff):
    views, signoff = Path(views), Path(signoff)
    libraries = {}
    for corner in SIGNOFF_CORNERS:
        names = os.environ.get(f"VIEW_{corner.upper()}_LIBS", "").split()
        if not names or not all(Path(name).exists() for name in names):
            raise ValueError(f"VIEW_{corner.upper()}_LIBS names no libraries or a missing one")
        libraries[corner] = names
    lef = list(views.glob("*.lef"))
    netlist = list(views.glob("*.v"))
    if len(lef) != 1 or len(netlist) != 1:
        raise ValueError(f"{views}: needs one LEF and one netlist")
    _, _, pins, _ = read_lef(lef[0])
    signals = {name for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}

    # Netlist ports and macros
    text = netlist[0].read_text()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"{netlist[0]}: no module")
    widths = {name: int(high) - int(low) + 1 for high, low, name in
              re.findall(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", text, re.M)}
    ports = set()
    for name in [word.strip() for word in header[2].split(",")]:
        ports.update([f"{name}[{bit}]" for bit in range(widths[name])] if name in widths else [name])
    if ports != signals:
        fail(f"netlist and abstract ports differ: {sorted(ports ^ signals)[:8]}")
    macros = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)
    print(f"netlist {netlist[0].name}: {len(ports)} ports, {len(macros)} macro instances")
    if len(macros) != MACRO_COUNT:
        fail(f"netlist has {len(macros)} macro instances, against {MACRO_COUNT}")

    folder = views.parent / f"{views.name}_check"
    folder.mkdir(exist_ok=True)
    jobs = []
    for mode, corner in MODELS:
        sdc = views / f"{header[1]}_{mode}.sdc"
        spef = signoff / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"
        for path in (sdc, spef):
            if not path.exists():
                raise ValueError(f"{path} is missing")
        jobs.append((mode, corner, folder, netlist[0], sdc, spef, libraries[corner]))
    timing = port_timing(jobs)

    for mode, corner in MODELS:
        path = views / f"{header[1]}_{mode}_{corner}.lib"
        if not path.exists():
            fail(f"{path.name} is missing")
            continue
        cell, model_pins, arcs = read_liberty(path)
        expanded = {name for name in model_pins if name not in ("VDD", "VSS")}
        if cell != header[1] or expanded != signals:
            fail(f"{path.name}: cell {cell}, ports differ from the abstract: {sorted(expanded ^ signals)[:8]}")

        if (mode, corner) not in timing:
            continue
        references, slacks = timing[(mode, corner)]
        periods, uncertainty, delays, loads, _ = read_sdc(views / f"{header[1]}_{mode}.sdc")

        # Clock-to-output of each output and setup before the clock of each
        # input, from the worst path at each port
        arrival, setup = {}, {}
        for (kind, port), slack in slacks.items():
            if (kind, port) not in delays:
                continue
            clock, delay, pin = delays[(kind, port)]
            references.setdefault("", 0.0)
            if pin not in references:
                fail(f"{path.name}: no arrival at the reference pin {pin} of {port}")
                continue
            if kind == "output":
                arrival[port] = periods[clock] + references[pin] - delay - uncertainty[clock] - slack
            else:
                setup[port] = periods[clock] - uncertainty[clock] - references[pin] - delay - slack

        differences = {"rising_edge": [], "setup_rising": []}
        for port, groups in arcs.items():
            for related, kind, tables in groups:
                if kind == "rising_edge" and port in arrival and related == delays[("output", port)][0]:
                    model = max(lookup(tables[group], loads.get(port, 0.0))
                                       for group in ("cell_rise", "cell_fall") if group in tables)
                    figure = arrival[port]
                    wrong = abs(model - figure) > ARC_TOLERANCE_NS
                elif kind == "setup_rising" and port in setup and related == delays[("input", port)][0]:
                    model = max(values[-1] for values in (table[1] for table in tables.values()))
                    figure = setup[port]
                    wrong = abs(model - figure) > ARC_TOLERANCE_NS
                else:
                    continue
                differences[kind].append((model - figure, port))
                if wrong:
                    fail(f"{path.name}: {kind} {related} to {port} {model:.3f} ns, timed {figure:.3f} ns")
        outputs, inputs = sorted(differences["rising_edge"]), sorted(differences["setup_rising"])
        if not outputs or not inputs:
            fail(f"{path.name}: {len(outputs)} outputs and {len(inputs)} inputs compared with sign-off")
        else:
            print(f"{path.name}: clock-to-output of {len(outputs)} outputs {outputs[0][0]:+.3f} ({outputs[0][1]}) "
                  f"to {outputs[-1][0]:+.3f} ns from the timing run, setup of {len(inputs)} inputs {inputs[0][0]:+.3f} "
                  f"({inputs[0][1]}) to {inputs[-1][0]:+.3f} ns")
        missing = [port for port in sorted(arrival) if not any(kind == "rising_edge" for _, kind, _ in arcs.get(port, []))]
        missing += [port for port in sorted(setup) if not any(kind == "setup_rising" for _, kind, _ in arcs.get(port, []))]
        for port in missing:
            fail(f"{path.name}: no arc for {port}, which the timing run times")
        untimed = sorted(port for kind, port in delays if (kind, port) not in slacks)
        if untimed:
            print(f"{path.name}: {len(untimed)} constrained ports start or end no timed path in this mode "
                  f"({', '.join(untimed[:4])})")
    done("models")


# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

def reference_pins(path):
    """Reference pin of each clock in a sign-off timing table."""
    return {fields[1]: fields[2] for fields in (line.split("\t") for line in Path(path).read_text().splitlines())
            if fields[0] == "reference"}


def check_constraints(mode, corner, views, signoff, libraries):
    views, signoff = Path(views), Path(signoff)
    top = next(views.glob("*.lef")).stem
    sdc = views / f"{top}_{mode}.sdc"
    spef = views / f"{top}_{corner}.spef"
    for path in [sdc, spef, views / f"{top}.v", *map(Path, libraries)]:
        if not path.exists():
            raise ValueError(f"{path} is missing")
    if re.search(r"^\s*source\b", sdc.read_text(), re.M):
        fail(f"{sdc.name} sources another file")

    table = signoff / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    own = {clock: pin for clock, pin in re.findall(
        r"^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*?-reference_pin \[get_pins \{([^}]+)\}\]",
        sdc.read_text(), re.M)}
    theirs = reference_pins(table)

    # Sign-off's own settings of the timer. The SPEF is read after the SDC,
    # because the SDC's loads would not reach nets annotated before.
    script = "\n".join([*(f"read_liberty {lib}" for lib in libraries),
                        f"read_verilog {views / (top + '.v')}", f"link_design {top}",
                        f"read_sdc {sdc}",
                        "sta::set_analysis_type_cmd on_chip_variation",
                        "sta::set_recovery_removal_checks_enabled 1",
                        "sta::set_gated_clk_checks_enabled 1",
                        f"read_spef {spef}",
                        "report_worst_slack -max -digits 4",
                        "report_worst_slack -min -digits 4",
                        "report_checks -path_delay max -group_path_count 1 -format end",
                        *(f'puts "ARRIVAL {pin} [get_property [get_pins {{{pin}}}] arrival_max_rise]"'
                          for pin in sorted(set(own.values()) | set(theirs.values()))),
                        "puts \"RESULT done\""])
    # The session's script and log go beside the views, not among them
    folder = views.parent / f"{views.name}_check"
    folder.mkdir(exist_ok=True)
    log = folder / f"{mode}_{corner}.log"
    command = folder / f"{mode}_{corner}.tcl"
    command.write_text(script + "\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(command)],
                            capture_output=True, text=True, timeout=3600)
    log.write_text(result.stdout + result.stderr)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "RESULT done" not in output:
        fail(f"sta stopped on {sdc.name} at {corner} (see {log})")
        done("constraints")
    for line in output.splitlines():
        if re.match(r"^(Error|Warning|\[ERROR|\[WARNING)", line):
            fail(f"sta: {line.strip()}")
    found = dict(re.findall(r"^worst slack (max|min) (\S+)", output, re.M))
    _, worst, _ = read_signoff(table)
    arrivals = {pin: float(value) for pin, value in re.findall(r"^ARRIVAL (\S+) (\S+)", output, re.M)}
    spread = 0.0
    for clock, pin in own.items():
        if clock not in theirs or pin not in arrivals or theirs[clock] not in arrivals:
            fail(f"{mode} {corner}: no arrival at the reference registers of {clock}")
            continue
        spread = max(spread, abs(arrivals[pin] - arrivals[theirs[clock]]))
    tolerance = SLACK_TOLERANCE_NS + spread
    for side, name in (("max", "setup"), ("min", "hold")):
        if side not in found or side not in worst:
            fail(f"{mode} {corner} {name}: no worst slack from sta or sign-off")
            continue
        views_slack, signoff_slack = float(found[side]), worst[side]
        state = "" if abs(views_slack - signoff_slack) <= tolerance else "FAIL "
        line = (f"{mode} {corner} {name}: worst slack {views_slack:.3f} ns from the views, "
                f"{signoff_slack:.3f} ns at sign-off, tolerance {tolerance:.3f} ns")
        if state:
            fail(line)
        else:
            print(line)
    done("constraints")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    part, arguments = sys.argv[1], sys.argv[2:]
    try:
        if part == "abstract" and len(arguments) == 3:
            check_abstract(*arguments)
        elif part == "models" and len(arguments) == 2:
            check_models(*arguments)
        elif part == "constraints" and len(arguments) >= 5:
            check_constraints(arguments[0], arguments[1], arguments[2], arguments[3], arguments[4:])
        else:
            print(f"FAIL unknown part or arguments: {' '.join(sys.argv[1:])}")
            sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {part} could not run: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
