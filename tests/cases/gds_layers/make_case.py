#!/usr/bin/env python3
"""Two small layouts for the layer comparison: the change adds an M8 shape, outside the allowed layers."""

import os
import sys

import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)
M8 = (80, 0)


def layout(extra):
    result = db.Layout()
    result.dbu = 0.00025
    top = result.create_cell("dunker_rm")
    cell = result.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(result.layer(*M2)).insert(db.Box(0, 0, 864, 288))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(4000, 4000)))
    top.shapes(result.layer(*M3)).insert(db.Box(0, 0, 288, 8000))
    top.shapes(result.layer(*M8)).insert(db.Box(0, 10000, 20000, 11000))
    for layer, box in extra:
        top.shapes(result.layer(*layer)).insert(box)
    return result


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layout([]).write(os.path.join(folder, "before.gds"))
    # an allowed change on M3, and a shape on M8, which a metal-only change must leave alone
    after = os.path.join(folder, "after.gds")
    layout([(M3, db.Box(1000, 0, 1288, 4000)), (M8, db.Box(0, 14000, 20000, 15000))]).write(after)
    # the changed file cut short
    with open(after, "rb") as handle:
        head = handle.read(200)
    with open(os.path.join(folder, "truncated.gds"), "wb") as handle:
        handle.write(head)


if __name__ == "__main__":
    main()
