#!/usr/bin/env python3
import glob
import json
import os
import sys

root = sys.argv[1] if len(sys.argv) > 1 else "."
design = os.path.join(root, "design.json")
if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "rtl", "*.sv")))
if not files:
    sys.exit("no RTL files")
print(" ".join(files))
