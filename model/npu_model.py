#!/usr/bin/env python3
"""Bit-exact reference model of one cluster layer."""

import argparse
import os
import sys
from dataclasses import dataclass

# one thread is plenty for arrays this small
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.dont_write_bytecode = True

import numpy as np  # noqa: E402

TILES = 4
STEP_BITS = 64


def filter_words(cblocks):
    return (9 * cblocks + 3) // 4


def record_words(cblocks):
    return 1 + filter_words(cblocks)


def step_index(kr, b, kc, cblocks):
    return (kr * cblocks + b) * 3 + kc


@dataclass
class Layer:
    width: int
    cblocks: int
    ochan: int
    rounds: int
    pool: bool
    relu: bool
    half_channels: int
    image: np.ndarray
    records: list

    @property
    def height(self):
        return 8 * self.rounds

    @property
    def channels(self):
        return 8 * self.cblocks

    def check(self):
        assert self.width % 4 == 0 and self.width > 0
        assert (self.width // 4) * self.cblocks <= 32
        assert 1 <= self.cblocks <= 8
        assert 1 <= self.ochan <= 256
        assert self.image.shape == (self.height, self.width, self.channels)
        assert len(self.records) == self.ochan * record_words(self.cblocks)


# Channel records

def make_records(weights, scale, shift):
    """Records from weights[oc, kr, kc, channel], scale[oc] and shift[oc]."""
    ochan, _, _, channels = weights.shape
    cblocks = channels // 8
    words = []
    for oc in range(ochan):
        assert 0 <= int(scale[oc]) < 1 << 16
        assert 0 <= int(shift[oc]) <= 47
        words.append(int(scale[oc]) | int(shift[oc]) << 16)
        steps = [0] * (4 * filter_words(cblocks))
        for kr in range(3):
            for b in range(cblocks):
                for kc in range(3):
                    value = 0
                    for c in range(8):
                        value |= (int(weights[oc, kr, kc, 8 * b + c]) & 0xFF) << (8 * c)
                    steps[step_index(kr, b, kc, cblocks)] = value
        for i in range(filter_words(cblocks)):
            word = 0
            for j in range(4):
                word |= steps[4 * i + j] << (STEP_BITS * j)
            words.append(word)
    return words


def read_records(records, cblocks, ochan):
    """Weights, scale and shift back from the records."""
    weights = np.zeros((ochan, 3, 3, 8 * cblocks), dtype=np.int64)
    scale = np.zeros(ochan, dtype=np.int64)
    shift = np.zeros(ochan, dtype=np.int64)
    size = record_words(cblocks)
    for oc in range(ochan):
        param = records[oc * size]
        scale[oc] = param & 0xFFFF
        shift[oc] = (param >> 16) & 0x3F
        for kr in range(3):
            for b in range(cblocks):
                for kc in range(3):
                    s = step_index(kr, b, kc, cblocks)
                    word = records[oc * size + 1 + s // 4]
                    value = (word >> (STEP_BITS * (s % 4))) & ((1 << STEP_BITS) - 1)
                    for c in range(8):
                        byte = (value >> (8 * c)) & 0xFF
                        weights[oc, kr, kc, 8 * b + c] = byte - 256 if byte > 127 else byte
    return weights, scale, shift


# Convolution and requantization

def padded_image(layer):
    image = layer.image.astype(np.int64)
    return np.pad(image, ((1, 1), (1, 1), (0, 0)))


def accumulators(layer):
    """Exact sums acc[row, column, oc] over the whole image."""
    weights, _, _ = read_records(layer.records, layer.cblocks, layer.ochan)
    padded = padded_image(layer)
    acc = np.zeros((layer.height, layer.width, layer.ochan), dtype=np.int64)
    for kr in range(3):
        for kc in range(3):
            window = padded[kr:kr + layer.height, kc:kc + layer.width, :]
            acc += window @ weights[:, kr, kc, :].T
    assert np.all(np.abs(acc) < 1 << 31)
    return acc


def requantize(acc, scale, shift, relu):
    """Scale, round, shift and clamp acc[..., oc] with per-channel parameters."""
    prod = acc * scale
    assert np.all(np.abs(prod) < 1 << 46)
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    value = (prod + rounding) >> shift
    low = 0 if relu else -128
    return np.clip(value, low, 127)


def outputs(layer):
    """Results y[row, column, oc] of the layer, after pooling when set."""
    _, scale, shift = read_records(layer.records, layer.cblocks, layer.ochan)
    y = requantize(accumulators(layer), scale, shift, layer.relu)
    if layer.pool:
        y = y.reshape(layer.height // 2, 2, layer.width // 2, 2, layer.ochan).max(axis=(1, 3))
    return y


# Result beats

def pack_row(values):
    beats = []
    for first in range(0, len(values), 8):
        beat = 0
        for i, value in enumerate(values[first:first + 8]):
            beat |= (int(value) & 0xFF) << (8 * i)
        beats.append(beat)
    return beats


def tile_rows(layer, tile, y=None):
    """The result rows of a tile in the order sent, over the whole layer."""
    if y is None:
        y = outputs(layer)
    rows = []
    for q in range(layer.rounds):
        p = 4 * q + tile
        for oc in range(layer.ochan):
            if layer.pool:
                rows.append(y[p, :, oc])
            else:
                rows.append(y[2 * p, :, oc])
                rows.append(y[2 * p + 1, :, oc])
    return rows


def tile_beats(layer, tile, y=None):
    beats = []
    for row in tile_rows(layer, tile, y):
        beats.extend(pack_row(row))
    return beats


def beats_per_tile(layer):
    if layer.pool:
        return layer.rounds * layer.ochan * ((layer.width // 2 + 7) // 8)
    return layer.rounds * layer.ochan * 2 * ((layer.width + 7) // 8)


def offered_pairs_per_tile(layer):
    return layer.rounds * layer.ochan * 2 * layer.width * 9 * layer.channels


def image_words(layer):
    words = []
    for r in range(layer.height):
        for c in range(layer.width):
            for b in range(layer.cblocks):
                word = 0
                for i in range(8):
                    word |= (int(layer.image[r, c, 8 * b + i]) & 0xFF) << (8 * i)
                words.append(word)
    return words


def layer_words(layer):
    mode = int(layer.pool) | int(layer.relu) << 1
    words = [
        layer.width,
        layer.cblocks,
        layer.ochan,
        layer.rounds,
        mode,
        layer.half_channels,
        len(image_words(layer)),
        len(layer.records),
    ]
    words += [beats_per_tile(layer)] * TILES
    words.append(offered_pairs_per_tile(layer))
    words += [0] * 3
    return words


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="npu_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    cases = commands.add_parser("cases", help="write the bench vectors to tests/cases")
    cases.add_argument("--out", default=None)

    selftest = commands.add_parser("selftest", help="check the model against a direct convolution")
    selftest.add_argument("--fault", default=None,
                          help="inject a fault to show that the self-test catches it")

    study = commands.add_parser("study", help="throughput study of the tile core")
    study.add_argument("--seeds", type=int, default=6)
    study.add_argument("--ochan", type=int, default=8)
    study.add_argument("--only", default=None, help="run one table (lanes, mechanisms, changes)")

    core = commands.add_parser("core", help="cycle model of one tile on a case")
    core.add_argument("case")
    core.add_argument("--write-rate", type=float, default=0.0)

    args = parser.parse_args(argv)
    if args.command == "cases":
        import make_cases
        return make_cases.write_all(args.out)
    if args.command == "selftest":
        import selftest as tests
        return tests.run(args.fault)
    if args.command == "study":
        import study as throughput
        return throughput.run(args.seeds, args.ochan, args.only)
    if args.command == "core":
        import make_cases
        return make_cases.run_core(args.case, args.write_rate)
    return 1


if __name__ == "__main__":
    sys.exit(main())
