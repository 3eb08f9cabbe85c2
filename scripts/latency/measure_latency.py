#!/usr/bin/env python3
"""Measure per-tile latencies from the probe lines of a bench run.

West beat to bank write: the n-th activation beat that names tile k is paired
with the n-th edge at which tile k's banks are written. Tile result register
to east edge: the n-th result beat at tile k's port is paired with the n-th
beat in slot k of the east bus. Both counts must be equal for all four tiles
and within the limits (5 and 4 edges).
"""
import re
import sys

WEST_LIMIT = 5
EAST_LIMIT = 4


def fail(message):
    print(f"LATENCY FAIL: {message}")
    sys.exit(1)


def main(log_path, period_ns):
    acts = {tile: [] for tile in range(4)}
    bank_edges = {tile: [] for tile in range(4)}
    tile_results = {tile: [] for tile in range(4)}
    east_results = {tile: [] for tile in range(4)}
    tile_pattern = re.compile(r"u_tile(\d)\b")

    with open(log_path) as log:
        for line in log:
            if not line.startswith("LATENCY "):
                continue
            try:
                fields = line.split()
                kind = fields[1]
                time_ns = float(fields[2])
                if kind == "ACT":
                    dest = int(fields[3], 16)
                    for tile in range(4):
                        if dest >> tile & 1:
                            acts[tile].append(time_ns)
                elif kind == "EAST":
                    east_results[int(fields[3])].append(time_ns)
                elif kind in ("TILERES", "BANKW"):
                    match = tile_pattern.search(fields[3])
                    if not match:
                        fail(f"no tile instance in path: {line.strip()}")
                    tile = int(match.group(1))
                    if kind == "TILERES":
                        tile_results[tile].append(time_ns)
                    elif not bank_edges[tile] or bank_edges[tile][-1] != time_ns:
                        bank_edges[tile].append(time_ns)
                else:
                    fail(f"unparsed line: {line.strip()}")
            except (IndexError, ValueError, KeyError):
                fail(f"unparsed line: {line.strip()}")

    west = {}
    east = {}
    for tile in range(4):
        if not acts[tile] or len(acts[tile]) != len(bank_edges[tile]):
            fail(f"tile {tile}: {len(acts[tile])} beats but {len(bank_edges[tile])} bank-write edges")
        if not tile_results[tile] or len(tile_results[tile]) != len(east_results[tile]):
            fail(f"tile {tile}: {len(tile_results[tile])} tile results but {len(east_results[tile])} east beats")
        west[tile] = {round((write - beat) / period_ns) + 1 for beat, write in zip(acts[tile], bank_edges[tile])}
        east[tile] = {round((out - result) / period_ns) for result, out in zip(tile_results[tile], east_results[tile])}
        print(f"tile {tile}: west beat to bank write {sorted(west[tile])} edges over {len(acts[tile])} beats, "
              f"result register to east edge {sorted(east[tile])} edges over {len(tile_results[tile])} beats")

    west_values = set().union(*west.values())
    east_values = set().union(*east.values())
    if len(west_values) != 1 or len(east_values) != 1:
        fail(f"latencies differ: west {sorted(west_values)}, east {sorted(east_values)}")
    west_latency = west_values.pop()
    east_latency = east_values.pop()
    if west_latency > WEST_LIMIT or east_latency > EAST_LIMIT:
        fail(f"over the limit: west {west_latency} (limit {WEST_LIMIT}), east {east_latency} (limit {EAST_LIMIT})")
    print(f"LATENCY PASS: west {west_latency} edges, east {east_latency} edges, equal for all four tiles")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: measure_latency.py LOG PERIOD_NS")
    try:
        main(sys.argv[1], float(sys.argv[2]))
    except OSError as error:
        fail(f"cannot read the log: {error}")
