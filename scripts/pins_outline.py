#!/usr/bin/env python3
"""Pins and outline of a block from its LEF abstract, as plain text to compare between releases."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SHAPES = {"ABUTMENT", "RING", "FEEDTHRU"}
PORT_CLASSES = {"NONE", "CORE", "BUMP"}
# macro statements that the view leaves out, each closed by a semicolon
SKIPPED = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
DEF_SECTIONS_AFTER_ROWS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"}


class ParseError(Exception):
    def __init__(self, path, line, message):
        super().__init__(f"{path} line {line}: {message}" if line else f"{path}: {message}")


def tokens(path):
    """Every word of the file with its line number; a '#' starts a comment."""
    words = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0]
            words.extend((word, number) for word in line.split())
    return words


def um(text):
    """A distance as written, with at least four decimals."""
    value = Decimal(text)
    if value == 0:
        value = Decimal(0)
    if value.as_tuple().exponent >= -4:
        value = value.quantize(Decimal("0.0001"))
    return f"{value:f}"


class Reader:
    def __init__(self, path, words):
        self.path = path
        self.words = words
        self.position = 0

    def fail(self, message, line=None):
        raise ParseError(self.path, line, message)

    def at_end(self):
        return self.position >= len(self.words)

    def peek(self, where):
        if self.at_end():
            self.fail(f"the file ends inside {where}")
        return self.words[self.position][0]

    def take(self, where):
        self.peek(where)
        self.position += 1
        return self.words[self.position - 1]

    def statement(self, where):
        """The words up to the next semicolon, which is consumed."""
        words = []
        while True:
            word, line = self.take(where)
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            words.append(word)

    def number(self, text, line, what):
        try:
            value = Decimal(text)
        except InvalidOperation:
            self.fail(f"{what}: '{text}' is not a number", line)
        if not value.is_finite():
            self.fail(f"{what}: '{text}' is not a number", line)
        return text


def find_macro(reader, name):
    """Moves the reader past MACRO NAME at the start of a statement."""
    words = [word for word, _ in reader.words]
    for index, word in enumerate(words[:-1]):
        if word != "MACRO" or words[index + 1] != name:
            continue
        if index == 0 or words[index - 1].endswith(";") or index > 1 and words[index - 2] == "END":
            reader.position = index + 2
            return reader.words[index][1]
    reader.fail(f"no MACRO {name}")


def read_pin(reader, pin_name, pin_line):
    where = f"pin {pin_name} (from line {pin_line})"
    pin = {"name": pin_name, "direction": "-", "use": "-", "shape": None, "shapes": []}
    while True:
        word, line = reader.take(where)
        if word == "END":
            closing, closing_line = reader.take(where)
            if closing != pin_name:
                reader.fail(f"pin {pin_name} is closed by END {closing}", closing_line)
            break
        if word == "DIRECTION":
            values = reader.statement(where)
            if not values or values[0] not in DIRECTIONS or values[1:] not in ([], ["TRISTATE"]) \
                    or values[1:] and values[0] != "OUTPUT":
                reader.fail(f"pin {pin_name}: cannot read DIRECTION {' '.join(values)}", line)
            pin["direction"] = " ".join(values)
        elif word == "USE":
            values = reader.statement(where)
            if len(values) != 1 or values[0] not in USES:
                reader.fail(f"pin {pin_name}: cannot read USE {' '.join(values)}", line)
            pin["use"] = values[0]
        elif word == "SHAPE":
            values = reader.statement(where)
            if len(values) != 1 or values[0] not in SHAPES:
                reader.fail(f"pin {pin_name}: cannot read SHAPE {' '.join(values)}", line)
            pin["shape"] = values[0]
        elif word == "PORT":
            read_port(reader, pin, where)
        else:
            reader.fail(f"pin {pin_name}: cannot read '{word}'", line)
    if not pin["shapes"]:
        reader.fail(f"pin {pin_name} has no shape", pin_line)
    return pin


def read_port(reader, pin, where):
    layer = None
    port_class = None
    while True:
        word, line = reader.take(where)
        if word == "END":
            return
        if word == "CLASS":
            values = reader.statement(where)
            if len(values) != 1 or values[0] not in PORT_CLASSES:
                reader.fail(f"pin {pin['name']}: cannot read CLASS {' '.join(values)}", line)
            port_class = values[0]
        elif word == "LAYER":
            values = reader.statement(where)
            if len(values) != 1:
                reader.fail(f"pin {pin['name']}: cannot read LAYER {' '.join(values)}", line)
            layer = values[0]
        elif word in ("RECT", "POLYGON"):
            values = reader.statement(where)
            if layer is None:
                reader.fail(f"pin {pin['name']}: {word} before any LAYER", line)
            for value in values:
                reader.number(value, line, f"pin {pin['name']}")
            if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
                reader.fail(f"pin {pin['name']}: cannot read {word} {' '.join(values)}", line)
            kind = word.lower() if port_class in (None, "NONE") else f"{word.lower()} {port_class.lower()}"
            pin["shapes"].append((layer, kind, [um(value) for value in values]))
        else:
            reader.fail(f"pin {pin['name']}: cannot read '{word}' in a PORT", line)


def read_lef(path, name):
    reader = Reader(path, tokens(path))
    macro_line = find_macro(reader, name)
    where = f"MACRO {name} (from line {macro_line})"
    macro = {"class": None, "size": None, "origin": ("0", "0"), "pins": []}
    names = set()
    while True:
        word, line = reader.take(where)
        if word == "END":
            closing, closing_line = reader.take(where)
            if closing != name:
                reader.fail(f"MACRO {name} is closed by END {closing}", closing_line)
            break
        if word == "PIN":
            pin_name, _ = reader.take(where)
            if pin_name in names:
                reader.fail(f"pin {pin_name} is given twice", line)
            names.add(pin_name)
            macro["pins"].append(read_pin(reader, pin_name, line))
        elif word == "SIZE":
            values = reader.statement(where)
            if len(values) != 3 or values[1] != "BY":
                reader.fail(f"cannot read SIZE {' '.join(values)}", line)
            macro["size"] = tuple(reader.number(value, line, "SIZE") for value in values[::2])
        elif word == "ORIGIN":
            values = reader.statement(where)
            if len(values) != 2:
                reader.fail(f"cannot read ORIGIN {' '.join(values)}", line)
            macro["origin"] = tuple(reader.number(value, line, "ORIGIN") for value in values)
        elif word == "CLASS":
            macro["class"] = " ".join(reader.statement(where))
        elif word in ("OBS", "DENSITY"):
            block = f"the {word} of {where}"
            while reader.peek(block) != "END":
                reader.statement(block)
            reader.take(block)
        elif word in SKIPPED:
            reader.statement(where)
        else:
            reader.fail(f"MACRO {name}: cannot read '{word}'", line)

    # a file cut short just after the macro would still read whole
    tail = [word for word, _ in reader.words[-2:]]
    if tail != ["END", "LIBRARY"]:
        reader.fail("the file does not close with END LIBRARY, so it may be cut short", reader.words[-1][1])
    if macro["size"] is None:
        reader.fail(f"MACRO {name} has no SIZE", macro_line)
    if not macro["pins"]:
        reader.fail(f"MACRO {name} has no pins", macro_line)
    return macro


def read_def(path, name):
    """Die and core of a DEF; the core is the extent of its rows."""
    units = None
    design = None
    die = None
    rows = []
    statement = []
    first_line = None
    complete = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not statement and words and words[0] in DEF_SECTIONS_AFTER_ROWS:
                complete = True
                break
            # a section's END closes no statement
            if not statement and words and words[0] == "END":
                continue
            for word in words:
                if not statement:
                    first_line = number
                if word != ";":
                    statement.append(word.rstrip(";"))
                if word.endswith(";"):
                    keyword = statement[0] if statement else ""
                    if keyword == "UNITS":
                        units = statement
                    elif keyword == "DESIGN":
                        design = statement[1:]
                    elif keyword == "DIEAREA":
                        die = (statement, first_line)
                    elif keyword == "ROW":
                        rows.append((statement, first_line))
                    statement = []

    if not complete:
        raise ParseError(path, None, "the file ends before its COMPONENTS, so its rows may be cut short")
    if units is None or len(units) != 4 or units[1:3] != ["DISTANCE", "MICRONS"] or not units[3].isdigit():
        raise ParseError(path, None, "no UNITS DISTANCE MICRONS")
    scale = Decimal(units[3])
    if design != [name]:
        raise ParseError(path, None, f"the DEF is of DESIGN {' '.join(design or ['(none)'])}, not {name}")
    if die is None:
        raise ParseError(path, None, "no DIEAREA")
    points = [word for word in die[0][1:] if word not in ("(", ")")]
    if len(points) != 4 or not all(point.lstrip("-").isdigit() for point in points):
        raise ParseError(path, die[1], "DIEAREA is not a rectangle of two points")
    die_box = [Decimal(point) / scale for point in points]

    if not rows:
        raise ParseError(path, None, "no ROW statements")
    sites = set()
    ys = set()
    left = bottom = right = None
    for row, line in rows:
        # ROW name site x y orient DO columns BY 1 STEP step 0
        if len(row) < 13 or row[6] != "DO" or row[8] != "BY" or row[10] != "STEP" \
                or not all(value.lstrip("-").isdigit() for value in row[3:5] + row[7:8] + row[9:10] + row[11:13]):
            raise ParseError(path, line, f"cannot read ROW {row[1] if len(row) > 1 else ''}")
        if row[9] != "1" or row[12] != "0" or int(row[11]) <= 0:
            raise ParseError(path, line, f"ROW {row[1]} is not one horizontal row of sites")
        sites.add(row[2])
        x, y = int(row[3]), int(row[4])
        end = x + int(row[7]) * int(row[11])
        ys.add(y)
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = end if right is None else max(right, end)
    if len(sites) != 1:
        raise ParseError(path, None, f"rows of more than one site: {' '.join(sorted(sites))}")
    # the rows abut, so the top row's height is the pitch between rows
    levels = sorted(ys)
    pitches = {upper - lower for lower, upper in zip(levels, levels[1:])}
    if len(pitches) != 1:
        raise ParseError(path, None, "the rows are not evenly spaced, so the top of the core is unknown")
    top = levels[-1] + pitches.pop()
    core = [Decimal(value) / scale for value in (left, bottom, right, top)]
    return {"die": die_box, "core": core, "rows": len(levels), "site": sites.pop()}


def outline(macro, layout, name):
    source = "its LEF abstract and routed DEF" if layout else "its LEF abstract"
    lines = [f"# pins and outline of {name}, generated by scripts/pins_outline.py from {source}",
             f"macro {name} class {macro['class'] or '-'}",
             "size {} {}".format(*(um(value) for value in macro["size"])),
             "origin {} {}".format(*(um(value) for value in macro["origin"]))]
    if layout:
        lines.append("die {} {} {} {}".format(*(um(value) for value in layout["die"])))
        lines.append("core {} {} {} {} rows {} site {}".format(
            *(um(value) for value in layout["core"]), layout["rows"], layout["site"]))
    lines.append(f"pins {len(macro['pins'])}")
    for index, pin in enumerate(macro["pins"], 1):
        shape = f" shape {pin['shape']}" if pin["shape"] else ""
        lines.append(f"pin {index} {pin['name']} direction {pin['direction']} use {pin['use']}{shape}")
        for layer, kind, values in pin["shapes"]:
            lines.append(f"shape {pin['name']} {layer} {kind} {' '.join(values)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout, for the die and the core")
    parser.add_argument("--macro", default="dunker_rm")
    parser.add_argument("--out", help="the view; standard output if not given")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef, arguments.macro)
        layout = read_def(arguments.def_file, arguments.macro) if arguments.def_file else None
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"pins outline: FAIL, {error}", file=sys.stderr)
        return 1

    if layout:
        width = layout["die"][2] - layout["die"][0]
        height = layout["die"][3] - layout["die"][1]
        size = tuple(Decimal(value) for value in macro["size"])
        if (width, height) != size:
            print(f"pins outline: FAIL, the DEF's die is {um(width)} x {um(height)} um and the LEF's SIZE "
                  f"{um(size[0])} x {um(size[1])} um, so they are not of one layout", file=sys.stderr)
            return 1

    text = outline(macro, layout, arguments.macro)
    if arguments.out:
        with open(arguments.out, "w", newline="\n") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
