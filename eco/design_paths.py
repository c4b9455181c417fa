"""Writes a design file whose RTL and bench paths lead into the patched copy. The specification,
constraints and flow stay the project's own."""
import json
import os
import sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2]


def moved(path):
    return os.path.join(root, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
if "data" in design["bench"]:
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
if design.get("model"):
    design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
