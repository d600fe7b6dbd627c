#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_gating.py   Clock gating saving of holding registers
# ---------------------------------------------------------------------------
# Run as: python3 scripts/power_gating.py NETLIST SAIF INSTANCES REGISTERS

import collections
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_common  # noqa: E402

SCOPE      = {"TOP", "cyanite_sync_tb", "dut"}
CLOCKS     = ("clk", "dc_clk", "pclk")
CLUSTER    = int(os.environ.get("CTS_CLUSTER_SIZE", "8"))
DEPTH      = 3
HIGH_HOLD  = 0.9
SHOWN      = 25
NEEDED_MW  = 8.31
SAIF_LINE  = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TC (\d+)\)\)$")
DURATION   = re.compile(r"^\(DURATION (\d+)\)$")
CONTROL    = {"CLK", "SCD", "SCE", "RESET_B"}


def fail(message):
    print(f"power_gating: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_saif(path):
    """Time high and transitions by (instance, pin); ports under ''."""
    pins = {}
    length = None
    instance = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                instance = line[10:].replace("\\", "")
                if instance in SCOPE:
                    instance = ""
                continue
            match = SAIF_LINE.match(line)
            if match:
                if instance is None:
                    fail(f"{path}: pin {match.group(1)} outside an instance")
                pins[(instance, match.group(1).replace("\\", ""))] = (int(match.group(3)), int(match.group(4)))
                continue
            match = DURATION.match(line)
            if match:
                length = int(match.group(1))
    if not pins or not length:
        fail(f"{path}: no activity read")
    return pins, length


def read_table(path, columns):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if any(column not in header for column in columns):
            fail(f"{path}: columns {columns} not all in its header")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["instance"]] = fields
    if not rows:
        fail(f"{path}: no rows")
    return rows


# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------

def source(netlist, net):
    """Net behind buffers and delay cells."""
    while net in netlist.drivers:
        instance, _ = netlist.drivers[net]
        if not gate_common.BUFFER.match(instance.cell):
            break
        net = instance.net("A")
    return net


def clock_of(netlist, flop):
    """Root port and the clock gate, if any, on the way."""
    net = flop.net("CLK")
    gate = None
    while net in netlist.drivers:
        instance, _ = netlist.drivers[net]
        if gate_common.CLOCK_GATE.match(instance.cell):
            gate = gate or instance.name
            net = instance.net("CLK")
        elif gate_common.BUFFER.match(instance.cell) or gate_common.INVERTER.match(instance.cell):
            net = instance.net("A")
        else:
            break
    return net, gate


def enable_of(netlist, flop):
    """How the flop's own Q comes back to its D: ('mux', mux, select,
    polarity), ('logic',) within DEPTH cells, or None."""
    q = flop.net("Q")
    d = source(netlist, flop.net("D"))
    if d in netlist.drivers:
        mux, _ = netlist.drivers[d]
        if mux.cell.startswith("sg13g2_mux2"):
            inputs = {pin: source(netlist, mux.net(pin)) for pin in ("A0", "A1")}
            if inputs["A0"] == q:
                return ("mux", mux.name, source(netlist, mux.net("S")), 1)
            if inputs["A1"] == q:
                return ("mux", mux.name, source(netlist, mux.net("S")), 0)
    front = [d]
    seen = set()
    for _ in range(DEPTH):
        following = []
        for net in front:
            if net == q:
                return ("logic",)
            if net in seen or net not in netlist.drivers:
                continue
            seen.add(net)
            cell, _ = netlist.drivers[net]
            if "SCD" in cell.pins or cell.cell.startswith("RM_"):
                continue
            following += [source(netlist, nets[0]) for pin, nets in cell.pins.items()
                          if pin not in gate_common.OUTPUT_PINS and len(nets) == 1]
        front = following
    return ("logic",) if q in front else None


def register_of(name):
    """Unit and RTL register of a flop, bit indices stripped."""
    base = re.sub(r"(\[\d+\])*_reg$", "", name)
    unit = base.split(".")[0] if "." in base else "top level"
    return unit, base


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(columns, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{column:<{width}}" for column, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        fail("usage: power_gating.py NETLIST SAIF INSTANCES REGISTERS")
    netlist_path, saif_path, instances_path, registers_path = sys.argv[1:]
    try:
        netlist = gate_common.Netlist(netlist_path)
    except gate_common.CheckError as error:
        fail(str(error))
    activity, length = read_saif(saif_path)
    power = read_table(instances_path, ["instance", "cell", "total_w"])
    registers = read_table(registers_path, ["instance", "total_w", "clock_pin_w"])

    cycles = {}
    for clock in CLOCKS:
        if ("", clock) not in activity:
            fail(f"{saif_path}: no activity at port {clock}")
        cycles[clock] = activity[("", clock)][1] / 2
        if cycles[clock] == 0:
            fail(f"{saif_path}: port {clock} never toggles")

    # Flops by register
    flops = [flop for flop in netlist.flops() if not flop.name.startswith("spare_")]
    if len(flops) != len([name for name in registers if not name.startswith("spare_")]):
        fail(f"{len(flops)} flops in the netlist, {len(registers)} in {registers_path}")
    groups = collections.OrderedDict()
    banks = collections.OrderedDict()
    all_clock_pins = 0.0
    for flop in flops:
        name = flop.name.lstrip("\\")
        if name not in registers:
            fail(f"{name} has no clock-pin figure in {registers_path}")
        if (name, "Q") not in activity:
            fail(f"{name}/Q has no activity in {saif_path}")
        root, gate = clock_of(netlist, flop)
        if root not in cycles:
            fail(f"{name}: clock traced to {root}, not a clock port")
        # The register table must come from the estimate's own database
        if abs(float(registers[name]["total_w"]) - float(power[name]["total_w"])) > 1e-6 * float(power[name]["total_w"]) + 1e-15:
            fail(f"{name}: {registers_path} and {instances_path} differ, so the database is not the estimate's")
        clock_pin = float(registers[name]["clock_pin_w"]) * 1e3
        all_clock_pins += clock_pin
        change = min(1.0, activity[(name, "Q")][1] / cycles[root])
        found = enable_of(netlist, flop)
        enabled = None
        mux_mw = 0.0
        if found and found[0] == "mux":
            _, mux, select, polarity = found
            high = activity[(mux.lstrip("\\"), "S")][0] / length
            enabled = high if polarity else 1.0 - high
            mux_mw = float(power[mux.lstrip("\\")]["total_w"]) * 1e3
        unit, register = register_of(name)
        key = (root, "gated" if gate else "free", register)
        group = groups.setdefault(key, collections.Counter())
        group["flops"] += 1
        group["hold"] += 1.0 - change
        group["clock_pin"] += clock_pin
        group["ideal"] += clock_pin * (1.0 - change)
        group["coded"] += 1 if found else 0
        group["uncoded_ideal"] += 0.0 if found else clock_pin * (1.0 - change)
        if gate or not found:
            continue
        if found[0] == "mux":
            bank_key = (root, unit, found[2], found[3])
        else:
            bank_key = (root, unit, register, None)
        bank = banks.setdefault(bank_key, collections.Counter())
        bank.setdefault("registers", collections.Counter())
        bank["registers"][register] += 1
        # A gate and its leaf on a slower clock cost in proportion to its rate
        bank["rate"] = cycles[root] / cycles["clk"]
        bank["flops"] += 1
        bank["clock_pin"] += clock_pin
        bank["mux"] += mux_mw
        # Without a select to read, a bit is taken as disabled whenever it holds
        bank["disabled_pin"] += clock_pin * (1.0 - (enabled if enabled is not None else change))
        bank["measured"] += 1 if enabled is not None else 0

    # Gate cost from the tree's own gated branches
    gate_mw = []
    gated_leaf_mw = []
    for name, row in power.items():
        if row["cell"].startswith("sg13g2_slgcp") and not name.startswith("spare_"):
            gate_mw.append(float(row["total_w"]) * 1e3)
            instance = netlist.instances.get(name) or netlist.instances.get("\\" + name)
            if instance is None:
                fail(f"clock gate {name} not in the netlist")
            for load, _ in netlist.loads.get(instance.net("GCLK"), []):
                if gate_common.BUFFER.match(load.cell):
                    gated_leaf_mw.append(float(power[load.name.lstrip("\\")]["total_w"]) * 1e3)
    free_leaf_mw = []
    for name, row in power.items():
        instance = netlist.instances.get(name) or netlist.instances.get("\\" + name)
        if instance is None or not gate_common.BUFFER.match(instance.cell):
            continue
        loads = netlist.loads.get(instance.net("X"), [])
        if loads and all(pin == "CLK" and "SCD" in load.pins for load, pin in loads):
            if not any(gate_common.CLOCK_GATE.match(driver.cell) for driver, _ in
                       [netlist.drivers.get(instance.net("A"), (instance, ""))]):
                free_leaf_mw.append(float(row["total_w"]) * 1e3)
    if not gate_mw or not free_leaf_mw:
        fail("no clock gates or leaf buffers found for the gate cost")
    gate_cost = statistics.median(gate_mw) + statistics.median(free_leaf_mw)

    for bank in banks.values():
        bank["gates"] = math.ceil(bank["flops"] / CLUSTER)
        bank["cost"] = bank["gates"] * gate_cost * bank["rate"]
        bank["saving"] = bank["disabled_pin"] + bank["mux"] - bank["cost"]
        # The gated leaf takes over an ungated leaf of the same bits and
        # switches only on enabled cycles
        enabled = 1.0 - bank["disabled_pin"] / bank["clock_pin"] if bank["clock_pin"] else 1.0
        moved = bank["gates"] * bank["rate"] * (statistics.median(gate_mw) + statistics.median(free_leaf_mw) * enabled)
        bank["saving_moved"] = bank["disabled_pin"] + bank["mux"] - moved
    ranked = sorted(banks.items(), key=lambda item: -item[1]["saving"])

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    out = []
    free = [group for key, group in groups.items() if key[1] == "free"]
    out.append(f"Workload run of {length / 1e3:,.0f} ns: {cycles['clk']:,.0f} clk, {cycles['dc_clk']:,.0f} dc_clk "
               f"and {cycles['pclk']:,.0f} pclk cycles.")
    out.append(f"{len(flops):,} registers, {sum(g['flops'] for g in free):,} of them on ungated clocks. "
               f"Register clock pins take {all_clock_pins:.3f} mW, "
               f"{sum(g['clock_pin'] for g in free):.3f} mW of it on ungated clocks.")
    out.append(f"Held bits (D equal to Q at the edge) on ungated clocks would save "
               f"{sum(g['ideal'] for g in free):.3f} mW at the clock pins if every held cycle were gated.")
    out.append(f"Registers whose Q returns to D within {DEPTH} cells: "
               f"{sum(b['flops'] for b in banks.values()):,} on ungated clocks, "
               f"{sum(b['measured'] for b in banks.values()):,} of them through a mux2 whose select was read.")
    out.append(f"Gate cost: sg13g2_slgcp_1 {statistics.median(gate_mw):.4f} mW (median of {len(gate_mw)}), "
               f"ungated leaf buffer {statistics.median(free_leaf_mw):.4f} mW (median of {len(free_leaf_mw)}), "
               f"gated leaf buffer {statistics.median(gated_leaf_mw) if gated_leaf_mw else 0.0:.4f} mW "
               f"(median of {len(gated_leaf_mw)}), {gate_cost:.4f} mW a gate with its leaf.")
    out.append("")

    out.append("Registers on ungated clocks by the clock-pin power of their held cycles:")
    out.append("")
    rows = []
    for (root, kind, register), group in sorted(groups.items(), key=lambda item: -item[1]["ideal"]):
        if kind != "free":
            continue
        rows.append([register, root, f"{group['flops']:,}", f"{group['hold'] / group['flops']:.3f}",
                     f"{group['coded']:,}", f"{group['clock_pin']:.3f}", f"{group['ideal']:.3f}"])
    out.append(table(["Register", "Clock", "Bits", "Held", "Coded", "Clock pins (mW)", "Held share (mW)"],
                     rows[:SHOWN], [60, 6, 5, 5, 5, 15, 15]))
    out.append("")

    out.append(f"Banks with a coded hold, by net saving (gates of {CLUSTER} bits):")
    out.append("")
    rows = []
    total = 0.0
    for index, ((root, unit, enable, polarity), bank) in enumerate(ranked, 1):
        total += bank["saving"]
        names = ", ".join(f"{name} ({count})" for name, count in bank["registers"].most_common(3))
        if len(bank["registers"]) > 3:
            names += f" and {len(bank['registers']) - 3} more"
        if polarity is None:
            label = "held bits"
            share = f"{1.0 - bank['disabled_pin'] / bank['clock_pin'] if bank['clock_pin'] else 0.0:.3f}"
        else:
            label = ("" if polarity else "!") + enable.lstrip("\\")
            share = f"{1.0 - bank['disabled_pin'] / bank['clock_pin'] if bank['clock_pin'] else 0.0:.3f}"
        rows.append([str(index), names, root, label, f"{bank['flops']}", share, f"{bank['clock_pin']:.3f}",
                     f"{bank['mux']:.3f}", f"{bank['gates']}", f"{bank['cost']:.3f}", f"{bank['saving']:.3f}",
                     f"{total:.3f}"])
    out.append(table(["N", "Registers", "Clock", "Enable", "Bits", "On", "Pins (mW)", "Muxes (mW)", "Gates",
                      "Cost (mW)", "Saving (mW)", "Sum (mW)"],
                     rows[:SHOWN], [3, 70, 6, 34, 4, 5, 9, 10, 5, 9, 11, 8]))
    out.append("")
    rows = []
    for (root, kind, register), group in sorted(groups.items(), key=lambda item: -item[1]["ideal"]):
        held = group["hold"] / group["flops"]
        if kind != "free" or group["coded"] or held < HIGH_HOLD:
            continue
        gates = math.ceil(group["flops"] / CLUSTER)
        cost = gates * gate_cost * cycles[root] / cycles["clk"]
        rows.append([register, root, f"{group['flops']}", f"{held:.3f}", f"{group['clock_pin']:.3f}",
                     f"{gates}", f"{cost:.3f}", f"{group['ideal'] - cost:.3f}"])
    out.append(f"Registers on ungated clocks that hold in at least {HIGH_HOLD:.0%} of cycles without a coded hold "
               f"(an enable would have to be added), saving if gated on every held cycle:")
    out.append("")
    out.append(table(["Register", "Clock", "Bits", "Held", "Pins (mW)", "Gates", "Cost (mW)", "Saving (mW)"],
                     rows[:SHOWN], [60, 6, 4, 5, 9, 5, 9, 11]))
    out.append("")
    bound = sum(bank["disabled_pin"] + bank["mux"] for bank in banks.values())
    out.append(f"BOUND {bound:.3f} mW for every coded hold gated at no cost, "
               f"{sum(g['ideal'] for g in free):.3f} mW for every held cycle of every ungated register")
    positive = [bank for _, bank in ranked if bank["saving"] > 0]
    best = sum(bank["saving"] for bank in positive)
    verdict = "REACHES" if best >= NEEDED_MW else "SHORT"
    moved = sum(bank["saving_moved"] for _, bank in ranked if bank["saving_moved"] > 0)
    out.append(f"MOVED {moved:.3f} mW if each gated leaf replaces an ungated leaf of the same bits")
    out.append(f"SAVING {verdict} {best:.3f} mW from {len(positive)} banks with a positive saving "
               f"({sum(bank['gates'] for bank in positive)} gates, {sum(bank['flops'] for bank in positive):,} bits), "
               f"{NEEDED_MW:.2f} mW needed")
    print("\n".join(out))


if __name__ == "__main__":
    main()
