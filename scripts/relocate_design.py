#!/usr/bin/env python3
"""Point the file lists of a copied design.json at the copy's folder."""

import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as source:
    design = json.load(source)

def moved(name):
    return f"{folder}/{name}"

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc") or []]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench.get(key) or []]
bench["plusargs"] = [f"{line} +cases={folder}/tests/cases" for line in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
