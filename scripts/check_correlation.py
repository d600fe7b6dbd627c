# ---------------------------------------------------------------------------
# check_correlation.py   Flow's final setup slack against sign-off's
# ---------------------------------------------------------------------------

import json
import re
import sys

# The flow's worst setup slack at slow, from its final extraction, must lie
# within this of sign-off's in the functional mode (the specification,
# section Targets of release 1.3)
TOLERANCE_NS = 0.05

FLOW_LINE = re.compile(r"^worst setup, slow, func \(ns\)\s+(-?\d+\.\d+)\s*$")
FIGURE    = "setup_slack_func_slow_1p08V_125C_ns"


def flow_slack(path):
    found = []
    with open(path) as summary:
        for line in summary:
            match = FLOW_LINE.match(line)
            if match:
                found.append(float(match.group(1)))
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} 'worst setup, slow, func (ns)' lines, expected one")
    return found[0]


def signoff_slack(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if not isinstance(figures.get(FIGURE), (int, float)):
        raise ValueError(f"{path}: no figure {FIGURE}")
    return float(figures[FIGURE])


def main():
    if len(sys.argv) != 3:
        print("usage: check_correlation.py SUMMARY REPORT_JSON")
        return 2
    try:
        flow = flow_slack(sys.argv[1])
        signoff = signoff_slack(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    gap = round(flow - signoff, 3) + 0.0
    line = f"setup at slow: flow {flow:.3f} ns, sign-off {signoff:.3f} ns, gap {gap:+.3f} ns"
    if abs(gap) > TOLERANCE_NS:
        print(f"FAIL {line}, more than {TOLERANCE_NS:.2f} ns")
        return 1
    print(f"PASS {line}, within {TOLERANCE_NS:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
