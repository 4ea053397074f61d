#!/usr/bin/env python3
"""Derive a bad square floorplan from the placed square layout, cut down to what the floorplan check reads."""

import argparse
import os
import re

ROW_HEIGHT = 270
SITE_WIDTH = 54
SITE = "asap7sc7p5t"
HALO = 1080
M5_OFFSET = 12
M5_PITCH = 48
FLIPPED = {"N": "FS", "FS": "N"}


def macro_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words and words[0] == "MACRO":
                    macro = words[1]
                elif words and words[0] == "SIZE" and macro:
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"make_case: no {name} section")
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def cut(row, halos):
    """Row pieces that stay clear of every halo, on the row's own site grid."""
    x1, x2, y = row
    pieces = [(x1, x2)]
    for hx1, hy1, hx2, hy2 in halos:
        if not (y < hy2 and y + ROW_HEIGHT > hy1):
            continue
        kept = []
        for start, end in pieces:
            if hx2 <= start or hx1 >= end:
                kept.append((start, end))
                continue
            if hx1 > start:
                kept.append((start, start + (hx1 - start) // SITE_WIDTH * SITE_WIDTH))
            if hx2 < end:
                kept.append((start + -(-(hx2 - start) // SITE_WIDTH) * SITE_WIDTH, end))
        pieces = [(start, end) for start, end in kept if end - start >= SITE_WIDTH]
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="placed DEF of the square outline")
    parser.add_argument("lefs", nargs="+", help="LEF files of the macros")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "design.def"))
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = macro_sizes(arguments.lefs, units)
    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT]

    macros = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if words[2] in sizes:
            position = words.index("(")
            macros[words[1]] = {"master": words[2], "status": words[position - 1],
                                "x": int(words[position + 1]), "y": int(words[position + 2]),
                                "orient": words[position + 4]}
    pins = []
    for statement in section(text, "PINS"):
        words = statement.split()
        position = max(index for index, word in enumerate(words) if word in ("FIXED", "PLACED"))
        pins.append({"words": words, "at": position})

    def macro(name):
        if name not in macros:
            raise SystemExit(f"make_case: {name} is not in {arguments.source}")
        return macros[name]

    def pin(name):
        for entry in pins:
            if entry["words"][1] == name:
                return entry
        raise SystemExit(f"make_case: no pin {name} in {arguments.source}")

    pending_row = [m for m in macros.values() if m["master"] == "fakeregfile_128x64"]
    pending_y = min(m["y"] for m in pending_row)
    pending_top = max(m["y"] + sizes[m["master"]][1] for m in pending_row)
    log = macro("u_event_log.u_log.u_macro")
    log_top = log["y"] + sizes[log["master"]][1]

    # core about 5% taller than wide: rows added in the middle band above the log macro
    extra_rows = -(-(core[2] - core[0] - (core[3] - core[1]) + (core[2] - core[0]) * 5 // 100) // ROW_HEIGHT)
    stretch = extra_rows * ROW_HEIGHT
    split = core[1] + ((log_top + pending_y) // 2 - core[1]) // ROW_HEIGHT * ROW_HEIGHT
    for entry in macros.values():
        if entry["y"] >= split:
            entry["y"] += stretch
    for entry in pins:
        words, at = entry["words"], entry["at"]
        if int(words[at + 3]) >= split:
            words[at + 3] = str(int(words[at + 3]) + stretch)
    die[3] += stretch
    core[3] += stretch
    pending_top += stretch

    # channel of lanes 0 and 1 narrowed by ten sites: lane 0 moved off the west core edge
    for name in ("u_pending_queue.u_lane0.u_macro", "u_payload_store.u_lane0.u_macro"):
        macro(name)["x"] += 10 * SITE_WIDTH

    # lane 8 turned to face east, into the east core edge
    macro("u_pending_queue.u_lane8.u_macro")["orient"] = "FN"
    macro("u_payload_store.u_lane8.u_macro")["orient"] = "S"

    # log macro turned and placed in the pending row, flush with its top as in the 2:1 outline
    log["orient"] = "FN"
    log["y"] = pending_top - sizes[log["master"]][1]

    # a result pin moved from the east to the north edge, onto a free M5 track
    north = {int(entry["words"][entry["at"] + 2]) for entry in pins
             if int(entry["words"][entry["at"] + 3]) > die[3] - HALO}
    template = pin("exp_valid")["words"]
    moved = pin("res_valid")
    x = (die[2] // 2 - M5_OFFSET) // M5_PITCH * M5_PITCH + M5_OFFSET
    while any(abs(x - other) < M5_PITCH for other in north):
        x -= M5_PITCH
    shape = template.index("LAYER")
    moved["words"][moved["words"].index("LAYER"):] = template[shape:shape + 11] + ["FIXED", "(", str(x), template[-3], ")", "N"]
    moved["at"] = len(moved["words"]) - 6

    # rows, cut around every halo as the floorplan does
    halos = []
    for entry in macros.values():
        width, height = sizes[entry["master"]]
        halos.append((entry["x"] - HALO, entry["y"] - HALO, entry["x"] + width + HALO, entry["y"] + height + HALO))
    row_lines = []
    for index in range((core[3] - core[1]) // ROW_HEIGHT):
        y = core[1] + index * ROW_HEIGHT
        orient = "N" if index % 2 == 0 else "FS"
        for piece, (start, end) in enumerate(cut((core[0], core[2], y), halos)):
            row_lines.append(f"ROW ROW_{index}_{piece} {SITE} {start} {y} {orient} "
                             f"DO {(end - start) // SITE_WIDTH} BY 1 STEP {SITE_WIDTH} 0 ;")

    source = os.path.relpath(arguments.source)
    with open(arguments.out, "w") as out:
        out.write(f"# generated by tests/cases/floorplan_bad_square/make_case.py from {source}\n")
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN dunker_rm ;\n")
        out.write(f"UNITS DISTANCE MICRONS {units} ;\n")
        out.write(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n")
        out.write("\n".join(row_lines) + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n")
        for name, entry in sorted(macros.items()):
            out.write(f"    - {name} {entry['master']} + {entry['status']} ( {entry['x']} {entry['y']} ) {entry['orient']} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for entry in pins:
            out.write(f"    {' '.join(entry['words'])} ;\n")
        out.write("END PINS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
