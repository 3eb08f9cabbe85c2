#!/usr/bin/env python3
"""Pin map of the cluster abstract, by edge and layer, written into the
integration notes between their pin map comment lines.

Usage: pin_map.py LEF RST
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "handoff"))
import lef_abstract  # noqa: E402

BEGIN = ".. Pin map from the cluster abstract by scripts/handoff/pin_map.py; do not edit."
END = ".. End of pin map."
EDGE_ORDER = ["west", "north", "east", "south"]
SUPPLIES = ("VDD", "VSS")


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            ranges.append((start, previous))
            start = bit
        previous = bit
    ranges.append((start, previous))
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(ranges))


def port_label(base, bits):
    if bits == [None]:
        return f"``{base}``"
    return f"``{base}[{bit_ranges(bits)}]``"


def main():
    lef_path, rst_path = sys.argv[1], sys.argv[2]
    abstract, _ = lef_abstract.read(lef_path)

    groups = {}
    for name, pin in abstract.pins.items():
        if name in SUPPLIES:
            continue
        match = re.fullmatch(r"(.+)\[([0-9]+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        for rect in pin["rects"]:
            edge = lef_abstract.pin_edge(abstract, rect)
            if edge is None:
                sys.exit(f"pin_map.py: {name} is on no single die edge")
            layer, x0, y0, x1, y1 = rect
            along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            group = groups.setdefault((edge, layer, base), {"bits": set(), "along": []})
            group["bits"].add(bit)
            group["along"].append(along)

    rows = []
    for (edge, layer, base), group in groups.items():
        bits = sorted(group["bits"], key=lambda bit: -1 if bit is None else bit)
        rows.append((EDGE_ORDER.index(edge), min(group["along"]), edge, layer, port_label(base, bits),
                     len(group["along"]), min(group["along"]), max(group["along"])))
    rows.sort()

    width, height = abstract.size
    table = [
        BEGIN,
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Layer",
        "     - Port",
        "     - Pins",
        "     - From (um)",
        "     - To (um)",
    ]
    for _, _, edge, layer, label, count, low, high in rows:
        table += [f"   * - {edge}", f"     - {layer}", f"     - {label}", f"     - {count}",
                  f"     - {low:.3f}", f"     - {high:.3f}"]
    for name in SUPPLIES:
        rects = abstract.pins[name]["rects"]
        layers = sorted({rect[0] for rect in rects})
        centres = sorted((rect[1] + rect[3]) / 2 for rect in rects)
        table += ["   * - straps over the die", f"     - {', '.join(layers)}", f"     - ``{name}``",
                  f"     - {len(rects)}", f"     - {centres[0]:.3f}", f"     - {centres[-1]:.3f}"]
    table += [
        "",
        f"The abstract is {width:.3f} x {height:.3f} um. Positions are pin centres",
        "along the edge, from the south-west corner (y on the west and east edges,",
        "x on the north edge, x of the strap centre for the supplies).",
        "",
        END,
    ]

    text = open(rst_path).read()
    start = text.find(BEGIN)
    end = text.find(END)
    if start < 0 or end < start:
        sys.exit(f"pin_map.py: {rst_path} has no pin map comment lines")
    text = text[:start] + "\n".join(table) + text[end + len(END):]
    open(rst_path, "w").write(text)
    print(f"{rst_path}: pin map of {len(abstract.pins) - len(SUPPLIES)} signal pins in {len(rows)} rows")


if __name__ == "__main__":
    main()
