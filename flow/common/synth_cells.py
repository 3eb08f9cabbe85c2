#!/usr/bin/env python3
"""Cells per module type from Yosys's stat report, memories and submodules left out."""
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
modules = re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M)
rows = defaultdict(lambda: [0, 0, 0.0])
total_cells = 0
total_area = 0.0
for name, body in modules:
    if name.startswith("design hierarchy"):
        continue
    kind = name.split("$")[0].lstrip("\\")
    cells = 0
    area = 0.0
    for count, cell_area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)$", body, re.M):
        if cell.endswith("_ASAP7_75t_L") or cell.endswith("_ASAP7_75t_SL"):
            cells += int(count)
            area += float(cell_area)
    rows[kind][0] += 1
    rows[kind][1] += cells
    rows[kind][2] += area
    total_cells += cells
    total_area += area

print(f"{'module':<24} {'copies':>6} {'cells':>8} {'area_um2':>10}")
for kind, (copies, cells, area) in sorted(rows.items(), key=lambda item: -item[1][1]):
    print(f"{kind:<24} {copies:>6} {cells:>8} {area:>10.1f}")
print(f"{'total':<24} {'':>6} {total_cells:>8} {total_area:>10.1f}")
