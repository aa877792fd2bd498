#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_json.py    design description of the patched source copy
# ------------------------------------------------------------------

import json
import sys

design_path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}" if path.startswith(("rtl/", "tb/", "sim/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
if "model" in design:
    design["model"] = moved(design["model"])
bench = design.get("bench", {})
bench["files"] = [moved(path) for path in bench.get("files", [])]
json.dump(design, sys.stdout, indent=2)
print()
