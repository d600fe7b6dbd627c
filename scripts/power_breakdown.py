# ---------------------------------------------------------------------------
# power_breakdown.py   Sign-off power by group, unit and cell kind
# ---------------------------------------------------------------------------
# Run as: python3 scripts/power_breakdown.py REPORT_JSON INSTANCES_TSV [NETLIST]

import collections
import csv
import json
import re
import sys
from pathlib import Path

# Figures of report.json and how close the instance sums must come to them
GROUPS    = ("clock", "sequential", "combinational", "macro")
KINDS     = ("internal", "switching", "leakage")
TOLERANCE = 0.005

OUTPUTS   = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCKS    = ("clk", "dc_clk", "pclk")
TOP_LEVEL = "top level"

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

# Each instance must match exactly one rule: (row, section, sign-off group,
# cell pattern, name pattern). A row holding {level}, {clock} or {unit} is
# split by the trunk level in the name, the clock that reaches the cell
# (and whether through a clock gate) or the unit that the cell serves.
RULES = [
    ("Scan flip-flops, Q only, {clock}", "flip-flops", "sequential", r"sg13g2_sdfrbpq_\d+", r"(?!spare_).*"),
    ("Other flip-flops, {clock}",     "flip-flops", "sequential",    r"sg13g2_(?!sdfrbpq_)\w*df\w*", r"(?!spare_).*"),
    ("Spare flip-flops",              "other",      "sequential",    r"sg13g2_sdfrbpq_\d+", r"spare_\d+_\w+"),
    # A spare clock gate has a constant output, so sign-off counts it as logic
    ("Spare clock gates",             "other",      "combinational", r"sg13g2_slgcp_1", r"spare_\d+_\w+"),
    ("Spare logic and tie cells",     "other",      "combinational", r"sg13g2_(?!sdfrbpq_|slgcp_)\w+", r"spare_\d+_\w+"),
    ("Sample buffer macros, 2P",      "macros",     "macro",         r"RM_IHPSG13_2P_\w+", r".*"),
    ("Survivor macros, 1P",           "macros",     "macro",         r"RM_IHPSG13_1P_\w+", r".*"),
    ("clk pin buffer",                "clock",      "clock",         r"sg13g2_buf_\d+", r"clock_pin_buffer"),
    ("clk trunk, level {level}",      "clock",      "clock",         r"sg13g2_buf_\d+", r"clock_trunk\d+_\d+_buffer"),
    ("clk leaf buffers",              "clock",      "clock",         r"sg13g2_buf_\d+", r"clock_leaf_\d+_buffer"),
    ("clk macro leaf buffers",        "clock",      "clock",         r"sg13g2_buf_\d+", r"clock_macro_\d+_buffer"),
    ("clk gated leaf buffers",        "clock",      "clock",         r"sg13g2_buf_\d+", r"clock_gated_\d+_\d+_buffer"),
    ("clk late branch",               "clock",      "clock",         r"sg13g2_\w+", r"clock_late_\w+"),
    ("clk pads, buffers",             "clock",      "clock",         r"sg13g2_buf_\d+", r"clock_pad_\d+_buffer"),
    ("clk pads, delay cells",         "clock",      "clock",         r"sg13g2_dlygate\w+", r"clock_pad_\d+_buffer"),
    ("Polarity ECO leaf buffers",     "clock",      "clock",         r"sg13g2_buf_\d+", r"polarity_p?clk_leaf_buffer"),
    ("{clock} tree",                  "clock",      "clock",         r"sg13g2_buf_\d+", r"(clkbuf|delaybuf)_\w+"),
    ("{clock} sink buffers",          "clock",      "clock",         r"sg13g2_buf_\d+", r"clock_sink_buffer_\d+"),
    ("Spare clock gate leaf buffers", "clock",      "clock",         r"sg13g2_buf_\d+", r"clock_spare_\d+_buffer"),
    ("{clock} dummy loads",           "clock",      "clock",         r"sg13g2_(buf|inv)_\d+", r"clkload\d+"),
    ("Clock gates",                   "clock",      "clock",         r"sg13g2_slgcp_1", r"u_\w+\..*u_gate(_clone_\d+)?"),
    ("Hold buffers",                  "repair",     "combinational", r"sg13g2_(buf_\d+|dlygate\w+)", r"hold\d+"),
    ("Repair buffers",                "repair",     "combinational", r"sg13g2_(buf_\d+|dlygate\w+)",
     r"(place|fanout|rebuffer|wire|load_slew|max_cap)\d+|eco_isolate_\d+"),
    ("Macro pin buffers",             "repair",     "combinational", r"sg13g2_buf_\d+",
     r"eco\d*_macro_buffer_\d+|macro_fanout_\d+_\d+"),
    ("Port buffers",                  "repair",     "combinational", r"sg13g2_buf_\d+", r"(input|output)\d+"),
    ("Logic, {unit}",                 "logic",      "combinational",
     r"sg13g2_(?!dlygate|tie|antenna|fill|slgcp|sdf)\w+",
     r"_\d+_|u_\w+\..+|(invert|polarity|scan_out)_(?!p?clk_leaf)\w+"),
    ("Tie cells",                     "other",      "combinational", r"sg13g2_tie(hi|lo)", r"(?!spare_).*"),
    ("Antenna diodes",                "other",      "combinational", r"sg13g2_antennanp", r"ANTENNA_\d+"),
    ("Fill cells",                    "other",      "combinational", r"sg13g2_fill_\d+", r"FILLER_\d+_\d+"),
]

SECTIONS = {
    "flip-flops": "Flip-flops",
    "macros":     "Macros",
    "clock":      "Clock",
    "repair":     "Repair",
    "logic":      "Logic",
    "other":      "Other",
}

# Rows of the unit table for the cells that no unit holds: tree, repair,
# antenna and fill cells. Flip-flops, macros, clock gates and tie cells
# count under the unit in their name, logic under the unit it feeds.
KIND_ROWS = {
    "clock":  "Clock tree cells",
    "repair": "Repair buffers",
    "other":  "Antenna and fill cells",
}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def table(header, rows):
    """A reStructuredText simple table with aligned columns."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * size for size in widths)
    lines = [rule, "  ".join(cell.ljust(size) for cell, size in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(size) for cell, size in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: {error}")
    names = ["power_mw"] + [f"{kind}_power_mw" for kind in KINDS] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return figures


def read_instances(path):
    instances = []
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if reader.fieldnames != header:
                fail(f"{path}: header {reader.fieldnames}, expected {header}")
            for line, row in enumerate(reader, start=2):
                try:
                    power = [float(row[f"{kind}_w"]) * 1e3 for kind in KINDS + ("total",)]
                except (TypeError, ValueError):
                    fail(f"{path}, line {line}: unreadable power in {row}")
                if abs(sum(power[:3]) - power[3]) > 1e-6 * max(map(abs, power)):
                    fail(f"{path}, line {line}: {row['instance']} total is not the sum of its parts")
                instances.append((row["instance"], row["cell"], power))
    except OSError as error:
        fail(f"{path}: {error}")
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_netlist(path):
    """Cell and connections of every instance of a flat Verilog netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    header = text.find(");", text.find("module "))
    if header < 0:
        fail(f"{path}: no module header")
    cells = {}
    ports = set()
    for statement in text[header + 2:].split(";"):
        statement = statement.strip()
        if statement.startswith("output"):
            ports.add(statement.split()[-1].lstrip("\\"))
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unread statement {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            nets = [net.strip() for net in pin.group(2).strip().strip("{}").split(",") if net.strip()]
            pins[pin.group(1)] = [net[1:].strip() if net.startswith("\\") else net for net in nets]
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"{path}: no instances")
    return cells, ports


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, cells, ports):
        self.cells = cells
        self.ports = ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUTS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUTS for net in nets]

    def clock_of(self, name):
        """The clock port that a tree cell or register hangs from, with
        ', gated' when a clock gate lies between them."""
        seen = set()
        gated = ""
        start = name
        while name not in seen:
            seen.add(name)
            cell, pins = self.cells[name]
            net = pins.get("CLK" if "CLK" in pins else "A", [None])[0]
            if net in CLOCKS:
                return net + gated
            if net not in self.driver:
                break
            name = self.driver[net]
            if self.cells[name][0].startswith("sg13g2_slgcp"):
                gated = ", gated"
        fail(f"{start} is reached from no clock port")


def unit_of_name(name):
    head = name.split(".")[0]
    return head if "." in name and head.startswith("u_") else TOP_LEVEL


def logic_units(netlist, logic, endpoint_unit):
    """Unit of each logic cell: the unit that most of its loads serve. A
    register, macro or clock gate serves the unit in its name, an output
    port the top level, and a logic or buffer load the unit found for it."""
    units = {}
    for start in sorted(logic):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in units:
                continue
            loads = [load for net in netlist.outputs(name) for load, _ in netlist.loads[net]]
            if not expanded:
                stack.append((name, True))
                stack.extend((load, False) for load in loads if load in logic and load not in units)
                continue
            votes = collections.Counter(endpoint_unit.get(load, units.get(load)) for load in loads)
            votes.update(TOP_LEVEL for net in netlist.outputs(name) if net.split("[")[0] in netlist.ports)
            votes.pop(None, None)
            units[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else TOP_LEVEL
    return units


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

def classify(instances, netlist):
    """Row, section, sign-off group, unit and sort key of every instance."""
    compiled = [(index, re.compile(rule[3]), re.compile(rule[4])) for index, rule in enumerate(RULES)]
    matched = {}
    for name, cell, _ in instances:
        hits = [index for index, cell_pattern, name_pattern in compiled
                if cell_pattern.fullmatch(cell) and name_pattern.fullmatch(name)]
        if len(hits) != 1:
            found = ", ".join(f"'{RULES[index][0]}'" for index in hits) or "no rule"
            fail(f"{name} ({cell}) matches {found}")
        if not cell.startswith("sg13g2_fill") and name not in netlist.cells:
            fail(f"{name} ({cell}) is not in the netlist")
        matched[name] = hits[0]

    # Units of the logic, which carries no hierarchy in its names
    named = {name for name, index in matched.items()
             if RULES[index][1] in ("flip-flops", "macros") or RULES[index][0] == "Clock gates"}
    endpoint_unit = {name: unit_of_name(name) for name in named}
    through = {name for name, index in matched.items() if RULES[index][1] in ("logic", "repair")}
    units = logic_units(netlist, through, endpoint_unit)

    result = []
    for name, cell, power in instances:
        index = matched[name]
        row, section, group = RULES[index][:3]
        level = 0
        if "{level}" in row:
            level = int(re.match(r"clock_trunk(\d+)_", name).group(1))
            row = row.format(level=level)
        elif "{clock}" in row:
            row = row.format(clock=netlist.clock_of(name))
        elif "{unit}" in row:
            row = row.format(unit=units[name])
        if section == "logic":
            unit = units[name]
        elif name in endpoint_unit or row == "Tie cells":
            unit = unit_of_name(name)
        else:
            unit = None
        result.append((name, cell, power, row, section, group, unit, (index, -level)))
    return result


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def sums(items):
    total = [0.0, 0.0, 0.0, 0.0]
    for power in items:
        total = [a + b for a, b in zip(total, power)]
    return total


def power_columns(count, power):
    internal, switching, leakage, total = (value if abs(value) >= 5e-5 else 0.0 for value in power)
    return [f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage * 1e3:.1f}", f"{total:.3f}"]


def check_total(label, value, reference):
    if abs(value - reference) > TOLERANCE:
        fail(f"{label}: instances sum to {value:.4f} mW, sign-off reads {reference:.4f} mW")


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: power_breakdown.py REPORT_JSON INSTANCES_TSV [NETLIST]", file=sys.stderr)
        return 2
    report_path, instances_path = sys.argv[1:3]
    netlist_path = sys.argv[3] if len(sys.argv) == 4 else str(Path(report_path).parent / "layout" / "final.v")
    figures = read_report(report_path)
    instances = read_instances(instances_path)
    netlist = Netlist(*read_netlist(netlist_path))
    rows = classify(instances, netlist)
    power = sums(item[2] for item in rows)

    print(f".. Generated by scripts/power_breakdown.py from {report_path},")
    print(f"   {instances_path} and {netlist_path}.")
    print()

    # Group and kind
    by_group = collections.defaultdict(list)
    for item in rows:
        by_group[item[5]].append(item[2])
    body = []
    for group in GROUPS:
        group_power = sums(by_group[group])
        check_total(f"group {group}", group_power[3], figures[f"{group}_power_mw"])
        body.append([group.capitalize()] + power_columns(len(by_group[group]), group_power)
                    + [f"{figures[group + '_power_mw']:.3f}"])
    for index, kind in enumerate(KINDS):
        check_total(f"{kind} power", power[index], figures[f"{kind}_power_mw"])
    check_total("total power", power[3], figures["power_mw"])
    body.append(["Total"] + power_columns(len(rows), power) + [f"{figures['power_mw']:.3f}"])
    print("Power by sign-off group and kind")
    print()
    print("\n".join(table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)",
                           "Sign-off (mW)"], body)))
    print()

    # Unit
    by_unit = collections.defaultdict(list)
    for item in rows:
        by_unit[item[6] if item[6] is not None else KIND_ROWS[item[4]]].append(item[2])
    units = sorted((key for key in by_unit if key.startswith("u_")), key=lambda key: (-sums(by_unit[key])[3], key))
    keys = units + [key for key in [TOP_LEVEL] + list(KIND_ROWS.values()) if key in by_unit]
    body = [[key] + power_columns(len(by_unit[key]), sums(by_unit[key])) for key in keys]
    body.append(["Total"] + power_columns(len(rows), power))
    print("Power by unit")
    print()
    print("\n".join(table(["Unit or kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)",
                           "Total (mW)"], body)))
    print()

    # Cell kind
    by_row = collections.defaultdict(list)
    masters = collections.defaultdict(collections.Counter)
    order = {}
    for name, cell, item_power, row, section, _, _, key in rows:
        by_row[row].append(item_power)
        masters[row][cell] += 1
        order[row] = (list(SECTIONS).index(section), key, section)

    def row_order(row):
        section_index, (rule, level), section = order[row]
        if section == "logic":
            return (section_index, rule, level, -sums(by_row[row])[3], row)
        return (section_index, rule, level, 0.0, row)

    body = []
    for row in sorted(by_row, key=row_order):
        used = sorted(masters[row].items(), key=lambda item: (-item[1], item[0]))
        shown = ", ".join(cell.replace("sg13g2_", "") for cell, _ in used[:2])
        if len(used) > 2:
            shown += f" and {len(used) - 2} more"
        body.append([SECTIONS[order[row][2]], row, shown] + power_columns(len(by_row[row]), sums(by_row[row])))
    body.append(["Total", "", ""] + power_columns(len(rows), power))
    print("Power by cell kind")
    print()
    print("\n".join(table(["Kind", "Row", "Masters", "Cells", "Internal (mW)", "Switching (mW)",
                           "Leakage (uW)", "Total (mW)"], body)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
