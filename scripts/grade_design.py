#!/usr/bin/env python3
"""Write the sign-off design description of a faster speed grade from design.json."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--clock", required=True, help="clock port whose period changes")
parser.add_argument("--periods", required=True, help="the constraints' table of core periods")
parser.add_argument("--grade", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# the period comes from the constraints, so the bench and the timing cannot drift apart
with open(arguments.periods) as file:
    table = re.search(r"^set core_periods \{([^}]*)\}", file.read(), re.M)
if not table:
    sys.exit(f"grade design: no table of core periods in {arguments.periods}")
fields = table.group(1).split()
periods = dict(zip(fields[0::2], fields[1::2]))
if len(fields) % 2 or arguments.grade not in periods:
    sys.exit(f"grade design: no grade {arguments.grade} in '{table.group(1)}'")
period_ns = int(periods[arguments.grade]) / 1000.0

with open(arguments.design) as file:
    design = json.load(file)

clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
if len(clocks) != 1:
    sys.exit(f"grade design: {len(clocks)} clocks on port {arguments.clock} in {arguments.design}")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

# every bench run at the grade's period
runs = design["bench"]["plusargs"]
if not runs or any("period_ns" in run for run in runs):
    sys.exit(f"grade design: the bench runs of {arguments.design} are empty or already set a period")
design["bench"]["plusargs"] = [f"{run} +period_ns={period_ns}" for run in runs]

with open(arguments.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
