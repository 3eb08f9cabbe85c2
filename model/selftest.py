"""Self-test of the reference model against direct computation from the interface rules."""

import functools
import os
import traceback

import numpy as np

import make_cases
import npu_model
import tile_core


# Direct reference, written from the rules without the model's code

def direct_beats(geometry, image, weights, scale, shift):
    width = geometry["width"]
    rounds = geometry["rounds"]
    height = 8 * rounds
    channels = image.shape[2]
    low = 0 if geometry["relu"] else -128

    def pixel(r, c, ch):
        if 0 <= r < height and 0 <= c < width:
            return int(image[r, c, ch])
        return 0

    def result(oc, r, c):
        total = 0
        for kr in range(3):
            for kc in range(3):
                for ch in range(channels):
                    total += pixel(r + kr - 1, c + kc - 1, ch) * int(weights[oc, kr, kc, ch])
        prod = total * int(scale[oc])
        s = int(shift[oc])
        value = prod if s == 0 else (prod + (1 << (s - 1))) >> s
        return min(max(value, low), 127)

    beats = []
    for tile in range(4):
        tile_beats = []
        for q in range(rounds):
            p = 4 * q + tile
            for oc in range(weights.shape[0]):
                rows = []
                if geometry["pool"]:
                    y0 = [result(oc, 2 * p, c) for c in range(width)]
                    y1 = [result(oc, 2 * p + 1, c) for c in range(width)]
                    rows.append([max(y0[2 * x], y0[2 * x + 1], y1[2 * x], y1[2 * x + 1])
                                 for x in range(width // 2)])
                else:
                    rows.append([result(oc, 2 * p, c) for c in range(width)])
                    rows.append([result(oc, 2 * p + 1, c) for c in range(width)])
                for values in rows:
                    count = (len(values) + 7) // 8
                    for j in range(count):
                        beat = 0
                        for i in range(8):
                            x = 8 * j + i
                            if x < len(values):
                                beat |= (values[x] % 256) << (8 * i)
                        tile_beats.append(beat)
        beats.append(tile_beats)
    return beats


def random_layer(rng):
    while True:
        width = int(rng.choice([4, 8, 12, 16]))
        cblocks = int(rng.integers(1, 4))
        if (width // 4) * cblocks <= 32:
            break
    ochan = int(rng.integers(1, 6))
    rounds = int(rng.integers(1, 3))
    geometry = make_cases.geometry_of(width, cblocks, ochan, rounds, rng.integers(2), rng.integers(2),
                                      int(rng.integers(1, ochan + 1)))
    image = make_cases.sparse_int8(rng, (8 * rounds, width, 8 * cblocks), rng.uniform(0.2, 0.9))
    weights = make_cases.sparse_int8(rng, (ochan, 3, 3, 8 * cblocks), rng.uniform(0.0, 0.5))
    scale = rng.integers(0, 1 << 16, ochan)
    shift = rng.integers(0, 48, ochan)
    shift[rng.random(ochan) < 0.3] = int(rng.integers(10, 24))
    shift[0] = 0
    return make_cases.build_layer(geometry, image, weights, scale, shift), geometry, image, weights, scale, shift


# Checks

def check_convolution():
    rng = np.random.default_rng(7)
    for _ in range(8):
        layer, geometry, image, weights, scale, shift = random_layer(rng)
        expected = direct_beats(geometry, image, weights, scale, shift)
        for tile in range(4):
            beats = npu_model.tile_beats(layer, tile)
            assert beats == expected[tile], f"tile {tile} beats differ from the direct convolution"
            assert len(beats) == npu_model.layer_words(layer)[8 + tile]


def check_records():
    rng = np.random.default_rng(8)
    for cblocks in (1, 2, 3, 8):
        ochan = 3
        weights = make_cases.sparse_int8(rng, (ochan, 3, 3, 8 * cblocks), 0.3)
        scale = rng.integers(0, 1 << 16, ochan)
        shift = rng.integers(0, 48, ochan)
        records = npu_model.make_records(weights, scale, shift)
        size = 1 + (9 * cblocks + 3) // 4
        assert len(records) == ochan * size
        for oc in range(ochan):
            assert records[oc * size] == int(scale[oc]) | int(shift[oc]) << 16
            filled = set()
            for kr in range(3):
                for b in range(cblocks):
                    for kc in range(3):
                        s = (kr * cblocks + b) * 3 + kc
                        filled.add(s)
                        word = records[oc * size + 1 + s // 4]
                        for c in range(8):
                            byte = (word >> (64 * (s % 4) + 8 * c)) & 0xFF
                            assert byte == int(weights[oc, kr, kc, 8 * b + c]) % 256, \
                                f"weight of step {s}, channel {8 * b + c} misplaced"
            for s in range(4 * (size - 1)):
                if s not in filled:
                    word = records[oc * size + 1 + s // 4]
                    assert (word >> (64 * (s % 4))) & ((1 << 64) - 1) == 0, f"step {s} past the end is not zero"
        back = npu_model.read_records(records, cblocks, ochan)
        assert np.array_equal(back[0], weights) and np.array_equal(back[1], scale)
        assert np.array_equal(back[2], shift)


def check_image_words():
    rng = np.random.default_rng(9)
    layer = random_layer(rng)[0]
    words = npu_model.image_words(layer)
    assert len(words) == 8 * layer.rounds * layer.width * layer.cblocks
    for r in range(layer.height):
        for c in range(layer.width):
            for ch in range(layer.channels):
                b, i = divmod(ch, 8)
                word = words[(r * layer.width + c) * layer.cblocks + b]
                assert (word >> (8 * i)) & 0xFF == int(layer.image[r, c, ch]) % 256


def check_arbitration():
    examples = [
        ([3, 0, 0, 0], [(0, 0), (0, 1), None, None]),
        ([0, 2, 0, 2], [(1, 1), (1, 0), (3, 1), (3, 0)]),
        ([0, 0, 2, 2], [(2, 1), (3, 1), (2, 0), (3, 0)]),
        ([1, 0, 0, 5], [(0, 0), (3, 1), None, (3, 0)]),
        ([0, 0, 0, 0, 2, 0, 0, 0], [None, None, None, None, (4, 0), (4, 1), None, None]),
    ]
    for lengths, expected in examples:
        got = tile_core.arbitrate(lengths)
        assert got == expected, f"arbitration of {lengths}: {got}, expected {expected}"
    assert tile_core.arbitrate([3, 0, 0, 0], steal=False) == [(0, 0), None, None, None]


def check_core():
    rng = np.random.default_rng(10)
    configs = [
        tile_core.CoreConfig(),
        tile_core.CoreConfig(steal=False),
        tile_core.CoreConfig(depth=2),
        tile_core.CoreConfig(count_pops=False),
        tile_core.CoreConfig(write_rate=0.3),
    ]
    for index in range(6):
        layer = random_layer(rng)[0]
        for config in configs:
            tile = index % 4
            result = tile_core.simulate(layer, tile, config)
            assert tile_core.check_sums(layer, result) == 0, f"core sums differ, {config}"
            assert len(result.sums) == layer.rounds * layer.ochan * 2 * layer.width
    for lanes, width in ((12, 12), (20, 20)):
        geometry = make_cases.geometry_of(width, 1, 2, 1, 0, 0, 2)
        image = make_cases.sparse_int8(rng, (8, width, 8), 0.5)
        weights = make_cases.nonzero_int8(rng, (2, 3, 3, 8))
        layer = make_cases.build_layer(geometry, image, weights, np.ones(2, int), np.ones(2, int))
        result = tile_core.simulate(layer, 1, tile_core.CoreConfig(lanes=lanes))
        assert tile_core.check_sums(layer, result) == 0, f"core sums differ at {lanes} lanes"


def check_hold():
    # the stream case has a dense pixel group, an empty one and a dense one in a row
    layer = make_cases.stream()
    result = tile_core.simulate(layer, 2, tile_core.CoreConfig(lanes=make_cases.LANES))
    assert tile_core.check_sums(layer, result) == 0, "sums corrupted across an empty pixel group"
    assert result.stalls["hold"] > 0, "the case no longer reaches the hold"

    # At 16 lanes the fourth sum is taken a cycle later, so the same pattern
    # corrupts the sums of tile 2 without the hold.
    rng = np.random.default_rng(5)
    geometry = make_cases.geometry_of(12, 1, 6, 2, 1, 1, 6)
    image = make_cases.sparse_int8(rng, (16, 12, 8), 0.5)
    image[11:13, 7:12] = 0
    image[13, 7:12] = make_cases.nonzero_int8(rng, (5, 8))
    image[12:15, 0:5] = 0
    image[12:15, 5:9] = make_cases.nonzero_int8(rng, (3, 4, 8))
    weights = make_cases.nonzero_int8(rng, (6, 3, 3, 8))
    layer = make_cases.finish_layer(rng, geometry, image, weights)
    held = tile_core.simulate(layer, 2, tile_core.CoreConfig(lanes=16))
    assert tile_core.check_sums(layer, held) == 0, "sums corrupted across an empty pixel group at 16 lanes"
    unheld = tile_core.simulate(layer, 2, tile_core.CoreConfig(lanes=16, hold=False))
    assert tile_core.check_sums(layer, unheld) > 0, "the 16-lane pattern no longer needs the hold"


def check_case_files():
    root = os.path.join(make_cases.ROOT, "tests", "cases")
    for name, build in make_cases.CASES.items():
        directory = os.path.join(root, name)
        assert os.path.isdir(directory), f"{directory} is missing, run the cases command"
        layer, registers = make_cases.read_case(directory)
        assert registers == npu_model.layer_words(layer)
        make_cases.check_lanes(name, layer)
        built = build()
        assert layer.records == built.records and np.array_equal(layer.image, built.image), \
            f"{name} differs from its generator"
        y = npu_model.outputs(layer)
        for tile in range(4):
            expect = make_cases.read_hex(os.path.join(directory, f"expect_{tile}.hex"))
            assert expect == npu_model.tile_beats(layer, tile, y), f"{name} expect_{tile}.hex is stale"
            with open(os.path.join(directory, f"expect_{tile}.hex")) as handle:
                assert handle.readline().rstrip() == make_cases.HEADER


CHECKS = [
    ("convolution, requantization and packing", check_convolution),
    ("record layout", check_records),
    ("image words", check_image_words),
    ("steal arbitration", check_arbitration),
    ("core sums and exactly-once", check_core),
    ("hold across an empty pixel group", check_hold),
    ("case files", check_case_files),
]


# Injected faults

def inject(fault):
    if fault == "records":
        npu_model.step_index = lambda kr, b, kc, cblocks: (kc * cblocks + b) * 3 + kr
    elif fault == "rounding":
        def truncating(acc, scale, shift, relu):
            return np.clip((acc * scale) >> shift, 0 if relu else -128, 127)
        npu_model.requantize = truncating
    elif fault == "packing":
        npu_model.pack_row = lambda values: [sum((int(v) & 0xFF) << (8 * (7 - i)) for i, v in enumerate(values[j:j + 8]))
                                             for j in range(0, len(values), 8)]
    elif fault == "hold":
        tile_core.CoreConfig = functools.partial(tile_core.CoreConfig, hold=False)
    elif fault == "theft":
        original = tile_core.arbitrate
        tile_core.arbitrate = lambda lengths, steal=True: [
            (source[0], 0) if source else None for source in original(lengths, steal)]
    else:
        raise SystemExit(f"unknown fault {fault}, use records, rounding, packing, hold or theft")


def run(fault=None):
    if fault:
        inject(fault)
        print(f"fault injected: {fault}")
    failures = 0
    for name, check in CHECKS:
        try:
            check()
            print(f"ok    {name}")
        except AssertionError as error:
            failures += 1
            detail = str(error) or traceback.format_exc(limit=1).strip().splitlines()[-1]
            print(f"FAIL  {name}: {detail}")
    print("selftest passed" if failures == 0 else f"selftest failed: {failures} of {len(CHECKS)} checks")
    return 1 if failures else 0
