"""Write the design description of the patched copy, with its own file paths.

generated output: build/eco/src/design.json
"""

import json
import sys

design = json.load(open(sys.argv[1]))
copy = sys.argv[2]


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
