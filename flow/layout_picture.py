#!/usr/bin/env python3
"""Draw the routed layout small, with the macros named and the ports on their edges."""

import argparse
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

WIDTH = 1300
MARGIN = 7.0
LABEL_HEIGHT = 3.0
TICK = 1.6
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
DENSITY_BIN = 1.0
DENSITY_COLORS = [0xeef1f5, 0xdde3eb, 0xcbd3df, 0xb8c2d2, 0xa4b0c4, 0x8f9db5]

# macro instance path to its short name
MACRO_GROUPS = {
    "u_pending_queue": ("pending", 0xf3c98f, 0x9a5b12),
    "u_payload_store": ("payload", 0xa9d8b0, 0x2f7a3c),
    "u_event_log": ("event log", 0xcdb9e6, 0x5d3f8c),
}

# port name prefix to the port group named at its edge
PORT_GROUPS = [
    ("rsp_", "response"),
    ("exp_", "expected"),
    ("res_", "result"),
    ("reg_", "register port"),
    ("clk_", "clocks"),
    ("rst_", "resets"),
    ("scan_", "test"),
    ("test_", "test"),
]
EDGE_COLORS = {"west": 0xc0392b, "north": 0x1f5fbf, "east": 0x8e44ad, "south": 0x1e8449}
SPARE_COLOR = 0xe67e22
SPARE_MARGIN = 0.8
USED_COLOR = 0xc0001a
USED_MARGIN = 0.35
MOVED_COLOR = 0x101010
LEGEND_PITCH = 4.2


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"layout picture: the flow setting {name} is not in the environment")
    return value


def port_group(name):
    for prefix, group in PORT_GROUPS:
        if name.startswith(prefix):
            return group
    sys.exit(f"layout picture: port {name} belongs to no group")


def macro_label(name):
    group = MACRO_GROUPS.get(name.split(".")[0])
    if group is None:
        sys.exit(f"layout picture: macro {name} belongs to no group")
    lane = re.search(r"u_lane\\?\[?([0-9]+)", name)
    label = group[0] if lane is None else f"{group[0]} {lane.group(1)}"
    return label, group[1], group[2]


def caption(groups, count):
    words = [group for _, group in PORT_GROUPS if group in groups]
    words = list(dict.fromkeys(words))
    text = words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]
    return f"{text} ({count} pins)"


def read_record(path):
    """Used spares and moved pins of an ECO record, by instance name."""
    used, moved = set(), set()
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    if not lines or not lines[0].startswith("kind,instance,"):
        sys.exit(f"layout picture: {path} has no record header")
    for line in lines[1:]:
        fields = line.rstrip("\n").split(",")
        if len(fields) != 11 or fields[0] not in ("spare", "pin"):
            sys.exit(f"layout picture: {path}: line not understood: {line.strip()}")
        # the record keeps the DEF's escapes, which the layout's instance names have lost
        (used if fields[0] == "spare" else moved).add(re.sub(r"\\(.)", r"\1", fields[1]))
    return used, moved


def wire_density(top, indexes, die):
    """Metal area of the signal wires in square bins, over the bin area."""
    columns = math.ceil(die.width() / DENSITY_BIN)
    rows = math.ceil(die.height() / DENSITY_BIN)
    grid = numpy.zeros((rows, columns))
    for index in indexes:
        for shape in top.shapes(index).each():
            box = shape.dbbox().moved(-die.left, -die.bottom)
            horizontal = box.width() >= box.height()
            start, end = (box.left, box.right) if horizontal else (box.bottom, box.top)
            across = box.height() if horizontal else box.width()
            fixed = int(box.center().y / DENSITY_BIN) if horizontal else int(box.center().x / DENSITY_BIN)
            for step in range(int(start / DENSITY_BIN), int(end / DENSITY_BIN) + 1):
                length = min(end, (step + 1) * DENSITY_BIN) - max(start, step * DENSITY_BIN)
                if length <= 0:
                    continue
                row, column = (fixed, step) if horizontal else (step, fixed)
                grid[min(row, rows - 1), min(column, columns - 1)] += length * across
    return grid / (DENSITY_BIN * DENSITY_BIN)


def text_region(text, centre, vertical, dbu):
    """The text as polygons of the stroke font, centred, reading upwards where vertical."""
    region = db.TextGenerator.default_generator().text(text, dbu, LABEL_HEIGHT / 0.8)
    region.move(-region.bbox().center().x, -region.bbox().center().y)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    region.move(round(centre.x / dbu), round(centre.y / dbu))
    return region


def png_text(path, key, value):
    """Adds a text chunk behind the header, since the view writes only its own."""
    with open(path, "rb") as file:
        data = file.read()
    body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 4 + 4 + 13 + 4
    with open(path, "wb") as file:
        file.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--record", help="ECO record whose used spares and moved pins are marked")
    args = parser.parse_args()
    used, moved = read_record(args.record) if args.record else (set(), set())

    design = setting("DESIGN")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [setting("TECH_LEF")] + setting("SC_LEFS").split() + setting("MACRO_LEFS").split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1

    # wires and ports only, with cells as bare outlines and no supply mesh
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    layout = view.cellview(0).layout()
    top = layout.cell(design)
    if top is None:
        sys.exit(f"layout picture: {args.def_file} has no cell {design}")
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    missing = [name for name in SIGNAL_LAYERS if name not in layers]
    if missing:
        sys.exit(f"layout picture: no wires on {', '.join(missing)}")
    die = top.dbbox()

    def show(index, fill, frame, dither=0, width=1):
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    def new_layer(number):
        return layout.layer(db.LayerInfo(1000 + number, 0))

    # macros, named from their instance paths
    masters = [os.path.splitext(os.path.basename(lef))[0] for lef in setting("MACRO_LEFS").split()]
    macros = [instance for instance in top.each_inst() if instance.cell.name in masters]
    if not macros:
        sys.exit(f"layout picture: {args.def_file} places no macro")
    label_layer = new_layer(0)
    macro_layers = {}
    for instance in macros:
        label, fill, frame = macro_label(str(instance.property(config.instance_property_name)))
        if (fill, frame) not in macro_layers:
            macro_layers[(fill, frame)] = new_layer(len(macro_layers) + 1)
        box = instance.dbbox()
        top.shapes(macro_layers[(fill, frame)]).insert(box)
        vertical = len(label) * 0.6 * LABEL_HEIGHT / 0.8 > 0.9 * box.width()
        top.shapes(label_layer).insert(text_region(label, box.center(), vertical, layout.dbu))

    # spare clusters, each as the outline of its cells, named in a legend above the die
    prefix = setting("SPARE_PREFIX") + "_"
    clusters = {}
    for instance in top.each_inst():
        name = str(instance.property(config.instance_property_name))
        cluster = re.match(re.escape(prefix) + r"(r[0-9]+c[0-9]+)_", name)
        if cluster:
            clusters.setdefault(cluster.group(1), db.DBox())
            clusters[cluster.group(1)] += instance.dbbox()
    if not clusters:
        sys.exit(f"layout picture: {args.def_file} has no spare cells named {prefix}*")
    spare_layer = new_layer(40)
    for box in clusters.values():
        top.shapes(spare_layer).insert(box.enlarged(SPARE_MARGIN, SPARE_MARGIN))
    legend_y = die.top + TICK + 0.6 * LABEL_HEIGHT + 0.6

    def place_legend(text, layer, right, row=0):
        region = text_region(text, db.DPoint(0, 0), False, layout.dbu)
        box = region.bbox().to_dtype(layout.dbu)
        x = die.right - box.right if right else die.left - box.left
        y = legend_y + row * LEGEND_PITCH
        region.move(round(x / layout.dbu), round((y - box.center().y) / layout.dbu))
        top.shapes(layer).insert(region)


    # the record's used spares over their clusters, and the flops whose pins it moves
    used_layer = new_layer(41)
    moved_layer = new_layer(42)
    if args.record:
        found = {}
        for instance in top.each_inst():
            name = str(instance.property(config.instance_property_name))
            if name in used or name in moved:
                found[name] = instance.dbbox()
        missing = sorted((used | moved) - set(found))
        if missing:
            sys.exit(f"layout picture: {args.def_file} has no {', '.join(missing[:5])} of {args.record}")
        for name, box in found.items():
            layer = used_layer if name in used else moved_layer
            top.shapes(layer).insert(box.enlarged(USED_MARGIN, USED_MARGIN))
        used_clusters = {re.match(re.escape(prefix) + r"(r[0-9]+c[0-9]+)_", name).group(1) for name in used}
        place_legend(f"used by the ECO: {len(used)} spare cells in {len(used_clusters)} clusters", used_layer, False, 1)
        place_legend(f"{len(moved)} flops with a moved pin", moved_layer, True, 1)

    # signal ports, as ticks across the die edge, grouped by edge
    edges = {}
    pin_layers = setting("PIN_HORIZONTAL_LAYERS").split() + setting("PIN_VERTICAL_LAYERS").split()
    for name in pin_layers:
        if name + ".PIN" not in layers:
            continue
        for shape in top.shapes(layers[name + ".PIN"]).each():
            box = shape.dbbox()
            distance = {
                "west": box.left - die.left,
                "east": die.right - box.right,
                "south": box.bottom - die.bottom,
                "north": die.top - box.top,
            }
            edge = min(distance, key=distance.get)
            edges.setdefault(edge, []).append((box, str(shape.property(config.net_property_name))))
    if sorted(edges) != sorted(EDGE_COLORS):
        sys.exit(f"layout picture: signal pins on the {', '.join(sorted(edges))} edges, expected all four")

    edge_layers = {}
    for edge, pins in edges.items():
        edge_layers[edge] = new_layer(10 + len(edge_layers))
        shapes = top.shapes(edge_layers[edge])
        for box, _ in pins:
            centre = box.center()
            if edge in ("west", "east"):
                x = die.left if edge == "west" else die.right
                shapes.insert(db.DBox(x - TICK, centre.y - 0.05, x + TICK, centre.y + 0.05))
            else:
                y = die.bottom if edge == "south" else die.top
                shapes.insert(db.DBox(centre.x - 0.05, y - TICK, centre.x + 0.05, y + TICK))
        text = caption([port_group(name) for _, name in pins], len(pins))
        offset = TICK + 0.6 * LABEL_HEIGHT + 0.6
        middle = db.DBox()
        for box, _ in pins:
            middle += box
        centre = {
            "west": db.DPoint(die.left - offset, middle.center().y),
            "east": db.DPoint(die.right + offset, middle.center().y),
            "south": db.DPoint(die.center().x, die.bottom - offset),
            "north": db.DPoint(die.center().x, die.top + offset),
        }[edge]
        caption_region = text_region(text, centre, edge in ("west", "east"), layout.dbu)
        top.shapes(edge_layers[edge]).insert(caption_region)
        if edge == "north":
            north_caption = caption_region.bbox().to_dtype(layout.dbu)

    # the spare legend goes above the die's west end, or a row higher where the north caption
    # reaches that far on a narrow die
    spare_legend = f"spare cells ({len(clusters)} clusters)"
    legend_box = text_region(spare_legend, db.DPoint(0, 0), False, layout.dbu).bbox().to_dtype(layout.dbu)
    legend_right = die.left - legend_box.left + legend_box.right
    legend_row = 0
    if legend_right > north_caption.left:
        legend_row = 2 if args.record else 1
    place_legend(spare_legend, spare_layer, False, legend_row)

    # signal wires as density shades, scaled to the densest bins
    density = wire_density(top, [layers[name] for name in SIGNAL_LAYERS], die)
    full = numpy.percentile(density[density > 0], 99)
    density_layers = [new_layer(30 + level) for level in range(len(DENSITY_COLORS))]
    for (row, column), value in numpy.ndenumerate(density):
        if value > 0:
            level = min(int(value / full * len(DENSITY_COLORS)), len(DENSITY_COLORS) - 1)
            x = die.left + column * DENSITY_BIN
            y = die.bottom + row * DENSITY_BIN
            top.shapes(density_layers[level]).insert(db.DBox(x, y, x + DENSITY_BIN, y + DENSITY_BIN) & die)

    die_layer = new_layer(20)
    top.shapes(die_layer).insert(die)

    # drawing order, last on top
    view.clear_layers()
    for index, color in zip(density_layers, DENSITY_COLORS):
        show(index, color, color)
    show(die_layer, 0xffffff, 0x404040, dither=1)
    for (fill, frame), index in macro_layers.items():
        show(index, fill, frame, width=2)
    for edge, index in edge_layers.items():
        show(index, EDGE_COLORS[edge], EDGE_COLORS[edge])
    show(spare_layer, SPARE_COLOR, SPARE_COLOR)
    show(used_layer, USED_COLOR, USED_COLOR)
    show(moved_layer, MOVED_COLOR, MOVED_COLOR)
    show(label_layer, 0x202020, 0x202020)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    area = die.enlarged(MARGIN, MARGIN)
    area.top += LEGEND_PITCH * max(legend_row, 1 if args.record else 0)
    height = round(WIDTH * area.height() / area.width())
    view.save_image_with_options(args.png_file, WIDTH, height, 0, 1, 0, area, False)
    source = args.def_file + (f" and {args.record}" if args.record else "")
    png_text(args.png_file, "Comment", f"generated by flow/layout_picture.py from {source}")
    marked = f", {len(used)} used spares and {len(moved)} moved pins marked" if args.record else ""
    print(f"layout picture: wrote {args.png_file}, {WIDTH} x {height} px, {len(macros)} macros, "
          + ", ".join(f"{len(pins)} pins {edge}" for edge, pins in edges.items())
          + f", {len(clusters)} spare clusters{marked}")


if __name__ == "__main__":
    main()
