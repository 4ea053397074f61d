#!/usr/bin/env python3
"""Enable budget of the macro clock gates, as a run record table (runs/gate_budget.rst)."""

import argparse
import bisect
import gzip
import os
import re
import sys

GRADES = ("1ghz", "900mhz")
MODES = ("func", "mbist")
PORTS = (
    ("pending read", "u_pending_queue", "ren_in"),
    ("pending write", "u_pending_queue", "wen_in"),
    ("payload read", "u_payload_store", "ren_in"),
    ("payload write", "u_payload_store", "wen_in"),
    ("log", "u_event_log", "ce_in"),
)
CANDIDATES = ("ICGx8DC_ASAP7_75t_R", "ICGx6p67DC_ASAP7_75t_L", "ICGx8DC_ASAP7_75t_L",
              "ICGx6p67DC_ASAP7_75t_SL", "ICGx8DC_ASAP7_75t_SL")
FLAVOR_FILES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"gate budget: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# liberty tables
def table(text, name):
    start = text.find(name)
    if start < 0:
        fail(f"no {name} table")
    text = text[start:]
    axes = [[float(value) for value in re.search(rf'index_{axis} \("([^"]*)"\)', text).group(1).split(",")]
            for axis in (1, 2)]
    values = re.search(r"values \((.*?)\);", text, re.S).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    return axes, rows


def lookup(axes_rows, first, second):
    axes, rows = axes_rows

    def segment(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, a = segment(axes[0], first)
    j, b = segment(axes[1], second)
    return (rows[i][j] * (1 - a) * (1 - b) + rows[i + 1][j] * a * (1 - b)
            + rows[i][j + 1] * (1 - a) * b + rows[i + 1][j + 1] * a * b)


def gate_figures(kit, cell, slew, load):
    flavor = cell.rsplit("_", 1)[1]
    text = read_text(os.path.join(kit, f"asap7sc7p5t_SEQ_{FLAVOR_FILES[flavor]}_SS_nldm_220123.lib"))
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    output = body[body.find("pin (GCLK)"):]
    arc = output[output.find('related_pin : "CLK"'):]
    enable = body[body.find("pin (ENA)"):]
    setup = enable[enable.find("timing_type : setup_rising"):]
    return {
        "delay": lookup(table(arc, "cell_rise"), slew, load),
        "slew": lookup(table(arc, "rise_transition"), slew, load),
        "setup": max(lookup(table(setup, "rise_constraint"), slew, slew),
                     lookup(table(setup, "fall_constraint"), slew, slew)),
    }


# gate-budget reports
def read_report(path):
    pins = []
    verdict = None
    for line in read_text(path).splitlines():
        if line.startswith("pin "):
            fields = line.split()
            entry = {"macro": fields[1], "pin": fields[2]}
            for key, value in zip(fields[3::2], fields[4::2]):
                entry[key] = value if key == "gate" else float(value)
            pins.append(entry)
        elif line.startswith("gate budget"):
            verdict = line
        elif line.strip():
            fail(f"{path}: unparsed line: {line}")
    if not verdict or ": PASS" not in verdict:
        fail(f"{path}: no PASS line")
    if len(pins) != 37:
        fail(f"{path}: {len(pins)} enable pins, not 37")
    return pins


def worst(pins, unit, pin, key):
    values = [entry[key] for entry in pins if entry["macro"].startswith(unit + ".") and entry["pin"] == pin]
    if not values:
        fail(f"no {unit} {pin} pin")
    return min(values)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--cell", required=True, help="the macro clock gate")
    parser.add_argument("--setup", type=float, required=True, help="the macros' enable setup, ps")
    parser.add_argument("--load", type=float, default=30.0, help="fF that a gate drives")
    parser.add_argument("--slew", type=float, default=40.0, help="ps at the gate's clock and enable")
    parser.add_argument("--before", action="append", default=[], metavar="LAYOUT=FOLDER",
                        help="gate-budget reports of release 3.1")
    parser.add_argument("--after", action="append", default=[], metavar="LAYOUT=FOLDER",
                        help="gate-budget reports of this release")
    parser.add_argument("--release", required=True, help="this release's name, as the tables give it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    candidates = {cell: gate_figures(arguments.kit, cell, arguments.slew, arguments.load) for cell in CANDIDATES}
    if arguments.cell not in candidates:
        candidates[arguments.cell] = gate_figures(arguments.kit, arguments.cell, arguments.slew, arguments.load)
    chosen = candidates[arguments.cell]
    cost = chosen["delay"] + chosen["setup"] - arguments.setup

    title = "Enable budget of the macro clock gates"
    lines = ["=" * len(title), title, "=" * len(title), "",
             "Generated by scripts/gate_budget.py (make runs/gate_budget.rst) from the gate-budget reports of",
             "release 3.1 (runs/gate_budget_3.1) and of this release, and from the kit's SS Liberty.", ""]
    rows = [[cell, f"{figures['delay']:.1f}", f"{figures['slew']:.1f}", f"{figures['setup']:.1f}",
             f"{figures['delay'] + figures['setup']:.1f}"] for cell, figures in candidates.items()]
    lines += rst_table(f"Gates that meet 60 ps at SS, {arguments.load:.0f} fF and {arguments.slew:.0f} ps (ps)",
                       ["cell", "delay", "output slew", "enable setup", "delay and setup"], rows)
    lines += [f"With {arguments.cell}, the slack at a gate's enable is the slack at the macro's enable pin "
              f"less {cost:.1f} ps (its delay and setup less the macro's {arguments.setup:.0f} ps of setup).", ""]

    before = {}
    after = {}
    for spec, store in [(spec, before) for spec in arguments.before] + [(spec, after) for spec in arguments.after]:
        layout, folder = spec.split("=", 1)
        store[layout] = {(grade, mode): read_report(os.path.join(folder, grade, f"{mode}.txt"))
                         for grade in GRADES for mode in MODES}
    for layout in before:
        rows = []
        for name, unit, pin in PORTS:
            for grade in GRADES:
                row = [name, grade.replace("ghz", " GHz").replace("mhz", " MHz")]
                for mode in MODES:
                    slack = worst(before[layout][(grade, mode)], unit, pin, "slack")
                    row += [f"{slack:+.1f}", f"{slack - cost:+.1f}"]
                    if layout in after:
                        row.append(f"{worst(after[layout][(grade, mode)], unit, pin, 'enable_slack'):+.1f}")
                rows.append(row)
        header = ["port", "grade"]
        for mode in MODES:
            header += [f"{mode}: pin, 3.1", f"{mode}: gate, estimate"]
            if layout in after:
                header.append(f"{mode}: gate, {arguments.release}")
        lines += rst_table(f"Worst setup slack at SS, {layout} layout (ps)", header, rows)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"gate budget: PASS, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
