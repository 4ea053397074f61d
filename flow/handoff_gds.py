#!/usr/bin/env python3
"""List the cells of a GDS that hold no layout, with every placement of each."""

import argparse
import sys

import klayout.db as db

# DEF orientations by KLayout's codes r0, r90, r180, r270, m0, m45, m90, m135
ORIENTATIONS = ["R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90"]

# the DEF reader keeps each instance's name in this property
NAME_PROPERTY = 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds_file)
    except RuntimeError as error:
        sys.exit(f"handoff gds: {args.gds_file} does not read: {error}")

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"handoff gds: {args.gds_file} has {len(tops)} top cells")
    print(f"top {tops[0].name}")
    print(f"cells {layout.cells()}")

    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        if not cell.is_empty() or cell.cell_index() == tops[0].cell_index():
            continue
        print(f"empty {cell.name}")
        placements = []
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            parent_name = layout.cell(parent.parent_cell_index()).name
            name = instance.property(NAME_PROPERTY) or "-"
            placements.append((name, instance, parent_name))
        for name, instance, parent_name in sorted(placements, key=lambda placement: placement[0]):
            if instance.is_regular_array():
                print(f"array {cell.name} {name} {parent_name}")
                continue
            trans = instance.dcplx_trans
            if not trans.is_ortho() or trans.is_mag():
                print(f"turned {cell.name} {name} {trans}")
                continue
            orientation = ORIENTATIONS[trans.rot()]
            print(f"instance {cell.name} {name} {trans.disp.x:.4f} {trans.disp.y:.4f} {orientation} {parent_name}")


if __name__ == "__main__":
    main()
