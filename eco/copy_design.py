"""Point a patched copy's design.json at the copy's own files."""

import json
import sys

folder = sys.argv[1].rstrip("/")
path = f"{folder}/design.json"
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
