#!/usr/bin/env python3
"""Obstructions of the cluster abstract: the whole die on every occupied layer,
less a gap around each pin on that layer.

write_abstract_lef -bloat_occupied_layers covers the top's pins with its own
obstruction, since the top's wires reach its edges, and a router at the chip
then finds no access to them. abstract_edges.py, which serves the tile,
only widens obstructions that stop short of the edge.

Usage: abstract_obs.py LEF_IN LEF_OUT
"""
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_abstract  # noqa: E402

PIN_GAP = 0.2
UNITS = 1000


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * UNITS), round(y0 * UNITS), round(x1 * UNITS), round(y1 * UNITS))


def main():
    source, target = sys.argv[1], sys.argv[2]
    abstract, lines = lef_abstract.read(source)
    if abstract.obs_start is None or not abstract.obstructions:
        sys.exit(f"abstract_obs.py: no OBS in {source}")

    width, height = abstract.size
    output = lines[:abstract.obs_start] + ["  OBS"]
    for layer in abstract.obstructions:
        keep_out = db.Region()
        for pin in abstract.pins.values():
            for pin_layer, x0, y0, x1, y1 in pin["rects"]:
                if pin_layer == layer:
                    keep_out.insert(box(x0 - PIN_GAP, y0 - PIN_GAP, x1 + PIN_GAP, y1 + PIN_GAP))
        blocked = db.Region(box(0, 0, width, height)) - keep_out
        rects = blocked.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        output.append(f"    LAYER {layer} ;")
        count = 0
        for polygon in rects.each():
            bbox = polygon.bbox()
            if polygon.area() != bbox.area():
                sys.exit(f"abstract_obs.py: {layer} leaves a non-rectangular piece at {bbox}")
            output.append(f"      RECT {bbox.left / UNITS:.3f} {bbox.bottom / UNITS:.3f} "
                          f"{bbox.right / UNITS:.3f} {bbox.top / UNITS:.3f} ;")
            count += 1
        print(f"{layer}: {count} obstruction rectangles around {keep_out.count()} pin shapes")
    output += lines[abstract.obs_end:]
    open(target, "w").write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
