#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_budget.py   Workload estimate against the grade's power goal
# ---------------------------------------------------------------------------
# Run as: python3 scripts/power_budget.py REPORT_JSON ACTIVITY_JSON CONFIG OFFSET_MW MIN_ANNOTATED_PCT

import json
import sys
import tomllib
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")


def fail(message):
    print(f"power_budget: {message}", file=sys.stderr)
    sys.exit(1)


def read_json(path, keys):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    missing = [key for key in keys if key not in data]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return data


def goal_of(path):
    """The power_mw goal of a sign-off configuration or the files it includes."""
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    goals = [goal["max"] for goal in config.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        fail(f"{path}: {len(goals)} power_mw goals, expected one")
    return float(goals[0])


def main():
    if len(sys.argv) != 6:
        print("usage: power_budget.py REPORT_JSON ACTIVITY_JSON CONFIG OFFSET_MW MIN_ANNOTATED_PCT", file=sys.stderr)
        return 2
    report_path, activity_path, config_path = sys.argv[1:4]
    try:
        offset, least = float(sys.argv[4]), float(sys.argv[5])
    except ValueError:
        fail(f"offset {sys.argv[4]} or annotation bar {sys.argv[5]} is not a number")
    names = ["power_mw", "annotated_pins_pct"] + [f"{group}_power_mw" for group in GROUPS]
    figures = read_json(report_path, ["figures"])["figures"]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"{report_path}: no {', '.join(missing)}")
    activity = read_json(activity_path, ["run", "period_ns", "length_ns", "figures"])
    goal = goal_of(config_path)

    # A low annotation leaves pins at the timer's defaults, so the total
    # would not be the workload's
    share = figures["annotated_pins_pct"]
    if share < least:
        fail(f"{share:.2f}% of pins annotated from the workload, below {least:g}%")

    total = figures["power_mw"]
    expected = total + offset
    verdict = "within" if expected <= goal else "over"
    rows = [("Estimate, workload activity", f"{total:.3f}")]
    rows += [(f"{group.capitalize()} group", f"{figures[f'{group}_power_mw']:.3f}") for group in GROUPS]
    rows += [("Offset to sign-off", f"{offset:+.3f}"),
             ("Expected at sign-off", f"{expected:.3f}"),
             ("Goal of the grade", f"{goal:.3f}"),
             ("Margin", f"{goal - expected:+.3f}")]
    width = max(len(row[0]) for row in rows)
    rule = "=" * width + "  " + "=" * 10
    print(f"The workload run {activity['run']} at {activity['period_ns']:g} ns lasted "
          f"{activity['length_ns']:,.0f} ns, and its activity annotates {share:.2f}% of the pins.")
    print()
    print(rule)
    print(f"{'Figure':<{width}}  Power (mW)")
    print(rule)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    print(rule)
    print()
    print(f"ESTIMATE {verdict.upper()} {expected:.3f} mW against {goal:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
