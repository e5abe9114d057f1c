#!/usr/bin/env python3
# Markers of a design-rule report that the base's report lacks, in the same format
import re
import sys

def markers(path):
    text = open(path).read()
    found = {}
    for block in re.split(r"(?=violation type:)", text):
        if not block.startswith("violation type:"):
            continue
        kind = block.splitlines()[0].split(":", 1)[1].strip()
        box = re.search(r"bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)", block)
        if not box:
            sys.exit("new_markers: unparsed marker in %s: %s" % (path, block.strip()[:120]))
        found[(kind, box.group(1), box.group(2))] = block
    return found

base, current, out = sys.argv[1], sys.argv[2], sys.argv[3]
base_markers = markers(base)
current_markers = markers(current)
new = [block for key, block in current_markers.items() if key not in base_markers]
with open(out, "w") as handle:
    handle.write("".join(new))
print("new_markers: %d markers, %d of them not in the base" % (len(current_markers), len(new)))
