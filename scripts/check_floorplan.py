#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import json
import os
import re
import sys

# targets of the requirements, for either outline
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYERS = ["M8", "M9"]
CHAINS = 16
CHAIN_LENGTH = 720
CHAIN_CLOCK = "clk_reg"
PENDING_ORIENTS = {"R0", "MY"}
PAYLOAD_ORIENTS = {"MX", "R180"}
PIN_SIDES = [
    (r"rsp_", "west"),
    (r"exp_", "north"),
    (r"res_", "east"),
    (r"reg_", "south"),
    (r"scan_", "south"),
    (r"test_mode$", "south"),
    (r"(clk_core|rst_core_n|clk_reg|rst_reg_n)$", "south"),
]
CENTRE_PINS = r"(clk_core|rst_core_n|clk_reg|rst_reg_n)$"
CENTRE_SHARE = 0.2

# the 2:1 outline
WIDE_ASPECT = 0.5
WIDE_ASPECT_TOLERANCE = 0.05
WIDE_PIN_CHANNEL = 14.0

# the square outline
SQUARE_SIDE_TOLERANCE = 0.01
SQUARE_DIE_AREA = 21220.0
# Macros snap to the site grid, so a pin channel may fall one site short of MACRO_CHANNEL and a
# macro row may stop one site short of a core edge.
SQUARE_SLACK = 0.054
# pending and payload orientation by the side that a lane's pins face
SQUARE_LANE_ORIENTS = {"east": ("MY", "R180"), "west": ("R0", "MX")}
SQUARE_LOG_ORIENT = "R0"

OUTLINES = ("wide", "square")

DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append((check, text))

    def require(self, condition, check, text):
        if not condition:
            self.add(check, text)


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"check_floorplan: the flow setting {name} is not in the environment")
    return value


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        sys.exit(f"check_floorplan: {name} is no metal layer")
    return int(match.group(1))


def read_lef_sizes(paths):
    sizes = {}
    pin_x = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                    pin_x[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin and macro:
                    pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_x


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path, with_nets=False):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site, x, y, count_x, step_x = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(step_x), site))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = plain(words[1]), words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                entry["status"] = word
                if word != "UNPLACED":
                    entry["x"] = int(words[index + 2])
                    entry["y"] = int(words[index + 3])
                    entry["orient"] = words[index + 5]
        design["components"][name] = entry

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        name = plain(words[1])
        entry = {"layers": [], "x": None, "y": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["x"] = int(words[index + 2])
                entry["y"] = int(words[index + 3])
            elif word == "USE":
                entry["use"] = words[index + 1]
        design["pins"][name] = entry

    if with_nets:
        for words in statements(section("NETS")):
            if words[0] != "-":
                continue
            net = words[1]
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                design["nets"][(plain(words[index + 1]), plain(words[index + 2]))] = net
                index += 4
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                    design["routed_layers"].add(words[position + 1])
    return design


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def row_box(row, sizes, units):
    x, y, count, step, site = row
    return (x / units, y / units, (x + count * step) / units, y / units + sizes[site][1])


def box(component, sizes, units):
    width, height = sizes[component["master"]]
    orient = DEF_ORIENTS[component["orient"]]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x1 = component["x"] / units
    y1 = component["y"] / units
    return (x1, y1, x1 + width, y1 + height)


def core_box(design, sizes):
    boxes = [row_box(row, sizes, design["units"]) for row in design["rows"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(floorplan, sizes, square, failures):
    x1, y1, x2, y2 = core_box(floorplan, sizes)
    core_area = (x2 - x1) * (y2 - y1)
    area = 0.0
    for name, component in floorplan["components"].items():
        if component["master"] not in sizes:
            failures.add("utilization", f"{component['master']} ({name}) has no size in the LEF files")
            continue
        width, height = sizes[component["master"]]
        area += width * height
    utilization = 100.0 * area / core_area
    aspect = (y2 - y1) / (x2 - x1)
    print(f"floorplan: core {x2 - x1:.2f} x {y2 - y1:.2f} um, utilization {utilization:.1f}%, aspect {aspect:.3f}")
    failures.require(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                     f"utilization {utilization:.1f}% is outside {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")
    failures.require(abs(float(setting("CORE_UTILIZATION")) - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                     f"CORE_UTILIZATION is {setting('CORE_UTILIZATION')}")
    if square:
        units = floorplan["units"]
        die = floorplan["die"]
        die_width = (die[2] - die[0]) / units
        die_height = (die[3] - die[1]) / units
        die_area = die_width * die_height
        print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, {die_area:.1f} um2")
        for part, width, height in (("core", x2 - x1, y2 - y1), ("die", die_width, die_height)):
            failures.require(abs(height - width) <= SQUARE_SIDE_TOLERANCE * min(width, height), "outline",
                             f"the {part} is {width:.2f} x {height:.2f} um, not square within "
                             f"{100 * SQUARE_SIDE_TOLERANCE:.0f}%")
        failures.require(die_area <= SQUARE_DIE_AREA, "outline",
                         f"the die area of {die_area:.1f} um2 exceeds {SQUARE_DIE_AREA:.0f} um2")
    else:
        failures.require(abs(aspect - WIDE_ASPECT) <= WIDE_ASPECT_TOLERANCE, "outline",
                         f"core height over width is {aspect:.3f}, not about {WIDE_ASPECT}")
    return (x1, y1, x2, y2)


def lane_of(name):
    match = re.search(r"u_lane\\?\[?(\d+)", name)
    return int(match.group(1)) if match else None


def pin_edge(orient, pins_west):
    west = orient in ("R0", "MX")
    return "west" if west == pins_west else "east"


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin and b[0] < a[2] + margin and
            a[1] < b[3] + margin and b[1] < a[3] + margin)


def check_macros(placed, sizes, pin_x, macros, core, square, failures):
    units = placed["units"]
    grid = units // 1000 or 1
    halo = float(setting("MACRO_HALO"))
    pending_master = setting("PENDING_MACRO")
    payload_master = setting("PAYLOAD_MACRO")
    log_master = setting("LOG_MACRO")
    lanes = int(setting("LANES"))
    placed_macros = {}
    for name, component in placed["components"].items():
        if component["master"] not in macros:
            continue
        orient = DEF_ORIENTS.get(component["orient"], component["orient"])
        failures.require(component["status"] in ("FIXED", "COVER"), "macros", f"{name} is not fixed")
        failures.require(component["x"] % grid == 0 and component["y"] % grid == 0, "macros",
                         f"{name} is off the manufacturing grid")
        failures.require(orient in ("R0", "MX", "MY", "R180"), "macros", f"{name} is turned to {orient}")
        outline = box(component, sizes, units)
        failures.require(outline[0] >= core[0] - 1e-6 and outline[1] >= core[1] - 1e-6 and
                         outline[2] <= core[2] + 1e-6 and outline[3] <= core[3] + 1e-6,
                         "macros", f"{name} lies outside the core")
        placed_macros[name] = (component["master"], orient, outline)

    names = sorted(placed_macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(placed_macros[name][2], placed_macros[other][2], -1e-6):
                failures.add("macros", f"{name} overlaps {other}")

    pending = {lane_of(n): v for n, v in placed_macros.items() if v[0] == pending_master}
    payload = {lane_of(n): v for n, v in placed_macros.items() if v[0] == payload_master}
    logs = [v for v in placed_macros.values() if v[0] == log_master]
    failures.require(sorted(pending) == list(range(lanes)), "macros", f"pending macros by lane: {sorted(pending)}")
    failures.require(sorted(payload) == list(range(lanes)), "macros", f"payload macros by lane: {sorted(payload)}")
    failures.require(len(logs) == 1, "macros", f"{len(logs)} log macros")
    if not square:
        for lane, (master, orient, outline) in pending.items():
            failures.require(orient in PENDING_ORIENTS, "orientation", f"pending macro of lane {lane} stands {orient}")
        for lane, (master, orient, outline) in payload.items():
            failures.require(orient in PAYLOAD_ORIENTS, "orientation", f"payload macro of lane {lane} stands {orient}")
    for lane in range(lanes):
        if lane in pending and lane in payload:
            above = pending[lane][2]
            below = payload[lane][2]
            failures.require(abs(above[0] - below[0]) < 1e-3 and above[1] > below[3], "macros",
                             f"pending macro of lane {lane} does not stand over its payload macro")
        if lane + 1 in pending and lane in pending:
            failures.require(pending[lane][2][0] < pending[lane + 1][2][0], "macros",
                             f"lane {lane + 1} is not east of lane {lane}")
    if square:
        check_square_macros(pending, payload, logs, core, halo, lanes, failures)
    elif logs and pending:
        failures.require(logs[0][2][0] > max(v[2][0] for v in pending.values()), "macros",
                         "the log macro does not end the pending row in the east")

    # keep-outs: no row and no cell within the halo of a macro
    for row in (row_box(row, sizes, units) for row in placed["rows"]):
        for name, (master, orient, outline) in placed_macros.items():
            if overlaps(row, outline, halo - 1e-3):
                failures.add("keep-outs", f"a row at ({row[0]:.2f}, {row[1]:.2f}) enters the halo of {name}")
                break
    for name, component in placed["components"].items():
        if component["master"] in macros or component["x"] is None or component["master"] not in sizes:
            continue
        cell = box(component, sizes, units)
        for macro, (master, orient, outline) in placed_macros.items():
            if overlaps(cell, outline, halo - 1e-3):
                failures.add("keep-outs", f"{name} stands in the halo of {macro}")
                break

    # pin channels: a pin edge faces at least the outline's channel of open core, and a narrower
    # gap between macros holds no rows
    if square:
        channel_min = float(setting("MACRO_CHANNEL")) - SQUARE_SLACK
    else:
        channel_min = WIDE_PIN_CHANNEL
    for name, (master, orient, outline) in placed_macros.items():
        width = sizes[master][0]
        pins_west = sum(pin_x[master]) / max(len(pin_x[master]), 1) < width / 2
        edge = pin_edge(orient, pins_west)
        if edge == "west":
            facing = outline[0] - core[0]
            for other, (_, _, box2) in placed_macros.items():
                if other != name and box2[2] <= outline[0] + 1e-6 and box2[1] < outline[3] and outline[1] < box2[3]:
                    facing = min(facing, outline[0] - box2[2])
        else:
            facing = core[2] - outline[2]
            for other, (_, _, box2) in placed_macros.items():
                if other != name and box2[0] >= outline[2] - 1e-6 and box2[1] < outline[3] and outline[1] < box2[3]:
                    facing = min(facing, box2[0] - outline[2])
        # rounded first, so that an edge flush with the core reads 0.00 rather than -0.00
        failures.require(facing >= channel_min - 1e-6, "keep-outs",
                         f"the pins of {name} face a channel of {round(facing, 3) + 0.0:.2f} um")
    for name, (_, _, first) in placed_macros.items():
        for other, (_, _, second) in placed_macros.items():
            gap = second[0] - first[2]
            if 1e-6 < gap < channel_min and first[1] < second[3] and second[1] < first[3]:
                channel = (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))
                for row in (row_box(row, sizes, units) for row in placed["rows"]):
                    if overlaps(row, channel, -1e-3):
                        failures.add("keep-outs", f"the {gap:.2f} um gap between {name} and {other} holds rows")
                        break
    return pending


def check_square_macros(pending, payload, logs, core, halo, lanes, failures):
    # even lanes face east across their pair's channel and odd lanes west; the last lane stands
    # alone at the east core edge and faces west across a channel of its own
    last = lanes - 1
    for lane in range(lanes):
        side = "west" if lane % 2 or lane == last else "east"
        for row, macros, wanted in zip(("pending", "payload"), (pending, payload), SQUARE_LANE_ORIENTS[side]):
            if lane in macros:
                orient = macros[lane][1]
                failures.require(orient == wanted, "orientation",
                                 f"{row} macro of lane {lane} stands {orient}, not {wanted}")

    # both macro rows run from the west to the east core edge
    for row, macros in (("pending", pending), ("payload", payload)):
        if 0 in macros and last in macros:
            west = macros[0][2][0]
            east = macros[last][2][2]
            failures.require(abs(west - core[0]) < SQUARE_SLACK and abs(core[2] - east) < SQUARE_SLACK, "macros",
                             f"the {row} row runs from x {west:.2f} to {east:.2f} um, "
                             f"not from core edge to core edge ({core[0]:.2f} to {core[2]:.2f} um)")

    # log macro at the east core edge in the band between the macro rows
    if len(logs) != 1 or not pending or not payload:
        return
    master, orient, outline = logs[0]
    failures.require(orient == SQUARE_LOG_ORIENT, "orientation",
                     f"the log macro stands {orient}, not {SQUARE_LOG_ORIENT}")
    floor = max(box[3] for _, _, box in payload.values()) + 2 * halo
    ceiling = min(box[1] for _, _, box in pending.values()) - 2 * halo
    failures.require(abs(core[2] - outline[2]) < SQUARE_SLACK and
                     outline[1] >= floor - 1e-3 and outline[3] <= ceiling + 1e-3, "macros",
                     f"the log macro spans x {outline[0]:.2f} to {outline[2]:.2f} and y {outline[1]:.2f} to "
                     f"{outline[3]:.2f} um, not the east core edge (x {core[2]:.2f} um) in the middle band "
                     f"(y {floor:.2f} to {ceiling:.2f} um)")


def side_of(pin, die, units):
    x, y = pin["x"] / units, pin["y"] / units
    distances = {"west": x - die[0] / units, "east": die[2] / units - x,
                 "south": y - die[1] / units, "north": die[3] / units - y}
    return min(distances, key=distances.get)


def check_pins(placed, pending, failures):
    units = placed["units"]
    die = placed["die"]
    width = (die[2] - die[0]) / units
    channel = float(setting("MACRO_CHANNEL"))
    rsp_lanes = {}
    for name, pin in placed["pins"].items():
        if pin["x"] is None:
            failures.add("pins", f"{name} has no place")
            continue
        side = side_of(pin, die, units)
        if pin["use"] in ("POWER", "GROUND"):
            for layer in pin["layers"]:
                failures.require(layer in SUPPLY_PIN_LAYERS, "layers", f"supply pin {name} on {layer}")
            continue
        for layer in pin["layers"]:
            failures.require(layer in SIGNAL_LAYERS, "layers", f"{name} on {layer}")
        wanted = None
        for pattern, edge in PIN_SIDES:
            if re.match(pattern, name):
                wanted = edge
                break
        if wanted is None:
            failures.add("pins", f"{name} has no side in the targets")
            continue
        failures.require(side == wanted, "pins", f"{name} is on the {side} edge, not the {wanted}")
        if re.match(CENTRE_PINS, name):
            offset = abs(pin["x"] / units - width / 2)
            failures.require(offset <= CENTRE_SHARE * width, "pins",
                             f"{name} is {offset:.1f} um from the centre of the south edge")
        bit = re.fullmatch(r"(exp_data|rsp_data)\[(\d+)\]", name)
        if bit:
            lane = int(bit.group(2)) // 64
            if bit.group(1) == "exp_data" and lane in pending:
                outline = pending[lane][2]
                x = pin["x"] / units
                failures.require(outline[0] - channel <= x <= outline[2] + channel, "pins",
                                 f"{name} is not beside the column of lane {lane}")
            if bit.group(1) == "rsp_data":
                rsp_lanes.setdefault(lane, []).append(pin["y"] / units)
    means = [sum(ys) / len(ys) for lane, ys in sorted(rsp_lanes.items())]
    failures.require(all(a > b for a, b in zip(means, means[1:])), "pins",
                     "response lanes are not ordered from lane 0 at the top")


def check_layers(placed, failures):
    low = layer_index(SIGNAL_LAYERS[0])
    high = layer_index(SIGNAL_LAYERS[-1])
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_ROUTING_LAYER"):
        index = layer_index(setting(name))
        failures.require(low <= index <= high, "layers", f"{name} is {setting(name)}")
    for name in ("PIN_VERTICAL_LAYERS", "PIN_HORIZONTAL_LAYERS"):
        for layer in setting(name).split():
            failures.require(low <= layer_index(layer) <= high, "layers", f"{name} holds {layer}")
    for layer in setting("POWER_PIN_LAYERS").split():
        failures.require(layer in SUPPLY_PIN_LAYERS, "layers", f"POWER_PIN_LAYERS holds {layer}")
    for layer in placed["routed_layers"]:
        if re.fullmatch(r"M\d+", layer):
            failures.require(low <= layer_index(layer) <= high, "layers", f"signal wires on {layer}")


def net_of(nets, component, pin):
    return nets.get((component, pin), "no net")


def reach(placed, loads, start):
    """Nets that a pin drives, directly or through buffers that repair added."""
    first = placed["nets"].get(start)
    found = set()
    queue = [first] if first else []
    while queue:
        net = queue.pop()
        if net in found:
            continue
        found.add(net)
        for component, pin in loads.get(net, ()):
            master = placed["components"].get(component, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|HB)", master):
                queue.append(placed["nets"].get((component, "Y")))
    return found


def check_chains(placed, chain_folder, failures):
    files = sorted(glob.glob(os.path.join(chain_folder, "chain_*.json")))
    failures.require(len(files) == CHAINS, "scan", f"{len(files)} chain descriptions, not {CHAINS}")
    failures.require(int(setting("SCAN_CHAINS")) == CHAINS, "scan", f"SCAN_CHAINS is {setting('SCAN_CHAINS')}")
    failures.require(int(setting("SCAN_MAX_LENGTH")) <= CHAIN_LENGTH, "scan",
                     f"SCAN_MAX_LENGTH is {setting('SCAN_MAX_LENGTH')}")
    flops = {name for name, component in placed["components"].items()
             if re.match(r"(SDF|DFF|DHL|DLL)", component["master"])}
    for name in sorted(flops):
        master = placed["components"][name]["master"]
        if not master.startswith("SDFH"):
            failures.add("scan", f"{name} is a {master}, no scan flop")
    seen = {}
    clocks = []
    lengths = []
    nets = placed["nets"]
    loads = {}
    for key, net in nets.items():
        loads.setdefault(net, []).append(key)
    for path in files:
        with open(path) as handle:
            chain = json.load(handle)
        number = chain["chain"]
        order = [flop["instance"] for flop in chain["flops"]]
        lengths.append(len(order))
        clocks.append((number, chain["clock"]))
        failures.require(len(order) == chain["length"], "scan", f"chain {number} lists {len(order)} of {chain['length']} flops")
        failures.require(0 < len(order) <= CHAIN_LENGTH, "scan", f"chain {number} has {len(order)} flops")
        if chain["flops"]:
            failures.require(not chain["flops"][-1]["captures_other_clock"], "scan",
                             f"chain {number} ends on {order[-1]}, which captures another clock")
        for name in order:
            if name in seen:
                failures.add("scan", f"{name} is on chains {seen[name]} and {number}")
            seen[name] = number
            failures.require(name in flops, "scan", f"chain {number} lists {name}, which is no flop of the layout")
        if nets and order:
            failures.require(net_of(nets, order[0], "SI") in reach(placed, loads, ("PIN", chain["scan_in"])), "scan",
                             f"{chain['scan_in']} does not reach the first flop of chain {number}")
            failures.require(nets.get(("PIN", chain["scan_out"])) in reach(placed, loads, (order[-1], "QN")), "scan",
                             f"the last flop of chain {number} does not drive {chain['scan_out']}")
            breaks = sum(1 for first, second in zip(order, order[1:])
                         if net_of(nets, second, "SI") not in reach(placed, loads, (first, "QN")))
            failures.require(breaks == 0, "scan", f"chain {number} is broken in {breaks} places")
    missing = flops - set(seen)
    failures.require(not missing, "scan", f"{len(missing)} flops on no chain, such as {sorted(missing)[:3]}")
    own = [number for number, clock in clocks if clock == CHAIN_CLOCK]
    failures.require(own == [CHAINS - 1], "scan", f"{CHAIN_CLOCK} flops on chains {own}")
    failures.require(len({clock for number, clock in clocks if number != CHAINS - 1}) <= 1, "scan",
                     "the other chains mix clocks")
    if lengths:
        print(f"scan: {len(files)} chains, {sum(lengths)} flops, longest {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder of the flow's databases")
    parser.add_argument("--floorplan", default="3_scan_swap.def", help="floorplan DEF in that folder")
    parser.add_argument("--placed", default="5_detail_place.def", help="placed DEF in that folder")
    arguments = parser.parse_args()

    outline = setting("OUTLINE")
    if outline not in OUTLINES:
        sys.exit(f"check_floorplan: OUTLINE is '{outline}', not one of {', '.join(OUTLINES)}")
    square = outline == "square"

    lefs = [setting("TECH_LEF")] + setting("SC_LEFS").split() + setting("MACRO_LEFS").split()
    sizes, pin_x = read_lef_sizes(lefs)
    macros = {name for name in (setting("PENDING_MACRO"), setting("PAYLOAD_MACRO"), setting("LOG_MACRO"))}
    failures = Failures()

    floorplan = read_def(os.path.join(arguments.build, arguments.floorplan))
    placed = read_def(os.path.join(arguments.build, arguments.placed), with_nets=True)
    core = check_utilization(floorplan, sizes, square, failures)
    pending = check_macros(placed, sizes, pin_x, macros, core, square, failures)
    check_pins(placed, pending, failures)
    check_layers(placed, failures)
    check_chains(placed, os.path.join(arguments.build, "scan_chains"), failures)

    for check, text in failures.items:
        print(f"FAIL {check}: {text}")
    checks = ["utilization", "outline", "macros", "orientation", "keep-outs", "pins", "layers", "scan"]
    failed = {check for check, text in failures.items}
    print(f"{len(checks) - len(failed & set(checks))} passed, {len(failed & set(checks))} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
