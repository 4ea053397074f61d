#!/usr/bin/env python3
"""Utilization of the core by standard cells and macros, stage by stage, from the DEF files."""

import argparse
import os
import re
import sys

from lef_cells import read_lefs

TARGET = 56.0
TOLERANCE = 2.0


def read_def(path):
    """Rows, units and placed components, read up to the end of the components."""
    units = None
    rows = []
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11]), words[2]))
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            entry = {"name": words[1], "master": words[2], "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["x"] = int(words[index + 2])
                    entry["y"] = int(words[index + 3])
                    entry["orient"] = words[index + 5]
            components.append(entry)
        else:
            raise ValueError("no COMPONENTS section" if not inside else "COMPONENTS not ended")
    if units is None or not rows:
        raise ValueError("no UNITS or no ROW statements")
    return units, rows, components


def core_box(units, rows, cells):
    boxes = []
    for x, y, count, step, site in rows:
        if site not in cells:
            raise ValueError(f"row site {site} is in no LEF")
        boxes.append((x / units, y / units, (x + count * step) / units, y / units + cells[site].height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def outline(component, cell, units):
    width, height = cell.width, cell.height
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def middle_band(components, cells, units, pending, payload):
    """Cell density between the payload row's top and the pending row's bottom, across the macro columns."""
    left, right, bottom, top = 1e12, -1e12, -1e12, 1e12
    for component in components:
        if component["master"] not in (pending, payload) or component["x"] is None:
            continue
        box = outline(component, cells[component["master"]], units)
        if component["master"] == payload:
            bottom = max(bottom, box[3])
        else:
            top = min(top, box[1])
        left = min(left, box[0])
        right = max(right, box[2])
    if right < left or top <= bottom:
        return None
    area = 0.0
    for component in components:
        cell = cells[component["master"]]
        if cell.kind.startswith("BLOCK") or cell.kind == "CORE SPACER" or component["x"] is None:
            continue
        box = outline(component, cell, units)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if left <= x < right and bottom <= y < top:
            area += cell.area
    return (right - left, top - bottom, 100.0 * area / ((right - left) * (top - bottom)))


def stage_figures(path, cells, pending, payload, spare_prefix):
    units, rows, components = read_def(path)
    x1, y1, x2, y2 = core_box(units, rows, cells)
    core = (x2 - x1) * (y2 - y1)
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0, "spares": 0.0}
    unknown = sorted({c["master"] for c in components if c["master"] not in cells})
    if unknown:
        raise ValueError(f"masters in no LEF: {', '.join(unknown[:5])}")
    for component in components:
        cell = cells[component["master"]]
        if cell.kind.startswith("BLOCK"):
            areas["macros"] += cell.area
        elif cell.kind == "CORE WELLTAP":
            areas["taps"] += cell.area
        elif cell.kind == "CORE SPACER":
            areas["fill"] += cell.area
        else:
            areas["cells"] += cell.area
            if component["name"].startswith(spare_prefix):
                areas["spares"] += cell.area
    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core
    plain = utilization - 100.0 * areas["spares"] / core
    band = middle_band(components, cells, units, pending, payload)
    return core, (x2 - x1, y2 - y1), areas, (utilization, plain), band


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--floorplan", required=True, help="the floorplan's DEF, held to the target")
    parser.add_argument("--pending-macro", required=True)
    parser.add_argument("--payload-macro", required=True)
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells and their ties")
    parser.add_argument("stages", nargs="*", help="DEF files of every stage, in flow order")
    arguments = parser.parse_args()

    try:
        cells = read_lefs(arguments.lef)
    except (OSError, ValueError) as error:
        print(f"utilization: FAIL, cannot read the LEF files: {error}")
        return 1

    paths = []
    for path in [arguments.floorplan] + arguments.stages:
        if path not in paths:
            paths.append(path)
    paths.sort(key=lambda path: (arguments.stages + [path]).index(path))
    print(f"{'stage':<16} {'cells um2':>10} {'spares um2':>10} {'taps um2':>9} {'macros um2':>10} {'fill um2':>9} "
          f"{'core um2':>9} {'util %':>7} {'no spares':>9} {'band %':>7}")
    for path in paths:
        stage = re.sub(r"\.def$", "", os.path.basename(path))
        try:
            core, size, areas, utilization, band = stage_figures(path, cells, arguments.pending_macro,
                                                                 arguments.payload_macro, arguments.spare_prefix)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"utilization: FAIL, cannot read {path}: {error}")
            return 1
        band_text = f"{band[2]:7.1f}" if band else "      -"
        print(f"{stage:<16} {areas['cells']:10.1f} {areas['spares']:10.1f} {areas['taps']:9.1f} {areas['macros']:10.1f} "
              f"{areas['fill']:9.1f} {core:9.1f} {utilization[0]:7.1f} {utilization[1]:9.1f} {band_text}")
        if path == arguments.floorplan:
            floorplan = (utilization, size, band)

    (utilization, plain), size, band = floorplan
    print(f"core {size[0]:.2f} x {size[1]:.2f} um at the floorplan")
    print(f"utilization {utilization:.1f}% at the floorplan with the spare cells, {plain:.1f}% without them")
    if band:
        print(f"middle band {band[0]:.2f} x {band[1]:.2f} um, between the macro rows and across their columns")
    print("utilization counts standard cells (taps and spares included) and macros, never fill or decap cells")
    verdict = "PASS" if abs(utilization - TARGET) <= TOLERANCE else "FAIL"
    print(f"utilization: {verdict} {utilization:.1f}% at the floorplan "
          f"({os.path.basename(arguments.floorplan)}), target {TARGET:.0f} +- {TOLERANCE:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
