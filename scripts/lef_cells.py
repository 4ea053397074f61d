"""Cell sizes and classes from LEF files."""

import os


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.width = None
        self.height = None
        self.kind = None

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical(self):
        """Fill, decap and tap cells, which have no function."""
        return self.kind in ("CORE SPACER", "CORE WELLTAP")


def read_lefs(paths):
    cells = {}
    for path in paths:
        library = os.path.basename(path)
        cell = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) > 1:
                    cell = Cell(words[1], library)
                    cells[cell.name] = cell
                elif words[0] == "SITE" and ";" not in line:
                    cell = Cell(words[1], library)
                    cell.kind = "SITE"
                    cells[cell.name] = cell
                elif cell is None:
                    continue
                elif words[0] in ("PIN", "OBS"):
                    # class and size stand ahead of the pins
                    cell = None
                elif words[0] == "CLASS" and cell.kind is None:
                    cell.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and cell.width is None:
                    cell.width = float(words[1])
                    cell.height = float(words[3])
    missing = [name for name, cell in cells.items() if cell.width is None or cell.kind is None]
    if missing:
        raise ValueError(f"no SIZE or CLASS for {', '.join(missing[:5])}")
    return cells
