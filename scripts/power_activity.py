#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_activity.py   Workload activity of a netlist as SAIF
# ---------------------------------------------------------------------------
# Run as: python3 scripts/power_activity.py NETLIST OUT_DIR --period NS --liberty LIB --bench DESIGN_JSON

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_common  # noqa: E402

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_REF     = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_DIR    = os.path.join(KIT_REF, "sg13g2_sram", "verilog")
SRAM_CELLS  = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x16_c2_bm_bist.v"]
SRAM_CORES  = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
CLOCK_GATE  = os.path.join(ROOT, "scripts", "power_clock_gate.v")
MAIN        = os.path.join(ROOT, "scripts", "power_bench_main.cpp")
DUTY        = os.path.join(ROOT, "scripts", "power_duty.sv")
TOP         = "cyanite_sync"
SCOPE       = ("TOP", "cyanite_sync_tb", "dut")

INSTANCE    = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\(", re.M)
KEYWORDS    = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FILL        = re.compile(r"^\s*sg13g2_(fill|decap)_\d+\s+\S+\s*\(\s*\);\s*$\n", re.M)
MODULE      = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
PORT        = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)\s*;", re.M)
ANSI_PORT   = re.compile(r"\b(?:input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
POINT       = re.compile(r"^C '(.*)' (\d+)$")


def fail(message):
    print(f"power_activity: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, limit, cwd=None):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=cwd)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {limit} s (log {log})")
    if done.returncode != 0:
        fail(f"{command[0]} exited with {done.returncode} (log {log})")


def ports(path):
    """Pin bits of every module of a file, by module."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    found = {}
    for name, body in MODULE.findall(text):
        bits = []
        declared = PORT.findall(body) or ANSI_PORT.findall(body[:body.find(");")])
        for msb, lsb, names in declared:
            for port in (word.strip() for word in names.split(",")):
                if msb == "":
                    bits.append(port)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    bits += [f"{port}[{index}]" for index in range(low, high + 1)]
        found[name] = bits
    return found


def write_counting(path, files):
    """Toggle counts of the netlist's own nets alone. Verilator counts a
    cell model's pins once for all its instances, so a pin takes the count
    of its net."""
    rules = ["`verilator_config"]
    rules += [f'coverage_off -file "*/{os.path.basename(name)}"' for name in files]
    with open(path, "w") as handle:
        handle.write("\n".join(rules) + "\n")
    return path


def write_duty_bind(path, netlist, top_ports):
    """Binds of the time-high monitor, 64 nets each, to every net at a cell
    pin and every port bit, since the Liberty's internal power depends on the
    state of other pins. Returns each net's number."""
    nets = {net for instance in netlist.instances.values() for bits in instance.pins.values()
            for net in bits if "'" not in net}
    nets = sorted(nets | set(top_ports))
    binds = []
    for base in range(0, len(nets), 64):
        group = nets[base:base + 64]
        joined = ", ".join(net + " " if net.startswith("\\") else net for net in reversed(group))
        binds.append(f"bind {TOP} power_duty #(.WIDTH({len(group)}), .BASE({base})) "
                     f"u_power_duty_{base // 64} (.level({{{joined}}}));")
    with open(path, "w") as handle:
        handle.write("\n".join(binds) + "\n")
    return {net.lstrip("\\"): index for index, net in enumerate(nets)}


def read_duty(path, bits, length_ns):
    high = {}
    try:
        with open(path) as handle:
            for line in handle:
                index, time_high = line.split()
                if int(index) in high:
                    fail(f"{path}: net {index} twice")
                high[int(index)] = float(time_high)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if sorted(high) != list(range(len(bits))):
        fail(f"{path}: {len(high)} nets, expected {len(bits)}")
    return {net: min(1.0, high[index] / length_ns) for net, index in bits.items()}


def read_counts(path):
    """Transitions of every net bit of the netlist's module."""
    prefix = ".".join(SCOPE)
    toggles = collections.defaultdict(int)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            match = POINT.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unread line {line[:80]!r}")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            if fields.get("t") != "toggle":
                continue
            signal, _, edge = fields.get("o", "").rpartition(":")
            if edge not in ("0->1", "1->0") or not signal:
                fail(f"{path}: unread toggle point {fields.get('o')}")
            # Points of the models' own signals are not wanted
            if fields.get("page") != f"v_toggle/{TOP}" or fields.get("h") != prefix:
                continue
            # Verilator writes a character that no identifier takes as __0 and its hex code
            net = re.sub(r"__0([0-9a-fA-F]{2})", lambda code: chr(int(code.group(1), 16)), signal)
            toggles[net] += int(match.group(2))
    if not toggles:
        fail(f"{path}: no toggle counts")
    return toggles


def pin_activity(netlist, cells, pins_of, top_ports, toggles, duty):
    """Transitions and time high of every pin bit, from its net, by
    instance. Constants never switch; a net that the run did not count is
    left out."""
    found = collections.defaultdict(dict)
    lost = []
    for port in top_ports:
        if port in toggles and port in duty:
            found[""][port] = (toggles[port], duty[port])
        else:
            lost.append(port)
    for instance in netlist.instances.values():
        name = instance.name.lstrip("\\")
        if name not in cells:
            continue
        for pin, nets in instance.pins.items():
            for index, net in enumerate(nets):
                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                if bit not in pins_of[cells[name]]:
                    fail(f"{name} ({cells[name]}) has no pin {bit} in its model")
                net = net.lstrip("\\")
                if net in ("1'b0", "1'b1"):
                    found[name][bit] = (0, net == "1'b1")
                elif net in toggles and net in duty:
                    found[name][bit] = (toggles[net], duty[net])
                else:
                    lost.append(f"{name}/{bit} ({net})")
    return found, lost


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_$.\[\]])", r"\\\1", name)


def write_saif(path, activity, length_ps):
    """One INSTANCE a cell and one NET entry a pin."""
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "power_activity.py")\n')
        handle.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {length_ps})\n")
        handle.write("\n".join(f"(INSTANCE {name}" for name in SCOPE) + "\n")
        for instance in sorted(activity):
            rows = []
            for pin, (count, high) in sorted(activity[instance].items()):
                up = round(length_ps * high)
                rows.append(f"({saif_name(pin)} (T0 {length_ps - up}) (T1 {up}) (TC {count}))")
            nets = "\n".join(rows)
            if instance:
                handle.write(f"(INSTANCE {saif_name(instance)}\n(NET\n{nets}\n)\n)\n")
            else:
                handle.write(f"(NET\n{nets}\n)\n")
        handle.write(")" * len(SCOPE) + "\n)\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--period", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bench", required=True, help="design JSON whose bench is run")
    parser.add_argument("--jobs", default="2")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    sram_cells = [os.path.join(SRAM_DIR, name) for name in SRAM_CELLS]
    sram_cores = [os.path.join(SRAM_DIR, name) for name in SRAM_CORES]
    for path in [args.netlist, args.liberty, args.bench, CLOCK_GATE, MAIN, DUTY] + sram_cells + sram_cores:
        if not os.path.isfile(path):
            fail(f"{path} not found")

    # Netlist without fill
    with open(args.netlist) as handle:
        text = handle.read()
    text, fills = FILL.subn("", text)
    netlist = os.path.join(args.out, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    cells = {name.lstrip("\\"): cell for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS}
    top_ports = ports(netlist).get(TOP)
    if not top_ports:
        fail(f"{args.netlist} holds no module {TOP} with ports")

    # Cells from the typical Liberty, the clock gate and the SRAMs as modelled
    models = os.path.join(args.out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {models}"],
        os.path.join(args.out, "cells.log"), 600)
    pins_of = ports(models)
    for path in [CLOCK_GATE] + sram_cells:
        for module, bits in ports(path).items():
            if module in pins_of:
                fail(f"{module} of {path} is modelled twice")
            pins_of[module] = bits
    missing = sorted(set(cells.values()) - set(pins_of))
    if missing:
        fail(f"no model of {', '.join(missing)}")
    print(f"netlist: {len(cells)} cells of {len(set(cells.values()))} kinds, {fills} fill cells left out")

    # Build, with the bench's own files and sign-off's bench options
    parsed = gate_common.Netlist(netlist)
    duty_bits = write_duty_bind(os.path.join(args.out, "duty_bind.sv"), parsed, top_ports)
    with open(args.bench) as handle:
        bench = json.load(handle)["bench"]
    if bench["top"] != SCOPE[1]:
        fail(f"the bench's top is {bench['top']}, not {SCOPE[1]}")
    counting = write_counting(os.path.join(args.out, "counting.vlt"),
                              bench["files"] + SRAM_CELLS + SRAM_CORES + [models, CLOCK_GATE, DUTY, "duty_bind.sv"])
    objects = os.path.join(args.out, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--coverage-toggle", "--coverage-underscore", "--timescale", "1ns/1ps",
               "--build-jobs", args.jobs, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
               "--output-split-cfuncs", "1000", "--top-module", SCOPE[1], "--Mdir", objects, "-o", "bench",
               counting, *sram_cells, *sram_cores, models, CLOCK_GATE, DUTY, netlist,
               os.path.join(args.out, "duty_bind.sv"),
               *[os.path.join(ROOT, path) for path in bench["files"]], MAIN]
    started = time.time()
    run(command, os.path.join(args.out, "build.log"), 7200)
    built = time.time()

    # Workload run from the project's root, as the bench reads its vectors there
    counts = os.path.abspath(os.path.join(args.out, "counts.dat"))
    duty_file = os.path.abspath(os.path.join(args.out, "duty.txt"))
    for path in (counts, duty_file):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(args.out, "run.log")
    run([os.path.join(objects, "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={args.period}",
         f"+counts={counts}", f"+duty={duty_file}"], log, 14400, cwd=ROOT)
    finished = time.time()

    # The run must pass at the period asked for
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    stamp = next((line for line in lines if line.startswith("COUNTS ")), "")
    said = [line for line in lines[1:] if not line.startswith("COUNTS ") and not line.endswith("Verilog $finish")]
    if not said or said[-1] != "BENCH PASS":
        fail(f"the workload run did not end with BENCH PASS (log {log})")
    if any(line.startswith(("BENCH FAIL", "ERROR", "%Error")) for line in said):
        fail(f"the workload run reported an error (log {log})")
    heading = said[0] if said else ""
    match = re.match(r"run workload, clk period ([\d.]+) ns", heading)
    if not match or abs(float(match.group(1)) - float(args.period)) > 0.0005:
        fail(f"the run's heading '{heading}' does not give the workload at {args.period} ns")
    figures = {}
    for line in said:
        words = line.split()
        if words[:1] == ["FIGURE"]:
            if len(words) != 3:
                fail(f"unread figure line '{line}'")
            figures[words[1]] = float(words[2])
    match = re.match(r"COUNTS \S+, ([\d.]+) ns$", stamp)
    if not match or not os.path.isfile(counts):
        fail(f"the run wrote no toggle counts (log {log})")
    length = float(match.group(1))

    # SAIF of every connected pin bit
    toggles = read_counts(counts)
    duty = read_duty(duty_file, duty_bits, length)
    activity, lost = pin_activity(parsed, cells, pins_of, top_ports, toggles, duty)
    with open(os.path.join(args.out, "uncounted.txt"), "w") as handle:
        handle.write("".join(f"{pin}\n" for pin in lost))
    counted = sum(len(pins) for pins in activity.values())
    saif = os.path.join(args.out, "activity.saif")
    write_saif(saif, activity, round(length * 1000))

    summary = {"run": "test=workload", "period_ns": float(args.period), "length_ns": length,
               "scope": "/".join(SCOPE), "figures": figures, "nets_counted": len(toggles),
               "pins_counted": counted, "pins_uncounted": len(lost), "build_s": round(built - started), "run_s": round(finished - built)}
    with open(os.path.join(args.out, "activity.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"workload at {args.period} ns: {length:.0f} ns, bits_per_kcycle {figures.get('bits_per_kcycle')}, "
          f"{counted} pin bits counted, {len(lost)} not, build {summary['build_s']} s, run {summary['run_s']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
