"""Throughput of the tile core on the 3x3, 64-channel layer with 55% zero activations."""

import statistics
import time

import numpy as np

import npu_model
import tile_core
from make_cases import sparse_int8

CBLOCKS = 8
ZERO_ACTIVATIONS = 0.55
TILE = 1
TARGET_PAIRS_16 = 27.0
WIDTHS = {16: 16, 12: 24, 20: 20}


def study_layer(seed, width, ochan):
    """One round of the layer. Rows wider than a row slot are allowed here."""
    rng = np.random.default_rng(seed)
    image = sparse_int8(rng, (8, width, 8 * CBLOCKS), ZERO_ACTIVATIONS)
    weights = rng.integers(-128, 128, (ochan, 3, 3, 8 * CBLOCKS))
    ones = np.ones(ochan, dtype=np.int64)
    records = npu_model.make_records(weights, ones, ones)
    return npu_model.Layer(width, CBLOCKS, ochan, 1, False, False, ochan,
                           image.astype(np.int64), records)


def measure(config, seeds, ochan):
    width = WIDTHS[config.lanes]
    rates = []
    for seed in seeds:
        layer = study_layer(seed, width, ochan)
        config.write_seed = seed
        result = tile_core.simulate(layer, TILE, config)
        assert tile_core.check_sums(layer, result) == 0, "core sums differ from the functional model"
        rates.append(result.steps_per_cycle)
    return rates


def row(label, config, seeds, ochan):
    rates = measure(config, seeds, ochan)
    scale = 2 * config.lanes
    target = TARGET_PAIRS_16 * config.lanes / 16
    mean = statistics.mean(rates)
    low = min(rates)
    verdict = "yes" if low * scale >= target else "no"
    return [label, str(config.lanes), f"{mean:.3f}", f"{low:.3f}",
            f"{mean * scale:.1f}", f"{low * scale:.1f}", f"{target:.2f}", verdict]


def print_table(title, rows):
    header = ["Configuration", "Lanes", "Steps/cycle", "Worst seed",
              "Pairs/cycle", "Worst seed", "Target", "Met"]
    print(title)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [header] + rows:
        print(f"   * - {line[0]}")
        for cell in line[1:]:
            print(f"     - {cell}")
    print()


def run(seed_count, ochan, only=None):
    seeds = range(1, seed_count + 1)
    Config = tile_core.CoreConfig
    start = time.time()

    if only in (None, "lanes"):
        rows = [row(f"Plan, {lanes} lanes, WIDTH {WIDTHS[lanes]}", Config(lanes=lanes), seeds, ochan)
                for lanes in (16, 12, 20)]
        print_table("Lane counts", rows)

    if only in (None, "mechanisms"):
        cases = [
            ("Plan", Config()),
            ("No stealing", Config(steal=False)),
            ("This cycle's pops not counted", Config(count_pops=False)),
            ("No stealing, pops not counted", Config(steal=False, count_pops=False)),
            ("FIFO depth 2", Config(depth=2)),
            ("FIFO depth 8", Config(depth=8)),
            ("Row writes, 0.1 a cycle", Config(write_rate=0.1)),
            ("Row writes, 0.25 a cycle", Config(write_rate=0.25)),
            ("Row writes, 0.4 a cycle", Config(write_rate=0.4)),
        ]
        print_table("Mechanisms at 16 lanes", [row(label, config, seeds, ochan) for label, config in cases])

    if only in (None, "changes"):
        cases = [
            ("Three window buffers", Config(window_buffers=3)),
            ("Three window buffers, row writes 0.25", Config(window_buffers=3, write_rate=0.25)),
            ("Three window buffers, row writes 0.4", Config(window_buffers=3, write_rate=0.4)),
            ("Bank read latency 1, row writes 0.25", Config(read_latency=1, write_rate=0.25)),
            ("Bank read latency 1, row writes 0.4", Config(read_latency=1, write_rate=0.4)),
            ("Bank read latency 3", Config(read_latency=3)),
            ("Bank read latency 3, three window buffers", Config(read_latency=3, window_buffers=3)),
        ]
        print_table("Window changes at 16 lanes", [row(label, config, seeds, ochan) for label, config in cases])

    print(f"{len(seeds)} seeds, {ochan} output channels, tile {TILE}, {time.time() - start:.0f} s")
    return 0
