#!/usr/bin/env python3
"""Power data sheet from the output folders of the sign-off power check."""

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib

WORKLOADS = ["workload", "load_half", "load_quarter", "idle"]
CONFIGS = ["dunker_rm_1g", "dunker_rm", "dunker_rm_square_1g", "dunker_rm_square"]

KINDS = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]

MACRO_GROUPS = [
    ("pending queue", "fakeregfile_128x64", 9),
    ("payload store", "fakeregfile_64x64", 9),
    ("event log", "fakeram_256x64", 1),
]
MACRO_CELLS = {cell: group for group, cell, _ in MACRO_GROUPS}

HIERARCHY_UNITS = {
    "u_match_window": "window",
    "u_window_loader": "window",
    "u_slot_pool": "window",
    "u_rsp_ingress": "hash",
    "u_exp_ingress": "expected ingress",
    "u_pending_queue": "pending queue",
    "u_payload_store": "payload store",
    "u_record_compare": "record compare",
    "u_reporter": "reporter",
    "u_event_log": "event log",
    "u_mbist_ctrl": "BIST",
    "u_csr": "register block",
    "u_reg_cdc": "register block",
    "u_reg_front": "register block",
    "u_core_reset": "resets",
    "u_reg_reset": "resets",
    "u_link_reset": "resets",
}

# flat cells are matched before these, and the first match wins
NAME_RULES = [
    (re.compile(r"clkbuf"), "clock tree"),
    (re.compile(r"hold\d"), "hold cells"),
    (re.compile(r"spare_"), "spares"),
    (re.compile(r"(input|output)\d"), "port buffers"),
    (re.compile(r"(rebuffer|load_slew|remap)\d"), "repair buffers"),
    (re.compile(r"(FILLER|TAP|PHY)_"), "physical cells"),
]

FLAT_NAME = re.compile(r"_\d+_$")
UNIT_ORDER = [
    "window", "hash", "expected ingress", "pending queue", "payload store", "record compare",
    "reporter", "event log", "BIST", "register block", "resets", "clock tree", "hold cells",
    "spares", "port buffers", "repair buffers", "physical cells",
]

# cells that carry no unit of their own, so the walk passes through them
PASS_THROUGH = {"hold cells", "repair buffers", "port buffers"}

OUTPUT_PINS = {"Y", "CON", "SN", "QN", "Q", "GCLK", "H", "L", "rdata_out", "rd_out"}
INPUT_PINS = {
    "A", "B", "C", "D", "E", "A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2", "CI", "CLK", "SE",
    "SI", "ENA", "ren_in", "wen_in", "raddr_in", "waddr_in", "wdata_in", "wmask_in", "rclk",
    "wclk", "ce_in", "we_in", "addr_in", "wd_in", "clk",
}

SUM_TOLERANCE = 0.001
MACRO_TOLERANCE = 0.005


class SheetError(Exception):
    pass


def fail(message):
    raise SheetError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# run inputs

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        fail(f"{path}: cannot read figures ({error})")
    for _, key in KINDS + [("", "workload_ns")]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} is missing")
    return figures


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LOADER_LINES = [
    "foreach {objects setter} [list",
    "foreach object $objects {",
    "set name [string map",
    "if {[info exists ::so::activity($name)]}",
    "}",
]


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed numbers in {line!r}")
                continue

            # the loader block at the end of the file
            if any(line.startswith(start) for start in LOADER_LINES):
                continue
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_macro_mw(path):
    with open(need(path), "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict):
        fail(f"{path}: no power.macro_mw table")
    for _, cell, _ in MACRO_GROUPS:
        if not isinstance(table.get(cell), (int, float)):
            fail(f"{path}: power.macro_mw.{cell} is missing")
    return table


# netlist

STATEMENT_HEAD = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_$][\w$]*(\[\d+\])?$|\d+'[bhd][0-9a-fA-FxXzZ_]+$")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$")


def read_netlist(path):
    """Cells with their pin nets, and the bits of the output ports."""
    cells = {}
    port_bits = {"input": set(), "output": set(), "inout": set(), "wire": set()}
    with open(need(path)) as handle:
        text = handle.read()
    head, separator, body = text.partition(";")
    if not separator or not head.strip().startswith("module"):
        fail(f"{path}: no module header")
    statements = body.split(";")
    for statement in statements:
        words = statement.strip()
        if not words or words == "endmodule":
            continue
        if words.startswith("endmodule"):
            if words.split() != ["endmodule"]:
                fail(f"{path}: more than one module")
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            name = declaration.group(5)
            bits = port_bits[declaration.group(1)]
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
            continue
        match = STATEMENT_HEAD.match(statement)
        if not match or match.group(1) in ("assign", "module"):
            fail(f"{path}: unparsed statement {words[:80]!r}")
        name = match.group(2).lstrip("\\").strip()
        pins = {}
        connections = match.group(3)
        for connection in CONNECTION.finditer(connections):
            pin, value = connection.group(1), connection.group(2).strip()
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                fail(f"{path}: pin {pin} of {name} ({match.group(1)}) has no known direction")
            nets = [part.strip() for part in value.strip("{}").split(",")] if value.startswith("{") else [value]
            for net in nets:
                if net and not NET.match(net):
                    fail(f"{path}: unparsed net {net!r} on {name}.{pin}")
            pins[pin] = [net.lstrip("\\") for net in nets if net and "'" not in net]
        if CONNECTION.sub("", connections).replace(",", "").strip():
            fail(f"{path}: unparsed connections on {name}")
        if name in cells:
            fail(f"{path}: instance {name} appears twice")
        cells[name] = (match.group(1), pins)
    return cells, port_bits["input"], port_bits["output"]


# units

def unit_of(name):
    """Unit of an instance by its name, or None for flat cells."""
    if "." in name:
        top = name.split(".", 1)[0]
        return HIERARCHY_UNITS.get(top, top)
    if FLAT_NAME.match(name):
        return None
    for pattern, unit in NAME_RULES:
        if pattern.match(name):
            return unit
    return "unmatched"


# Every flat cell (_NNNN_) is given a unit from the netlist's connectivity, in this order:
#   forward:  follow its outputs through flat cells and hold, repair and port buffers to the
#             first cells of a named unit, and take the unit with most such cells
#   backward: if nothing named is reached, follow its inputs back through the same cells to
#             the named cells driving them, and take the unit with most of those
#   ports:    if both walks end only at top-level ports, the cell goes to "ports"
# Ties go to the unit first in the table order. What is left stays unattributed.
def attribute_flat(cells, input_bits, output_bits, units):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append(name)

    def passes(name):
        return units[name] is None or units[name] in PASS_THROUGH

    def fanout(name):
        for pin, nets in cells[name][1].items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    yield net

    def fanin(name):
        for pin, nets in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    yield net

    def walk(next_cells, port_test):
        """Named end cells of every pass-through cell, in reverse topological order."""
        inner = [name for name in cells if passes(name)]
        edges = {name: set(next_cells(name)) for name in inner}
        waiting = {name: sum(1 for other in edges[name] if passes(other)) for name in inner}
        users = collections.defaultdict(list)
        for name in inner:
            for other in edges[name]:
                if passes(other):
                    users[other].append(name)
        ready = [name for name in inner if waiting[name] == 0]
        ends = {}
        reaches_port = {}
        while ready:
            name = ready.pop()
            found = set()
            port = port_test(name)
            for other in edges[name]:
                if passes(other):
                    found |= ends[other]
                    port = port or reaches_port[other]
                elif units[other] not in ("clock tree", "spares", "physical cells", "unmatched"):
                    found.add(other)
            ends[name] = found
            reaches_port[name] = port
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ends) != len(inner):
            loop = sorted(set(inner) - set(ends))[:5]
            fail(f"combinational loop through {', '.join(loop)}")
        return ends, reaches_port

    def forward_cells(name):
        for net in fanout(name):
            yield from sinks.get(net, ())

    def backward_cells(name):
        for net in fanin(name):
            if net in drivers:
                yield drivers[net]

    def drives_port(name):
        return any(net in output_bits for net in fanout(name))

    def driven_by_port(name):
        return any(net in input_bits for net in fanin(name))

    def pick(ends):
        count = collections.Counter(units[end] for end in ends)
        rank = {unit: index for index, unit in enumerate(UNIT_ORDER)}
        return min(count, key=lambda unit: (-count[unit], rank.get(unit, len(rank)), unit))

    forward, forward_port = walk(forward_cells, drives_port)
    backward, backward_port = walk(backward_cells, driven_by_port)
    attributed = {}
    for name in cells:
        if units[name] is not None:
            continue
        if forward[name]:
            attributed[name] = (pick(forward[name]), "forward")
        elif backward[name]:
            attributed[name] = (pick(backward[name]), "backward")
        elif forward_port[name] or backward_port[name]:
            attributed[name] = ("ports", "ports")
        else:
            attributed[name] = ("flat, unattributed", "unattributed")
    return attributed


NETLISTS = {}


def netlist_units(folder, instances):
    path = need(os.path.join(folder, "layout", "final.v"))
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in NETLISTS:
        cells, input_bits, output_bits = read_netlist(path)
        units = {name: unit_of(name) for name in cells}
        NETLISTS[digest] = (cells, attribute_flat(cells, input_bits, output_bits, units))
    cells, attributed = NETLISTS[digest]

    for name, (cell, *_, total) in instances.items():
        if name not in cells and not re.match(r"(FILLER|TAP|PHY)_", name):
            fail(f"{path}: instance {name} of instances.tsv is not in the netlist")
        if name in cells and cells[name][0] != cell:
            fail(f"{path}: {name} is {cells[name][0]} in the netlist and {cell} in instances.tsv")
    return attributed


# one run

Run = collections.namedtuple("Run", "config workload folder figures units steps groups activity unmatched")


def read_run(config, workload, folder, macro_mw):
    figures = read_report(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    attributed = netlist_units(folder, instances)

    # kinds against the instance list
    parts = [sum(row[index] for row in instances.values()) for index in (1, 2, 3, 4)]
    for label, key, value in zip(("internal", "switching", "leakage"),
                                 ("internal_power_mw", "switching_power_mw", "leakage_power_mw"), parts):
        if abs(value - figures[key]) > SUM_TOLERANCE * figures["power_mw"]:
            fail(f"{folder}: {label} of instances.tsv is {value:.4f} mW, report.json has {figures[key]:.4f} mW")

    # units
    units = collections.defaultdict(lambda: [0.0, 0.0])
    steps = collections.defaultdict(lambda: [0, 0.0])
    unmatched = []
    groups = {group: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "lanes": []}
              for group, _, _ in MACRO_GROUPS}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        unit = unit_of(name)
        if unit is None:
            if name not in attributed:
                fail(f"{folder}: flat cell {name} is not in the netlist")
            unit, step = attributed[name]
            steps[step][0] += 1
            steps[step][1] += total
        elif unit == "unmatched":
            unmatched.append(name)
        units[unit][0] += total
        if cell in MACRO_CELLS:
            group = groups[MACRO_CELLS[cell]]
            group["count"] += 1
            group["internal"] += internal
            group["switching"] += switching
            group["leakage"] += leakage
            group["lanes"].append(name)
            units[unit][1] += total
    if unmatched:
        print(f"{folder}: {len(unmatched)} instances match no rule, first {unmatched[:5]}", file=sys.stderr)

    # added macro power
    added = 0.0
    for group, cell, expected in MACRO_GROUPS:
        if groups[group]["count"] != expected:
            fail(f"{folder}: {groups[group]['count']} instances of {cell}, expected {expected}")
        groups[group]["added"] = groups[group]["count"] * macro_mw[cell]
        added += groups[group]["added"]
    units["added macro power"] = [added, added]

    liberty_macro = sum(group["internal"] + group["switching"] + group["leakage"] for group in groups.values())
    if abs(liberty_macro + added - figures["macro_power_mw"]) > MACRO_TOLERANCE * figures["macro_power_mw"]:
        fail(f"{folder}: macro power {figures['macro_power_mw']:.3f} mW is not the instances' "
             f"{liberty_macro:.3f} mW plus the added {added:.3f} mW")

    unit_sum = sum(value[0] for value in units.values())
    if abs(unit_sum - figures["power_mw"]) > SUM_TOLERANCE * figures["power_mw"]:
        fail(f"{folder}: units add up to {unit_sum:.3f} mW, power_mw is {figures['power_mw']:.3f} mW")

    return Run(config, workload, folder, figures, dict(units), dict(steps), groups, activity, sorted(unmatched))


# macro split and access rates

def check_idle(run):
    for group, cell, _ in MACRO_GROUPS:
        pins = ("ce_in",) if cell == "fakeram_256x64" else ("ren_in", "wen_in")
        for lane in run.groups[group]["lanes"]:
            for pin in pins:
                key = f"{lane}.{pin}"
                if key not in run.activity:
                    fail(f"{run.folder}: no activity for {key}")
                if run.activity[key][1] != 0.0:
                    fail(f"{run.folder}: idle run has {key} high {run.activity[key][1]:.4f} of the time")


def macro_split(run, idle):
    split = {}
    for group, _, _ in MACRO_GROUPS:
        figures = run.groups[group]
        clock = idle.groups[group]["internal"] if idle else None
        access = figures["internal"] + figures["switching"] - clock if idle else None
        split[group] = {"clock pins": clock, "accesses": access, "leakage": figures["leakage"],
                        "added": figures["added"]}
    total = {}
    for key in ("clock pins", "accesses", "leakage", "added"):
        values = [split[group][key] for group in split]
        total[key] = None if None in values else sum(values)
    return split, total


def duty(run, key):
    if key not in run.activity:
        fail(f"{run.folder}: no activity for {key}")
    return run.activity[key][1]


def access_rates(run):
    rates = {}
    for group, cell, _ in MACRO_GROUPS:
        lanes = sorted(run.groups[group]["lanes"])
        if cell == "fakeram_256x64":
            enable = [duty(run, f"{lane}.ce_in") for lane in lanes]

            # the joint duty of ce and we is not recorded, so min() is an upper bound on writes,
            # exact while ce stays high
            writes = [min(duty(run, f"{lane}.we_in"), ce) for lane, ce in zip(lanes, enable)]
            rates[group] = {"accesses": enable, "writes": writes,
                            "reads": [ce - write for ce, write in zip(enable, writes)]}
        else:
            rates[group] = {"reads": [duty(run, f"{lane}.ren_in") for lane in lanes],
                            "writes": [duty(run, f"{lane}.wen_in") for lane in lanes]}
    return rates


# output

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def number(value, digits=3):
    return "n/a" if value is None else f"{value:.{digits}f}"


def write_sheet(runs, idles, out_path, csv_path):
    figures = []
    lines = [".. generated by scripts/power_sheet.py (make power-sheet) from sign-off's power runs; do not edit", "",
             "================", "Power data sheet", "================", "",
             "Each figure is sign-off's power check at TT on the final layout, over the steady window of its workload.",
             "They rest on the abstract SRAM models and are estimates.", ""]

    def record(run, section, item, value, unit):
        figures.append([run.config, run.workload, section, item,
                        "" if value is None else f"{value:.6g}", unit])

    configs = sorted({run.config for run in runs}, key=lambda config: (
        CONFIGS.index(config) if config in CONFIGS else len(CONFIGS), config))
    def order(run):
        return (configs.index(run.config),
                WORKLOADS.index(run.workload) if run.workload in WORKLOADS else len(WORKLOADS), run.workload)
    runs = sorted(runs, key=order)

    # totals
    rows = []
    for run in runs:
        split, total = macro_split(run, idles.get(run.config))
        cells = run.figures["power_mw"] - run.figures["macro_power_mw"]
        rows.append([run.config, run.workload] + [number(run.figures[key]) for _, key in KINDS]
                    + [number(total[key]) for key in ("clock pins", "accesses", "added")]
                    + [number(cells), number(total["leakage"])])
        for label, key in KINDS:
            record(run, "kind", label, run.figures[key], "mW")
        record(run, "kind", "cells", cells, "mW")
        for group, values in split.items():
            for key, value in values.items():
                record(run, "macro " + group, key, value, "mW")
        record(run, "run", "workload_ns", run.figures["workload_ns"], "ns")
    lines += ["Totals", "------", ""]
    lines += list_table("Power by kind and macro split (mW)",
                        ["config", "workload"] + [label for label, _ in KINDS]
                        + ["macro clock pins", "macro accesses", "macro added", "cells", "macro leakage"], rows)
    lines += [
        "Internal, switching and leakage are the Liberty figures of every instance. The total and the "
        "macro column also hold the power added to each macro by the sign-off configuration "
        "(macro added), which is the same at every workload. Cells is the total less the macro power.",
        "",
        "The macro clock-pin power is the macros' Liberty internal power in the idle run of the same "
        "configuration, where every macro enable stays low. Macro accesses is the internal and "
        "switching power of the macros less that clock-pin power.",
        "",
    ]
    missing = sorted({run.config for run in runs} - set(idles))
    if missing:
        lines += [f"No idle run was given for {', '.join(missing)}, so the clock-pin and access parts "
                  "are not measured there (n/a).", ""]

    # units
    lines += ["Units", "-----", ""]
    for config in configs:
        config_runs = [run for run in runs if run.config == config]
        names = set()
        for run in config_runs:
            names |= set(run.units)
        known = UNIT_ORDER + ["ports", "flat, unattributed", "added macro power"]
        names = [name for name in known if name in names] + sorted(names - set(known))
        header = ["unit"]
        for run in config_runs:
            header += [run.workload, f"{run.workload} macros"]
        rows = []
        for name in names:
            row = [name]
            for run in config_runs:
                total, macro = run.units.get(name, (0.0, 0.0))
                row += [number(total), number(macro) if macro else ""]
                record(run, "unit", name, total, "mW")
                if macro:
                    record(run, "unit macros", name, macro, "mW")
            rows.append(row)
        row = ["sum"]
        for run in config_runs:
            row += [number(sum(value[0] for value in run.units.values())), ""]
        rows.append(row)
        lines += list_table(f"Power by unit, {config} (mW)", header, rows)
        for run in config_runs:
            if run.unmatched:
                lines += [f"In {config} {run.workload}, {len(run.unmatched)} instances match no naming "
                          f"rule and are listed as unmatched: {', '.join(run.unmatched[:20])}"
                          + (" and more." if len(run.unmatched) > 20 else "."), ""]

        rows = []
        for step in ("forward", "backward", "ports", "unattributed"):
            row = [step, str(config_runs[0].steps.get(step, (0, 0.0))[0])]
            for run in config_runs:
                row.append(number(run.steps.get(step, (0, 0.0))[1]))
                record(run, "flat cells", step + " cells", run.steps.get(step, (0, 0.0))[0], "")
                record(run, "flat cells", step, run.steps.get(step, (0, 0.0))[1], "mW")
            rows.append(row)
        lines += list_table(f"Flat cells by attribution step, {config} (mW)",
                            ["step", "cells"] + [run.workload for run in config_runs], rows)
    lines += [
        "Cells under a named hierarchy belong to its unit. The flat cells (named _NNNN_) are given "
        "to the unit with most named cells in their forward fan-out, walking through other flat cells "
        "and through hold, repair and port buffers. A cell that reaches no named cell that way goes "
        "to the unit with most named cells in its fan-in, and a cell that only reaches top-level "
        "ports goes to ports. The rest is shown as flat, unattributed.",
        "",
    ]

    # access rates
    lines += ["Macro access rates", "------------------", ""]
    rows = []
    for run in runs:
        for group, values in access_rates(run).items():
            for kind, lanes in values.items():
                rows.append([run.config, run.workload, group, kind, number(statistics.mean(lanes)),
                             number(min(lanes)), number(max(lanes))])
                for lane, value in zip(sorted(run.groups[group]["lanes"]), lanes):
                    record(run, "access " + group, f"{kind} {lane}", value, "per cycle")
    lines += list_table("Macro accesses per core cycle over the lanes",
                        ["config", "workload", "macro", "access", "mean", "min", "max"], rows)
    lines += [
        "Every macro enable is active high (ren_in and wen_in of the register files, ce_in and we_in "
        "of the event log RAM). The rates are the fraction of time each enable is high in the "
        "workload's gate-level simulation. The event log writes are taken as the lower of the ce_in "
        "and we_in duties, which is exact while ce_in stays high and an upper bound otherwise, and "
        "its reads are the accesses less the writes.",
        "",
    ]

    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["config", "workload", "section", "item", "value", "unit"])
        writer.writerows(figures)


# command line

def pairs(values, option):
    result = {}
    for value in values or []:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            fail(f"{option} {value}: expected KEY=PATH")
        result[key] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", metavar="CONFIG[/WORKLOAD]=DIR")
    parser.add_argument("--idle", action="append", metavar="CONFIG=DIR")
    parser.add_argument("--limits", action="append", metavar="CONFIG=FILE")
    parser.add_argument("--sheet-root", metavar="DIR", help="folder of CONFIG/WORKLOAD run folders")
    parser.add_argument("--without-idle", action="store_true",
                        help="accept configurations without an idle run and leave their macro split unmeasured")
    parser.add_argument("--out", required=True, metavar="FILE.rst")
    parser.add_argument("--csv", metavar="FILE.csv")
    args = parser.parse_args()

    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        folders = {}
        for key, path in pairs(args.run, "--run").items():
            config, _, workload = key.partition("/")
            folders[(config, workload or "workload")] = path
        idle_folders = pairs(args.idle, "--idle")
        limits = pairs(args.limits, "--limits")
        if args.sheet_root:
            if not os.path.isdir(args.sheet_root):
                fail(f"missing folder {args.sheet_root}")
            for config in sorted(os.listdir(args.sheet_root)):
                if not os.path.isdir(os.path.join(args.sheet_root, config)):
                    continue
                for workload in sorted(os.listdir(os.path.join(args.sheet_root, config))):
                    folder = os.path.join(args.sheet_root, config, workload)
                    if os.path.isdir(folder):
                        if workload == "idle":
                            idle_folders.setdefault(config, folder)
                        else:
                            folders[(config, workload)] = folder
            for config in CONFIGS:
                for workload in WORKLOADS:
                    if not os.path.isdir(os.path.join(args.sheet_root, config, workload)):
                        fail(f"missing run folder {os.path.join(args.sheet_root, config, workload)}")
        if not folders and not idle_folders:
            fail("no runs given")

        configs = {config for config, _ in folders} | set(idle_folders)
        for config in configs:
            limits.setdefault(config, os.path.join(repository, "signoff", f"{config}.limits.toml"))
            if config not in idle_folders and not args.without_idle:
                fail(f"no idle run for {config} (give --idle {config}=DIR or --without-idle)")

        runs, idles = [], {}
        for config, folder in sorted(idle_folders.items()):
            idle = read_run(config, "idle", folder, read_macro_mw(limits[config]))
            check_idle(idle)
            idles[config] = idle
            runs.append(idle)
        for (config, workload), folder in sorted(folders.items()):
            runs.append(read_run(config, workload, folder, read_macro_mw(limits[config])))

        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        csv_path = args.csv or os.path.splitext(args.out)[0] + ".csv"
        write_sheet(runs, idles, args.out, csv_path)
    except SheetError as error:
        print(f"power_sheet: {error}", file=sys.stderr)
        return 1
    print(f"power_sheet: {len(runs)} runs, wrote {args.out} and {csv_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
