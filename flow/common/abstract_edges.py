#!/usr/bin/env python3
"""Extend a block abstract's obstructions to the block edges.

write_abstract_lef -bloat_occupied_layers blocks the core of each occupied
layer but leaves the strip between core and die edge open, and the top's
router then runs its buses through that strip over the block. Each layer's
obstruction is widened to the die edge here, with a gap around every pin on
that layer so that the pin keeps its access from outside.

Usage: abstract_edges.py LEF_IN LEF_OUT
"""
import re
import sys

PIN_GAP = 0.2


def read_macro(lines):
    size = None
    pins = {}
    obs = {}
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            rect = tuple(float(value) for value in words[1:5])
            target = pins if section == "pin" else obs
            target.setdefault(layer, []).append(rect)
    return size, pins, obs


def free_intervals(low, high, blocked):
    """Parts of [low, high] outside every blocked interval."""
    intervals = []
    position = low
    for start, end in sorted(blocked):
        if start > position:
            intervals.append((position, min(start, high)))
        position = max(position, end)
        if position >= high:
            break
    if position < high:
        intervals.append((position, high))
    return [(start, end) for start, end in intervals if end - start > 1e-6]


def edge_rects(size, core, pin_rects):
    width, height = size
    x0, y0, x1, y1 = core
    rects = []

    # west and east strips, cut around pins that reach into them
    for strip_x0, strip_x1 in ((0.0, x0), (x1, width)):
        if strip_x1 - strip_x0 < 1e-6:
            continue
        blocked = [(r[1] - PIN_GAP, r[3] + PIN_GAP) for r in pin_rects
                   if r[0] < strip_x1 and r[2] > strip_x0]
        for start, end in free_intervals(0.0, height, blocked):
            rects.append((strip_x0, start, strip_x1, end))

    # south and north strips between them
    for strip_y0, strip_y1 in ((0.0, y0), (y1, height)):
        if strip_y1 - strip_y0 < 1e-6:
            continue
        blocked = [(r[0] - PIN_GAP, r[2] + PIN_GAP) for r in pin_rects
                   if r[1] < strip_y1 and r[3] > strip_y0]
        for start, end in free_intervals(x0, x1, blocked):
            rects.append((start, strip_y0, end, strip_y1))
    return rects


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines()
    size, pins, obs = read_macro(lines)
    if size is None or not obs:
        sys.exit(f"abstract_edges.py: no SIZE or OBS in {source}")

    added = {}
    for layer, rects in obs.items():
        core = (min(r[0] for r in rects), min(r[1] for r in rects),
                max(r[2] for r in rects), max(r[3] for r in rects))
        added[layer] = edge_rects(size, core, pins.get(layer, []))

    # new rectangles go after each layer's own in the OBS section
    output = []
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            section = "obs"
        elif section == "obs" and words and words[0] == "LAYER":
            if layer in added:
                output.extend(f"      RECT {r[0]:.3f} {r[1]:.3f} {r[2]:.3f} {r[3]:.3f} ;"
                              for r in added.pop(layer))
            layer = words[1]
        elif section == "obs" and words == ["END"]:
            if layer in added:
                output.extend(f"      RECT {r[0]:.3f} {r[1]:.3f} {r[2]:.3f} {r[3]:.3f} ;"
                              for r in added.pop(layer))
            section = None
        output.append(line)
    if added:
        sys.exit(f"abstract_edges.py: layers not written back: {sorted(added)}")
    open(target, "w").write("\n".join(output) + "\n")
    for layer in sorted(obs):
        print(f"{layer}: {len(obs[layer])} obstructions widened to the edges")


if __name__ == "__main__":
    main()
