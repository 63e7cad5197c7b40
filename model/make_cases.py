#!/usr/bin/env python3
# ============================================================================
# make_cases.py: writes the bench's stimulus and expected case files
# ============================================================================

import collections
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hge_model as hge
import queue_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases")

# Stimulus operations
OP_BATCH = 0x01
OP_LOAD = 0x02
OP_WRITE = 0x03
OP_READ = 0x04
OP_DRAIN = 0x05
OP_SECTION = 0x06
OP_CORE_RESET = 0x07
OP_CFG_RESET = 0x08
OP_IDLE = 0x09
OP_MARK = 0x0A

# Expected kinds
KIND_SAMPLE = 0x01
KIND_SECTION = 0x02

MASK32 = hge.MASK32
MASK64 = (1 << 64) - 1
TRAFFIC_COUNTERS = (hge.REG_CANDIDATES, hge.REG_SURVIVORS, hge.REG_SAMPLES)
EVENT_COUNTERS = (hge.REG_BRICK_ERRORS, hge.REG_LOAD_DROPS)
ALL_COUNTERS = TRAFFIC_COUNTERS + EVENT_COUNTERS
W1C_BITS = hge.STATUS_BRICK_ERROR | hge.STATUS_LOAD_DROP


# ----------------------------------------------------------------------------
# Independent BF16 check
# ----------------------------------------------------------------------------

def bf16_exact(bits):
    sign = -1 if bits & 0x8000 else 1
    exponent = (bits >> 7) & 0xFF
    assert 0 < exponent < 0xFF, "BF16 result 0x%04x is not a normal number" % bits
    return sign * Fraction(128 + (bits & 0x7F)) * Fraction(2) ** (exponent - 134)


def bf16_reference(total):
    """Nearest BF16 value of total * 2^-21 by rational arithmetic, and whether it was a tie."""
    value = Fraction(abs(total), 1 << 21)
    exponent = 0
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    step = Fraction(2) ** (exponent - 7)
    count = math.floor(value / step)
    rest = value - count * step
    tie = rest == step / 2
    if rest > step / 2 or (tie and count % 2 == 1):
        count += 1
    rounded = count * step
    direction = None
    if tie:
        direction = "up" if rounded > value else "down"
    return (rounded if total > 0 else -rounded), direction


# ----------------------------------------------------------------------------
# Table contents
# ----------------------------------------------------------------------------

def finite_byte(generator):
    while True:
        byte = generator.randrange(256)
        if not hge.e4m3_is_nan(byte):
            return byte


def special_byte(generator):
    draw = generator.random()
    sign = generator.choice((0x00, 0x80))
    if draw < 0.02:
        return sign | 0x7F
    if draw < 0.17:
        return sign | generator.randint(1, 7)
    if draw < 0.22:
        return sign
    if draw < 0.27:
        return sign | 0x7E
    return finite_byte(generator)


def feature_word(generator, byte_source):
    word = 0
    for index in range(8):
        word |= byte_source(generator) << (8 * index)
    return word


def feature_tables(generator, byte_source=finite_byte):
    return [feature_word(generator, byte_source) for _ in range(2048)]


class Grid:
    """Occupancy contents to load: eight coarse planes and two fine banks."""

    def __init__(self, coarse=0, fine=0):
        self.coarse = [coarse] * 8
        self.fine = [[fine] * 256 for _ in range(2)]

    @classmethod
    def full(cls):
        return cls(MASK64, MASK64)

    @classmethod
    def random(cls, generator, coarse_density, fine_density):
        grid = cls()
        for index in range(512):
            if generator.random() < coarse_density:
                grid.coarse[index >> 6] |= 1 << (index & 63)
        for bank in range(2):
            for word in range(256):
                value = 0
                for bit in range(64):
                    if generator.random() < fine_density:
                        value |= 1 << bit
                grid.fine[bank][word] = value
        return grid

    def set_brick(self, brick):
        index = hge.coarse_index(brick)
        self.coarse[index >> 6] |= 1 << (index & 63)

    def coarse_set(self, brick):
        index = hge.coarse_index(brick)
        return (self.coarse[index >> 6] >> (index & 63)) & 1 == 1

    def set_cell(self, cell):
        brick = tuple(axis >> 2 for axis in cell)
        bit = hge.fine_bit_index(tuple(axis & 3 for axis in cell))
        self.fine[hge.brick_parity(brick)][hge.fine_word_index(brick)] |= 1 << bit

    def occupied_bricks(self):
        return [(bx, by, bz) for bz in range(8) for by in range(8) for bx in range(8)
                if self.coarse_set((bx, by, bz))]

    def fine_loads(self):
        for bank in range(2):
            for word in range(256):
                yield hge.FINE_BASE | (bank << 8) | word, self.fine[bank][word]

    def coarse_loads(self):
        for plane in range(8):
            yield hge.COARSE_BASE | plane, self.coarse[plane]


# ----------------------------------------------------------------------------
# Positions and batches
# ----------------------------------------------------------------------------

AXES = ((1, 0, 0), (0, 1, 0), (0, 0, 1))


def inside(brick):
    return all(0 <= axis < 8 for axis in brick)


def offset(brick, step):
    return tuple(a + b for a, b in zip(brick, step))


def face_neighbours(brick):
    result = []
    for axis in AXES:
        for sign in (1, -1):
            other = offset(brick, tuple(sign * a for a in axis))
            if inside(other):
                result.append(other)
    return result


def point_in_brick(generator, brick):
    return tuple(axis * 8192 + generator.randrange(8192) for axis in brick)


def point_in_cell(generator, cell):
    return tuple(axis * 2048 + generator.randrange(2048) for axis in cell)


def random_brick(generator):
    return tuple(generator.randrange(8) for _ in range(3))


def legal_points(generator, count, bricks=None, pair_chance=0.5):
    first = generator.choice(bricks) if bricks else random_brick(generator)
    choices = [first]
    if generator.random() < pair_chance:
        choices.append(generator.choice(face_neighbours(first)))
    return [point_in_brick(generator, generator.choice(choices)) for _ in range(count)]


def pack_points(generator, points, scatter=True):
    """Group points into legal batches in order; each batch is a list of four (lane, point) slots."""
    batches = []
    current = []
    for point in points:
        if len(current) == 4 or not hge.batch_is_legal(current + [point]):
            batches.append(current)
            current = []
        current.append(point)
    if current:
        batches.append(current)
    result = []
    for group in batches:
        lanes = sorted(generator.sample(range(4), len(group))) if scatter else list(range(len(group)))
        slots = [None] * 4
        for lane, point in zip(lanes, group):
            slots[lane] = point
        result.append(slots)
    return result


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------

def table_word(tables, address):
    if address < hge.FINE_BASE:
        return tables.feature[address >> 8][address & 0xFF]
    if address < hge.COARSE_BASE:
        return tables.fine[(address >> 8) & 1][address & 0xFF]
    if address < hge.UNMAPPED_BASE:
        return tables.coarse[address & 7]
    return None


class Case:

    def __init__(self, name, seed, broken_batches=False, folder=""):
        self.name = name
        self.folder = folder
        self.broken_batches = broken_batches
        self.random = random.Random(seed)
        self.block = hge.Block()
        self.stimulus = []
        self.expected = []
        self.pipeline = queue_model.Pipeline()
        self.next_tag = 0
        self.section_number = -1
        self.mark_number = 0
        self.drained = True
        self.in_flight = False
        self.bypass_sensitive = False
        self.needs_section = False
        self.traffic_exact = True
        self.events_exact = True
        self.resolutions_exact = True
        self.counts_exact = True
        self.stats = collections.Counter()
        self.section()

    # records
    def record(self, operation, argument=0, data=0):
        assert argument < (1 << 56) and data < (1 << 256)
        self.stimulus.append((operation << 312) | (argument << 256) | data)

    def section(self):
        self.section_number += 1
        self.record(OP_SECTION, self.section_number)
        self.expected.append((KIND_SECTION << 280) | self.section_number)
        self.needs_section = False

    def lane(self, point, present=True):
        x, y, z = point
        word = hge.pack_lane(x, y, z, self.next_tag, present)
        self.next_tag = (self.next_tag + 1) & 0x3FFF
        return word

    def lanes(self, slots, filler=None):
        words = []
        for point in slots:
            if point is not None:
                words.append(self.lane(point))
            elif filler is not None:
                words.append(filler())
            else:
                words.append(0)
        return words

    def batch(self, words):
        assert not self.needs_section
        words = list(words) + [0] * (4 - len(words))
        data = hge.pack_batch(words)
        present = [lane for lane in hge.unpack_batch(data) if lane["present"]]
        assert self.broken_batches or hge.batch_is_legal([(lane["x"], lane["y"], lane["z"]) for lane in present])
        self.record(OP_BATCH, 0, data)
        resolutions = list(self.block.registers.resolution)
        result, samples = self.block.batch(data)
        lanes = hge.unpack_batch(data)
        other = hge.cull(self.block.tables, lanes, not self.block.registers.cull_bypass)
        if other.survivors != result.survivors or other.errors != result.errors:
            self.bypass_sensitive = True
            self.stats["bypass sensitive batches"] += 1
        for index, (tag, features) in zip(result.survivors, samples):
            self.expected.append((KIND_SAMPLE << 280) | (tag << 256) | features)
            lane = lanes[index]
            self.check_numbers(resolutions, lane["x"], lane["y"], lane["z"], features)
        self.stats["batches"] += 1
        self.stats["present"] += len(result.present)
        self.stats["samples"] += len(result.survivors)
        self.stats["coarse culled"] += len(result.coarse_culled)
        self.stats["fine culled"] += len(result.fine_culled)
        self.stats["brick errors"] += len(result.errors)
        self.pipeline.send((len(result.candidates), len(result.survivors)))
        self.drained = False
        self.in_flight = True
        return result, samples

    def send_slots(self, batches, filler=None):
        results = []
        for slots in batches:
            results.append(self.batch(self.lanes(slots, filler)))
        return results

    def load(self, address, data):
        self.record(OP_LOAD, address & 0xFFF, data & MASK64)
        before = table_word(self.block.tables, address)
        kind = self.block.load(address, data)
        changed = table_word(self.block.tables, address) != before
        assert not (changed and self.in_flight), "load changes a word while samples are in flight"
        self.stats["loads"] += 1
        self.pipeline.gap(1)
        self.drained = False
        return kind

    def write(self, address, value):
        self.record(OP_WRITE, address, value & MASK32)
        if address in hge.REG_RES and self.in_flight:
            assert value & 0xFFF == self.block.read(address), "resolution changes while samples are in flight"
        if address == hge.REG_CONTROL and self.bypass_sensitive:
            assert value & hge.CONTROL_CULL_BYPASS == self.block.read(address) & hge.CONTROL_CULL_BYPASS, \
                "CULL_BYPASS changes while a batch that it decides is in flight"
        # Events in flight when COUNT_HOLD changes may or may not be counted.
        if (address == hge.REG_CONTROL and not self.drained
                and bool(value & hge.CONTROL_COUNT_HOLD) != self.block.registers.count_hold):
            self.counts_exact = False
            self.stats["hold writes in traffic"] += 1
        self.block.write(address, value & MASK32)
        self.pipeline.gap(queue_model.REGISTER_ACCESS)

    def read(self, address, mask=None):
        value = self.block.read(address, idle=True)
        if mask is None:
            mask = self.default_mask(address, value)
        self.record(OP_READ, address | (mask << 24), value)
        self.stats["reads"] += 1
        self.pipeline.gap(queue_model.REGISTER_ACCESS)
        return value

    def default_mask(self, address, value):
        # Checks only what stays defined after resets that the bench may place at marks.
        if address == hge.REG_STATUS:
            mask = MASK32
            if not self.drained:
                mask &= ~hge.STATUS_IDLE
            if not self.events_exact:
                mask &= ~(value & W1C_BITS)
            return mask
        if address in ALL_COUNTERS and not self.counts_exact:
            return 0
        if address in TRAFFIC_COUNTERS:
            return MASK32 if self.traffic_exact else 0
        if address in EVENT_COUNTERS:
            return MASK32 if self.events_exact or value == 0 else 0
        if address in hge.REG_RES:
            return MASK32 if self.resolutions_exact else 0
        return MASK32

    def drain(self):
        assert not self.needs_section
        self.record(OP_DRAIN)
        self.pipeline.drain()
        self.pipeline.gap(queue_model.REGISTER_ACCESS)
        self.drained = True
        self.in_flight = False
        self.bypass_sensitive = False

    def idle(self, cycles):
        self.record(OP_IDLE, cycles)
        self.pipeline.gap(cycles)

    def mark(self):
        self.record(OP_MARK, self.mark_number)
        self.mark_number += 1
        self.needs_section = True
        self.traffic_exact = False
        self.events_exact = False
        self.resolutions_exact = False

    def core_reset(self, length):
        self.record(OP_CORE_RESET, length)
        self.block.core_reset()
        self.pipeline.flush()
        self.pipeline.gap(length + queue_model.READY_AFTER_RESET)
        # Candidates in flight are lost uncounted, unless COUNT_HOLD stops the counts anyway.
        if self.in_flight and not self.block.registers.count_hold:
            self.traffic_exact = False
        self.drained = True
        self.in_flight = False
        self.bypass_sensitive = False
        self.stats["core resets"] += 1
        self.section()

    def cfg_reset(self, length):
        self.record(OP_CFG_RESET, length)
        self.block.cfg_reset()
        self.pipeline.flush()
        self.pipeline.gap(length * queue_model.CFG_CYCLE + queue_model.READY_AFTER_RESET)
        self.traffic_exact = True
        self.events_exact = True
        self.resolutions_exact = True
        self.counts_exact = True
        self.drained = True
        self.in_flight = False
        self.bypass_sensitive = False
        self.stats["cfg resets"] += 1
        self.section()

    # groups of records
    def load_tables(self, features, grid):
        for address, word in enumerate(features):
            self.load(address, word)
        for address, word in grid.fine_loads():
            self.load(address, word)
        self.load_coarse(grid)

    def load_coarse(self, grid):
        for address, word in grid.coarse_loads():
            self.load(address, word)

    def write_resolutions(self, values):
        for level, value in enumerate(values):
            self.write(hge.REG_RES[level], value)
        self.resolutions_exact = True

    def read_counters(self):
        for address in ALL_COUNTERS:
            self.read(address)

    def read_resolutions(self):
        for address in hge.REG_RES:
            self.read(address)

    # numeric checks on every sample
    def check_numbers(self, resolutions, x, y, z, features):
        for level in range(8):
            sums = hge.level_sums(self.block.tables, x, y, z, resolutions[level], level)
            for feature in range(2):
                bits = (features >> (16 * (2 * level + feature))) & 0xFFFF
                total = sums[feature]
                if total is None:
                    assert bits == hge.BF16_NAN
                    self.stats["NaN results"] += 1
                elif total == 0:
                    assert bits == 0x0000
                    self.stats["zero results"] += 1
                else:
                    value, direction = bf16_reference(total)
                    assert bf16_exact(bits) == value, (self.name, hex(total), hex(bits))
                    if direction:
                        self.stats["ties " + direction] += 1
                    if total < 0:
                        self.stats["negative results"] += 1

    def write_files(self):
        directory = os.path.join(CASE_DIRECTORY, self.folder)
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, self.name + ".stim"), "w") as stream:
            for record in self.stimulus:
                stream.write("%080x\n" % record)
            stream.write("0" * 80 + "\n")
        with open(os.path.join(directory, self.name + ".exp"), "w") as stream:
            for record in self.expected:
                stream.write("%072x\n" % record)
            stream.write("0" * 72 + "\n")

    def summary(self):
        return (os.path.join(self.folder, self.name), len(self.stimulus), self.stats["loads"], self.stats["batches"],
                self.stats["samples"], self.pipeline.cycle)


# ----------------------------------------------------------------------------
# Shared traffic
# ----------------------------------------------------------------------------

def legal_traffic(case, grid, count, full_chance=0.3, empty_chance=0.05):
    """Legal batches with random present lanes, mostly in occupied bricks."""
    generator = case.random
    bricks = grid.occupied_bricks()
    results = []
    for _ in range(count):
        if generator.random() < empty_chance:
            results.append(case.batch([0, 0, 0, 0]))
            continue
        if generator.random() < full_chance:
            lanes = [0, 1, 2, 3]
        else:
            lanes = sorted(generator.sample(range(4), generator.randint(1, 4)))
        source = bricks if bricks and generator.random() < 0.85 else None
        points = legal_points(generator, len(lanes), source)
        slots = [None] * 4
        for lane, point in zip(lanes, points):
            slots[lane] = point
        results.append(case.batch(case.lanes(slots)))
    return results


def same_content_loads(case, count, kinds=("feature",)):
    """Loads that rewrite words with what they hold, so outputs stay exact."""
    generator = case.random
    tables = case.block.tables
    for _ in range(count):
        kind = generator.choice(kinds)
        if kind == "feature":
            address = generator.randrange(0x800)
            case.load(address, tables.feature[address >> 8][address & 0xFF])
        elif kind == "fine":
            address = hge.FINE_BASE | generator.randrange(0x200)
            case.load(address, tables.fine[(address >> 8) & 1][address & 0xFF])
        else:
            plane = generator.randrange(8)
            case.load(hge.COARSE_BASE | plane, tables.coarse[plane])


def random_resolutions(generator):
    values = [generator.randint(0, 9) for _ in range(3)] + [generator.randint(10, 4095) for _ in range(5)]
    generator.shuffle(values)
    return values


def predict(tables, resolutions, words):
    lanes = hge.unpack_batch(hge.pack_batch(words))
    result = hge.cull(tables, lanes)
    return [(lanes[index]["tag"], hge.encode(tables, resolutions, lanes[index]["x"], lanes[index]["y"], lanes[index]["z"]))
            for index in result.survivors]


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

RAY_SAMPLES = 132
WORKLOAD_RAYS = 70
WORKLOAD_RESOLUTIONS = [6, 9, 17, 32, 64, 181, 512, 2048]


def workload_ray(generator, cell_state):
    """One ray as a path of face-adjacent cells; None when it breaks a rule."""
    length = generator.randint(2, 6)
    start = generator.randint(0, RAY_SAMPLES - length)

    # groups of samples in one cell, cut at the edges of the run
    edges = sorted({0, start, start + length, RAY_SAMPLES})
    groups = []
    for first, last in zip(edges, edges[1:]):
        sample = first
        while sample < last:
            size = min(generator.randint(2, 5), last - sample)
            groups.append((sample, sample + size, start <= sample < start + length))
            sample += size

    # monotone cell path
    weights = [generator.random() + 0.2 for _ in range(3)]
    signs = [generator.choice((-1, 1)) for _ in range(3)]
    axes = generator.choices(range(3), weights, k=len(groups) - 1)
    steps = [axes.count(axis) for axis in range(3)]
    if max(steps) > 31:
        return None
    cell = [generator.randint(0, 31 - n) if sign > 0 else generator.randint(n, 31)
            for n, sign in zip(steps, signs)]
    cells = [tuple(cell)]
    for axis in axes:
        cell[axis] += signs[axis]
        cells.append(tuple(cell))

    points = []
    for (first, last, _), cell in zip(groups, cells):
        points.extend(point_in_cell(generator, cell) for _ in range(first, last))

    for first in range(0, RAY_SAMPLES, 4):
        if not hge.batch_is_legal(points[first:first + 4]):
            return None
    for (_, _, survive), cell in zip(groups, cells):
        if cell_state.get(cell, survive) != survive:
            return None
    return {"points": points, "start": start, "length": length, "groups": groups, "cells": cells}


def workload_plan(seed, count=WORKLOAD_RAYS):
    generator = random.Random(seed)
    cell_state = {}
    rays = []
    while len(rays) < count:
        ray = workload_ray(generator, cell_state)
        if ray is None:
            continue
        for (_, _, survive), cell in zip(ray["groups"], ray["cells"]):
            cell_state[cell] = survive
        rays.append(ray)

    grid = Grid()
    for cell, survive in cell_state.items():
        if survive:
            grid.set_cell(cell)
            grid.set_brick(tuple(axis >> 2 for axis in cell))
    visited_bricks = {tuple(axis >> 2 for axis in cell) for cell in cell_state}

    # Some empty bricks get their coarse bit so that their samples are culled by the fine bit.
    for brick in sorted(visited_bricks):
        if not grid.coarse_set(brick) and generator.random() < 0.2:
            grid.set_brick(brick)

    # fine bits in cells that no sample visits
    for cx in range(32):
        for cy in range(32):
            for cz in range(32):
                if (cx, cy, cz) not in cell_state and generator.random() < 0.1:
                    grid.set_cell((cx, cy, cz))
    planned = sum(ray["length"] for ray in rays)
    return rays, grid, planned, generator


def workload_setup():
    for attempt in range(100):
        rays, grid, planned, generator = workload_plan(1000 + attempt)
        culled = 1 - planned / (RAY_SAMPLES * WORKLOAD_RAYS)
        if abs(culled - 0.97) <= 0.002:
            return rays, grid, planned, generator
    raise AssertionError("no workload plan within the culled share")


def case_workload():
    rays, grid, planned, generator = workload_setup()
    case = Case("workload", 1)
    case.load_tables(feature_tables(generator), grid)
    case.write_resolutions(WORKLOAD_RESOLUTIONS)
    first_cycle = case.pipeline.cycle
    for ray in rays:
        points = ray["points"]
        for first in range(0, RAY_SAMPLES, 4):
            result, _ = case.batch([case.lane(point) for point in points[first:first + 4]])
            expected = [lane for lane in range(4) if ray["start"] <= first + lane < ray["start"] + ray["length"]]
            assert result.survivors == expected and not result.errors
    while not case.pipeline.empty():
        case.pipeline.step(None)
    case.stats["traffic cycles"] = case.pipeline.last_issue + 1 - first_cycle
    case.drain()
    case.read_counters()

    measured = 1 - case.stats["samples"] / case.stats["present"]
    assert case.stats["samples"] == planned
    assert abs(measured - 0.97) <= 0.003
    assert case.stats["coarse culled"] > 0 and case.stats["fine culled"] > 0
    case.stats["culled share"] = measured
    return case


# ----------------------------------------------------------------------------
# peak
# ----------------------------------------------------------------------------

def case_peak():
    case = Case("peak", 2)
    generator = case.random
    grid = Grid.full()
    case.load_tables(feature_tables(generator), grid)
    case.write_resolutions([2, 7, 12, 40, 100, 300, 1200, 4000])
    for _ in range(100):
        result, _ = case.batch([case.lane(point) for point in legal_points(generator, 4)])
        assert len(result.survivors) == 4
    case.drain()
    case.read_counters()
    return case


# ----------------------------------------------------------------------------
# random
# ----------------------------------------------------------------------------

def case_random():
    case = Case("random", 3)
    generator = case.random
    grid = Grid.random(generator, 0.6, 0.5)
    case.load_tables(feature_tables(generator), grid)
    bricks = grid.occupied_bricks()

    def garbage():
        # absent lanes carry random fields, which the block must ignore
        return generator.getrandbits(63)

    for section in range(3):
        if section:
            case.section()
        case.write_resolutions(random_resolutions(generator))
        for _ in range(150):
            if generator.random() < 0.1:
                case.idle(generator.randint(1, 12))
            if generator.random() < 0.05:
                case.batch([garbage() for _ in range(4)])
                continue
            lanes = sorted(generator.sample(range(4), generator.randint(1, 4)))
            points = legal_points(generator, len(lanes), bricks if generator.random() < 0.8 else None)
            slots = [None] * 4
            for lane, point in zip(lanes, points):
                slots[lane] = point
            words = case.lanes(slots, garbage)
            words = [word | (generator.getrandbits(1) << 62) for word in words]
            case.batch(words)
        case.drain()
        case.read_counters()
    return case


# ----------------------------------------------------------------------------
# levels
# ----------------------------------------------------------------------------

LEVEL_VALUES = [0, 1, 9, 10, 4095, 2, 8, 511]


def case_levels():
    case = Case("levels", 4)
    generator = case.random
    case.load_tables(feature_tables(generator), Grid.full())
    corners = [(x, y, z) for x in (0, 0xFFFF) for y in (0, 0xFFFF) for z in (0, 0xFFFF)]
    edges = [(0, 0, 0), (0xFFFF, 0xFFFF, 0xFFFF), (0x0001, 0xFFFE, 0x8000), (0x7FFF, 0x8000, 0xFFFF)]
    dense_top = 0

    for rotation in range(8):
        if rotation:
            case.section()
        resolutions = [LEVEL_VALUES[(level + rotation) % 8] for level in range(8)]
        case.write_resolutions(resolutions)
        points = corners + edges
        seen = [set() for _ in range(8)]

        def note(point):
            for level in range(8):
                seen[level].add(hge.bank_select(*point, resolutions[level]))

        for point in points:
            note(point)
        while any(len(seen[level]) < 8 for level in range(8) if resolutions[level] >= 2):
            point = tuple(generator.randrange(0x10000) for _ in range(3))
            points.append(point)
            note(point)
        for level in range(8):
            expected = 8 if resolutions[level] >= 2 else 1
            assert len(seen[level]) == expected
            if resolutions[level] == 9:
                for point in points:
                    for bank, word, lane, _ in hge.level_corners(*point, 9, level):
                        dense_top = max(dense_top, ((word & 31) << 2) | lane)
        case.send_slots(pack_points(generator, points))
        case.drain()
    assert dense_top == 124
    case.read_counters()
    return case


# ----------------------------------------------------------------------------
# numeric
# ----------------------------------------------------------------------------

def set_entry(features, bank, level, low, high):
    # With R = 1 every corner d reads entry 0 of word {level, 0} in bank d.
    address = (bank << 8) | (level << 5)
    features[address] = (features[address] & ~0xFFFF) | low | (high << 8)


def case_numeric():
    case = Case("numeric", 5)
    generator = case.random
    features = feature_tables(generator, special_byte)

    def finite_special():
        while True:
            byte = special_byte(generator)
            if not hge.e4m3_is_nan(byte):
                return byte

    # level 0: largest values
    set_entry(features, 0, 0, 0x7E, 0xFE)
    for bank in range(1, 8):
        set_entry(features, bank, 0, generator.choice((0x00, 0x80)), generator.choice((0x00, 0x80)))
    # level 1: NaN at corners of zero weight too
    for bank in range(8):
        set_entry(features, bank, 1, finite_special(), finite_special())
    set_entry(features, 7, 1, 0x7F, finite_special())
    set_entry(features, 5, 1, finite_special(), 0xFF)
    # level 2: opposite values that cancel
    value = generator.randint(0x08, 0x7E)
    set_entry(features, 0, 2, value & 0x7F, 0x01)
    set_entry(features, 1, 2, value | 0x80, 0x81)
    for bank in range(2, 8):
        set_entry(features, bank, 2, finite_special(), finite_special())
    # levels 3 to 7: small and subnormal values for ties
    for level in range(3, 8):
        for bank in range(8):
            set_entry(features, bank, level, finite_special(), finite_special())
        set_entry(features, 0, level, generator.randint(1, 0x30), generator.randint(0x80, 0xB0))
        set_entry(features, 1, level, generator.randint(1, 0x30), generator.randint(0x80, 0xB0))

    case.load_tables(features, Grid.full())
    case.write_resolutions([1] * 8)

    # positions on the x axis give ties, as found by search
    tables = case.block.tables
    tie_points = {"up": [], "down": []}
    for fraction in range(4096):
        point = (fraction << 4, 0, 0)
        kinds = set()
        for level in range(8):
            for total in hge.level_sums(tables, *point, 1, level):
                if total:
                    kinds.add(bf16_reference(total)[1])
        for direction in ("up", "down"):
            if direction in kinds:
                tie_points[direction].append(point)
    assert tie_points["up"] and tie_points["down"]
    points = [(0, 0, 0), (0x8000, 0, 0), (0xFFFF, 0xFFFF, 0xFFFF), (0, 0xFFFF, 0)]
    for direction in ("up", "down"):
        points += generator.sample(tie_points[direction], min(20, len(tie_points[direction])))
    points += [tuple(generator.randrange(0x10000) for _ in range(3)) for _ in range(30)]
    case.send_slots(pack_points(generator, points))
    case.drain()

    case.section()
    case.write_resolutions([3, 9, 10, 33, 100, 1000, 2500, 4095])
    points = [tuple(generator.randrange(0x10000) for _ in range(3)) for _ in range(150)]
    case.send_slots(pack_points(generator, points))
    case.drain()
    case.read_counters()

    for name in ("NaN results", "zero results", "ties up", "ties down", "negative results"):
        assert case.stats[name] > 0, name
    return case


# ----------------------------------------------------------------------------
# loads
# ----------------------------------------------------------------------------

def words_read(tables, resolutions, words):
    """Fine and feature load addresses that one batch reads."""
    lanes = hge.unpack_batch(hge.pack_batch(words))
    result = hge.cull(tables, lanes)
    fine = set()
    for index in result.candidates:
        lane = lanes[index]
        fine.add(hge.fine_load_address(hge.brick_of(lane["x"], lane["y"], lane["z"])))
    feature = set()
    for index in result.survivors:
        lane = lanes[index]
        for level in range(8):
            for bank, word, _, _ in hge.level_corners(lane["x"], lane["y"], lane["z"], resolutions[level], level):
                feature.add((bank << 8) | word)
    return fine, feature, result


def build_traffic(case, grid, count):
    """Word lists of legal batches, built without sending them."""
    generator = case.random
    bricks = grid.occupied_bricks()
    batches = []
    for _ in range(count):
        lanes = sorted(generator.sample(range(4), generator.randint(2, 4)))
        points = legal_points(generator, len(lanes), bricks)
        slots = [None] * 4
        for lane, point in zip(lanes, points):
            slots[lane] = point
        batches.append(case.lanes(slots))
    return batches


def case_loads():
    case = Case("loads", 6)
    generator = case.random
    grid = Grid.random(generator, 0.7, 0.6)
    case.load_tables(feature_tables(generator), grid)
    case.write_resolutions(random_resolutions(generator))
    tables = case.block.tables

    # traffic with bursts of same-content loads
    for _ in range(40):
        legal_traffic(case, grid, generator.randint(2, 8))
        burst = generator.choice((1, 4, 8, 16, 32))
        same_content_loads(case, burst, ("feature",) * 6 + ("fine", "coarse"))
    case.drain()
    case.read_counters()

    # reloads with fewer ones, then traffic that reads them
    case.section()
    batches = build_traffic(case, grid, 80)
    fine_read = set()
    feature_read = set()
    survivor_cells = collections.defaultdict(list)
    for words in batches:
        fine, feature, result = words_read(tables, case.block.registers.resolution, words)
        fine_read |= fine
        feature_read |= feature
        lanes = hge.unpack_batch(hge.pack_batch(words))
        for index in result.survivors:
            lane = lanes[index]
            brick = hge.brick_of(lane["x"], lane["y"], lane["z"])
            survivor_cells[hge.fine_load_address(brick)].append(
                hge.fine_bit_index(hge.cell_in_brick(lane["x"], lane["y"], lane["z"])))
    old_tables = tables.copy()
    for address in generator.sample(sorted(feature_read), 48):
        old = tables.feature[address >> 8][address & 0xFF]
        new = old & generator.getrandbits(64) & generator.getrandbits(64)
        case.load(address, new if new != old else 0)
    for address in generator.sample(sorted(survivor_cells), min(16, len(survivor_cells))):
        old = tables.fine[(address >> 8) & 1][address & 0xFF]
        new = old & generator.getrandbits(64)
        for bit in survivor_cells[address]:
            new &= ~(1 << bit)
        case.load(address, new)
    resolutions = list(case.block.registers.resolution)
    old_samples = []
    new_samples = []
    for words in batches:
        old_samples += predict(old_tables, resolutions, words)
        _, samples = case.batch(words)
        new_samples += samples
    assert len(new_samples) < len(old_samples)
    old_by_tag = dict(old_samples)
    assert any(old_by_tag[tag] != features for tag, features in new_samples)
    case.drain()

    # unmapped loads, some aliasing words that the next traffic reads
    case.section()
    batches = build_traffic(case, grid, 60)
    fine_read = set()
    feature_read = set()
    for words in batches:
        fine, feature, _ = words_read(tables, case.block.registers.resolution, words)
        fine_read |= fine
        feature_read |= feature
    aliases = {}
    for address in generator.sample(sorted(a for a in feature_read if a >= 0x208), 16):
        aliases[address + 0x800] = ~tables.feature[address >> 8][address & 0xFF] & MASK64
    for address in generator.sample(sorted(fine_read), min(8, len(fine_read))):
        for step in (0x200, 0x400, 0x600):
            if address + step >= hge.UNMAPPED_BASE:
                aliases[address + step] = ~tables.fine[(address >> 8) & 1][address & 0xFF] & MASK64
    for plane in range(8):
        aliases[hge.UNMAPPED_BASE + plane] = ~tables.coarse[plane] & MASK64
        aliases[0xFF8 + plane] = ~tables.coarse[plane] & MASK64
    aliases[0xFFF] = MASK64
    for _ in range(8):
        aliases[generator.randint(hge.UNMAPPED_BASE, 0xFFF)] = generator.getrandbits(64)
    for address in sorted(aliases, key=lambda _: generator.random()):
        assert case.load(address, aliases[address]) == "dropped"
    case.drain()
    case.read(hge.REG_LOAD_DROPS)
    case.read(hge.REG_STATUS)
    assert case.block.read(hge.REG_STATUS) == hge.STATUS_IDLE | hge.STATUS_LOAD_DROP
    for words in batches:
        case.batch(words)
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)
    return case


# ----------------------------------------------------------------------------
# brick
# ----------------------------------------------------------------------------

def broken_bricks(generator, kind):
    """Bricks of one batch that breaks the upstream rule."""
    while True:
        first = random_brick(generator)
        axes = generator.sample(AXES, 3)
        if kind == "three":
            second = offset(first, axes[0])
            third = offset(second, generator.choice(axes))
            bricks = [first, second, third]
        elif kind == "far same parity":
            bricks = [first, offset(first, tuple(2 * a for a in axes[0]))]
        elif kind == "edge":
            bricks = [first, offset(offset(first, axes[0]), axes[1])]
        elif kind == "far opposite parity":
            step = generator.choice(((1, 1, 1), tuple(3 * a for a in axes[0]), (2, 1, 0), (1, 0, 2)))
            bricks = [first, offset(first, step)]
        else:
            bricks = [first] + [offset(first, axis) for axis in axes[:generator.randint(2, 3)]]
        if all(inside(brick) for brick in bricks) and len(set(bricks)) == len(bricks):
            return bricks


def case_brick():
    case = Case("brick", 7, broken_batches=True)
    generator = case.random
    grid = Grid.random(generator, 0.9, 0.5)
    case.load_tables(feature_tables(generator), grid)
    case.write_resolutions(random_resolutions(generator))
    tables = case.block.tables

    kinds = ("three", "far same parity", "edge", "far opposite parity", "star")
    tally = collections.Counter()
    for _ in range(200):
        if generator.random() < 0.4:
            legal_traffic(case, grid, 1, full_chance=0.6, empty_chance=0.0)
            continue
        kind = generator.choice(kinds)
        bricks = broken_bricks(generator, kind)
        chosen = bricks + [generator.choice(bricks) for _ in range(4 - len(bricks))]
        generator.shuffle(chosen)
        points = [point_in_brick(generator, brick) for brick in chosen]
        assert not hge.batch_is_legal(points)
        result, _ = case.batch([case.lane(point) for point in points])
        tally[kind] += 1
        for index in result.errors:
            x, y, z = points[index]
            brick = hge.brick_of(x, y, z)
            bit = hge.fine_bit_index(hge.cell_in_brick(x, y, z))
            tally["error parity %d" % hge.brick_parity(brick)] += 1
            if not (tables.fine_word(brick) >> bit) & 1:
                tally["error with fine bit 0"] += 1
        if kind == "far opposite parity":
            assert not result.errors
            tally["fine culls in far opposite parity"] += len(result.fine_culled)
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)
    assert case.block.read(hge.REG_STATUS) == hge.STATUS_IDLE | hge.STATUS_BRICK_ERROR
    case.write(hge.REG_STATUS, hge.STATUS_BRICK_ERROR)
    case.read(hge.REG_STATUS)
    case.read(hge.REG_BRICK_ERRORS)

    for name in ("error parity 0", "error parity 1", "error with fine bit 0", "fine culls in far opposite parity"):
        assert tally[name] > 0, name
    case.stats.update(tally)
    return case


# ----------------------------------------------------------------------------
# registers
# ----------------------------------------------------------------------------

def case_registers():
    case = Case("registers", 8)
    generator = case.random

    # reset values, unmapped addresses included
    for address in range(0, 0x100, 4):
        case.read(address)

    # resolutions keep 12 bits
    values = [0xFFFFFFFF, 0x00001000, 0x00000FFF, 0xA5A5A5A5, 0x12345678, 0x80000001, 0x0000F00D, 0x00000ABC]
    for address, value in zip(hge.REG_RES, values):
        case.write(address, value)
    case.read_resolutions()

    # read-only and unmapped writes are ignored
    for address in (hge.REG_ID,) + ALL_COUNTERS + (0x1C, 0x40, 0x80, 0xFC):
        case.write(address, 0xFFFFFFFF)
    case.write(hge.REG_STATUS, 0xFFFFFFFF)
    for address in (hge.REG_ID, hge.REG_STATUS) + ALL_COUNTERS + (0x1C, 0x40, 0x80, 0xFC):
        case.read(address)

    # counters after traffic
    grid = Grid.random(generator, 0.7, 0.5)
    case.load_tables(feature_tables(generator), grid)
    case.write_resolutions(random_resolutions(generator))
    case.read_resolutions()
    legal_traffic(case, grid, 60)
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)

    # LOAD_DROP and W1C
    for address in (0xA08, 0xB00, 0xFFF):
        case.load(address, generator.getrandbits(64))
    case.drain()
    case.read(hge.REG_LOAD_DROPS)
    case.read(hge.REG_STATUS)
    case.write(hge.REG_STATUS, 0)
    case.read(hge.REG_STATUS)
    case.write(hge.REG_STATUS, hge.STATUS_BRICK_ERROR | hge.STATUS_IDLE | hge.STATUS_CORE_RESET)
    case.read(hge.REG_STATUS)
    assert case.block.read(hge.REG_STATUS) == hge.STATUS_IDLE | hge.STATUS_LOAD_DROP
    case.write(hge.REG_STATUS, hge.STATUS_LOAD_DROP)
    case.read(hge.REG_STATUS)
    case.read(hge.REG_LOAD_DROPS)

    # counters keep counting
    legal_traffic(case, grid, 60)
    case.drain()
    case.read_counters()
    case.read(hge.REG_ID)
    return case


# ----------------------------------------------------------------------------
# resets
# ----------------------------------------------------------------------------

def reset_setup(name, seed):
    case = Case(name, seed)
    generator = case.random
    grid = Grid.random(generator, 0.6, 0.5)
    case.load_tables(feature_tables(generator), grid)
    resolutions = random_resolutions(generator)
    case.write_resolutions(resolutions)
    return case, grid, resolutions


def restart(case, grid, resolutions, reload_coarse=True, rewrite=True):
    if case.needs_section:
        case.section()
    if reload_coarse:
        case.load_coarse(grid)
    if rewrite:
        case.write_resolutions(resolutions)


def mark_unit(case, grid, resolutions, count):
    """Points where the bench may add a reset of either kind."""
    generator = case.random
    for _ in range(count):
        legal_traffic(case, grid, generator.randint(8, 20))
        case.mark()
        level = generator.randrange(8)
        case.write(hge.REG_RES[level], resolutions[level])
        case.read(hge.REG_RES[level])
        restart(case, grid, resolutions)
        case.read(hge.REG_RES[level])
        legal_traffic(case, grid, 10)


def random_start(case, grid):
    generator = case.random
    for _ in range(generator.randint(3, 8)):
        legal_traffic(case, grid, generator.randint(1, 6))
        if generator.random() < 0.5:
            case.idle(generator.randint(1, 5))
        if generator.random() < 0.5:
            same_content_loads(case, generator.randint(1, 4), ("feature", "fine"))


def case_reset_core():
    case, grid, resolutions = reset_setup("reset_core", 9)
    generator = case.random

    # idle reset keeps counters, STATUS and resolutions
    legal_traffic(case, grid, 40)
    case.load(0xA08 + generator.randrange(0x5F8), generator.getrandbits(64))
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)
    case.core_reset(2)
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)
    case.read_resolutions()
    case.write(hge.REG_STATUS, hge.STATUS_LOAD_DROP)
    case.read(hge.REG_STATUS)

    # a cleared coarse grid culls every lane
    results = legal_traffic(case, grid, 12, empty_chance=0.0)
    assert all(not result.survivors for result, _ in results)
    case.drain()
    case.load_coarse(grid)
    legal_traffic(case, grid, 20)
    case.drain()

    # mid-traffic, at the minimum length and longer
    for number, length in enumerate((2, 2, 2, 3, 5, 17)):
        legal_traffic(case, grid, generator.randint(10, 30))
        case.core_reset(length)
        if number % 2:
            results = legal_traffic(case, grid, 2, empty_chance=0.0)
            assert all(not result.survivors for result, _ in results)
            case.drain()
        case.load_coarse(grid)
        legal_traffic(case, grid, 15)

    # a write next to the reset still takes effect
    for length in (2, 4):
        level = generator.randrange(8)
        resolutions[level] = generator.randint(10, 4095)
        legal_traffic(case, grid, 10)
        case.drain()
        case.write(hge.REG_RES[level], resolutions[level])
        case.core_reset(length)
        case.read(hge.REG_RES[level])
        restart(case, grid, resolutions, rewrite=False)
        legal_traffic(case, grid, 15)

    mark_unit(case, grid, resolutions, 6)
    case.drain()
    case.read(hge.REG_STATUS)
    case.read_counters()
    case.read_resolutions()
    return case


def case_reset_cfg():
    case, grid, resolutions = reset_setup("reset_cfg", 10)
    generator = case.random

    # idle reset clears resolutions, counters and STATUS
    legal_traffic(case, grid, 40)
    case.load(0xA08 + generator.randrange(0x5F8), generator.getrandbits(64))
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)
    case.cfg_reset(2)
    case.read(hge.REG_STATUS)
    case.read_resolutions()
    case.read_counters()
    case.write_resolutions(resolutions)
    legal_traffic(case, grid, 20)
    case.drain()
    case.read_counters()

    # mid-traffic, at the minimum length and longer
    for number, length in enumerate((2, 2, 2, 3, 6, 11)):
        legal_traffic(case, grid, generator.randint(10, 30))
        case.cfg_reset(length)
        if number % 2:
            # the load port keeps working through the register port reset
            same_content_loads(case, 4, ("feature", "fine", "coarse"))
        case.read(hge.REG_STATUS)
        case.read_counters()
        case.write_resolutions(resolutions)
        legal_traffic(case, grid, 15)
        case.drain()
        case.read_counters()

    # a write next to the reset is overwritten by the reset value
    for length in (2, 4):
        level = generator.randrange(8)
        legal_traffic(case, grid, 10)
        case.drain()
        case.write(hge.REG_RES[level], generator.randint(10, 4095))
        case.cfg_reset(length)
        case.read(hge.REG_RES[level])
        restart(case, grid, resolutions, reload_coarse=False)
        legal_traffic(case, grid, 15)

    mark_unit(case, grid, resolutions, 6)
    case.drain()
    case.read(hge.REG_STATUS)
    case.read_resolutions()
    return case


def case_reset_both():
    case, grid, resolutions = reset_setup("reset_both", 11)
    generator = case.random
    orders = [
        (("core", 2), ("cfg", 2)),
        (("cfg", 2), ("core", 2)),
        (("core", 2), ("idle", 1), ("cfg", 2)),
        (("cfg", 2), ("idle", 3), ("core", 2)),
        (("core", 9), ("cfg", 2)),
        (("cfg", 7), ("core", 2)),
        (("core", 2), ("cfg", 5), ("core", 2)),
        (("cfg", 2), ("core", 3), ("cfg", 2)),
    ]
    for order in orders:
        random_start(case, grid)
        for kind, length in order:
            if kind == "core":
                case.core_reset(length)
            elif kind == "cfg":
                case.cfg_reset(length)
            else:
                case.idle(length)
        restart(case, grid, resolutions)
        case.read(hge.REG_STATUS)
        case.read_counters()
        case.read_resolutions()
        legal_traffic(case, grid, 15)
        case.drain()
        case.read_counters()

    mark_unit(case, grid, resolutions, 6)
    case.drain()
    case.read(hge.REG_STATUS)
    case.read_resolutions()
    return case


# ----------------------------------------------------------------------------
# reset_load
# ----------------------------------------------------------------------------

# Each reset is followed at once by a new word for its first table, then one
# for its second. The bench takes the first word while the core side of a
# register port reset is still flushed, so a macro that the flush keeps
# disabled loses it.
RESET_LOAD_GROUPS = (
    (("cfg",  2,  ("feature", 0), ("feature", 3)),
     ("cfg",  3,  ("fine", 0),    ("coarse", None)),
     ("cfg",  6,  ("feature", 5), ("fine", 1)),
     ("cfg",  11, ("feature", 2), ("feature", 6)),
     ("cfg",  2,  ("fine", 1),    ("feature", 1))),
    (("cfg",  4,  ("feature", 7), ("fine", 0)),
     ("cfg",  2,  ("feature", 1), ("feature", 4)),
     ("cfg",  8,  ("feature", 4), ("coarse", None)),
     ("cfg",  3,  ("feature", 6), ("fine", 1)),
     ("cfg",  2,  ("feature", 3), ("feature", 0))),
    (("core", 2,  ("feature", 6), ("fine", 0)),),
)


def samples_of(tables, resolutions, batches):
    return [sample for words in batches for sample in predict(tables, resolutions, words)]


def candidate_cells(tables, batches):
    """Fine load address of each candidate brick, with the bits of its candidate cells."""
    cells = collections.defaultdict(int)
    for words in batches:
        lanes = hge.unpack_batch(hge.pack_batch(words))
        for index in hge.cull(tables, lanes).candidates:
            lane = lanes[index]
            brick = hge.brick_of(lane["x"], lane["y"], lane["z"])
            cell = hge.cell_in_brick(lane["x"], lane["y"], lane["z"])
            cells[hge.fine_load_address(brick)] |= 1 << hge.fine_bit_index(cell)
    return cells


def new_table_word(generator, tables, resolutions, batches, table, index, used):
    """An unused address of the table and a new word that changes the samples on its own."""
    expected = samples_of(tables, resolutions, batches)
    if table == "fine":
        cells = candidate_cells(tables, batches)
        choices = [(address, table_word(tables, address) ^ bits) for address, bits in sorted(cells.items())
                   if (address >> 8) & 1 == index]
    elif table == "coarse":
        choices = []
        for words in batches:
            lanes = hge.unpack_batch(hge.pack_batch(words))
            for lane in (lanes[survivor] for survivor in hge.cull(tables, lanes).survivors):
                bit = hge.coarse_index(hge.brick_of(lane["x"], lane["y"], lane["z"]))
                address = hge.COARSE_BASE | (bit >> 6)
                choices.append((address, table_word(tables, address) & ~(1 << (bit & 63))))
    else:
        feature = set()
        for words in batches:
            feature |= words_read(tables, resolutions, words)[1]
        choices = [(address, feature_word(generator, finite_byte)) for address in sorted(feature)
                   if address >> 8 == index]
    generator.shuffle(choices)
    for address, word in choices:
        if address in used:
            continue
        trial = tables.copy()
        trial.load(address, word)
        if samples_of(trial, resolutions, batches) != expected:
            used.add(address)
            return address, word
    raise AssertionError("no %s word of the traffic changes its samples" % table)


def reset_load_group(case, grid, resolutions, resets):
    generator = case.random
    tables = case.block.tables
    legal_traffic(case, grid, 6)
    batches = build_traffic(case, grid, 16)

    # new words, chosen on the tables that the traffic will meet
    before = tables.copy()
    after = tables.copy()
    chosen = {}
    used = set()
    for kind in ("coarse", "fine", "feature"):
        for number, (_, _, first, second) in enumerate(resets):
            for slot, (table, index) in enumerate((first, second)):
                if table == kind:
                    chosen[number, slot] = new_table_word(generator, after, resolutions, batches, table, index, used)
                    after.load(*chosen[number, slot])

    # any one word lost changes the samples
    expected = samples_of(after, resolutions, batches)
    for address, _ in chosen.values():
        lost = after.copy()
        lost.load(address, table_word(before, address))
        assert samples_of(lost, resolutions, batches) != expected, "load 0x%03x is not seen" % address

    for number, (kind, length, _, _) in enumerate(resets):
        if kind == "cfg":
            case.cfg_reset(length)
        else:
            case.core_reset(length)
        for slot in range(2):
            case.load(*chosen[number, slot])
    grid.coarse = list(after.coarse)
    if any(kind == "core" for kind, _, _, _ in resets):
        case.load_coarse(grid)
    if any(kind == "cfg" for kind, _, _, _ in resets):
        case.write_resolutions(resolutions)
    samples = []
    for words in batches:
        samples += case.batch(words)[1]
    assert samples == expected
    case.drain()


def case_reset_load():
    case, grid, resolutions = reset_setup("reset_load", 16)
    for resets in RESET_LOAD_GROUPS:
        reset_load_group(case, grid, resolutions, resets)
    case.read_resolutions()
    case.read_counters()
    return case


# ----------------------------------------------------------------------------
# control
# ----------------------------------------------------------------------------

CONTROL_RAYS = 3
BYPASS_FOLDER = "bypass"
BYPASS_PEAK_BATCHES = 100


def ray_batches(rays):
    return [ray["points"][first:first + 4] for ray in rays for first in range(0, RAY_SAMPLES, 4)]


def occupied_cells(grid):
    """Cells set at both levels, by brick."""
    cells = collections.defaultdict(list)
    for brick in grid.occupied_bricks():
        word = grid.fine[hge.brick_parity(brick)][hge.fine_word_index(brick)]
        for bit in range(64):
            if (word >> bit) & 1:
                cell = (bit & 3, (bit >> 2) & 3, bit >> 4)
                cells[brick].append(tuple(4 * b + c for b, c in zip(brick, cell)))
    return cells


def occupied_batch(case, cells):
    """Four lanes in cells set at both levels of one brick or two face-adjacent ones."""
    generator = case.random
    first = generator.choice(sorted(cells))
    choices = [first]
    neighbours = [brick for brick in face_neighbours(first) if brick in cells]
    if neighbours and generator.random() < 0.5:
        choices.append(generator.choice(neighbours))
    points = [point_in_cell(generator, generator.choice(cells[generator.choice(choices)])) for _ in range(4)]
    return case.batch([case.lane(point) for point in points])


def mixed_batch(case, grid):
    """Legal lanes anywhere in an occupied brick and a neighbour, mostly in empty cells."""
    generator = case.random
    lanes = sorted(generator.sample(range(4), generator.randint(1, 4)))
    points = legal_points(generator, len(lanes), grid.occupied_bricks(), pair_chance=0.7)
    slots = [None] * 4
    for lane, point in zip(lanes, points):
        slots[lane] = point
    return case.batch(case.lanes(slots))


def mixed_traffic(case, grid, count):
    before = case.stats["bypass sensitive batches"]
    results = [mixed_batch(case, grid) for _ in range(count)]
    assert case.stats["bypass sensitive batches"] - before >= count // 2
    return results


def case_control():
    case = Case("control", 12, broken_batches=True)
    generator = case.random
    rays, grid, _, plan_generator = workload_plan(2000, CONTROL_RAYS)
    case.load_tables(feature_tables(plan_generator), grid)
    case.write_resolutions(WORKLOAD_RESOLUTIONS)
    tables = case.block.tables
    cells = occupied_cells(grid)
    tally = collections.Counter()

    # bypass on: rays, partial batches and broken batches
    case.read(hge.REG_CONTROL)
    case.write(hge.REG_CONTROL, hge.CONTROL_CULL_BYPASS)
    case.read(hge.REG_CONTROL)
    extra = []
    for _ in range(16):
        lanes = sorted(generator.sample(range(4), generator.randint(1, 3)))
        points = legal_points(generator, len(lanes), grid.occupied_bricks() if generator.random() < 0.5 else None)
        slots = [None] * 4
        for lane, point in zip(lanes, points):
            slots[lane] = point
        extra.append(slots)

    # Every third broken batch spans two occupied bricks of one parity, so that
    # it breaks the rule with the bypass off as well.
    kinds = ("three", "far same parity", "edge", "star")
    pairs = [(first, second) for first in sorted(cells) for second in sorted(cells)
             if first < second and hge.brick_parity(first) == hge.brick_parity(second)]
    for number in range(24):
        if number % 3:
            bricks = broken_bricks(generator, generator.choice(kinds))
        else:
            bricks = list(generator.choice(pairs))
        chosen = bricks + [generator.choice(bricks) for _ in range(4 - len(bricks))]
        generator.shuffle(chosen)
        extra.append([point_in_brick(generator, brick) for brick in chosen])
    generator.shuffle(extra)
    batches = ray_batches(rays) + extra
    for slots in batches:
        result, _ = case.batch(case.lanes(slots))
        assert result.survivors == result.present
        for index in result.present:
            brick = hge.brick_of(*slots[index])
            bit = hge.fine_bit_index(hge.cell_in_brick(*slots[index]))
            coarse = tables.coarse_bit(brick)
            fine = (tables.fine_word(brick) >> bit) & 1
            tally["kept with coarse bit 0"] += not coarse
            tally["kept with fine bit 0"] += coarse and not fine
            if index in result.errors:
                tally["errors in bricks with coarse bit %d" % coarse] += 1
                tally["errors of parity %d" % hge.brick_parity(brick)] += 1
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)
    assert case.block.read(hge.REG_STATUS) == hge.STATUS_IDLE | hge.STATUS_BRICK_ERROR
    case.write(hge.REG_STATUS, hge.STATUS_BRICK_ERROR)
    case.read(hge.REG_STATUS)

    # bypass off: the same batches culled by the grid
    case.section()
    case.write(hge.REG_CONTROL, 0)
    case.read(hge.REG_CONTROL)
    for slots in batches[:len(ray_batches(rays))]:
        result, _ = case.batch(case.lanes(slots))
        tally["ray survivors with bypass off"] += len(result.survivors)
    for slots in batches[len(ray_batches(rays)):]:
        result, _ = case.batch(case.lanes(slots))
        tally["errors with bypass off"] += len(result.errors)
    assert tally["ray survivors with bypass off"] == sum(ray["length"] for ray in rays)
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)

    # writes while the survivor queue is full and batches wait in the cull
    case.section()
    rounds = ([1], [0], [0xFFFFFFFF, 0x00000000, 0x80000001], [0xFFFFFFFE], [0x00000001], [0x7FFFFFFE])
    for number, values in enumerate(rounds):
        for _ in range(8):
            occupied_batch(case, cells)
        if number % 2:
            case.read(hge.REG_CONTROL)
        for order, value in enumerate(values):
            assert case.pipeline.c2 is not None and case.pipeline.c1 is not None
            case.write(hge.REG_CONTROL, value)
            tally["writes in traffic"] += 1
            if order < len(values) - 1:
                for _ in range(4):
                    occupied_batch(case, cells)
        case.read(hge.REG_CONTROL)
        mixed_traffic(case, grid, 5)
        if number == 2:
            case.write(hge.REG_CONTROL, values[-1])
        case.read(hge.REG_CONTROL)
        mixed_traffic(case, grid, 5)
        case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)

    # a core reset keeps CONTROL, a register port reset clears it
    case.write(hge.REG_CONTROL, hge.CONTROL_CULL_BYPASS)
    case.read(hge.REG_CONTROL)
    mixed_traffic(case, grid, 6)
    case.drain()
    case.core_reset(2)
    case.read(hge.REG_CONTROL)
    case.read(hge.REG_STATUS)
    for result, _ in mixed_traffic(case, grid, 6):
        assert result.survivors == result.present
    case.drain()
    case.load_coarse(grid)
    mixed_traffic(case, grid, 6)
    case.drain()
    case.read_counters()
    case.write(hge.REG_CONTROL, hge.CONTROL_CULL_BYPASS)
    case.cfg_reset(2)
    case.read(hge.REG_CONTROL)
    case.read(hge.REG_STATUS)
    case.read_counters()
    case.write_resolutions(WORKLOAD_RESOLUTIONS)
    mixed_traffic(case, grid, 10)
    case.drain()
    case.read_counters()
    case.read(hge.REG_CONTROL)

    for name in ("kept with coarse bit 0", "kept with fine bit 0", "errors in bricks with coarse bit 0",
                 "errors in bricks with coarse bit 1", "errors of parity 0", "errors of parity 1",
                 "errors with bypass off"):
        assert tally[name] > 0, name
    case.stats.update(tally)
    return case


# ----------------------------------------------------------------------------
# bypass/peak
# ----------------------------------------------------------------------------

def case_bypass_peak():
    rays, grid, _, generator = workload_setup()
    case = Case("peak", 13, folder=BYPASS_FOLDER)
    case.write(hge.REG_CONTROL, hge.CONTROL_CULL_BYPASS)
    case.read(hge.REG_CONTROL)
    case.load_tables(feature_tables(generator), grid)
    case.write_resolutions(WORKLOAD_RESOLUTIONS)
    for points in ray_batches(rays)[:BYPASS_PEAK_BATCHES]:
        result, _ = case.batch([case.lane(point) for point in points])
        assert result.survivors == [0, 1, 2, 3] and not result.errors
    assert case.stats["bypass sensitive batches"] >= BYPASS_PEAK_BATCHES * 9 // 10
    case.drain()
    case.read_counters()
    return case


# ----------------------------------------------------------------------------
# hold and hold_reset
# ----------------------------------------------------------------------------

HOLD = hge.CONTROL_COUNT_HOLD
UNMAPPED_LOADS = (0xA08, 0xBFC, 0xFFF)


def counter_values(case):
    return [case.block.read(address) for address in ALL_COUNTERS]


def broken_batch(case, grid, generator):
    """Lanes in set cells of two occupied bricks of one parity, which breaks the two-brick rule."""
    cells = occupied_cells(grid)
    pairs = [(first, second) for first in sorted(cells) for second in sorted(cells)
             if first < second and hge.brick_parity(first) == hge.brick_parity(second)]
    bricks = list(generator.choice(pairs))
    chosen = bricks + [generator.choice(bricks) for _ in range(2)]
    generator.shuffle(chosen)
    result = case.batch(case.lanes([point_in_cell(generator, generator.choice(cells[brick])) for brick in chosen]))
    assert result[0].errors
    return result


def hold_frame(case, rays, grid, generator):
    """One frame: rays with survivors, broken batches, traffic and unmapped loads."""
    for points in ray_batches(rays):
        case.batch([case.lane(point) for point in points])
    for _ in range(3):
        broken_batch(case, grid, generator)
    legal_traffic(case, grid, 12)
    for address in UNMAPPED_LOADS:
        case.load(address, generator.getrandbits(64))


def hold_setup(name, seed):
    case = Case(name, seed, broken_batches=True)
    rays, grid, _, plan_generator = workload_plan(2000 + seed, CONTROL_RAYS)
    case.load_tables(feature_tables(plan_generator), grid)
    case.write_resolutions(WORKLOAD_RESOLUTIONS)
    return case, rays, grid


def held_read(case, before):
    case.read_counters()
    assert counter_values(case) == before, "a held counter moved"


def case_hold():
    case, rays, grid = hold_setup("hold", 14)
    generator = case.random
    tally = collections.Counter()

    # a counted frame
    case.read(hge.REG_CONTROL)
    hold_frame(case, rays, grid, generator)
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)
    case.write(hge.REG_STATUS, W1C_BITS)

    # a held frame: every counter's events pass, the counts stay, STATUS is set
    case.section()
    case.write(hge.REG_CONTROL, HOLD)
    case.read(hge.REG_CONTROL)
    before = counter_values(case)
    hold_frame(case, rays, grid, generator)
    case.drain()
    held_read(case, before)
    case.read(hge.REG_STATUS)
    assert case.block.read(hge.REG_STATUS) == hge.STATUS_IDLE | W1C_BITS
    case.write(hge.REG_STATUS, W1C_BITS)

    # cleared: the next frame is counted from its first event
    case.section()
    case.write(hge.REG_CONTROL, 0)
    case.read(hge.REG_CONTROL)
    hold_frame(case, rays, grid, generator)
    case.drain()
    case.read_counters()
    assert all(after > was for after, was in zip(counter_values(case), before))

    # both CONTROL bits: the bypass acts while the counts are held
    case.section()
    case.write(hge.REG_CONTROL, 0xFFFFFFFF)
    case.read(hge.REG_CONTROL)
    before = counter_values(case)
    for result, _ in mixed_traffic(case, grid, 8):
        assert result.survivors == result.present
    case.drain()
    held_read(case, before)
    case.write(hge.REG_CONTROL, hge.CONTROL_CULL_BYPASS)
    case.read(hge.REG_CONTROL)
    mixed_traffic(case, grid, 8)
    case.drain()
    case.read_counters()
    case.write(hge.REG_CONTROL, 0)

    # a write of COUNT_HOLD between two events of each counter: the first is
    # counted, the second not, and the third after the clear again
    case.section()
    events = {
        "candidates, survivors and samples": lambda: case.batch([case.lane(point) for point in rays[0]["points"][:4]]),
        "brick errors": lambda: broken_batch(case, grid, generator),
        "load drops": lambda: case.load(generator.choice(UNMAPPED_LOADS), generator.getrandbits(64)),
        "candidates only": lambda: mixed_batch(case, grid),
    }
    for name, event in events.items():
        for value in (HOLD, HOLD | hge.CONTROL_CULL_BYPASS):
            event()
            case.drain()
            case.read_counters()
            case.write(hge.REG_CONTROL, value)
            before = counter_values(case)
            event()
            case.drain()
            held_read(case, before)
            case.write(hge.REG_CONTROL, value & ~HOLD)
            event()
            case.drain()
            case.read_counters()
            tally["held events of " + name] += 1
            case.write(hge.REG_CONTROL, 0)
        case.write(hge.REG_STATUS, W1C_BITS)
    case.read(hge.REG_STATUS)
    case.read(hge.REG_CONTROL)
    case.stats.update(tally)
    return case


def case_hold_reset():
    case, rays, grid = hold_setup("hold_reset", 15)
    generator = case.random

    hold_frame(case, rays, grid, generator)
    case.drain()
    case.read_counters()

    # a core reset while held and idle keeps COUNT_HOLD and the counts
    case.write(hge.REG_CONTROL, HOLD)
    before = counter_values(case)
    hold_frame(case, rays, grid, generator)
    case.drain()
    case.core_reset(2)
    case.read(hge.REG_CONTROL)
    held_read(case, before)
    case.load_coarse(grid)
    hold_frame(case, rays, grid, generator)
    case.drain()
    held_read(case, before)

    # a core reset while held in mid-traffic: the lost events were never counted
    hold_frame(case, rays, grid, generator)
    assert case.in_flight
    case.core_reset(3)
    case.read(hge.REG_CONTROL)
    held_read(case, before)
    case.load_coarse(grid)
    case.drain()
    case.write(hge.REG_CONTROL, 0)
    hold_frame(case, rays, grid, generator)
    case.drain()
    case.read_counters()
    assert case.traffic_exact and case.counts_exact, (case.traffic_exact, case.counts_exact, case.events_exact)

    # COUNT_HOLD written while events are in flight: counts are inexact until
    # a register port reset, which clears the counters and COUNT_HOLD
    for value in (HOLD, 0, HOLD, 0xFFFFFFFE):
        legal_traffic(case, grid, 10)
        case.write(hge.REG_CONTROL, value)
        legal_traffic(case, grid, 10)
        case.drain()
        case.read_counters()
    case.read(hge.REG_CONTROL)
    assert not case.counts_exact
    case.cfg_reset(2)
    case.read(hge.REG_CONTROL)
    case.read_counters()
    case.write_resolutions(WORKLOAD_RESOLUTIONS)
    hold_frame(case, rays, grid, generator)
    case.drain()
    case.read_counters()
    assert all(counter_values(case))

    # a register port reset while held in mid-traffic
    case.write(hge.REG_CONTROL, HOLD)
    hold_frame(case, rays, grid, generator)
    case.cfg_reset(3)
    case.read(hge.REG_CONTROL)
    case.read_counters()
    case.write_resolutions(WORKLOAD_RESOLUTIONS)
    hold_frame(case, rays, grid, generator)
    case.drain()
    case.read_counters()
    case.read(hge.REG_STATUS)
    return case


# ----------------------------------------------------------------------------
# power/idle
# ----------------------------------------------------------------------------

POWER_FOLDER = "power"
IDLE_CYCLES = 2000


def case_power_idle():
    _, grid, _, generator = workload_setup()
    case = Case("idle", 17, folder=POWER_FOLDER)
    case.load_tables(feature_tables(generator), grid)
    case.write_resolutions(WORKLOAD_RESOLUTIONS)
    case.idle(IDLE_CYCLES)
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

BUILDERS = (case_workload, case_peak, case_random, case_levels, case_numeric, case_loads,
            case_brick, case_registers, case_reset_core, case_reset_cfg, case_reset_both,
            case_control, case_bypass_peak, case_hold, case_hold_reset, case_reset_load, case_power_idle)


def main():
    for folder in ("", BYPASS_FOLDER, POWER_FOLDER):
        directory = os.path.join(CASE_DIRECTORY, folder)
        os.makedirs(directory, exist_ok=True)
        for name in os.listdir(directory):
            if name.endswith((".stim", ".exp")):
                os.remove(os.path.join(directory, name))

    print("%-12s %8s %6s %8s %8s %10s" % ("case", "records", "loads", "batches", "samples", "cycles"))
    total = 0
    for builder in BUILDERS:
        case = builder()
        case.write_files()
        name, records, loads, batches, samples, cycles = case.summary()
        total += cycles
        print("%-12s %8d %6d %8d %8d %10d" % (name, records, loads, batches, samples, cycles))
        if name == "workload":
            workload = case.stats
        if name == "numeric":
            numeric = case.stats
    print("%-12s %44d" % ("total", total))
    print("workload: culled %.3f%% (coarse bit %d, fine bit %d, survivors %d of %d), %.2f cycles per sample"
          % (100 * workload["culled share"], workload["coarse culled"], workload["fine culled"],
             workload["samples"], workload["present"], workload["traffic cycles"] / workload["samples"]))
    print("numeric: NaN %d, zero %d, ties up %d, ties down %d, negative %d"
          % (numeric["NaN results"], numeric["zero results"], numeric["ties up"],
             numeric["ties down"], numeric["negative results"]))


if __name__ == "__main__":
    main()
