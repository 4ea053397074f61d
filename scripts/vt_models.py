#!/usr/bin/env python3
"""Simulation models of the LVT and SLVT cells, written from the kit's RVT models into a build folder."""

import argparse
import glob
import os
import re
import sys

FLAVORS = ("L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"vt models: no RVT models in {arguments.kit}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        # the kit models only its RVT cells, and the other flavors differ in timing alone.
        # the copies leave out the primitives, which the RVT files already define
        text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
        for flavor in FLAVORS:
            copy = re.sub(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{flavor}", text)
            name = os.path.basename(source).replace("_RVT_", f"_{flavor}VT_")
            with open(os.path.join(arguments.out, name), "w") as handle:
                handle.write(copy)
    print(f"vt models: {len(sources)} files for {', '.join(FLAVORS)} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
