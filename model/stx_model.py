#!/usr/bin/env python3
"""Bit-accurate reference model of stx."""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROWS = 256
COLUMNS = 384
MAX_LENGTH = 24
LABELS = 1024
SLOTS = 256
COUNT_MAX = 511

GROUND = 0
OBJECT = 1
SKY = 2
CLASS_NAMES = ("ground", "object", "sky")

RECORD_STIXEL = 0
RECORD_OBJECT = 1
RECORD_TRAILER = 2

RECIP = [0] + [math.ceil(65536 / length) for length in range(1, MAX_LENGTH + 1)]

LFSR_SEED = 0xACE1
COUNTER_MAX = 0xFFFFFFFF

# Register map
CTRL = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C
PENALTY_GROUND = 0x010
PENALTY_OBJECT = 0x014
PENALTY_SKY = 0x018
COST_CONFIG = 0x01C
MATCH_CONFIG = 0x020
DISCARD_COUNT = 0x024
FRAME_COUNT = 0x028
UNGROUPED_COUNT = 0x02C
ID = 0x030
PROFILE_BASE = 0x400

REGISTER_RESET = {
    CTRL: 0,
    IRQ_ENABLE: 0,
    PENALTY_GROUND: 0x0040,
    PENALTY_OBJECT: 0x0080,
    PENALTY_SKY: 0x0040,
    COST_CONFIG: 0x0000_1004,
    MATCH_CONFIG: 0x0200_8020,
}

REGISTER_MASK = {
    CTRL: 0x1,
    IRQ_ENABLE: 0xF,
    PENALTY_GROUND: 0xFFFF,
    PENALTY_OBJECT: 0xFFFF,
    PENALTY_SKY: 0xFFFF,
    COST_CONFIG: 0xFF0F,
    MATCH_CONFIG: 0xFFFFFFFF,
}

# Case file operations
OP_BEAT = 0
OP_CORE_RESET = 1
OP_CONTROL_RESET = 2
OP_DRAIN = 3
OP_BOTH_RESETS = 4
OP_HOLD_SINK = 5
OP_RELEASE_SINK = 6


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def pack_beat(disparity, confidence, flow):
    return (disparity & 0xFFF) | (confidence & 0xFF) << 12 | (flow & 0xFFF) << 20


def unpack_beat(tdata):
    return tdata & 0xFFF, (tdata >> 12) & 0xFF, signed(tdata >> 20, 12)


@dataclass(frozen=True)
class Config:
    enable: int = 0
    penalty_ground: int = 0x40
    penalty_object: int = 0x80
    penalty_sky: int = 0x40
    object_shift: int = 4
    confidence_min: int = 0x10
    depth_tol: int = 0x20
    height_tol: int = 0x08
    flow_tol: int = 0x20

    @classmethod
    def from_registers(cls, registers):
        cost = registers[COST_CONFIG]
        match = registers[MATCH_CONFIG]
        return cls(
            enable=registers[CTRL] & 1,
            penalty_ground=registers[PENALTY_GROUND] & 0xFFFF,
            penalty_object=registers[PENALTY_OBJECT] & 0xFFFF,
            penalty_sky=registers[PENALTY_SKY] & 0xFFFF,
            object_shift=cost & 0xF,
            confidence_min=(cost >> 8) & 0xFF,
            depth_tol=match & 0xFFF,
            height_tol=(match >> 12) & 0xFF,
            flow_tol=(match >> 20) & 0xFFF,
        )

    def register_writes(self):
        return [
            (PENALTY_GROUND, self.penalty_ground),
            (PENALTY_OBJECT, self.penalty_object),
            (PENALTY_SKY, self.penalty_sky),
            (COST_CONFIG, self.object_shift | self.confidence_min << 8),
            (MATCH_CONFIG, self.depth_tol | self.height_tol << 12 | self.flow_tol << 20),
            (CTRL, self.enable),
        ]


def profile_word(ground, tolerance):
    return (ground & 0xFFF) | (tolerance & 0xFF) << 12


# Prefix unit

@dataclass
class Prefix:
    sd: np.ndarray
    sq: np.ndarray
    sk: np.ndarray
    gr: np.ndarray
    sf: np.ndarray


def cell_terms(tdata, profile, config):
    tdata = np.asarray(tdata, dtype=np.int64)
    profile = np.asarray(profile, dtype=np.int64)
    disparity = tdata & 0xFFF
    confidence = (tdata >> 12) & 0xFF
    flow = (tdata >> 20) & 0xFFF
    flow = np.where(flow >= 2048, flow - 4096, flow)

    valid = confidence >= config.confidence_min
    disparity = np.where(valid, disparity, 0)
    flow = np.where(valid, flow, 0)

    ground = profile & 0xFFF
    tolerance = (profile >> 12) & 0xFF
    sky = disparity >> 2
    residual = np.maximum(np.abs(disparity - ground) - tolerance, 0)
    return disparity, flow, sky, residual


def prefix_sums(tdata, profile, config):
    disparity, flow, sky, residual = cell_terms(tdata, profile, config)

    def running(terms):
        return np.concatenate(([0], np.cumsum(terms))).astype(np.int64)

    return Prefix(
        sd=running(disparity),
        sq=running(disparity * disparity),
        sk=running(sky),
        gr=running(residual),
        sf=running(flow),
    )


# Segment costs

LENGTHS = np.arange(1, MAX_LENGTH + 1, dtype=np.int64)
RECIP_TABLE = np.array(RECIP[1:], dtype=np.int64)
INVALID_COST = 1 << 40


def segment_costs(prefix, config):
    """Cost of every segment ending at row r (1..256) with length L, shape (256, 24, 3)."""
    end = np.arange(1, ROWS + 1, dtype=np.int64)[:, None]
    start = end - LENGTHS[None, :]
    valid = start >= 0
    start = np.maximum(start, 0)

    delta_sd = prefix.sd[end] - prefix.sd[start]
    delta_sq = prefix.sq[end] - prefix.sq[start]
    delta_sk = prefix.sk[end] - prefix.sk[start]
    delta_gr = prefix.gr[end] - prefix.gr[start]

    mean = (delta_sd * RECIP_TABLE[None, :]) >> 16
    variance = np.maximum(delta_sq - delta_sd * mean, 0)

    costs = np.empty((ROWS, MAX_LENGTH, 3), dtype=np.int64)
    costs[:, :, GROUND] = delta_gr + config.penalty_ground
    costs[:, :, OBJECT] = np.minimum(variance >> config.object_shift, (1 << 20) - 1) + config.penalty_object
    costs[:, :, SKY] = delta_sk + config.penalty_sky
    costs[~valid] = INVALID_COST
    return costs


# Dynamic programme

def dynamic_programme(costs):
    """Return C[0..256] and bp[1..256] as (class, length); bp[0] is unused."""
    best = np.zeros(ROWS + 1, dtype=np.int64)
    backpointer = [(0, 0)] * (ROWS + 1)
    for row in range(1, ROWS + 1):
        count = min(MAX_LENGTH, row)

        # argmin returns the first minimum, which is the shorter length and then the lower class
        totals = best[row - LENGTHS[:count]][:, None] + costs[row - 1, :count, :]
        winner = int(np.argmin(totals))
        length = winner // 3 + 1
        kind = winner % 3
        best[row] = totals.flat[winner]
        backpointer[row] = (kind, length)
    return best, backpointer


# Backtrack

@dataclass
class Stixel:
    kind: int
    bottom: int
    top: int
    depth: int
    flow: int

    @property
    def height(self):
        return self.top - self.bottom + 1


def backtrack(backpointer, prefix):
    stixels = []
    row = ROWS
    while row > 0:
        kind, length = backpointer[row]
        start = row - length
        delta_sd = int(prefix.sd[row] - prefix.sd[start])
        delta_sf = int(prefix.sf[row] - prefix.sf[start])
        depth = min((delta_sd * RECIP[length]) >> 16, 4095)
        flow = clamp((delta_sf * RECIP[length]) >> 16, -2048, 2047)
        stixels.append(Stixel(kind, start, row - 1, depth, flow))
        row = start
    return stixels


@dataclass
class ColumnResult:
    prefix: Prefix
    costs: np.ndarray
    best: np.ndarray
    backpointer: list
    stixels: list


def process_column(tdata, profile, config):
    prefix = prefix_sums(tdata, profile, config)
    costs = segment_costs(prefix, config)
    best, backpointer = dynamic_programme(costs)
    return ColumnResult(prefix, costs, best, backpointer, backtrack(backpointer, prefix))


def column_bank_words(result):
    """The 512 words that the DP writes into a column bank."""
    words = []
    for row in range(1, ROWS + 1):
        kind, length = result.backpointer[row]
        words.append(kind << 25 | length << 20 | int(result.prefix.sd[row]))
        words.append(int(result.prefix.sf[row]) & 0xFFFFF)
    return words


# Records

def stixel_record(stixel, column, grouped, label):
    return (RECORD_STIXEL << 62
            | stixel.kind << 60
            | column << 51
            | stixel.bottom << 43
            | stixel.top << 35
            | (stixel.depth & 0xFFF) << 23
            | (stixel.flow & 0xFFF) << 11
            | grouped << 10
            | label)


def object_record(first_column, last_column, top, bottom, depth, flow):
    return (RECORD_OBJECT << 62
            | first_column << 53
            | last_column << 44
            | top << 36
            | bottom << 28
            | (depth & 0xFFF) << 16
            | (flow & 0xFFF) << 4)


def trailer_record(pair, aborted, frame_number, stixels, objects, columns, ungrouped):
    return (RECORD_TRAILER << 62
            | pair << 61
            | aborted << 60
            | frame_number << 48
            | stixels << 31
            | objects << 20
            | columns << 11
            | min(ungrouped, 2047))


def decode_record(record):
    kind = record >> 62
    if kind == RECORD_STIXEL:
        return dict(type="stixel", kind=(record >> 60) & 3, column=(record >> 51) & 0x1FF,
                    bottom=(record >> 43) & 0xFF, top=(record >> 35) & 0xFF,
                    depth=(record >> 23) & 0xFFF, flow=signed(record >> 11, 12),
                    grouped=(record >> 10) & 1, label=record & 0x3FF)
    if kind == RECORD_OBJECT:
        return dict(type="object", first=(record >> 53) & 0x1FF, last=(record >> 44) & 0x1FF,
                    top=(record >> 36) & 0xFF, bottom=(record >> 28) & 0xFF,
                    depth=(record >> 16) & 0xFFF, flow=signed(record >> 4, 12))
    return dict(type="trailer", pair=(record >> 61) & 1, aborted=(record >> 60) & 1,
                frame=(record >> 48) & 0xFFF, stixels=(record >> 31) & 0x1FFFF,
                objects=(record >> 20) & 0x7FF, columns=(record >> 11) & 0x1FF,
                ungrouped=record & 0x7FF)


# Object accumulator

def lfsr_step(state):
    feedback = (state >> 15 ^ state >> 13 ^ state >> 12 ^ state >> 10) & 1
    return ((state << 1) | feedback) & 0xFFFF


def dithered_update(m1, m2, weight, count, dither):
    quotient = ((m2 - m1) * weight * 256) // (count + weight)
    return m1 + (quotient + dither) // 256


@dataclass
class Entry:
    first_column: int
    top: int
    bottom: int
    count: int
    mean_depth: int
    mean_flow: int

    def pack(self):
        return (self.first_column
                | self.top << 9
                | self.bottom << 17
                | self.count << 25
                | (self.mean_depth & 0x7FFF) << 34
                | (self.mean_flow & 0x7FFF) << 49)


@dataclass
class GroupTrace:
    """Exact sums kept beside each entry for the invariant checks only."""
    depth_sum: int = 0
    flow_sum: int = 0
    stixels: int = 0
    members: list = field(default_factory=list)

    def add(self, column, stixel):
        self.depth_sum += stixel.depth
        self.flow_sum += stixel.flow
        self.stixels += 1
        self.members.append((column, stixel.bottom, stixel.top))

    def absorb(self, other):
        self.depth_sum += other.depth_sum
        self.flow_sum += other.flow_sum
        self.stixels += other.stixels
        self.members.extend(other.members)


@dataclass
class ClosedGroup:
    record: int
    first_column: int
    last_column: int
    depth: int
    flow: int
    trace: GroupTrace


class ObjectAccumulator:
    def __init__(self):
        self.table = [None] * SLOTS
        self.traces = [None] * SLOTS
        self.lfsr = LFSR_SEED
        self.closed = []

    def dither(self):
        return self.lfsr & 0xFF, (self.lfsr >> 8) & 0xFF

    def new(self, slot, column, stixel):
        self.table[slot] = Entry(column, stixel.top, stixel.bottom, 1, stixel.depth * 8, stixel.flow * 8)
        self.traces[slot] = GroupTrace()
        self.traces[slot].add(column, stixel)

    def add(self, slot, column, stixel):
        entry = self.table[slot]
        dither_depth, dither_flow = self.dither()
        entry.top = max(entry.top, stixel.top)
        entry.bottom = min(entry.bottom, stixel.bottom)
        depth = dithered_update(entry.mean_depth, stixel.depth * 8, 1, entry.count, dither_depth)
        flow = dithered_update(entry.mean_flow, stixel.flow * 8, 1, entry.count, dither_flow)
        entry.mean_depth = clamp(depth, 0, 32767)
        entry.mean_flow = clamp(flow, -16384, 16383)
        entry.count = min(entry.count + 1, COUNT_MAX)
        self.lfsr = lfsr_step(self.lfsr)
        self.traces[slot].add(column, stixel)

    def union(self, destination, source):
        target = self.table[destination]
        other = self.table[source]
        dither_depth, dither_flow = self.dither()
        target.first_column = min(target.first_column, other.first_column)
        target.top = max(target.top, other.top)
        target.bottom = min(target.bottom, other.bottom)
        depth = dithered_update(target.mean_depth, other.mean_depth, other.count, target.count, dither_depth)
        flow = dithered_update(target.mean_flow, other.mean_flow, other.count, target.count, dither_flow)
        target.mean_depth = clamp(depth, 0, 32767)
        target.mean_flow = clamp(flow, -16384, 16383)
        target.count = min(target.count + other.count, COUNT_MAX)
        self.lfsr = lfsr_step(self.lfsr)
        self.traces[destination].absorb(self.traces[source])
        self.table[source] = None
        self.traces[source] = None

    def close(self, slot, last_column):
        entry = self.table[slot]
        depth = min((entry.mean_depth + 4) >> 3, 4095)
        flow = clamp((entry.mean_flow + 4) >> 3, -2048, 2047)
        record = object_record(entry.first_column, last_column, entry.top, entry.bottom, depth, flow)
        self.closed.append(ClosedGroup(record, entry.first_column, last_column, depth, flow, self.traces[slot]))
        self.table[slot] = None
        self.traces[slot] = None
        return record

    def trailer(self):
        self.lfsr = LFSR_SEED


# Merge

@dataclass
class ListEntry:
    stixel: Stixel
    label: int


@dataclass
class MergeStatistics:
    new_groups: int = 0
    additions: int = 0
    unions: int = 0
    equal_rank_unions: int = 0
    closes: int = 0
    finds: int = 0
    longest_find: int = 0
    labels_exhausted: int = 0
    slots_exhausted: int = 0
    most_slots: int = 0


class Merge:
    def __init__(self, accumulator):
        self.accumulator = accumulator
        self.start_frame(Config())

    def start_frame(self, config):
        self.config = config
        self.labels_used = 0
        self.is_root = [False] * LABELS
        self.rank = [0] * LABELS
        self.link = [0] * LABELS
        self.in_use = [False] * SLOTS
        self.touched = [False] * SLOTS
        self.previous = []
        self.statistics = MergeStatistics()

    def find(self, label):
        steps = 0
        while not self.is_root[label]:
            label = self.link[label]
            steps += 1
        self.statistics.finds += 1
        self.statistics.longest_find = max(self.statistics.longest_find, steps)
        return label

    def union(self, x, y):
        if self.rank[y] > self.rank[x]:
            root, child = y, x
        else:
            root, child = x, y
            if self.rank[x] == self.rank[y]:
                self.rank[x] += 1
                self.statistics.equal_rank_unions += 1
        destination = self.link[root]
        source = self.link[child]
        self.is_root[child] = False
        self.link[child] = root
        self.accumulator.union(destination, source)
        self.in_use[source] = False
        self.statistics.unions += 1
        return root

    def match(self, current, previous):
        config = self.config
        return (abs(current.depth - previous.depth) <= config.depth_tol
                and abs(current.height - previous.height) <= config.height_tol
                and abs(current.flow - previous.flow) <= config.flow_tol)

    def group_stixel(self, column, stixel, start):
        """Return (label or None, exhaustion cause, new j0)."""
        previous = self.previous
        count = len(previous)
        while start < count and previous[start].stixel.bottom > stixel.top:
            start += 1

        root = None
        index = start
        while index < count and previous[index].stixel.top >= stixel.bottom:
            neighbour = previous[index]
            if self.match(stixel, neighbour.stixel):
                found = self.find(neighbour.label)
                if root is None:
                    root = found
                elif found != root:
                    root = self.union(root, found)
            index += 1

        while start < count and previous[start].stixel.bottom >= stixel.bottom:
            start += 1

        if root is not None:
            slot = self.link[root]
            self.accumulator.add(slot, column, stixel)
            self.touched[slot] = True
            self.statistics.additions += 1
            return root, None, start

        if self.labels_used == LABELS:
            self.statistics.labels_exhausted += 1
            return None, "labels", start
        if all(self.in_use):
            self.statistics.slots_exhausted += 1
            return None, "slots", start

        label = self.labels_used
        self.labels_used += 1
        slot = self.in_use.index(False)
        self.in_use[slot] = True
        self.touched[slot] = True
        self.is_root[label] = True
        self.rank[label] = 0
        self.link[label] = slot
        self.accumulator.new(slot, column, stixel)
        self.statistics.new_groups += 1
        self.statistics.most_slots = max(self.statistics.most_slots, sum(self.in_use))
        return label, None, start

    def close_sweep(self, column):
        records = []
        for entry in self.previous:
            slot = self.link[self.find(entry.label)]
            if self.in_use[slot] and not self.touched[slot]:
                records.append(self.accumulator.close(slot, column - 1))
                self.in_use[slot] = False
                self.statistics.closes += 1
        return records

    def column(self, column, stixels):
        """Group one complete column; return stixel records, object records and the ungrouped count."""
        stixel_records = []
        current = []
        ungrouped = 0
        start = 0
        for stixel in stixels:
            if stixel.kind != OBJECT:
                stixel_records.append(stixel_record(stixel, column, 0, 0))
                continue
            label, _, start = self.group_stixel(column, stixel, start)
            if label is None:
                ungrouped += 1
                stixel_records.append(stixel_record(stixel, column, 0, 0))
            else:
                current.append(ListEntry(stixel, label))
                stixel_records.append(stixel_record(stixel, column, 1, label))

        object_records = self.close_sweep(column)
        self.touched = [False] * SLOTS
        self.previous = current
        return stixel_records, object_records, ungrouped

    def end_frame(self, last_column):
        records = []
        for slot in range(SLOTS):
            if self.in_use[slot]:
                records.append(self.accumulator.close(slot, last_column))
                self.in_use[slot] = False
                self.statistics.closes += 1
        self.previous = []
        return records


# Framing, counters and output

@dataclass
class Frame:
    index: int
    number: int
    pair: int
    config: Config
    profile: tuple
    stixel_records: list = field(default_factory=list)
    object_records: list = field(default_factory=list)
    trailer: int = None
    columns: int = 0
    ungrouped: int = 0
    aborted: int = 0
    cut: bool = False
    column_stixels: list = field(default_factory=list)
    closed_groups: list = field(default_factory=list)
    statistics: MergeStatistics = None

    def records(self):
        tail = [] if self.trailer is None else [self.trailer]
        return self.stixel_records + self.object_records + tail


class Stx:
    """The block as seen at its ports: configuration registers, framing, merge and records."""

    def __init__(self, keep_columns=False):
        self.registers = dict(REGISTER_RESET)
        self.profile = [0] * ROWS
        self.setup_writes = []
        self.keep_columns = keep_columns
        self.frames = []
        self.expected = []
        self.drained = 0
        self.frames_started = 0
        self.column_hook = None
        self.reset_core()

    # Control domain

    def write(self, address, data):
        if address >= PROFILE_BASE and address < PROFILE_BASE + 4 * ROWS:
            self.profile[(address - PROFILE_BASE) >> 2] = data & 0xFFFFFFFF
        elif address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]

    def setup(self, writes):
        self.setup_writes = list(writes)
        for address, data in self.setup_writes:
            self.write(address, data)

    def reset_control(self):
        self.registers = dict(REGISTER_RESET)
        for address, data in self.setup_writes:
            if address < PROFILE_BASE:
                self.write(address, data)

    def counts(self):
        return self.discard_count, self.frame_count, self.ungrouped_count

    def read(self, address, lanes=3):
        """Register value once the block is idle. STATUS and IRQ_STATUS depend on timing and are not modelled."""
        if PROFILE_BASE <= address < PROFILE_BASE + 4 * ROWS:
            return self.profile[(address - PROFILE_BASE) >> 2]
        if address in (STATUS, IRQ_STATUS):
            raise ValueError(f"register 0x{address:03X} is not modelled")
        counters = {DISCARD_COUNT: self.discard_count, FRAME_COUNT: self.frame_count,
                    UNGROUPED_COUNT: self.ungrouped_count, ID: 0x5354_0000 + lanes}
        if address in counters:
            return counters[address]
        return self.registers.get(address, 0)

    # Core domain

    def reset_core(self):
        self.accumulator = ObjectAccumulator()
        self.merge = Merge(self.accumulator)
        self.frame = None
        self.column_beats = []
        self.frame_number = 0
        self.discard_count = 0
        self.frame_count = 0
        self.ungrouped_count = 0

    def core_reset(self):
        # Every record since the last drain may or may not have left before the reset
        if self.frame is not None:
            self.frame.cut = True
            self.frames.append(self.frame)
            self.expected.extend((0, record) for record in self.frame.records())
        for index in range(self.drained, len(self.expected)):
            self.expected[index] = (1, self.expected[index][1])
        self.drained = len(self.expected)
        self.reset_core()

    def drain(self):
        self.drained = len(self.expected)

    def start_frame(self, pair):
        config = Config.from_registers(self.registers)
        self.frame = Frame(self.frames_started, self.frame_number, pair, config, tuple(self.profile))
        self.frames_started += 1
        self.frame_number = (self.frame_number + 1) % 4096
        self.column_beats = []
        self.accumulator.closed = []
        self.merge.start_frame(config)

    def finish_frame(self, aborted):
        frame = self.frame
        frame.aborted = aborted
        frame.object_records += self.merge.end_frame(frame.columns - 1)
        frame.trailer = trailer_record(frame.pair, aborted, frame.number, len(frame.stixel_records),
                                       len(frame.object_records), frame.columns, frame.ungrouped)
        frame.closed_groups = self.accumulator.closed
        frame.statistics = self.merge.statistics
        self.accumulator.trailer()
        self.frame_count = min(self.frame_count + 1, COUNTER_MAX)
        self.frames.append(frame)
        self.expected.extend((0, record) for record in frame.records())
        self.frame = None
        self.column_beats = []

    def complete_column(self):
        frame = self.frame
        column = frame.columns
        result = process_column(self.column_beats, frame.profile, frame.config)
        if self.column_hook is not None:
            self.column_hook(frame, column, self.column_beats, result)
        stixel_records, object_records, ungrouped = self.merge.column(column, result.stixels)
        frame.stixel_records += stixel_records
        frame.object_records += object_records
        frame.ungrouped += ungrouped
        self.ungrouped_count = min(self.ungrouped_count + ungrouped, COUNTER_MAX)
        if self.keep_columns:
            frame.column_stixels.append(result.stixels)
        frame.columns += 1
        self.column_beats = []
        if frame.columns == COLUMNS:
            self.finish_frame(aborted=0)

    def beat(self, tdata, tlast, tuser):
        start = tuser & 1
        if self.frame is not None and start:
            self.finish_frame(aborted=1)

        if self.frame is None:
            if start and self.registers[CTRL] & 1:
                self.start_frame((tuser >> 1) & 1)
            else:
                self.discard_count = min(self.discard_count + 1, COUNTER_MAX)
                return

        row = len(self.column_beats)
        if tlast and row < ROWS - 1:
            self.finish_frame(aborted=1)
        elif row == ROWS - 1 and not tlast:
            self.finish_frame(aborted=1)
        else:
            self.column_beats.append(tdata)
            if row == ROWS - 1:
                self.complete_column()

    def operation(self, item):
        operation = item >> 36
        if operation == OP_BEAT:
            self.beat(item & 0xFFFFFFFF, (item >> 33) & 1, (item >> 34) & 3)
        elif operation == OP_CORE_RESET:
            self.core_reset()
        elif operation == OP_CONTROL_RESET:
            self.reset_control()
        elif operation == OP_DRAIN:
            self.drain()
        elif operation == OP_BOTH_RESETS:
            self.core_reset()
            self.reset_control()
        elif operation in (OP_HOLD_SINK, OP_RELEASE_SINK):
            pass  # the sink's timing changes no record
        else:
            raise ValueError(f"unknown operation {operation}")


# Stimulus items

def beat_item(tdata, tlast=0, tuser=0):
    return OP_BEAT << 36 | (tuser & 3) << 34 | (tlast & 1) << 33 | (tdata & 0xFFFFFFFF)


def operation_item(operation):
    return operation << 36


# Case files

HEADER = "// generated by model/gen_cases.py"


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(folder):
    folder = Path(folder)
    words = read_hex(folder / "setup.hex")
    writes = []
    index = 0
    while words[index] != 0xFFFFFFFF:
        writes.append((words[index], words[index + 1]))
        index += 2
    stimulus = read_hex(folder / "stim.hex")
    if len(stimulus) != stimulus[0] + 1:
        raise ValueError(f"{folder / 'stim.hex'}: {len(stimulus) - 1} items, header says {stimulus[0]}")
    return writes, stimulus[1:]


def run_case(writes, items, keep_columns=False, column_hook=None):
    block = Stx(keep_columns=keep_columns)
    block.column_hook = column_hook
    block.setup(writes)
    for item in items:
        block.operation(item)
    return block


# Debug entry

def print_column(frame, column, result):
    print(f"frame {frame.index} (number {frame.number}) column {column}")
    print(frame.config)
    print(" row          C[r]  class   L")
    for row in range(1, ROWS + 1):
        kind, length = result.backpointer[row]
        print(f"{row:4d} {int(result.best[row]):13d}  {CLASS_NAMES[kind]:6s} {length:3d}")
    print("stixels, top first")
    print(" class   bottom top  depth  flow")
    for stixel in result.stixels:
        print(f" {CLASS_NAMES[stixel.kind]:6s}  {stixel.bottom:4d} {stixel.top:4d} {stixel.depth:6d} {stixel.flow:5d}")


def print_row(result, row):
    prefix = result.prefix
    print(f"P[{row}]: SD {prefix.sd[row]} SQ {prefix.sq[row]} SK {prefix.sk[row]} GR {prefix.gr[row]} SF {prefix.sf[row]}")
    print("   L  C[r-L]   ground   object      sky")
    for length in range(1, min(MAX_LENGTH, row) + 1):
        ground, objects, sky = (int(cost) for cost in result.costs[row - 1, length - 1])
        print(f" {length:3d} {int(result.best[row - length]):7d} {ground:8d} {objects:8d} {sky:8d}")


def main():
    parser = argparse.ArgumentParser(description="Print one column of a case: C[r], bp[r] and its stixels.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--frame", type=int, default=0, help="index of the frame within the case, from 0")
    parser.add_argument("--column", type=int, default=0)
    parser.add_argument("--bank", action="store_true", help="also print the column bank words")
    parser.add_argument("--row", type=int, help="also print the prefix sums and segment costs of row r (1 to 256)")
    arguments = parser.parse_args()

    writes, items = read_case(arguments.case)
    seen = []

    def hook(frame, column, beats, result):
        if frame.index == arguments.frame and column == arguments.column:
            seen.append((frame, column, result))

    run_case(writes, items, column_hook=hook)
    if not seen:
        print(f"no complete column {arguments.column} in frame {arguments.frame}", file=sys.stderr)
        return 1
    frame, column, result = seen[0]
    print_column(frame, column, result)
    if arguments.row is not None:
        print_row(result, arguments.row)
    if arguments.bank:
        print("column bank")
        for address, word in enumerate(column_bank_words(result)):
            print(f" {address:3d} {word:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
