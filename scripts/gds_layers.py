#!/usr/bin/env python3
"""Compare two GDS files layer by layer over the flattened top cell, for the mask order."""

import argparse
import multiprocessing
import os
import re
import sys
import time
from xml.etree import ElementTree

import klayout.db as db

BEFORE = None
AFTER = None


class CheckError(Exception):
    pass


def kit_layer_names(technology_path):
    """Names by (layer, datatype): the technology's LEF/DEF layer map first, then its layer properties."""
    try:
        root = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer map {technology_path}: {error}")
    names = {}
    layer_map = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    properties = root.findtext("layer-properties_file")
    if properties:
        path = os.path.join(os.path.dirname(technology_path), properties)
        try:
            entries = ElementTree.parse(path).getroot().iter("properties")
        except (OSError, ElementTree.ParseError) as error:
            raise CheckError(f"cannot read the layer properties {path}: {error}")
        for entry in entries:
            source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and label:
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
    if not names:
        raise CheckError(f"no layer names in {technology_path}")
    return names


def base_layer(name):
    """M1 for M1, M1.PIN or 'M1 pin'."""
    return re.split(r"[.\s]", name, 1)[0]


def allowed_layers(words):
    allowed = set()
    for word in words:
        span = re.fullmatch(r"([A-Za-z]+)(\d+)-\1?(\d+)", word)
        if span:
            prefix, first, last = span.group(1), int(span.group(2)), int(span.group(3))
            if first > last:
                raise CheckError(f"allowed range {word} runs backwards")
            allowed.update(f"{prefix}{number}" for number in range(first, last + 1))
        else:
            allowed.add(word)
    return allowed


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


def layer_shapes(side, key):
    layout, top = side
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region(), []
    region = db.Region(top.begin_shapes_rec(index))
    texts = sorted(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return region, texts


def compare_layer(key):
    before, before_texts = layer_shapes(BEFORE, key)
    after, after_texts = layer_shapes(AFTER, key)
    geometry = not (before ^ after).is_empty()
    return key, before.count(), after.count(), len(before_texts), len(after_texts), geometry, before_texts != after_texts


def main():
    global BEFORE, AFTER
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the earlier GDS")
    parser.add_argument("after", help="the changed GDS")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--allow", nargs="+", required=True, help="layers that may differ, such as M1-M7 V1-V6")
    parser.add_argument("--top", help="top cell, when a file has several")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at a time")
    parser.add_argument("--out", required=True, help="report")
    arguments = parser.parse_args()

    started = time.time()
    lines = []

    def say(line=""):
        print(line)
        lines.append(line)

    try:
        names = kit_layer_names(arguments.layer_map)
        allowed = allowed_layers(arguments.allow)
        BEFORE = read_layout(arguments.before, arguments.top)
        AFTER = read_layout(arguments.after, arguments.top)
        if BEFORE[1].name != AFTER[1].name:
            raise CheckError(f"top cells {BEFORE[1].name} and {AFTER[1].name} differ")
        keys = sorted({(info.layer, info.datatype) for layout, _ in (BEFORE, AFTER)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())})
        if not keys:
            raise CheckError("neither file holds a layer")
        # the workers fork after both files are read, so each shares the layouts
        with multiprocessing.get_context("fork").Pool(max(1, arguments.jobs)) as pool:
            results = pool.map(compare_layer, keys, chunksize=1)
    except CheckError as error:
        say(f"masks: FAIL, {error}")
        write(arguments.out, lines)
        return 1

    say(f"layers of {arguments.before} ({BEFORE[1].name}, {BEFORE[0].cells()} cells) "
        f"against {arguments.after} ({AFTER[1].name}, {AFTER[0].cells()} cells)")
    say(f"names from {arguments.layer_map}; allowed to differ: {' '.join(arguments.allow)}")
    say()
    say(f"{'layer':>8}  {'name':<16} {'shapes before':>13} {'shapes after':>12} {'texts':>15}  state")
    changed = []
    outside = []
    for key, shapes_before, shapes_after, texts_before, texts_after, geometry, texts in results:
        name = names.get(key, "(no name)")
        if geometry:
            state = "differs"
        elif shapes_before != shapes_after or texts:
            state = "differs in shapes, same merged area" if not texts else "differs in texts"
        else:
            state = "same"
        if state != "same":
            changed.append(name)
            if base_layer(name) not in allowed:
                outside.append(f"{name} ({key[0]}/{key[1]})")
                state += ", not allowed"
        say(f"{key[0]:>4}/{key[1]:<3}  {name:<16} {shapes_before:13d} {shapes_after:12d} "
            f"{texts_before:>7d}/{texts_after:<7d}  {state}")
    say()
    say(f"{len(results)} layers, {len(changed)} differ: {' '.join(changed) if changed else 'none'}")
    say(f"run time: {time.time() - started:.0f} s")
    if outside:
        say(f"masks: FAIL, {len(outside)} layers differ outside the allowed list: {', '.join(outside)}")
        write(arguments.out, lines)
        return 1
    say(f"masks: PASS, {len(changed)} of {len(results)} layers differ, each within {' '.join(arguments.allow)}")
    write(arguments.out, lines)
    return 0


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
