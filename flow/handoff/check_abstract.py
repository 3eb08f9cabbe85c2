#!/usr/bin/env python3
"""Check of the cluster abstract against the interface specification.

Usage: check_abstract.py LEF [LIBERTY ...] INTERFACE_RST

Signal pins must sit on the edge that the specification's port table names,
on a layer the top routes (M1 to M7), supplies only on M8 and M9, and every
layer M1 to M9 must be obstructed everywhere but at the pins. Each Liberty
view must have exactly the abstract's signal pins, with their directions.
"""
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_abstract  # noqa: E402

SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PIN_GAP = 0.2
UNITS = 1000


def spec_edges(path):
    """Port base name -> edge, from the Cluster ports table."""
    text = open(path).read()
    start = text.find("\nCluster ports\n")
    table_start = text.find(".. list-table::", start)
    if start < 0 or table_start < 0:
        raise ValueError(f"{path}: no section Cluster ports with a list-table")
    table = []
    for line in text[table_start:].splitlines()[1:]:
        if line and not line.startswith(" "):
            break
        table.append(line)
    edges = {}
    for row in re.split(r"\n   \* - ", "\n".join(table))[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        if len(cells) < 4:
            raise ValueError(f"{path}: port row with {len(cells)} cells: {cells[0]}")
        if cells[0] == "Port":
            continue
        for name in re.findall(r"``([A-Za-z_0-9]+)(?:\[[0-9:]+\])?``", cells[0]):
            edges[name] = cells[3]
    if not edges:
        raise ValueError(f"{path}: no ports in the Cluster ports table")
    return edges


def liberty_pins(path):
    text = open(path).read()
    pins = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * UNITS), round(y0 * UNITS), round(x1 * UNITS), round(y1 * UNITS))


def main():
    lef_path = sys.argv[1]
    liberty_paths = [path for path in sys.argv[2:] if path.endswith(".lib")]
    spec_paths = [path for path in sys.argv[2:] if not path.endswith(".lib")]
    if len(spec_paths) != 1:
        sys.exit("usage: check_abstract.py LEF [LIBERTY ...] INTERFACE_RST")
    spec_path = spec_paths[0]
    abstract, _ = lef_abstract.read(lef_path)
    edges = spec_edges(spec_path)
    errors = []

    # signal pins
    placed = {}
    for name, pin in abstract.pins.items():
        if name in SUPPLIES:
            continue
        base = re.sub(r"\[[0-9]+\]$", "", name)
        if not pin["rects"]:
            errors.append(f"{name}: no shape")
            continue
        layers = {rect[0] for rect in pin["rects"]}
        if not layers <= SIGNAL_LAYERS:
            errors.append(f"{name}: on {sorted(layers)}, outside M1 to M7")
        sides = {lef_abstract.pin_edge(abstract, rect) for rect in pin["rects"]}
        if len(sides) != 1 or None in sides:
            errors.append(f"{name}: not on exactly one die edge ({sorted(map(str, sides))})")
            continue
        side = sides.pop()
        placed.setdefault(base, set()).add(side)
        if base not in edges:
            errors.append(f"{name}: not in the specification's port table")
        elif edges[base] != side:
            errors.append(f"{name}: on the {side} edge, specified {edges[base]}")
    for base in sorted(set(edges) - set(placed)):
        errors.append(f"{base}: specified but no pin in the abstract")

    # supplies
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            errors.append(f"{name}: no pin")
            continue
        if pin["use"] != use:
            errors.append(f"{name}: USE {pin['use']}, not {use}")
        layers = {rect[0] for rect in pin["rects"]}
        if not layers or not layers <= SUPPLY_LAYERS:
            errors.append(f"{name}: on {sorted(layers)}, not on M8 and M9 alone")

    # obstructions: the die on every layer, less the pins and their gap
    width, height = abstract.size
    die = db.Region(box(0, 0, width, height))
    for layer in OBSTRUCTED_LAYERS:
        obstruction = db.Region()
        for rect in abstract.obstructions.get(layer, []):
            obstruction.insert(box(*rect))
        if obstruction.is_empty():
            errors.append(f"OBS: none on {layer}")
            continue
        pins = db.Region()
        keep_out = db.Region()
        for pin in abstract.pins.values():
            for pin_layer, x0, y0, x1, y1 in pin["rects"]:
                if pin_layer == layer:
                    pins.insert(box(x0, y0, x1, y1))
                    keep_out.insert(box(x0 - PIN_GAP, y0 - PIN_GAP, x1 + PIN_GAP, y1 + PIN_GAP))
        over_pins = obstruction & pins
        if not over_pins.is_empty():
            errors.append(f"OBS: {layer} covers pins at {over_pins.bbox()}")
        open_area = (die - obstruction - keep_out).area() / UNITS ** 2
        if open_area > 0:
            errors.append(f"OBS: {layer} leaves {open_area:.3f} um2 open away from the pins")

    # timing views against the abstract
    directions = {name: pin["direction"].lower() for name, pin in abstract.pins.items()
                  if name not in SUPPLIES}
    # write_timing_model lists the supplies as plain inputs, so they are left out.
    for path in liberty_paths:
        pins = {name: direction for name, direction in liberty_pins(path).items() if name not in SUPPLIES}
        for name in sorted(set(directions) ^ set(pins)):
            where = "abstract" if name in directions else path
            errors.append(f"{name}: only in the {where}")
        for name in sorted(set(directions) & set(pins)):
            if directions[name] != pins[name]:
                errors.append(f"{name}: {directions[name]} in the abstract, {pins[name]} in {path}")

    signal_pins = len(abstract.pins) - len(SUPPLIES)
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(1)
    by_edge = {}
    for base, sides in placed.items():
        for side in sides:
            by_edge[side] = by_edge.get(side, 0) + 1
    print(f"{abstract.name} {width} x {height} um: {signal_pins} signal pins on their specified edges "
          f"({', '.join(f'{side} {count} ports' for side, count in sorted(by_edge.items()))}), "
          f"supplies on M8/M9, M1 to M9 obstructed but for the pins, "
          f"{len(liberty_paths)} Liberty views with the same pins")


if __name__ == "__main__":
    main()
