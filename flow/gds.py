#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import os
import re
import sys
from xml.etree import ElementTree

import klayout.db as db


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"gds: the flow setting {name} is not in the environment")
    return value


def layer_map_copy(platform_map, lefs, path):
    """The platform's technology file with absolute LEF paths, since its own count from the DEF's folder."""
    tree = ElementTree.parse(platform_map)
    lefdef = tree.getroot().find("reader-options/lefdef")
    for entry in lefdef.findall("lef-files"):
        lefdef.remove(entry)
    for lef in lefs:
        ElementTree.SubElement(lefdef, "lef-files").text = os.path.abspath(lef)
    tree.getroot().find("base-path").text = os.path.dirname(os.path.abspath(path))
    tree.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    design = setting("DESIGN")
    lefs = [setting("TECH_LEF")] + setting("SC_LEFS").split() + setting("MACRO_LEFS").split()
    technology_file = os.path.splitext(args.gds_file)[0] + ".lyt"
    layer_map_copy(setting("LAYER_MAP"), lefs, technology_file)
    technology = db.Technology()
    technology.load(technology_file)

    layout = db.Layout()
    layout.read(args.def_file, technology.load_layout_options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {design}")

    # cells come from the kit's layouts, vias from the DEF and the technology LEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in setting("CELL_GDS").split():
        layout.read(gds)

    # only what the design places goes out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    allowed = re.compile(setting("GDS_ALLOW_EMPTY"))
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design)
    missing = [name for name in empty if not allowed.fullmatch(name)]
    for name in empty:
        print(f"gds: {name} has no layout" + ("" if name in missing else ", as allowed"))
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != design and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: cells outside the design: {', '.join(orphans[:10])}")

    # no time stamps, so that the same database streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.gds_file, options)
    print(f"gds: wrote {args.gds_file} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
