# ---------------------------------------------------------------------------
# correlate_timing.py   Flow against sign-off slack per mode and corner
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

PDK_ROOT  = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_REF   = f"{PDK_ROOT}/ihp-sg13g2/libs.ref"

# Standard-cell Liberty of each variant: the kit's own files before, the
# installed flow's copy (which sign-off reads) after
CELL_LIBS = {
    "before": f"{KIT_REF}/sg13g2_stdcell/lib",
    "after":  f"{FLOW_HOME}/platforms/ihp-sg13g2/lib",
}
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# Timings: the inputs of a variant, and whether the SPEF is also read ahead
# of the SDC, as sign-off reads it
#   timing        inputs    SPEF first
TIMINGS = {
    "before":     ("before", False),
    "after":      ("after",  False),
    "spef_first": ("after",  True),
}

#   corner     cells              macros             sign-off
CORNERS = {
    "slow":    ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C",   "typ_1p20V_25C",   "typ_1p20V_25C"),
    "fast":    ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}
MODES = {
    "func":  ["constraints/cyanite_sync.sdc"],
    "shift": ["constraints/cyanite_sync.sdc", "constraints/shift_resets.sdc"],
}
ENDPOINTS = 20


def libraries(variant, corner):
    cells, macros, _ = CORNERS[corner]
    return [f"{CELL_LIBS[variant]}/sg13g2_stdcell_{cells}.lib"] + \
           [f"{KIT_REF}/sg13g2_sram/lib/{macro}_{macros}.lib" for macro in MACROS]


# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

def signoff_timing(folder, mode, corner):
    """Worst setup and hold, and setup slack by endpoint, from sign-off's facts."""
    path = Path(folder) / "timing" / mode / CORNERS[corner][2] / "sta.tsv"
    worst, setup = {}, {}
    with open(path) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] == "worst":
                worst[words[1]] = float(words[2])
            elif words[0] == "slack" and words[1] == "max":
                slack = float(words[4])
                if words[5] not in setup or slack < setup[words[5]][0]:
                    setup[words[5]] = (slack, words[2], words[6])
    if set(worst) != {"max", "min"} or not setup:
        raise ValueError(f"{path}: no worst slack or no setup endpoints")
    return worst, setup


# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

def flow_timing(args, timing_name, mode, corner, endpoints):
    variant, spef_first = TIMINGS[timing_name]
    folder = Path(args.out) / timing_name
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / f"{mode}_{corner}.txt"
    results.unlink(missing_ok=True)
    environment = dict(os.environ,
                       CORRELATE_DB=args.db,
                       CORRELATE_LIBS=" ".join(libraries(variant, corner)),
                       CORRELATE_SPEF=str(Path(getattr(args, variant)) / f"{corner}.spef"),
                       CORRELATE_MODE=mode,
                       CORRELATE_SDC=" ".join(MODES[mode]),
                       CORRELATE_OUT=str(results))
    if endpoints:
        environment["CORRELATE_ENDPOINTS"] = str(endpoints)
    if spef_first:
        environment["CORRELATE_SPEF_FIRST"] = "1"
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               "scripts/correlate_timing.tcl"]
    with open(folder / f"{mode}_{corner}.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not results.is_file():
        raise RuntimeError(f"{timing_name} {mode} {corner}: openroad failed, see {folder}/{mode}_{corner}.log")

    timing = {"endpoints": [], "named": {}}
    with open(results) as lines:
        for line in lines:
            words = line.split()
            if words[0] in ("setup", "hold"):
                timing[words[0]] = float(words[1])
            elif words[0] == "settings":
                timing["settings"] = " ".join(words[1:])
            elif words[0] == "endpoint":
                timing["endpoints"].append((float(words[1]), words[2], words[3]))
            elif words[0] == "named":
                timing["named"][words[2]] = float(words[1])
    return timing


# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

def signed(value):
    return f"{round(value, 3) + 0.0:+.3f}"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="flow against sign-off timing on one routed database")
    parser.add_argument("--db", required=True, help="routed database that sign-off timed")
    parser.add_argument("--before", required=True, help="folder of slow, typical and fast SPEF, old extraction")
    parser.add_argument("--after", required=True, help="folder of slow, typical and fast SPEF, new extraction")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder for that database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    signoff = {(mode, corner): signoff_timing(args.signoff, mode, corner) for mode in MODES for corner in CORNERS}
    worst_ends = sorted(signoff["func", "slow"][1].items(), key=lambda item: item[1][0])[:ENDPOINTS]
    named = Path(args.out) / "endpoints.txt"
    named.write_text("".join(f"{pin}\n" for pin, _ in worst_ends))

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for timing_name in TIMINGS:
            for mode in MODES:
                for corner in CORNERS:
                    endpoints = named if (mode, corner) == ("func", "slow") else None
                    jobs[timing_name, mode, corner] = pool.submit(flow_timing, args, timing_name, mode, corner,
                                                                  endpoints)
        flow = {key: job.result() for key, job in jobs.items()}

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            worst = signoff[mode, corner][0]
            for check, side in (("setup", "max"), ("hold", "min")):
                before = flow["before", mode, corner][check]
                after = flow["after", mode, corner][check]
                first = flow["spef_first", mode, corner][check]
                rows.append([mode, corner, check, f"{before:.3f}", f"{after:.3f}", f"{worst[side]:.3f}",
                             signed(before - worst[side]), signed(after - worst[side]), signed(first - worst[side])])
    print("Worst slack (ns)\n")
    print(table(rows, ["mode", "corner", "check", "before", "after", "sign-off", "before gap", "after gap",
                       "SPEF first gap"]))

    rows = []
    for rank, (pin, (slack, role, start)) in enumerate(worst_ends, 1):
        before = flow["before", "func", "slow"]["named"][pin]
        after = flow["after", "func", "slow"]["named"][pin]
        rows.append([rank, pin, start, role, f"{before:.3f}", f"{after:.3f}", f"{slack:.3f}",
                     signed(after - slack)])
    print("\nWorst setup endpoints at slow, func (ns)\n")
    print(table(rows, ["rank", "endpoint", "startpoint", "check", "before", "after", "sign-off", "after gap"]))

    # The flow's own worst endpoints must be sign-off's, in the same order
    own = [pin for _, pin, _ in flow["after", "func", "slow"]["endpoints"]]
    missing = [pin for pin, _ in worst_ends if pin not in own]
    print(f"\nflow's {ENDPOINTS} worst setup endpoints at slow, func, after: "
          f"{ENDPOINTS - len(missing)} of sign-off's {ENDPOINTS}")
    for pin in missing:
        print(f"  not among the flow's: {pin}")
    print(f"timer settings: {flow['after', 'func', 'slow']['settings']}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
