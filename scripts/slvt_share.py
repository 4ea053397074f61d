#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import collections
import os
import re
import sys

from lef_cells import read_lefs

LIMIT = 25.0
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
            "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")


def read_netlist(path):
    """Instances by master for each module of a structural netlist."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    statement = []
    depth = 0
    for token in TOKEN.findall(text):
        if module is None:
            if token == "module":
                statement = ["module"]
            elif statement:
                module = token
                modules[module] = collections.Counter()
                statement = ["header"]
            continue
        if token == "endmodule" and depth == 0:
            module = None
            statement = []
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            if statement and statement[0] not in KEYWORDS and statement[0] != "header":
                if len(statement) < 3 or not re.match(r"[\\A-Za-z_]", statement[1]):
                    raise ValueError(f"unparsed statement in {module}: {' '.join(statement[:6])}")
                modules[module][statement[0]] += 1
            statement = []
        else:
            statement.append(token)
    if module is not None or not modules:
        raise ValueError("no complete module")
    return modules


def flatten(modules, top, counts, times=1, depth=0):
    if depth > 64:
        raise ValueError("modules instantiate each other without end")
    for master, number in modules[top].items():
        if master in modules:
            flatten(modules, master, counts, times * number, depth + 1)
        else:
            counts[master] += times * number


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--slvt-lef", required=True, help="the LEF file of the SLVT cells")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        cells = read_lefs(arguments.lef + [arguments.slvt_lef])
        modules = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"slvt share: FAIL, cannot read the inputs: {error}")
        return 1
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        print(f"slvt share: FAIL, {len(tops)} top modules in {arguments.netlist}")
        return 1
    counts = collections.Counter()
    flatten(modules, tops[0], counts)
    unknown = sorted(master for master in counts if master not in cells)
    if unknown:
        print(f"slvt share: FAIL, masters in no LEF: {', '.join(unknown[:5])}")
        return 1

    slvt_library = os.path.basename(arguments.slvt_lef)
    by_library = collections.Counter()
    left_out = collections.Counter()
    for master, number in counts.items():
        cell = cells[master]
        if cell.kind.startswith("BLOCK"):
            left_out["macros"] += number
        elif cell.physical:
            left_out["fill and taps"] += number
        else:
            by_library[cell.library] += number
    total = sum(by_library.values())
    if total == 0:
        print("slvt share: FAIL, no standard cells")
        return 1
    for library, number in sorted(by_library.items()):
        print(f"{library:<36} {number:7d} {100.0 * number / total:6.1f}%")
    print(f"{'standard cells':<36} {total:7d}")
    print("left out: " + ", ".join(f"{number} {kind}" for kind, number in sorted(left_out.items()))
          if left_out else "left out: nothing")
    share = 100.0 * by_library[slvt_library] / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt share: {verdict} {share:.1f}% of {total} standard cells in {arguments.netlist} "
          f"({by_library[slvt_library]} SLVT), limit {LIMIT:.0f}%, fill and taps not counted")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
