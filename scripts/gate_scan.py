# ---------------------------------------------------------------------------
# gate_scan.py   Scan shift simulation through every chain
# ---------------------------------------------------------------------------

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_common import AND2, BUFFER, CLOCK_GATE, INVERTER, CheckError, Netlist, finish, simulate

CHAINS       = 8
CHAIN_CLOCKS = ["clk"] * 6 + ["dc_clk", "pclk"]
BENCH        = "tb/gate/gate_scan_tb.sv"
EXTRA_BITS   = 100
TIMEOUT      = 900
SPARE_PREFIX = "spare_"


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

def next_stops(netlist, net, inverted):
    # Scan inputs and scan_out ports reached from a net through buffers,
    # inverters and the test_mode gates ahead of scan_out; functional loads
    # are ignored
    stops = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.port_of.get(net, "").startswith("scan_out"):
            stops.append((netlist.port_of[net], inverted))
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SCD":
                stops.append((instance, inverted))
            elif pin == "A" and BUFFER.match(instance.cell):
                pending.append((instance.net("X"), inverted))
            elif pin == "A" and INVERTER.match(instance.cell):
                pending.append((instance.net("Y"), not inverted))
            elif pin in ("A", "B") and AND2.match(instance.cell):
                other = instance.net("B" if pin == "A" else "A")
                if netlist.clock_source(other) == "test_mode":
                    pending.append((instance.net("X"), inverted))
    return stops


def trace_chain(netlist, chain):
    # Flops from scan_in[chain] to scan_out[chain] with the chain's
    # inversion, or those up to the first break with its description
    port_out = f"scan_out[{chain}]"
    flops = []
    on_chain = set()
    net, inverted = f"scan_in[{chain}]", False
    while True:
        stops = next_stops(netlist, net, inverted)
        if len(stops) != 1:
            where = flops[-1].name if flops else f"scan_in[{chain}]"
            if not stops:
                return flops, inverted, f"chain {chain} stops after {len(flops)} flops at {where}"
            names = ", ".join(s.name if hasattr(s, "name") else s for s, _ in stops[:3])
            return flops, inverted, f"chain {chain} branches after {len(flops)} flops at {where} ({names})"
        stop, inverted = stops[0]
        if stop == port_out:
            return flops, inverted, None
        if isinstance(stop, str):
            return flops, inverted, f"chain {chain} reaches {stop} instead of {port_out}"
        if stop.name in on_chain:
            return flops, inverted, f"chain {chain} loops at {stop.name}"
        flops.append(stop)
        on_chain.add(stop.name)
        net = stop.net("Q")
        if net is None:
            net, inverted = stop.net("Q_N"), not inverted
        if net is None:
            return flops, inverted, f"chain {chain} stops at {stop.name}, whose output is open"


def trace(netlist):
    chains = []
    problems = []
    placed = {}
    for chain in range(CHAINS):
        flops, inverted, problem = trace_chain(netlist, chain)
        if problem:
            problems.append(problem)
        clocks = {netlist.clock_source(f.net("CLK")) for f in flops}
        if len(clocks) > 1 or (clocks and clocks != {CHAIN_CLOCKS[chain]}):
            problems.append(f"chain {chain} is clocked by {', '.join(sorted(map(str, clocks)))}, "
                            f"not by {CHAIN_CLOCKS[chain]} alone")
        for flop in flops:
            if flop.name in placed:
                problems.append(f"{flop.name} is on chains {placed[flop.name]} and {chain}")
            placed[flop.name] = chain
        chains.append({"chain": chain, "clock": CHAIN_CLOCKS[chain], "flops": flops,
                       "inverted": inverted, "complete": problem is None})

    # Full scan: every scan flop lies on exactly one chain. Spare flops have
    # their scan inputs tied and lie on none.
    missing = [f.name for f in netlist.flops()
               if f.name not in placed and not f.name.startswith(SPARE_PREFIX)]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains, problems


# ---------------------------------------------------------------------------
# Shift
# ---------------------------------------------------------------------------

def shift_logic(netlist):
    # Every flop and the cones of its clock, reset, scan enable and scan
    # input, and of the clock gates and scan outputs. The functional logic
    # ahead of D is left out: with scan_en high the flop never selects it,
    # and where it would, the open D reads X and fails the chain.
    flops = netlist.flops()
    gates = [i for i in netlist.instances.values() if CLOCK_GATE.match(i.cell)]
    nets = [n for f in flops for pin in ("CLK", "RESET_B", "SCE", "SCD") for n in f.pins.get(pin, [])]
    nets += [n for g in gates for nets in g.pins.values() for n in nets]
    nets += [f"scan_out[{k}]" for k in range(CHAINS)]
    nets += [netlist.outputs.get(f"scan_out[{k}]") for k in range(CHAINS)]
    return netlist.cone(nets) | {i.name for i in flops + gates}


def shifted(output, cycles):
    # Per cycle the bench prints the scan_in bits it applies and the
    # scan_out bits seen before that cycle's edge
    applied = {}
    seen = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            cycle = int(fields[1])
            applied[cycle] = fields[2]
            seen[cycle] = fields[3]
    if len(applied) != cycles:
        raise CheckError(f"bench printed {len(applied)} of {cycles} shift cycles")
    return applied, seen


def compare(chain, length, inverted, applied, seen, cycles):
    # Bit 7 is the first character of the bench's binary print
    position = CHAINS - 1 - chain
    errors = 0
    first = None
    for cycle in range(length, cycles):
        expected = applied[cycle - length][position]
        if inverted:
            expected = "1" if expected == "0" else "0"
        actual = seen[cycle][position]
        if actual != expected:
            errors += 1
            if first is None:
                first = f"cycle {cycle} gave {actual} for {expected}"
    return errors, first


def measured_delay(chain, applied, seen, cycles, longest):
    # Smallest delay at which the output follows the input, for the report
    position = CHAINS - 1 - chain
    for delay in range(0, longest + EXTRA_BITS):
        window = range(delay, cycles)
        if len(window) > EXTRA_BITS and all(
                seen[c][position] == applied[c - delay][position] for c in window):
            return delay
    return None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def expected_lengths(arguments):
    # --lengths L0,...,L7 from the run of the layout; without it no length
    # is judged
    if not arguments:
        return None
    if len(arguments) != 2 or arguments[0] != "--lengths":
        raise SystemExit(f"usage: gate_scan.py NETLIST FOLDER [--lengths L0,...,L{CHAINS - 1}]")
    lengths = arguments[1].split(",")
    if len(lengths) != CHAINS or not all(length.isdigit() for length in lengths):
        raise SystemExit(f"--lengths needs {CHAINS} chain lengths, not '{arguments[1]}'")
    return [int(length) for length in lengths]


def main():
    netlist_path, folder = sys.argv[1], sys.argv[2]
    expected = expected_lengths(sys.argv[3:])
    started = time.time()
    failures = []
    report = []
    try:
        netlist = Netlist(netlist_path)
        if netlist.driven_twice:
            failures.append(f"{len(netlist.driven_twice)} nets have two drivers, "
                            f"first {netlist.driven_twice[0]}")
        chains, problems = trace(netlist)
        failures += problems
        longest = max(len(c["flops"]) for c in chains)
        cycles = 2 * longest + EXTRA_BITS
        keep = shift_logic(netlist)
        shift_netlist = netlist.write_logic(os.path.join(folder, "shift_netlist.v"), keep)
        print(f"{len(keep)} of {len(netlist.instances)} cells take part in shift")
        output = simulate(folder, BENCH, shift_netlist, [f"+cycles={cycles}"], TIMEOUT)
        applied, seen = shifted(output, cycles)
    except CheckError as error:
        finish(folder, "gate_scan", failures + [str(error)], "")

    for c in chains:
        length = len(c["flops"])
        errors, first = compare(c["chain"], length, c["inverted"], applied, seen, cycles)
        unknown = sum(seen[i][CHAINS - 1 - c["chain"]] not in "01" for i in range(length, cycles))
        wanted = expected[c["chain"]] if expected else length
        if length != wanted:
            failures.append(f"chain {c['chain']} holds {length} flops, expected {wanted}")
        verdict = "pass" if c["complete"] and errors == 0 and length == wanted else "FAIL"
        line = f"chain {c['chain']}  {c['clock']:<7} {length:5d} flops  {verdict}"
        if length != wanted:
            line += f"  (expected {wanted})"
        if errors:
            delay = measured_delay(c["chain"], applied, seen, cycles, longest)
            found = f"output follows at delay {delay}" if delay is not None else "no delay reproduces the input"
            line += f"  ({errors} of {cycles - length} bits wrong, {unknown} unknown, " \
                    f"first at {first}; {found})"
            failures.append(f"chain {c['chain']} shifts wrong bits ({found})")
        report.append(line)

    with open(os.path.join(folder, "chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"{cycles} shift cycles, {time.time() - started:.0f} s")
    summary = "8 chains, lengths " + " ".join(str(len(c["flops"])) for c in chains) + \
        (" as expected" if expected else "") + \
        f", {cycles} cycles, every scan_out equal to its scan_in delayed by the chain's length"
    finish(folder, "gate_scan", failures, summary)


if __name__ == "__main__":
    main()
