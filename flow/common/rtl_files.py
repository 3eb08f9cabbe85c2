#!/usr/bin/env python3
"""Print the RTL files of a level: its own design JSON, the project's, or rtl/*.sv."""
import glob
import json
import os
import sys

level = sys.argv[1]
for name in (f"designs/{level}.json", "design.json"):
    if os.path.exists(name):
        with open(name) as handle:
            files = json.load(handle)["files"]
        break
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda path: not path.endswith("_pkg.sv"))
print(" ".join(path for path in files if path.startswith("rtl/")))
