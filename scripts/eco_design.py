#!/usr/bin/env python3
# design.json of the patched copy, with its paths counted from the project root
import json
import sys

design_path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"

with open(design_path) as handle:
    design = json.load(handle)

design["files"] = [prefix + name for name in design["files"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [prefix + name for name in design["bench"].get(key, [])]
design["model"] = prefix + design["model"]

with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
