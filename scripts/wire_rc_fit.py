#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# wire_rc_fit.py   Wire model fit against a routed extraction
# ---------------------------------------------------------------------------
"""Fit the wire model, or compare estimated slack with a reference.

fit:           reads the unit-model SPEF files of wire_rc_data.tcl (lengths
               step) and the nominal extraction, and prints flow/wire_rc.tcl.
fit_placement: reads the global route estimate and the Steiner lengths of
               wire_rc_data.tcl (placement step) and writes the model with new
               placement values and the layer values of the committed one.
correlate:     reads the endpoint slacks of wire_rc_data.tcl (slacks or
               placement_slacks step) and prints the worst endpoints and the
               error of each wire model against the reference.
"""

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

# Sign-off scales the nominal extraction's capacitance per corner and keeps
# its resistance.
CORNER_SCALE = {"slow": 1.12, "typical": 1.00, "fast": 0.88}

# Tech LEF values (ohm/um or ohm per cut, pF/um) for a layer or via that the
# global route hardly uses: sheet resistance over width, and area plus edge
# capacitance.
KIT_LAYERS = {"Metal1": (0.135 / 0.16, 3.49e-5 * 0.16 + 2 * 3.16e-5),
              "TopMetal1": (0.021 / 1.64, 5.64e-6 * 1.64 + 2 * 5.08e-5)}
KIT_VIAS = {"TopVia1": 4.0}

# A layer or via with less than this share of the length or cuts is not fitted
LEAST_SHARE = 0.01

UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------

def clean(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (pF) and total resistance (ohm) of every net."""
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = clean(names.get(words[1], words[1]))
                nets[net] = [0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section in ("cap", "res"):
                words = line.split()
                if not words:
                    continue
                if section == "cap":
                    nets[net][0] += float(words[-1]) * cap_scale
                else:
                    nets[net][1] += float(words[-1]) * res_scale
    return nets


def unrouted_nets(log):
    """Nets that the global route left with a pin unreached."""
    found = set()
    pattern = re.compile(r"EST-0026\] Missing route to pin \S+ in net (\S+)\.$")
    for line in Path(log).read_text().splitlines():
        match = pattern.search(line)
        if match:
            found.add(clean(match.group(1)))
    return found


# ---------------------------------------------------------------------------
# Fit
# ---------------------------------------------------------------------------

def nonnegative_fit(matrix, target, weight=None):
    """Least squares with every coefficient kept at zero or above."""
    if weight is not None:
        matrix = matrix * weight[:, None]
        target = target * weight
    free = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
        if (solution >= 0).all():
            result = numpy.zeros(matrix.shape[1])
            result[free] = solution
            return result
        free.pop(int(numpy.argmin(solution)))


def summary(label, estimate, extracted):
    error = estimate - extracted
    relative = error / numpy.maximum(extracted, 1e-12)
    long_nets = extracted > numpy.percentile(extracted, 90)
    return (f"# {label:<26} total {estimate.sum() / extracted.sum():6.3f}  "
            f"per net {numpy.median(relative):+7.1%} median  "
            f"{numpy.mean(numpy.abs(relative[long_nets])):6.1%} mean abs (longest tenth)")


def fit(args):
    folder = Path(args.data)
    extracted = read_spef(args.extracted)
    skip = unrouted_nets(folder / "lengths.log")
    units = {layer: read_spef(folder / f"unit_{layer}_slow.spef") for layer in LAYERS}
    placement = read_spef(folder / "unit_placement_slow.spef")
    clocks = {clean(name) for name in (folder / "clock_nets.txt").read_text().split()}

    nets = sorted(name for name in units["Metal2"]
                  if name in extracted and name not in skip and extracted[name][0] > 0)
    lengths = numpy.array([[units[layer][net][0] * 1e3 for layer in LAYERS] for net in nets])
    cuts = numpy.array([[units[LAYERS[i]][net][1] for i in range(len(VIAS))] for net in nets])
    steiner = numpy.array([placement[net][0] * 1e3 for net in nets])
    cap = numpy.array([extracted[net][0] for net in nets])
    res = numpy.array([extracted[net][1] for net in nets])
    is_clock = numpy.array([net in clocks for net in nets])

    # Layers and vias with too few data keep the tech LEF's values
    fitted_layers = lengths.sum(axis=0) >= LEAST_SHARE * lengths.sum()
    fitted_vias = cuts.sum(axis=0) >= LEAST_SHARE * cuts.sum()
    kit_cap = numpy.array([0.0 if fitted else KIT_LAYERS[layer][1]
                           for layer, fitted in zip(LAYERS, fitted_layers)])
    kit_res = numpy.array([0.0 if fitted else KIT_LAYERS[layer][0]
                           for layer, fitted in zip(LAYERS, fitted_layers)] +
                          [0.0 if fitted else KIT_VIAS[via] for via, fitted in zip(VIAS, fitted_vias)])
    lengths_fitted = numpy.where(fitted_layers, lengths, 0.0)
    cuts_fitted = numpy.where(fitted_vias, cuts, 0.0)
    cap_rest = cap - lengths @ kit_cap
    res_rest = res - numpy.hstack([lengths, cuts]) @ kit_res

    # Per-layer capacitance, then resistance per layer and per cut. Each net
    # is weighted by its extracted value to the power -WEIGHT/2, so 0 fits
    # the absolute totals, which long nets govern, and 2 the relative error.
    # The global route overestimates nets of a few fF, so an absolute fit
    # leaves logic paths pessimistic and a relative one leaves long nets
    # short. The default of 0.5 gave the least mean endpoint slack error.
    cap_weight = cap ** (-args.weight / 2)
    res_weight = numpy.maximum(res, 1.0) ** (-args.weight / 2)
    layer_cap = nonnegative_fit(lengths_fitted, cap_rest, cap_weight) + kit_cap
    layer_res = nonnegative_fit(numpy.hstack([lengths_fitted, cuts_fitted]), res_rest, res_weight) + kit_res
    wire_res, via_res = layer_res[:len(LAYERS)], layer_res[len(LAYERS):]

    # Placement estimate: one value per um of Steiner length, signal and clock
    wire = {}
    for kind, chosen in (("signal", ~is_clock), ("clock", is_clock)):
        length = steiner[chosen][:, None]
        wire[kind] = (nonnegative_fit(length, res[chosen], res_weight[chosen])[0],
                      nonnegative_fit(length, cap[chosen], cap_weight[chosen])[0])

    lines = []
    lines.append(f"# nets fitted: {len(nets)} ({is_clock.sum()} clock), left out unrouted: {len(skip)}")
    kept = [name for name, fitted in zip(LAYERS + VIAS, list(fitted_layers) + list(fitted_vias)) if not fitted]
    lines.append(f"# tech LEF values, too few data: {' '.join(kept) if kept else 'none'}")
    lines.append(summary("capacitance, global route", lengths @ layer_cap, cap))
    lines.append(summary("resistance, global route", numpy.hstack([lengths, cuts]) @ layer_res, res))
    placed_cap = numpy.where(is_clock, steiner * wire["clock"][1], steiner * wire["signal"][1])
    placed_res = numpy.where(is_clock, steiner * wire["clock"][0], steiner * wire["signal"][0])
    lines.append(summary("capacitance, placement", placed_cap, cap))
    lines.append(summary("resistance, placement", placed_res, res))
    lengths_total = lengths.sum(axis=0)
    lines.append("# global route length per layer (mm): " +
                 "  ".join(f"{layer} {total / 1e3:.0f}" for layer, total in zip(LAYERS, lengths_total)))
    print("\n".join(lines), file=sys.stderr)

    text = (f"Generated by scripts/wire_rc_fit.py (make wire_rc_fit) from the global route of "
            f"{args.source} and its extraction. Each layer's capacitance and resistance per um and "
            f"each via's resistance is a nonnegative least squares fit of the extracted totals of "
            f"every net to its global route length on each layer and its via count, with each net "
            f"weighted by its extracted value to the power -{args.weight / 2:g}, so the values also "
            f"hold the detours of detailed routing. Capacitance is scaled per corner as sign-off "
            f"scales its extraction, resistance is not.")
    layer_header = ["# " + line for line in textwrap.wrap(text, 75)] + [""] + lines[:4] + lines[6:]
    text = "The placement values are fitted to the same extraction by the Steiner length alone."
    placement_header = ["# " + line for line in textwrap.wrap(text, 75)] + lines[4:6]
    write_model(args, layer_cap, wire_res, via_res, {kind: values * 2 for kind, values in wire.items()},
                layer_header, placement_header)


# ---------------------------------------------------------------------------
# Placement fit
# ---------------------------------------------------------------------------

def read_model(path):
    """Layer and via values of a model file, with the layer fit's header."""
    text = Path(path).read_text()
    blocks = {}
    for name in ("wire_layers", "wire_vias"):
        body = re.search(r"set %s \{\n(.*?)\n\}" % name, text, re.S).group(1)
        blocks[name] = [line.split() for line in body.splitlines() if line.strip()]

    # The first paragraph after the banner describes the layer fit, and the
    # statistics lines that follow it hold its figures
    comments = text.split("\n\n")[1:]
    paragraph = " ".join(line[2:] for line in comments[0].splitlines())
    paragraph = re.sub(r" The placement values are fitted [^.]*\.", "", paragraph)
    header = ["# " + line for line in textwrap.wrap(paragraph, 75)] + [""]
    header += [line for line in comments[1].splitlines() if line.startswith("# ") and ", placement" not in line]
    return blocks, header


def fit_placement(args):
    folder = Path(args.data)
    routed = read_spef(folder / "global_route_slow.spef")
    skip = unrouted_nets(folder / "placement.log")
    horizontal = read_spef(folder / "unit_placement_h_slow.spef")
    vertical = read_spef(folder / "unit_placement_v_slow.spef")
    clocks = {clean(name) for name in (folder / "clock_nets.txt").read_text().split()}

    nets = sorted(name for name in horizontal
                  if name in routed and name in vertical and name not in skip and routed[name][0] > 0)
    lengths = numpy.array([[horizontal[net][0] * 1e3, vertical[net][0] * 1e3] for net in nets])
    cap = numpy.array([routed[net][0] for net in nets]) / CORNER_SCALE["slow"]
    res = numpy.array([routed[net][1] for net in nets])
    is_clock = numpy.array([net in clocks for net in nets])
    wired = lengths.sum(axis=1) > 0

    # Both are fitted to the absolute totals by default. A per-um value cannot
    # hold the vias and pin access of short nets, and fitted to relative
    # error it set the long nets, whose wires delay their loads, too low: on
    # the S2 cone trial the worst 100 data endpoints read +0.228 ns above the
    # global route with absolute weights and +0.278 ns with the square root.
    cap_weight = cap ** (-args.weight / 2)
    res_weight = numpy.maximum(res, 1.0) ** (-args.res_weight / 2)
    wire = {}
    lines = [f"# nets fitted: {wired.sum()} ({(is_clock & wired).sum()} clock), "
             f"left out unrouted or without wire: {len(skip) + (~wired).sum()}"]
    for kind, chosen in (("signal", ~is_clock & wired), ("clock", is_clock & wired)):
        rh, rv = nonnegative_fit(lengths[chosen], res[chosen], res_weight[chosen])
        ch, cv = nonnegative_fit(lengths[chosen], cap[chosen], cap_weight[chosen])
        wire[kind] = (rh, ch, rv, cv)
        lines.append(summary(f"capacitance, {kind}", lengths[chosen] @ numpy.array([ch, cv]), cap[chosen]))
        lines.append(summary(f"resistance, {kind}", lengths[chosen] @ numpy.array([rh, rv]), res[chosen]))
    print("\n".join(lines), file=sys.stderr)

    blocks, layer_header = read_model(args.base)
    layers = {row[0]: (float(row[1]) * 1e3, float(row[2])) for row in blocks["wire_layers"]}
    vias = {row[0]: float(row[1]) * 1e3 for row in blocks["wire_vias"]}
    text = (f"Placement values fitted by scripts/wire_rc_fit.py (make wire_rc_fit_placement) to the "
            f"estimate of a new global route of {args.source} under the layer values above, per um of "
            f"horizontal and vertical Steiner length, so that placement repair sees the loads "
            f"that the repair at global route will see. " +
            ("Both are fitted to the totals, which the long nets govern." if args.weight == 0 else
             f"Capacitance is fitted with each net weighted by its value to the power "
             f"-{args.weight / 2:g}, resistance to the totals."))
    placement_header = ["# " + line for line in textwrap.wrap(text, 75)] + [""] + lines
    write_model(args, [layers[name][1] for name in LAYERS], [layers[name][0] for name in LAYERS],
                [vias[name] for name in VIAS], wire, layer_header, placement_header)


# ---------------------------------------------------------------------------
# Model file
# ---------------------------------------------------------------------------

def write_model(args, layer_cap, wire_res, via_res, wire, layer_header, placement_header):
    rule = "# " + "-" * 75
    out = [rule, "# wire_rc.tcl   Calibrated wire model of every stage", rule, ""]
    out.extend(layer_header)
    out.append("")
    out.extend(placement_header)
    out.append("")
    out.append("# Nominal values (kohm/um, pF/um, kohm per cut)")
    out.append("#   layer        resistance     capacitance")
    out.append("set wire_layers {")
    for layer, res, cap in zip(LAYERS, wire_res, layer_cap):
        out.append(f"    {layer:<12} {res / 1e3:.5e}    {max(cap, 1e-10):.5e}")
    out.append("}")
    out.append("#   via          resistance")
    out.append("set wire_vias {")
    for via, res in zip(VIAS, via_res):
        out.append(f"    {via:<12} {res / 1e3:.5e}")
    out.append("}")
    out.append("#   net          horizontal                   vertical")
    out.append("#                resistance   capacitance     resistance   capacitance")
    out.append("set wire_placement {")
    for kind in ("signal", "clock"):
        h_res, h_cap, v_res, v_cap = wire[kind]
        out.append(f"    {kind:<12} {h_res / 1e3:.5e}  {h_cap:.5e}     {v_res / 1e3:.5e}  {v_cap:.5e}")
    out.append("}")
    out.append("")
    out.append("#   corner       capacitance scale")
    out.append("set wire_corners {")
    for corner, scale in CORNER_SCALE.items():
        out.append(f"    {corner:<12} {scale:.2f}")
    out.append("}")
    out.append("")
    out.append("# A session with one unnamed corner takes the nominal values")
    out.append("foreach corner [sta::scenes] {")
    out.append("  set scale 1.0")
    out.append("  if {[dict exists $wire_corners $corner]} {")
    out.append("    set scale [dict get $wire_corners $corner]")
    out.append("  }")
    out.append("  foreach {layer res cap} $wire_layers {")
    out.append("    set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]")
    out.append("  }")
    out.append("  foreach {via res} $wire_vias {")
    out.append("    set_layer_rc -corner $corner -via $via -resistance $res")
    out.append("  }")
    out.append("  foreach {kind h_res h_cap v_res v_cap} $wire_placement {")
    out.append("    set_wire_rc -corner $corner -$kind -h_resistance $h_res -h_capacitance [expr {$h_cap * $scale}] \\")
    out.append("      -v_resistance $v_res -v_capacitance [expr {$v_cap * $scale}]")
    out.append("  }")
    out.append("}")
    Path(args.model).write_text("\n".join(out) + "\n")


# ---------------------------------------------------------------------------
# Correlation
# ---------------------------------------------------------------------------

def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        delay, corner, pin, slack = line.split()
        slacks[(delay, corner, pin)] = float(slack)
    return slacks


def correlate(args):
    folder = Path(args.data)
    extracted = read_slacks(folder / f"slacks_{args.reference}.txt")
    models = {name: read_slacks(folder / f"slacks_{name}.txt") for name in args.models}
    checks = [("max", "slow", "setup, slow"), ("max", "fast", "setup, fast"), ("min", "fast", "hold, fast")]
    for delay, corner, label in checks:
        keys = sorted((key for key in extracted if key[:2] == (delay, corner)
                       and not any(fnmatch.fnmatch(key[2], pattern) for pattern in args.exclude)),
                      key=extracted.get)
        keys = [key for key in keys if all(key in slacks for slacks in models.values())]
        left_out = f", left out {' '.join(args.exclude)}" if args.exclude else ""
        print(f"\n{label}: {len(keys)} endpoints{left_out}, estimated minus {args.reference} slack (ns)\n")
        header = f"{'endpoint':<64} {args.reference[:9]:>9}" + "".join(f" {name[-14:]:>14}" for name in args.models)
        print(header)
        for key in keys[:args.worst]:
            row = f"{key[2][-64:]:<64} {extracted[key]:9.3f}"
            for name in args.models:
                row += f" {models[name][key]:8.3f} {models[name][key] - extracted[key]:+5.3f}"
            print(row)
        for group, chosen in (("worst 20", keys[:args.worst]),
                              ("under 0.5 ns", [k for k in keys if extracted[k] < 0.5]),
                              ("all", keys)):
            row = f"{'error, ' + group + f' ({len(chosen)})':<64} {'':>9}"
            for name in args.models:
                error = numpy.array([models[name][k] - extracted[k] for k in chosen])
                if len(error) == 0:
                    row += f" {'-':>14}"
                    continue
                row += f"  mean {error.mean():+.3f} max {numpy.abs(error).max():.3f}"
            print(row)
        row = f"{'correlation, worst ' + str(len(keys[:args.worst])):<64} {'':>9}"
        for name in args.models:
            estimate = numpy.array([models[name][k] for k in keys[:args.worst]])
            reference = numpy.array([extracted[k] for k in keys[:args.worst]])
            row += f"  r {numpy.corrcoef(estimate, reference)[0, 1]:+.3f}" + " " * 16
        print(row)
        row = f"{'worst slack':<64} {extracted[keys[0]]:9.3f}"
        for name in args.models:
            row += f" {min(models[name][k] for k in keys):8.3f}      "
        print(row)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    fitting = commands.add_parser("fit")
    fitting.add_argument("--data", required=True, help="output folder of wire_rc_data.tcl")
    fitting.add_argument("--extracted", required=True, help="nominal SPEF of the same database")
    fitting.add_argument("--source", required=True, help="name of the database, for the header")
    fitting.add_argument("--model", required=True, help="wire model file to write")
    fitting.add_argument("--weight", type=float, default=0.5, help="0 absolute, 1 square root, 2 relative")
    placing = commands.add_parser("fit_placement")
    placing.add_argument("--data", required=True, help="output folder of wire_rc_data.tcl")
    placing.add_argument("--source", required=True, help="name of the database, for the header")
    placing.add_argument("--base", required=True, help="model file whose layer values are kept")
    placing.add_argument("--model", required=True, help="wire model file to write")
    placing.add_argument("--weight", type=float, default=0.0, help="capacitance: 0 absolute, 2 relative")
    placing.add_argument("--res-weight", type=float, default=0.0, help="resistance: 0 absolute, 2 relative")
    correlation = commands.add_parser("correlate")
    correlation.add_argument("--data", required=True)
    correlation.add_argument("--models", nargs="+", required=True, help="slack file names, without slacks_")
    correlation.add_argument("--reference", default="extracted", help="slack file name of the reference")
    correlation.add_argument("--worst", type=int, default=20)
    correlation.add_argument("--exclude", nargs="*", default=[], help="endpoint pin patterns left out")
    args = parser.parse_args()
    {"fit": fit, "fit_placement": fit_placement, "correlate": correlate}[args.command](args)


if __name__ == "__main__":
    main()
