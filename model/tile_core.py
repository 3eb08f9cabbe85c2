"""Cycle model of one tile's compute core, from the column window to the requantizer."""

import random
from collections import Counter
from dataclasses import dataclass, field

import numpy as np

import npu_model


@dataclass
class CoreConfig:
    lanes: int = 16
    depth: int = 4
    steal: bool = True
    count_pops: bool = True
    hold: bool = True
    write_rate: float = 0.0
    write_seed: int = 1
    read_latency: int = 2
    window_buffers: int = 2
    reads_per_window: int = 2


@dataclass
class CoreResult:
    cycles: int
    steps: int
    pushed: int
    stalls: Counter = field(default_factory=Counter)
    writes: int = 0
    sums: list = field(default_factory=list)

    @property
    def steps_per_cycle(self):
        return self.steps / self.cycles


class StepSource:
    """Nonzero pairs offered to each lane in each step of each pixel group."""

    def __init__(self, layer, tile, groups, rounds):
        self.cblocks = layer.cblocks
        self.groups = groups
        self.padded = npu_model.padded_image(layer)
        self.weights, _, _ = npu_model.read_records(layer.records, layer.cblocks, layer.ochan)
        self.pixel_groups = []
        for q in rounds:
            p = 4 * q + tile
            for oc in range(layer.ochan):
                for orow in range(2):
                    for pg in range(layer.width // self.groups):
                        self.pixel_groups.append((q, oc, 2 * p + orow, pg))
        self.steps = 9 * layer.cblocks
        self.cache_index = -1
        self.cache = None

    def offers(self, index):
        if index != self.cache_index:
            self.cache = self._build(index)
            self.cache_index = index
        return self.cache

    def _build(self, index):
        _, oc, row, pg = self.pixel_groups[index]
        count = self.groups
        columns = count * pg + np.arange(count)

        # padded row row+kr is input row row+kr-1, likewise for columns
        steps = []
        for s in range(self.steps):
            kc = s % 3
            kr, b = divmod(s // 3, self.cblocks)
            activation = self.padded[row + kr, columns + kc, 8 * b:8 * b + 8]
            weight = self.weights[oc, kr, kc, 8 * b:8 * b + 8]
            products = (activation * weight).reshape(4 * count, 2)
            keep = ((activation != 0) & (weight != 0)).reshape(4 * count, 2)
            lanes = []
            for lane in range(4 * count):
                lanes.append([int(products[lane, j]) for j in range(2) if keep[lane, j]])
            steps.append(lanes)
        return steps

    def pixel(self, index, group):
        _, oc, row, pg = self.pixel_groups[index]
        return oc, row, self.groups * pg + group


def arbitrate(lengths, steal=True):
    """FIFO entry taken by each lane this cycle, as (owner lane, position) or None."""
    sources = [(lane, 0) if length else None for lane, length in enumerate(lengths)]
    if not steal:
        return sources
    for base in range(0, len(lengths), 4):
        robbed = set()
        for offset in range(4):
            if lengths[base + offset]:
                continue
            for distance in (1, 2, 3):
                victim = base + (offset + distance) % 4
                if lengths[victim] >= 2 and victim not in robbed:
                    robbed.add(victim)
                    sources[base + offset] = (victim, 1)
                    break
    return sources


def simulate(layer, tile, config, rounds=None):
    """Run the core over the given rounds of a tile and check its sums."""
    lanes = config.lanes
    groups = lanes // 4
    depth = config.depth
    assert lanes % 4 == 0 and layer.width % groups == 0
    if rounds is None:
        rounds = range(layer.rounds)
    source = StepSource(layer, tile, groups, rounds)
    steps_per_group = source.steps
    windows_per_group = 3 * layer.cblocks
    total_steps = len(source.pixel_groups) * steps_per_group
    total_windows = len(source.pixel_groups) * windows_per_group
    total_pixels = len(source.pixel_groups) * groups

    fifo = [[] for _ in range(lanes)]
    stage1 = [None] * lanes
    stage2 = [None] * lanes
    adder = []
    acc = [[0, 0] for _ in range(groups)]
    inflight = [[0, 0] for _ in range(groups)]
    multiplied = []

    step = 0
    fetch = 0
    reads = 0
    ready = {}
    requant = 0
    result = CoreResult(cycles=0, steps=total_steps, pushed=0)
    writes = random.Random(config.write_seed)

    cycle = 0
    while requant < total_pixels:
        assert cycle < 100 * total_steps + 1000, "core model hangs"
        step_start = step
        requant_start = requant

        # owner pops and thefts
        lengths = [len(entries) for entries in fifo]
        sources = arbitrate(lengths, config.steal)
        taken = [None] * lanes
        removed = [0] * lanes
        robbed = []
        for lane, source_entry in enumerate(sources):
            if source_entry is None:
                continue
            owner, position = source_entry
            taken[lane] = fifo[owner][position]
            removed[owner] += 1
            if position:
                robbed.append(owner)

        # bank write and window fetch
        write = writes.random() < config.write_rate
        if write:
            result.writes += 1
        elif fetch < total_windows:
            free = fetch < config.window_buffers or \
                step_start >= 3 * (fetch - config.window_buffers + 1)
            if free:
                reads += 1
                if reads == config.reads_per_window:
                    ready[fetch] = cycle + config.read_latency
                    fetch += 1
                    reads = 0

        # step issue
        pushes = None
        if step_start < total_steps:
            index, s = divmod(step_start, steps_per_group)
            window = step_start // 3
            if ready.get(window, cycle + 1) > cycle:
                result.stalls["window"] += 1
            elif s == 0 and config.hold and requant_start < (index - 1) * groups:
                result.stalls["hold"] += 1
            else:
                offered = source.offers(index)[s]
                fits = True
                for lane in range(lanes):
                    left = lengths[lane] - (removed[lane] if config.count_pops else 0)
                    if left + len(offered[lane]) > depth:
                        fits = False
                        break
                if fits:
                    pushes = offered
                    step += 1
                else:
                    result.stalls["fifo"] += 1

        # requantizer takes the next finished pixel in order
        clear = None
        if requant_start < total_pixels:
            index, group = divmod(requant_start, groups)
            tag = index & 1
            last_issued = (index + 1) * steps_per_group <= step_start
            if last_issued and inflight[group][tag] == 0:
                oc, row, column = source.pixel(index, group)
                result.sums.append((oc, row, column, acc[group][tag]))
                clear = (group, tag)
                requant += 1

        # end of cycle: accumulators, adder stage, multipliers, FIFOs
        for group, tag, total, count in adder:
            acc[group][tag] += total
            inflight[group][tag] -= count
        if clear is not None:
            acc[clear[0]][clear[1]] = 0
        sums = {}
        for lane in range(lanes):
            entry = stage2[lane]
            if entry is not None:
                key = (lane // 4, entry[0])
                total, count = sums.get(key, (0, 0))
                sums[key] = (total + entry[2], count + 1)
        adder = [(key[0], key[1], total, count) for key, (total, count) in sums.items()]
        stage2 = stage1
        stage1 = taken
        for lane in range(lanes):
            if taken[lane] is not None:
                multiplied[taken[lane][1]] += 1
        for victim in robbed:
            del fifo[victim][1]
        for lane in range(lanes):
            if lengths[lane]:
                fifo[lane].pop(0)
        if pushes is not None:
            index = step_start // steps_per_group
            tag = index & 1
            for lane in range(lanes):
                for product in pushes[lane]:
                    fifo[lane].append((tag, len(multiplied), product))
                    multiplied.append(0)
                    inflight[lane // 4][tag] += 1
                    result.pushed += 1
            for lane in range(lanes):
                assert len(fifo[lane]) <= depth, "FIFO overflow"

        cycle += 1

    result.cycles = cycle
    assert all(count == 1 for count in multiplied), "a pair was not multiplied exactly once"
    assert all(not entries for entries in fifo)
    return result


def check_sums(layer, result):
    """Compare the requantizer's sums and their order with the functional model."""
    expected = npu_model.accumulators(layer)
    previous = None
    mismatches = 0
    for oc, row, column, total in result.sums:
        if total != expected[row, column, oc]:
            mismatches += 1
        key = (row // 2 // 4, oc, row % 2, column)
        assert previous is None or key > previous, "requantizer out of pixel order"
        previous = key
    return mismatches
