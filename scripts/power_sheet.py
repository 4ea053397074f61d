#!/usr/bin/env python3
"""Power data sheet from the output folders of the sign-off power check."""

import argparse
import collections
import csv
import glob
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

POWER_MODE = "func"
CORE_CLOCK = "clk_core"
CLOCK_ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}

# a macro fails the gate check when its measured internal power is above the computed figure
# by more than this share of that figure plus this many mW
GATE_TOLERANCE = 0.05
GATE_TOLERANCE_MW = 0.05

SIGNOFF_CONFIGS = CONFIGS + ["dunker_rm_1g_half", "dunker_rm_1g_idle", "dunker_rm_square_1g_half",
                             "dunker_rm_square_1g_idle"]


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


def read_limits(path):
    """Added macro power by cell and the core clock period of the power mode."""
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
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == CORE_CLOCK and POWER_MODE in clock.get("modes", [])]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        fail(f"{path}: no single period_ns for {CORE_CLOCK} in mode {POWER_MODE}")
    return table, float(periods[0])


def read_corner(folder):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as handle:
        try:
            items = json.load(handle)["checks"]["power"]["items"]
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            fail(f"{path}: no items of the power check ({error})")
    for item in items:
        match = re.search(r"\bcorner (\S+)$", item.get("text", "")) if item.get("name") == "total" else None
        if match:
            return match.group(1)
    fail(f"{path}: the power check names no corner")


# macro Liberty

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a group")
        token = tokens[position]
        if expected and token != expected:
            fail(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take()
                group.attributes[name] = take().strip('"')
            elif peek() == "(":
                take()
                args = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if peek() == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                    continue
                group.attributes[name] = args
            else:
                fail(f"{path}: unparsed statement at {name!r}")
            if peek() == ";":
                take()

    kind = take()
    take("(")
    args = []
    while peek() != ")":
        args.append(take().strip('"'))
    take(")")
    take("{")
    library = Group(kind, args)
    body(library)
    take("}")
    if kind != "library" or position != len(tokens):
        fail(f"{path}: not a single library group")
    return library


MacroModel = collections.namedtuple("MacroModel", "path clocks buses energies voltage")


def table_value(path, pin, table):
    values = set()
    for row in table.attributes.get("values", []):
        for word in row.split(","):
            try:
                values.add(float(word))
            except ValueError:
                fail(f"{path}: pin {pin} has an unparsed energy {word!r}")
    if len(values) != 1:
        fail(f"{path}: the {table.kind} of pin {pin} varies with slew, which the sheet does not model")
    return values.pop()


def macro_model(path):
    """Clock pins, and the energy of a rising and a falling edge of every pin, in pJ."""
    library = read_liberty(path)
    cells = library.all("cell")
    if len(cells) != 1:
        fail(f"{path}: expected one cell, found {len(cells)}")
    capacitance = library.attributes.get("capacitive_load_unit", [])
    voltage = re.fullmatch(r"1(m?)V", library.attributes.get("voltage_unit", ""))
    if len(capacitance) != 2 or capacitance[1].lower() not in ("pf", "ff") or not voltage:
        fail(f"{path}: energy unit not understood (capacitive_load_unit {capacitance}, "
             f"voltage_unit {library.attributes.get('voltage_unit')})")
    scale = float(capacitance[0]) * (1.0 if capacitance[1].lower() == "pf" else 1e-3)
    scale *= 1e-6 if voltage.group(1) else 1.0

    clocks, energies = [], {}
    buses = {pin.args[0] for pin in cells[0].all("bus")}
    for pin in cells[0].all("pin") + cells[0].all("bus"):
        name = pin.args[0]
        if pin.attributes.get("clock") == "true":
            clocks.append(name)
        groups = pin.all("internal_power")
        if not groups:
            continue

        # a when condition is only accepted where it does not change the energy
        pairs = set()
        for group in groups:
            pair = []
            for kind in ("rise_power", "fall_power"):
                tables = group.all(kind)
                if len(tables) != 1:
                    fail(f"{path}: pin {name} has {len(tables)} {kind} tables in an internal_power group")
                pair.append(table_value(path, name, tables[0]) * scale)
            pairs.add(tuple(pair))
        if len(pairs) != 1:
            fail(f"{path}: the internal power of pin {name} depends on its when conditions")
        energies[name] = pairs.pop()

    for pin in clocks:
        if pin not in CLOCK_ENABLES:
            fail(f"{path}: clock pin {pin} has no known enable")
        if pin not in energies:
            fail(f"{path}: clock pin {pin} has no internal power")
    if not clocks:
        fail(f"{path}: no clock pin")
    try:
        voltage = float(library.attributes["nom_voltage"])
    except (KeyError, ValueError):
        fail(f"{path}: no nom_voltage")
    return cells[0].args[0], MacroModel(path, clocks, buses, energies, voltage)


def read_macro_models(folder):
    """The macro Liberty that the power check read, by cell."""
    power = need(os.path.join(folder, "power", "instances.tsv"))
    models = {}
    for name in sorted(os.listdir(os.path.dirname(power))):
        if re.fullmatch(r"macro\d+\.lib", name):
            cell, model = macro_model(os.path.join(os.path.dirname(power), name))
            models[cell] = model
    for _, cell, _ in MACRO_GROUPS:
        if cell not in models:
            fail(f"{folder}/power: no macro Liberty for {cell}")
    return models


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

Run = collections.namedtuple(
    "Run", "config workload folder figures corner period_ns units steps groups macros models activity unmatched")


def read_run(config, workload, folder, limits, gates_only=False):
    macro_mw, period_ns = limits
    corner = read_corner(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    models = read_macro_models(folder)

    # the run's core clock against the configuration's
    toggles = activity.get(CORE_CLOCK, (None, None))[0]
    if not toggles:
        fail(f"{folder}: no activity for the port {CORE_CLOCK}")
    if abs(2e9 / toggles - period_ns) > 0.01 * period_ns:
        fail(f"{folder}: the run clocks {CORE_CLOCK} at {2e9 / toggles:.4f} ns, the configuration at {period_ns} ns")

    groups = {group: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "lanes": []}
              for group, _, _ in MACRO_GROUPS}
    macros = {}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if cell in MACRO_CELLS:
            group = groups[MACRO_CELLS[cell]]
            group["count"] += 1
            group["internal"] += internal
            group["switching"] += switching
            group["leakage"] += leakage
            group["lanes"].append(name)
            macros[name] = (cell, internal, switching, leakage)
    for group, cell, expected in MACRO_GROUPS:
        if groups[group]["count"] != expected:
            fail(f"{folder}: {groups[group]['count']} instances of {cell}, expected {expected}")
        groups[group]["added"] = groups[group]["count"] * macro_mw[cell]
    if gates_only:
        return Run(config, workload, folder, None, corner, period_ns, None, None, groups, macros, models, activity, [])

    figures = read_report(folder)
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
            units[unit][1] += total
    if unmatched:
        print(f"{folder}: {len(unmatched)} instances match no rule, first {unmatched[:5]}", file=sys.stderr)

    # added macro power
    added = sum(group["added"] for group in groups.values())
    units["added macro power"] = [added, added]

    liberty_macro = sum(group["internal"] + group["switching"] + group["leakage"] for group in groups.values())
    if abs(liberty_macro + added - figures["macro_power_mw"]) > MACRO_TOLERANCE * figures["macro_power_mw"]:
        fail(f"{folder}: macro power {figures['macro_power_mw']:.3f} mW is not the instances' "
             f"{liberty_macro:.3f} mW plus the added {added:.3f} mW")

    unit_sum = sum(value[0] for value in units.values())
    if abs(unit_sum - figures["power_mw"]) > SUM_TOLERANCE * figures["power_mw"]:
        fail(f"{folder}: units add up to {unit_sum:.3f} mW, power_mw is {figures['power_mw']:.3f} mW")

    return Run(config, workload, folder, figures, corner, period_ns, dict(units), dict(steps), groups, macros,
               models, activity, sorted(unmatched))


# macro clock pins

def duty(run, key):
    if key not in run.activity:
        fail(f"{run.folder}: no activity for {key}")
    return run.activity[key][1]


def toggle_rate(run, key):
    if key not in run.activity:
        fail(f"{run.folder}: no activity for {key}")
    return run.activity[key][0]


def macro_order(run):
    return [name for group, _, _ in MACRO_GROUPS for name in sorted(run.groups[group]["lanes"])]


def macro_clocks(run):
    """Computed clock and access power of every macro pin, and the gate check of every macro."""
    frequency_ghz = 1.0 / run.period_ns
    bits = collections.defaultdict(lambda: collections.defaultdict(list))
    for key, (toggles, _) in run.activity.items():
        instance, _, pin = key.rpartition(".")
        if instance in run.macros:
            bits[instance][pin.split("[", 1)[0]].append(toggles)

    pins, macros = [], []
    for name in macro_order(run):
        cell, measured, _, _ = run.macros[name]
        model = run.models[cell]
        clock_mw = clock_by_edges_mw = 0.0
        for pin in model.clocks:
            rise, fall = model.energies[pin]
            rate = duty(run, f"{name}.{CLOCK_ENABLES[pin]}")
            toggles = toggle_rate(run, f"{name}.{pin}")

            # an enabled cycle passes a rising and a falling edge, and pJ times GHz gives mW
            power = (rise + fall) * frequency_ghz * rate
            by_edges = (rise + fall) / 2 * toggles * 1e-9
            pins.append({"macro": name, "cell": cell, "pin": pin, "enable": CLOCK_ENABLES[pin], "rate": rate,
                         "pulses": toggles / 2e9 / frequency_ghz, "clock_mw": power, "by_edges_mw": by_edges})
            clock_mw += power
            clock_by_edges_mw += by_edges

        access_mw = bus_mw = 0.0
        for pin, (rise, fall) in model.energies.items():
            if pin in model.clocks:
                continue
            if pin not in bits[name]:
                fail(f"{run.folder}: no activity for {name}.{pin}")
            power = (rise + fall) / 2 * sum(bits[name][pin]) * 1e-9
            access_mw += power
            if pin in model.buses:
                bus_mw += power

        computed = clock_mw + access_mw
        allowed = GATE_TOLERANCE * computed + GATE_TOLERANCE_MW
        macros.append({"macro": name, "cell": cell, "measured": measured, "clock_mw": clock_mw,
                       "access_mw": access_mw, "bus_mw": bus_mw, "computed": computed, "over": measured - computed,
                       "allowed": allowed, "by_edges_mw": clock_by_edges_mw + access_mw,
                       "pass": measured - computed <= allowed})
    return pins, macros


def gate_faults(run, pins, macros):
    faults = []
    for macro in macros:
        if macro["pass"]:
            continue
        own = [pin for pin in pins if pin["macro"] == macro["macro"]]
        seen = ", ".join(f"{pin['pin']} {pin['pulses']:.3f} with {pin['enable']} at {pin['rate']:.3f}" for pin in own)
        faults.append(f"{run.config} {run.workload}: {macro['macro']} measures {macro['measured']:.3f} mW internal "
                      f"power against {macro['computed']:.3f} mW from its enable rates, {macro['over']:.3f} mW over "
                      f"(at most {macro['allowed']:.3f}); clock pulses per cycle: {seen}")
    return faults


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


def macro_split(run, pins):
    split = {}
    for group, _, _ in MACRO_GROUPS:
        figures = run.groups[group]
        lanes = set(figures["lanes"])
        clock = sum(pin["clock_mw"] for pin in pins if pin["macro"] in lanes)
        split[group] = {"clock pins": clock, "accesses": figures["internal"] + figures["switching"] - clock,
                        "leakage": figures["leakage"], "added": figures["added"]}
    total = {key: sum(split[group][key] for group in split) for key in ("clock pins", "accesses", "leakage", "added")}
    return split, total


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


# sign-off configurations and the earlier release

def read_signoff_totals(root):
    """Per configuration, the folder read and its report, or None where no run has power figures."""
    totals = {}
    stopped = {}
    for config in SIGNOFF_CONFIGS:
        candidates = []
        for folder in sorted(glob.glob(os.path.join(root, glob.escape(config) + "*"))):
            path = os.path.join(folder, "report.json")
            if not os.path.isfile(path):
                continue
            try:
                with open(path) as handle:
                    report = json.load(handle)
                name, figures = report["name"], report["figures"]
            except (json.JSONDecodeError, KeyError, TypeError) as error:
                fail(f"{path}: cannot read ({error})")
            if name != config:
                continue
            if not isinstance(figures.get("power_mw"), (int, float)):
                stopped[config] = (folder, report)
                continue
            for _, key in KINDS:
                if not isinstance(figures.get(key), (int, float)):
                    fail(f"{path}: figure {key} is missing")

            # full runs before partial ones, then the newest, as sign-off picks a macro's run
            candidates.append((not report.get("not_run"), os.path.getmtime(path), folder, report))
        totals[config] = max(candidates, key=lambda candidate: candidate[:3])[2:] if candidates else None
        if totals[config] is None and config in stopped:
            totals[config] = stopped[config]
    return totals


def read_list_table(path, title):
    """Rows of a list-table of a generated sheet, by header name."""
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    start = f".. list-table:: {title}"
    if start not in lines:
        fail(f"{path}: no table {title!r}")
    rows = []
    for line in lines[lines.index(start) + 1:]:
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):].strip()])
        elif line.startswith("     - ") or line.rstrip() == "     -":
            if not rows:
                fail(f"{path}: table {title!r} has a cell before its first row")
            rows[-1].append(line[len("     -"):].strip())
        elif rows and line.strip() and not line.startswith("   "):
            break
        elif line.strip() and not line.startswith("   :"):
            fail(f"{path}: unparsed line {line!r} in table {title!r}")
    if len(rows) < 2 or any(len(row) != len(rows[0]) for row in rows):
        fail(f"{path}: table {title!r} is empty or ragged")
    return [dict(zip(rows[0], row)) for row in rows[1:]]


BEFORE_COLUMNS = ["total", "cells", "macro clock pins", "macro accesses"]


def read_before(path):
    """Totals by run, and whether that sheet computed the clock-pin power from the enable rates."""
    figures = {}
    for row in read_list_table(path, "Power by kind and macro split (mW)"):
        if "config" not in row or "workload" not in row or any(column not in row for column in BEFORE_COLUMNS):
            fail(f"{path}: the power table lacks one of config, workload, {', '.join(BEFORE_COLUMNS)}")
        values = {}
        for column in BEFORE_COLUMNS:
            try:
                values[column] = None if row[column] == "n/a" else float(row[column])
            except ValueError:
                fail(f"{path}: unparsed {column} {row[column]!r} of {row['config']} {row['workload']}")
        figures[(row["config"], row["workload"])] = values
    with open(path) as handle:
        computed = ".. list-table:: Macro clock pin energy" in handle.read()
    return figures, computed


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


def heading(text, mark):
    return [text, mark * len(text), ""]


def write_sheet(runs, gates, signoff, signoff_root, before, releases, out_path, csv_path):
    figures = []
    before, before_computed = before or (None, False)
    before_label, after_label = releases
    corners = sorted({run.corner for run in runs})
    lines = [".. generated by scripts/power_sheet.py (make power-sheet) from sign-off's power runs; do not edit", ""]
    lines += ["================", "Power data sheet", "================", ""]
    lines += [f"Each figure of release {after_label} is sign-off's power check at {', '.join(corners)} on the final "
              "layout, over the steady window of its workload. They rest on the abstract SRAM models and are "
              "estimates.", ""]

    def record(run, section, item, value, unit):
        figures.append([run.config, run.workload, section, item,
                        "" if value is None else f"{value:.6g}", unit])

    configs = sorted({run.config for run in runs}, key=lambda config: (
        CONFIGS.index(config) if config in CONFIGS else len(CONFIGS), config))
    workloads = sorted({run.workload for run in runs}, key=lambda workload: (
        WORKLOADS.index(workload) if workload in WORKLOADS else len(WORKLOADS), workload))

    def order(run):
        return (configs.index(run.config), workloads.index(run.workload))
    runs = sorted(runs, key=order)

    # sign-off configurations
    lines += heading("Sign-off configurations", "-")
    rows = []
    for config in SIGNOFF_CONFIGS:
        found = signoff[config]
        if found is None:
            rows.append([config, "missing"] + [""] * 8)
            figures.append([config, "", "sign-off run", "folder", "missing", ""])
            continue
        folder, report = found
        values = report["figures"]
        if not isinstance(values.get("power_mw"), (int, float)):
            items = report.get("checks", {}).get("power", {}).get("items", [])
            reason = items[0].get("text", "") if items else ""
            rows.append([config, os.path.relpath(folder), report.get("verdict", ""),
                         f"stopped: {reason}" if reason else "no power figure"] + [""] * 6)
            figures.append([config, "", "sign-off run", "folder", os.path.relpath(folder), ""])
            continue
        figures.append([config, "", "sign-off run", "folder", os.path.relpath(folder), ""])
        for label, key in KINDS:
            figures.append([config, "", "sign-off run", label, f"{values[key]:.6g}", "mW"])
        power_check = report.get("checks", {}).get("power", {}).get("status", "not run")
        rows.append([config, os.path.relpath(folder), report.get("verdict", ""), power_check]
                    + [number(values[key]) for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                       "leakage_power_mw", "macro_power_mw")]
                    + [number(values["power_mw"] - values["macro_power_mw"])])
    lines += list_table("Totals of the sign-off runs (mW)",
                        ["config", "folder read", "verdict", "power check", "total", "internal", "switching",
                         "leakage", "macro", "cells"], rows)
    lines += [
        f"Each row is read from the report of a sign-off run of that configuration under {signoff_root} "
        "that holds power figures. Where there are several, a whole run is preferred to one limited by "
        "--only, and then the newest. Each configuration's power check runs its own workload, and the "
        "macro column holds the power that its limits add to each macro. A configuration with no such "
        "report is marked missing, and one whose power check stopped gives the check's reason.",
        "",
    ]

    # totals
    rows = []
    for run in runs:
        pins, _ = gates[(run.config, run.workload)]
        split, total = macro_split(run, pins)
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
    lines += heading("Totals", "-")
    lines += list_table("Power by kind and macro split (mW)",
                        ["config", "workload"] + [label for label, _ in KINDS]
                        + ["macro clock pins", "macro accesses", "macro added", "cells", "macro leakage"], rows)
    lines += [
        "Internal, switching and leakage are the Liberty figures of every instance. The total and the "
        "macro column also hold the power added to each macro by the sign-off configuration "
        "(macro added), which is the same at every workload. Cells is the total less the macro power.",
        "",
        "Every macro clock pin (rclk and wclk of each register file, clk of the event log RAM) is driven "
        "by a clock gate that the port's enable opens (ren_in, wen_in and ce_in, after the BIST multiplexer), "
        "so the pin sees a clock pulse only in a cycle in which its enable is high. The macro clock-pin "
        "power is therefore computed pin by pin as the Liberty energy of a rising and a falling clock edge, "
        "times the core clock frequency of the configuration, times the enable rate measured in the run "
        "(Macro clock pins). Macro accesses is the Liberty internal and switching power of the macros "
        "less that clock-pin power.",
        "",
    ]

    # the earlier release
    if before:
        lines += heading(f"Release {before_label} and {after_label}", "-")
        rows = []
        for run in runs:
            earlier = before.get((run.config, run.workload))
            pins, _ = gates[(run.config, run.workload)]
            _, total = macro_split(run, pins)
            now = {"total": run.figures["power_mw"], "cells": run.figures["power_mw"] - run.figures["macro_power_mw"],
                   "macro clock pins": total["clock pins"], "macro accesses": total["accesses"]}
            row = [run.config, run.workload]
            for column in BEFORE_COLUMNS:
                row += [number(earlier[column]) if earlier else "none", number(now[column])]
                if earlier:
                    record(run, f"release {before_label}", column, earlier[column], "mW")
            rows.append(row)
        header = ["config", "workload"]
        for column in BEFORE_COLUMNS:
            header += [f"{column} {before_label}", f"{column} {after_label}"]
        lines += list_table(f"Release {before_label} and {after_label} (mW)", header, rows)
        if before_computed:
            method = "Its clock-pin power was computed from the enable rates as here."
        else:
            method = ("Its sheet took the macros' internal power in the idle run as their clock-pin power, "
                      "which holds where every macro clock pin is clocked on every cycle, as in a release "
                      "without macro clock gates.")
        lines += [f"The columns of release {before_label} are read from its power data sheet (Totals). {method}",
                  ""]

    # macro clock pins
    lines += heading("Macro clock pins", "-")
    rows = []
    for _, cell, _ in MACRO_GROUPS:
        seen = {(tuple((pin, model.energies[pin]) for pin in sorted(model.clocks)), model.voltage)
                for model in (run.models[cell] for run in runs)}
        if len(seen) != 1:
            fail(f"the runs read different Liberty for {cell}")
        energies, voltage = seen.pop()
        for pin, (rise, fall) in energies:
            rows.append([cell, pin, CLOCK_ENABLES[pin], number(rise), number(fall), number(voltage, 2)])
    lines += list_table("Macro clock pin energy", ["cell", "pin", "enable", "rising edge (pJ)",
                                                   "falling edge (pJ)", "Liberty voltage (V)"], rows)
    rows = []
    for config in configs:
        config_runs = [run for run in runs if run.config == config]
        rows.append([config, number(config_runs[0].period_ns, 4), number(1.0 / config_runs[0].period_ns, 4),
                     ", ".join(sorted({run.corner for run in config_runs}))])
    lines += list_table("Core clock of each configuration", ["config", "period (ns)", "frequency (GHz)", "corner"],
                        rows)
    lines += [
        "The energies are those of the macro Liberty that the power check reads at its corner. The core "
        f"clock period is that of {CORE_CLOCK} in mode {POWER_MODE} in the configuration's limits, and each run "
        "is checked to clock it at that period. The enable rate is the fraction of the measuring window in "
        "which the port's enable is high in the workload's gate-level simulation, so a pin's clock power is "
        "its two edge energies times the frequency times that rate.",
        "",
        "The clock pins' own toggle rates in the same simulation give a second reading (clock pulses per "
        "cycle and the power from them). With working gates the pulses per cycle equal the enable rate. "
        "Each macro's measured figure is its Liberty internal power in sign-off's per-instance report. The "
        "computed figure adds to its clock pins the access power, which is the Liberty energy of every other "
        "input pin times its toggle rate. The timer of the power check charges nothing to the bits of the "
        "macros' bus pins (addresses and data), although the Liberty gives them the same energy as the "
        "enables, so the measured figure lies below the computed one by about their part (accesses on bus "
        "pins). This was seen in release 3.1's runs of dunker_rm_1g, where the macros' measured internal "
        "power was 99.530 mW both at idle and at full rate while the write data toggled about every other "
        "cycle.",
        "",
        f"A macro fails the gate check when its measured internal power exceeds the computed figure by more "
        f"than {GATE_TOLERANCE * 100:.0f} % of the computed figure plus {GATE_TOLERANCE_MW} mW, because a clock "
        "gate then passes edges in cycles in which its enable is low. The sheet is still written with "
        "such a macro marked FAIL, and make power-sheet then fails.",
        "",
    ]
    for workload in workloads:
        lines += heading(workload, "~")
        for run in [run for run in runs if run.workload == workload]:
            pins, macros = gates[(run.config, run.workload)]
            rows = [[pin["macro"], pin["pin"], pin["enable"], number(pin["rate"]), number(pin["pulses"]),
                     number(pin["clock_mw"]), number(pin["by_edges_mw"])] for pin in pins]
            lines += list_table(f"Macro clock pins, {run.config}, {workload}",
                                ["macro", "pin", "enable", "enable rate", "clock pulses per cycle",
                                 "clock power (mW)", "from pulses (mW)"], rows)
            rows = []
            for macro in macros:
                rows.append([macro["macro"], number(macro["measured"]), number(macro["clock_mw"]),
                             number(macro["access_mw"]), number(macro["bus_mw"]), number(macro["computed"]),
                             number(macro["over"]), number(macro["by_edges_mw"]),
                             "pass" if macro["pass"] else "FAIL"])
                record(run, "gate " + macro["macro"], "measured internal", macro["measured"], "mW")
                record(run, "gate " + macro["macro"], "computed internal", macro["computed"], "mW")
            rows.append(["sum", number(sum(macro["measured"] for macro in macros)),
                         number(sum(macro["clock_mw"] for macro in macros)),
                         number(sum(macro["access_mw"] for macro in macros)),
                         number(sum(macro["bus_mw"] for macro in macros)),
                         number(sum(macro["computed"] for macro in macros)),
                         number(sum(macro["over"] for macro in macros)),
                         number(sum(macro["by_edges_mw"] for macro in macros)), ""])
            for pin in pins:
                record(run, "clock pin " + pin["macro"], pin["pin"] + " enable rate", pin["rate"], "per cycle")
                record(run, "clock pin " + pin["macro"], pin["pin"] + " pulses", pin["pulses"], "per cycle")
                record(run, "clock pin " + pin["macro"], pin["pin"] + " power", pin["clock_mw"], "mW")
            lines += list_table(f"Macro internal power, measured and computed, {run.config}, {workload} (mW)",
                                ["macro", "measured", "clock pins", "accesses", "accesses on bus pins",
                                 "computed", "over", "computed from pulses", "check"], rows)

    # units
    lines += heading("Units", "-")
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
    lines += heading("Macro access rates", "-")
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
    parser.add_argument("--run", action="append", metavar="CONFIG/WORKLOAD=DIR")
    parser.add_argument("--limits", action="append", metavar="CONFIG=FILE")
    parser.add_argument("--sheet-root", metavar="DIR", help="folder of CONFIG/WORKLOAD run folders")
    parser.add_argument("--signoff-root", metavar="DIR", help="folder of sign-off run folders, for their totals")
    parser.add_argument("--before", metavar="RELEASE=FILE", help="an earlier release's sheet, for its totals")
    parser.add_argument("--release", help="the release that the runs are of")
    parser.add_argument("--gates-only", action="store_true",
                        help="only check the macro clock gates of the runs, and write no sheet")
    parser.add_argument("--out", metavar="FILE.rst")
    parser.add_argument("--csv", metavar="FILE.csv")
    args = parser.parse_args()

    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    faults = []
    try:
        if not args.gates_only and not (args.out and args.release):
            fail("--out and --release are needed unless --gates-only")
        folders = {}
        for key, path in pairs(args.run, "--run").items():
            config, separator, workload = key.partition("/")
            if not separator or not workload:
                fail(f"--run {key}: expected CONFIG/WORKLOAD")
            folders[(config, workload)] = path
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
                        folders.setdefault((config, workload), folder)
            for config in CONFIGS:
                for workload in WORKLOADS:
                    if (config, workload) not in folders:
                        fail(f"missing run folder {os.path.join(args.sheet_root, config, workload)}")
        if not folders:
            fail("no runs given")

        runs, gates, failed_runs = [], {}, set()
        limit_tables = {}
        for (config, workload), folder in sorted(folders.items()):
            if config not in limit_tables:
                path = limits.get(config, os.path.join(repository, "signoff", f"{config}.limits.toml"))
                limit_tables[config] = read_limits(path)
            run = read_run(config, workload, folder, limit_tables[config], args.gates_only)
            if workload == "idle":
                check_idle(run)
            pins, macros = macro_clocks(run)
            gates[(config, workload)] = (pins, macros)
            faults += gate_faults(run, pins, macros)
            if any(not macro["pass"] for macro in macros):
                failed_runs.add((config, workload))
            measured = sum(macro["measured"] for macro in macros)
            computed = sum(macro["computed"] for macro in macros)
            failed = sum(not macro["pass"] for macro in macros)
            print(f"power_sheet: {config} {workload}: macro internal power {measured:.3f} mW measured, "
                  f"{computed:.3f} mW from the enable rates, {failed} of {len(macros)} macros over the tolerance")
            runs.append(run)

        if not args.gates_only:
            before, before_label = None, None
            if args.before:
                before_label, _, path = args.before.partition("=")
                if not path:
                    fail(f"--before {args.before}: expected RELEASE=FILE")
                before = read_before(path)
            signoff_root = args.signoff_root or os.path.join(repository, "build", "signoff")
            signoff = read_signoff_totals(signoff_root)
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            csv_path = args.csv or os.path.splitext(args.out)[0] + ".csv"
            write_sheet(runs, gates, signoff, os.path.relpath(signoff_root), before, (before_label, args.release),
                        args.out, csv_path)
            print(f"power_sheet: {len(runs)} runs, wrote {args.out} and {csv_path}")
    except SheetError as error:
        print(f"power_sheet: {error}", file=sys.stderr)
        return 1
    if faults:
        for fault in faults:
            print(f"power_sheet: {fault}", file=sys.stderr)
        runs_text = "1 run" if len(failed_runs) == 1 else f"{len(failed_runs)} runs"
        print(f"power_sheet: FAIL, {len(faults)} macros in {runs_text} draw more internal power than "
              "their enable rates give, so their clock gates pass edges while the enables are low", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
