#!/usr/bin/env python3
# Design file of the patched copy

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
if "model" in design:
    design["model"] = moved(design["model"])
bench = design.get("bench")
if bench:
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
json.dump(design, sys.stdout, indent=2)
print()
