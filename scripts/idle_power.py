#!/usr/bin/env python3
"""Power with no traffic under an idle configuration's macro model, from a power run of its layout."""

import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print(f"idle power: FAIL, {message}")
    sys.exit(1)


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    power = limits.get("power", {})
    if not power.get("macro_mw"):
        fail(f"{path}: no power.macro_mw table")
    return limits


def macro_counts(path, cells):
    counts = dict.fromkeys(cells, 0)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if master in counts:
            counts[master] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the power run")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the run read")
    parser.add_argument("--run-limits", required=True, help="limits of the configuration that was run")
    parser.add_argument("--limits", required=True, help="limits of the idle configuration")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{arguments.report}: {error}")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{arguments.report}: the power check did not pass")
    total = report.get("figures", {}).get("power_mw")
    if total is None:
        fail(f"{arguments.report}: no power_mw figure")

    run_limits = read_limits(arguments.run_limits)
    limits = read_limits(arguments.limits)
    power = limits["power"]
    workload = power.get("workload")
    texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if not texts or f"on the run {workload}," not in texts[0]:
        fail(f"{arguments.report}: the run is not the workload {workload} of {arguments.limits}")

    run_mw = run_limits["power"]["macro_mw"]
    idle_mw = power["macro_mw"]
    if set(run_mw) != set(idle_mw):
        fail(f"the two limits charge different macros: {sorted(run_mw)} and {sorted(idle_mw)}")
    counts = macro_counts(arguments.layout, run_mw)
    if not any(counts.values()):
        fail(f"{arguments.layout}: none of {', '.join(sorted(run_mw))}")

    print(f"{'macro':22s} {'count':>5s} {'run mW':>8s} {'idle mW':>8s} {'less mW':>8s}")
    removed = 0.0
    for cell in sorted(run_mw):
        less = counts[cell] * (run_mw[cell] - idle_mw[cell])
        removed += less
        print(f"{cell:22s} {counts[cell]:5d} {run_mw[cell]:8.2f} {idle_mw[cell]:8.2f} {less:8.2f}")
    figure = total - removed
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if not goals:
        fail(f"{arguments.limits}: no power_mw goal")
    bound = min(goal["max"] for goal in goals)
    print(f"run total {total:.2f} mW, less {removed:.2f} mW of added macro power: {figure:.2f} mW "
          f"against at most {bound:g} mW")
    if figure > bound:
        fail(f"{figure:.2f} mW is over the goal of {bound:g} mW")
    print(f"idle power: PASS, {figure:.2f} mW (goal at most {bound:g} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
