#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# generate.py : bench stimulus and expected results for every run
# ------------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from phv_model import (STAGES, KEY_BYTES, MATCH_DEPENDENT, ACTION_DEPENDENT, CONCURRENT,
                       COMMAND_PROFILE, COMMAND_TYPE, OPTIONAL, MASK256,
                       KEY_LATENCY, RESULT_LATENCY, EGRESS_LATENCY,
                       Block, Timeline, Result, KeyEvent, EgressEvent, encode_packet, offsets_of,
                       get_byte, from_bytes)
from tap_model import (Tap, TapMachine, IR_IDCODE, IR_BIST_CTRL, IR_BIST_STATUS, IR_BYPASS,
                       LAST_SAFE_EDGE, MARCH_SETTLE, TCK_PERIOD, STATUS_LOOP_PERIOD,
                       tck_rise_after, core_edge_after, march_after_reset)

COMMAND_LINE = "python3 model/generate.py --out tests/cases"
DELIVERED_PROFILES = 8
VARIANT_PROFILES = (2, 4)

# Runs marked shared use profiles 0 and 1 only, so one set of cases serves
# every PROFILES value
SHARED_PROFILES = 2

OP_RESET = 0x01
OP_TRST = 0x02
OP_BLOCK_ID = 0x03
OP_NOISE = 0x04
OP_JUDGE = 0x05
OP_MEASURE_START = 0x06
OP_MEASURE_STOP = 0x07
OP_FIGURE_TIME = 0x08
OP_LABEL = 0x09
OP_PHASE_TEST = 0x0A
OP_RESET_PULSE = 0x0B
OP_TCK_HOLD = 0x0C
OP_TEST_MODE = 0x0D
OP_END = 0x0F

NOISE_INGRESS = 0x1
NOISE_ACTION = 0x2

SENTINEL = 0xFFFFF

# Record depths of the bench's memories, end record included
DEPTHS = {"ingress.hex": 4096, "keys.hex": 8192, "egress.hex": 4096, "actions.hex": 4096,
          "control.hex": 512, "tap.hex": 64}
WORKLOAD_VECTORS = {True: 320, False: 128}
PHASE_CODES = [0b01, 0b11, 0b10, 0b00]


# ------------------------------------------------------------------------------
# Run builder
# ------------------------------------------------------------------------------

class Run:
    def __init__(self, name, profiles, seed, block_id, noise=0, shared=False):
        self.name = name
        self.profiles = profiles
        self.shared = shared
        self.limit = SHARED_PROFILES if shared else profiles
        self.rng = random.Random("%s-%d-%d" % (name, 0 if shared else profiles, seed))
        self.block_id = block_id
        self.transfers = {}
        self.control = []
        self.spurious = {}
        self.resets = []
        self.bist = []
        self.overrides = {}
        self.hit_rate = 0.75
        self.enable_style = "random"
        self.tap = Tap()
        self.types = [MATCH_DEPENDENT] * STAGES
        self.types[0] = CONCURRENT
        self.windows = []
        self.end_edge = None
        self.ctl(0, OP_BLOCK_ID, block_id)
        self.ctl(0, OP_NOISE, noise)
        self.ctl(0, OP_RESET, 0)
        self.ctl(0, OP_TRST, 0)
        self.ctl(1, OP_JUDGE, 1)
        self.ctl(8, OP_RESET, 1)
        self.ctl(8, OP_TRST, 1)
        self.resets.append((0, 8))
        self.first_edge = 12

    # Control script
    def ctl(self, cycle, op, arg=0):
        self.control.append((cycle, op, arg))

    def label(self, cycle, text):
        encoded = 0
        for index, char in enumerate(text[:8].ljust(8)):
            encoded |= ord(char) << (8 * (7 - index))
        self.ctl(cycle, OP_LABEL, encoded)

    # Ingress
    def put(self, edge, valid, config, data):
        assert edge not in self.transfers, "%s: two transfers at edge %d" % (self.name, edge)
        self.transfers[edge] = (valid, config, data & MASK256)

    def numbers(self, limit=None):
        limit = self.limit if limit is None else limit
        return [self.rng.randrange(limit) for _ in range(STAGES)]

    def vector(self, numbers=None):
        numbers = self.numbers() if numbers is None else numbers
        field = 0
        for stage, number in enumerate(numbers):
            field |= (number & 7) << (3 * stage)
        return (self.rng.getrandbits(256) & ~0xFFFFFF) | field

    def data(self, edge, numbers=None):
        self.put(edge, 1, 0, self.vector(numbers))

    def packet(self, edge, command, block=None, valid=1, **fields):
        block = self.block_id if block is None else block
        self.put(edge, valid, 1, encode_packet(self.rng, command, block, **fields))

    def profile_write(self, edge, mask, index, enable, selects, block=None, valid=1):
        self.packet(edge, COMMAND_PROFILE, block, valid, mask=mask, index=index,
                    enable=enable, selects=selects)

    def type_write(self, edge, mask, dtype, block=None):
        self.packet(edge, COMMAND_TYPE, block, mask=mask, dtype=dtype)

    def set_types(self, edge, types):
        """Type writes grouped by code from edge on. Returns the first edge after the window."""
        window = 16 + offsets_of(self.types)[7]
        cursor = edge
        for code in sorted(set(types[1:])):
            mask = sum(1 << stage for stage in range(1, STAGES) if types[stage] == code)
            self.type_write(cursor, mask, code)
            cursor += 1
        self.types = list(types)
        self.windows.append((edge, edge + window))
        return edge + window + 1

    def selects(self, forward_share=0.5):
        result = []
        for _ in range(KEY_BYTES):
            if self.rng.random() < forward_share:
                result.append(32 + self.rng.randrange(32))
            else:
                result.append(self.rng.randrange(32))
        return result

    def program(self, edge, table):
        """Profile writes for table[stage][index] = (enable, selects)."""
        cursor = edge
        for stage in range(STAGES):
            for index, entry in enumerate(table[stage]):
                if entry is None:
                    continue
                self.profile_write(cursor, 1 << stage, index, entry[0], entry[1])
                cursor += 1
        return cursor

    def random_table(self, forward_share=0.5):
        return [[(1, self.selects(forward_share)) for _ in range(self.limit)]
                for _ in range(STAGES)]

    def traffic(self, first, count, density=1.0, limit=None):
        edge = first
        placed = 0
        while placed < count:
            if self.rng.random() < density:
                self.data(edge, self.numbers(limit))
                placed += 1
            edge += 1
        return edge

    # Action results
    def result_policy(self, edge, stage, number, data):
        if (edge, stage) in self.overrides:
            return self.overrides[(edge, stage)]
        hit = self.rng.random() < self.hit_rate
        if self.enable_style == "sparse":
            enable = 0
            for _ in range(self.rng.randrange(1, 5)):
                enable |= 1 << self.rng.randrange(32)
        else:
            enable = self.rng.getrandbits(32)
        return Result(1 if hit else 0, self.rng.getrandbits(256), enable)

    # TAP
    def tap_scan(self, start, ir=None, length=0, data_in=0):
        return self.tap.scan(start, ir, length, data_in)

    def core_reset(self, fall, rise):
        self.ctl(fall, OP_RESET, 0)
        self.ctl(rise, OP_RESET, 1)
        self.resets.append((fall, rise))
        self.tap.core_reset(rise)
        self.types = [MATCH_DEPENDENT] * STAGES
        self.types[0] = CONCURRENT

    def trst(self, fall, rise):
        self.ctl(fall, OP_TRST, 0)
        self.ctl(rise, OP_TRST, 1)
        self.tap.trst(fall)

    # Model replay
    def finish(self, end_edge):
        self.end_edge = end_edge
        assert end_edge < LAST_SAFE_EDGE, "%s: run too long for the clock plan" % self.name
        block = Block(self.profiles, self.block_id, self.result_policy)
        Timeline(block, self.transfers, self.resets, self.bist, end_edge).run()
        self.block = block
        for event in block.events():
            assert event.cycle < end_edge, "%s: event at %d after the end" % (self.name, event.cycle)
        for window in self.windows:
            assert window in block.window_log, "%s: window %r not in the model" % (self.name, window)
        for (edge, stage) in self.spurious:
            assert edge not in block.result_edges.get(stage, set()), \
                "%s: spurious result at an expected edge %d" % (self.name, edge)
        self.ctl(end_edge, OP_END)

    def add_spurious(self, edge, stage):
        self.spurious[(edge, stage)] = (1, self.rng.getrandbits(256), self.rng.getrandbits(32))

    def spurious_near_keys(self, share):
        """Results one edge early or late, which the tile must ignore."""
        block = self.block
        for (cycle, stage) in sorted(block.keys):
            if self.rng.random() >= share:
                continue
            sample = cycle + 4 + self.rng.choice((-1, 1, 2))
            if sample in block.result_edges.get(stage, set()):
                continue
            if (sample, stage) in self.spurious:
                continue
            self.add_spurious(sample, stage)

    def spurious_on_keyless(self, share):
        """Results at the edge a stage would sample for a vector that sent no key."""
        block = self.block
        for edge in sorted(block.offset_log):
            offsets = block.offset_log[edge]
            for stage in range(STAGES):
                if (edge + KEY_LATENCY + offsets[stage], stage) in block.keys:
                    continue
                sample = edge + RESULT_LATENCY + offsets[stage]
                if self.rng.random() >= share or sample in block.result_edges.get(stage, set()):
                    continue
                if (sample, stage) in self.spurious:
                    continue
                self.add_spurious(sample, stage)


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_workload(profiles, vectors):
    run = Run("workload", profiles, 1, block_id=0)
    run.hit_rate = 1.0
    run.label(run.first_edge, "profiles")
    edge = run.program(run.first_edge, run.random_table())
    run.label(edge, "workload")
    first = edge
    for index in range(vectors):
        run.data(first + index)
    last = first + vectors - 1
    run.ctl(first + EGRESS_LATENCY + 56, OP_MEASURE_START)
    run.ctl(last + EGRESS_LATENCY + 56, OP_MEASURE_STOP)
    run.ctl(first + KEY_LATENCY + 56, OP_FIGURE_TIME, 1)
    run.ctl(last + KEY_LATENCY, OP_FIGURE_TIME, 2)
    run.finish(last + EGRESS_LATENCY + 56 + 4)
    return run


def run_mixed(profiles):
    run = Run("mixed", profiles, 2, block_id=6, noise=NOISE_INGRESS | NOISE_ACTION)
    rng = run.rng
    run.hit_rate = 0.7
    table = run.random_table(forward_share=0.6)

    # Stages 1 and 2 key on forwarded sources through their last profile
    forwarded = [32 + byte for byte in range(KEY_BYTES)]
    special = profiles - 1
    for stage in (1, 2):
        table[stage][special] = (1, list(forwarded))
    run.label(run.first_edge, "profiles")
    edge = run.program(run.first_edge, table)

    settings = [
        [CONCURRENT] + [MATCH_DEPENDENT] * 7,
        [CONCURRENT, MATCH_DEPENDENT, CONCURRENT] + [rng.choice((0, 1, 2, 3)) for _ in range(5)],
        [CONCURRENT] + [rng.choice((0, 1, 2, 3)) for _ in range(7)],
        [CONCURRENT] + [ACTION_DEPENDENT] * 7,
        [CONCURRENT, 3, CONCURRENT, ACTION_DEPENDENT, MATCH_DEPENDENT, CONCURRENT, 3, ACTION_DEPENDENT],
        [CONCURRENT] * STAGES,
    ]
    for number, types in enumerate(settings):
        run.label(edge, "types%d" % number)
        edge = run.set_types(edge, types)
        if number == 1:
            run.label(edge, "r12")
            for _ in range(24):
                vector_numbers = run.numbers()
                vector_numbers[1] = special
                vector_numbers[2] = special
                run.data(edge, vector_numbers)
                # Stage 0 writes some bytes that stages 1 and 2 key on
                run.overrides[(edge, 0)] = Result(1, rng.getrandbits(256), rng.getrandbits(32))
                edge += rng.choice((1, 1, 2))
        run.enable_style = rng.choice(("random", "sparse"))
        edge = run.traffic(edge, 80, density=0.85, limit=8)
        edge += 2
    run.finish(edge + EGRESS_LATENCY + 14 + 4)
    run.spurious_near_keys(0.08)
    run.spurious_on_keyless(0.3)
    return run


def run_profiles(profiles):
    run = Run("profiles", profiles, 3, block_id=1, noise=NOISE_INGRESS)
    rng = run.rng
    run.hit_rate = 0.8

    # Every stage gets its own selects; one profile each is written disabled
    table = run.random_table()
    for stage in range(STAGES):
        disabled = (stage + 1) % profiles
        table[stage][disabled] = (0, run.selects())
    run.label(run.first_edge, "profiles")
    edge = run.program(run.first_edge, table)

    # R1: a different profile number in every stage
    run.label(edge, "r1")
    for shift in range(profiles):
        run.data(edge, [(stage + shift) % profiles for stage in range(STAGES)])
        edge += 1
    run.data(edge, [(STAGES - 1 - stage) % profiles for stage in range(STAGES)])
    edge += 1
    literal = (run.rng.getrandbits(256) & ~0xFFFF) | 0x0105
    run.put(edge, 1, 0, literal)
    edge += 1
    edge = run.traffic(edge, 60, density=0.9)

    # R5: disabled profiles and numbers of PROFILES or more
    run.label(edge, "r5")
    for stage in range(STAGES):
        numbers = run.numbers()
        numbers[stage] = (stage + 1) % profiles
        run.data(edge, numbers)
        edge += 1
    for _ in range(24):
        run.data(edge, [rng.randrange(8) for _ in range(STAGES)])
        edge += 1
    run.data(edge, [7] * STAGES)
    edge += 1

    # Writes that must leave the table unchanged
    run.label(edge, "no_write")
    for index in range(profiles, 8):
        run.profile_write(edge, 0xFF, index, 1, run.selects())
        edge += 1
    run.profile_write(edge, 0x00, 0, 1, run.selects())
    edge += 1
    run.profile_write(edge, 0xFF, 0, 1, run.selects(), valid=0)
    edge += 1
    for command in (0x00, 0x03, 0x81, 0x41, 0xFF):
        run.packet(edge, command, mask=0xFF, index=0, enable=1, selects=run.selects())
        edge += 1
    edge = run.traffic(edge, 60, density=0.9, limit=8)

    # Every key byte through all 64 sources. Each profile write is followed by
    # a vector, its complement, and the same again with the other enables.
    run.label(edge, "sweep")
    keep = 0xFFFFFF
    for sweep in range(64):
        index = sweep % profiles
        run.profile_write(edge, 0xFF, index, 1, [(sweep + 5 * byte) % 64 for byte in range(KEY_BYTES)])
        field = sum(index << (3 * stage) for stage in range(STAGES))
        base = rng.getrandbits(256) & ~keep
        enables = [rng.getrandbits(32) for _ in range(STAGES)]
        results = [rng.getrandbits(256) for _ in range(STAGES)]
        for offset, (invert, swap) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
            vector = (base ^ (MASK256 & ~keep if invert else 0)) | field
            run.put(edge + 1 + offset, 1, 0, vector)
            for stage in range(STAGES):
                data = results[stage] ^ (MASK256 if invert else 0)
                enable = enables[stage] ^ (0xFFFFFFFF if swap else 0)
                run.overrides[(edge + 1 + offset, stage)] = Result(1, data, enable)
        edge += 5
    run.finish(edge + EGRESS_LATENCY + 56 + 4)
    run.spurious_on_keyless(0.5)
    return run


def run_config(profiles):
    run = Run("config", profiles, 4, block_id=5, noise=NOISE_INGRESS)
    rng = run.rng
    run.label(run.first_edge, "profiles")
    edge = run.program(run.first_edge, run.random_table())
    edge = run.traffic(edge, 20)

    # R3: a vector directly behind a profile write
    run.label(edge, "r3")
    for _ in range(12):
        index = rng.randrange(profiles)
        mask = rng.choice((0xFF, 1 << rng.randrange(STAGES), rng.getrandbits(8)))
        other = [rng.choice([n for n in range(profiles) if n != index]) for _ in range(STAGES)]
        run.data(edge, [index] * STAGES)
        run.profile_write(edge + 1, mask, index, 1, run.selects())
        if rng.random() < 0.5:
            run.data(edge + 2, [index] * STAGES)
            run.data(edge + 3, other)
        else:
            run.data(edge + 2, other)
            run.data(edge + 3, [index] * STAGES)
        edge += 4
    index = rng.randrange(profiles)
    run.profile_write(edge, 0xFF, index, 1, run.selects())
    run.profile_write(edge + 1, 0x0F, index, 1, run.selects())
    run.data(edge + 2, [index] * STAGES)
    run.profile_write(edge + 3, 0xF0, index, 0, run.selects())
    run.data(edge + 4, [index] * STAGES)
    run.profile_write(edge + 5, 0xFF, index, 1, run.selects())
    edge = run.traffic(edge + 6, 30)

    # R14: packets of other blocks under the match-dependent offsets
    run.label(edge, "r14")
    edge = other_blocks(run, edge, 40)

    # R4: profile writes back to back with type writes in mid-traffic
    run.label(edge, "r4")
    edge = run.traffic(edge, 30)
    fresh = rng.randrange(profiles)
    run.profile_write(edge, 0xFF, fresh, 1, run.selects())
    run.profile_write(edge + 1, 0x55, (fresh + 1) % profiles, 1, run.selects())
    window = 16 + offsets_of(run.types)[7]
    start = edge + 2
    run.type_write(start, 0x0E, MATCH_DEPENDENT)
    run.type_write(start + 1, 0xF0, CONCURRENT)
    run.data(start + 2)
    run.profile_write(start + 3, 0xFF, fresh, 0, run.selects())
    run.packet(start + 4, COMMAND_PROFILE, block=(run.block_id + 1) % 8, mask=0xFF)
    run.packet(start + 5, 0x07, mask=0xFF)
    run.packet(start + 9, COMMAND_TYPE, block=run.block_id ^ 4, mask=0xFE, dtype=CONCURRENT)
    run.type_write(start + 6, 0x30, ACTION_DEPENDENT)
    run.type_write(start + 7, 0x04, 3)
    run.type_write(start + 8, 0x01, ACTION_DEPENDENT)
    for offset in range(10, window - 2):
        run.data(start + offset)
    run.type_write(start + window - 1, 0x80, 3)
    run.data(start + window)
    run.types = [CONCURRENT, MATCH_DEPENDENT, 3, MATCH_DEPENDENT, ACTION_DEPENDENT,
                 ACTION_DEPENDENT, CONCURRENT, 3]
    run.windows.append((start, start + window))
    run.data(start + window + 1, [fresh] * STAGES)
    edge = run.traffic(start + window + 2, 40)

    # A type write 20 cycles behind a profile write to every stage
    run.label(edge, "r4late")
    fresh = rng.randrange(profiles)
    run.profile_write(edge, 0xFF, fresh, 1, run.selects())
    edge = run.traffic(edge + 1, 19)
    edge = run.set_types(edge, [CONCURRENT] + [MATCH_DEPENDENT] * 7)
    run.data(edge, [fresh] * STAGES)
    edge = run.traffic(edge + 1, 20)

    # A type write whose mask holds only stage 0 still opens a window
    run.label(edge, "mask0")
    window = 16 + offsets_of(run.types)[7]
    run.type_write(edge, 0x01, CONCURRENT)
    run.windows.append((edge, edge + window))
    for offset in range(1, window + 4):
        run.data(edge + offset)
    edge = run.traffic(edge + window + 4, 20)

    # R13: a lengthening type write after all-concurrent traffic
    run.label(edge, "r13")
    edge = run.set_types(edge, [CONCURRENT] * STAGES)
    edge = run.traffic(edge, 90)
    run.label(edge, "r13long")
    edge = run.set_types(edge, [CONCURRENT] + [MATCH_DEPENDENT] * 7)
    edge += 30
    edge = run.traffic(edge, 60, density=0.7)
    edge = other_blocks(run, edge, 10)

    # A shortening type write, then other blocks at the short latency
    run.label(edge, "r13short")
    edge = run.set_types(edge, [CONCURRENT, ACTION_DEPENDENT] + [CONCURRENT] * 6)
    edge = run.traffic(edge, 40)
    edge = other_blocks(run, edge, 20)
    run.finish(edge + EGRESS_LATENCY + 56 + 4)
    run.spurious_on_keyless(0.2)
    return run


def other_blocks(run, edge, count):
    """Traffic mixed with packets of other blocks, whose first bytes look like profile numbers."""
    rng = run.rng
    for _ in range(count):
        if rng.random() < 0.5:
            block = rng.choice([n for n in range(8) if n != run.block_id])
            command = rng.choice((COMMAND_PROFILE, COMMAND_TYPE, 0x00, 0x5A))
            run.packet(edge, command, block=block, mask=rng.getrandbits(8),
                       index=rng.randrange(8), enable=1, dtype=rng.randrange(4),
                       selects=run.selects())
        else:
            run.data(edge)
        edge += 1
    return edge


def run_reset(profiles):
    run = Run("reset", profiles, 5, block_id=7, noise=NOISE_INGRESS | NOISE_ACTION, shared=True)
    run.label(run.first_edge, "profiles")
    edge = run.program(run.first_edge, run.random_table())
    edge = run.set_types(edge, [CONCURRENT, MATCH_DEPENDENT, ACTION_DEPENDENT, CONCURRENT,
                                MATCH_DEPENDENT, MATCH_DEPENDENT, CONCURRENT, ACTION_DEPENDENT])

    # The TAP keeps its state through a core reset
    write_op = run.tap_scan(edge, IR_BIST_CTRL, 8, 0x16)
    edge = sparse_traffic(run, edge, write_op.end - 80, 10)
    edge = run.traffic(edge, write_op.end + 40 - edge)

    # Core reset alone in mid-traffic
    run.label(edge, "reset")
    fall = edge
    rise = fall + 6
    for cursor in range(edge, rise + 4):
        run.data(cursor)
    run.core_reset(fall, rise)
    edge = rise + 4
    run.label(edge, "after")
    run.profile_write(edge, 0xFF, 1, 1, run.selects())
    run.data(edge + 1, [1] * STAGES)
    run.data(edge + 2, [0] * STAGES)
    edge = run.traffic(edge + 3, 80)
    run.tap_scan(max(edge, run.tap.free_from() + 2), None, 8, 0x16)

    # Core reset inside a drain window
    run.label(edge, "window")
    edge = run.traffic(edge, 20)
    run.type_write(edge, 0xFE, CONCURRENT)
    fall = edge + 10
    rise = fall + 3
    for cursor in range(edge + 1, rise + 4):
        run.data(cursor)
    run.core_reset(fall, rise)
    edge = rise + 4
    run.profile_write(edge, 0xFF, 0, 1, run.selects())
    edge = run.traffic(edge + 1, 100)
    edge = max(edge + EGRESS_LATENCY + 56 + 2, run.tap.free_from() + 2)

    # A reset pulse that falls and rises within one cycle
    run.label(edge, "pulse")
    edge = run.traffic(edge, 40)
    pulse = edge
    run.ctl(pulse, OP_RESET_PULSE)
    run.resets.append((pulse, pulse))
    run.tap.core_reset(pulse)
    run.types = [MATCH_DEPENDENT] * STAGES
    run.types[0] = CONCURRENT
    run.data(pulse + 1)
    run.data(pulse + 2)
    run.data(pulse + 3)
    run.profile_write(pulse + 4, 0xFF, 0, 1, run.selects())
    run.data(pulse + 5, [0] * STAGES)
    edge = run.traffic(pulse + 6, 30)
    edge = max(edge + EGRESS_LATENCY + 56 + 2, run.tap.free_from() + 2)

    # Shift clock order after rst_n in test mode ends the run
    run.label(edge, "phase")
    run.finish(edge)
    run.control = [entry for entry in run.control if entry[1] != OP_END]
    codes = 0
    for index in range(16):
        codes |= PHASE_CODES[index % 4] << (2 * index)
    run.ctl(edge, OP_PHASE_TEST, codes)
    return run


def run_tap(profiles):
    run = Run("tap", profiles, 6, block_id=2, noise=NOISE_INGRESS, shared=True)
    run.label(run.first_edge, "profiles")
    edge = run.program(run.first_edge, run.random_table())
    edge = run.set_types(edge, [CONCURRENT, MATCH_DEPENDENT, CONCURRENT, ACTION_DEPENDENT,
                                MATCH_DEPENDENT, CONCURRENT, MATCH_DEPENDENT, MATCH_DEPENDENT])
    tap = run.tap
    cursor = 20
    cursor = tap.scan(cursor, None, 32, 0).end + 2
    cursor = tap.scan(cursor, IR_BYPASS, 16, 0xA5C3).end + 2
    cursor = tap.scan(cursor, 0x5, 8, 0x96).end + 2
    cursor = tap.scan(cursor, IR_IDCODE, 34, 0x3, paused=True).end + 2
    cursor = tap.scan(cursor, IR_BIST_CTRL, 8, 0xFE, paused=True).end + 2
    cursor = tap.scan(cursor, None, 8, 0x00).end + 2
    cursor = tap.scan(cursor, IR_BIST_STATUS, 35, 0x7FFFFFFFF).end + 2
    cursor = tap.scan(cursor, IR_BYPASS).end + 2
    cursor = tap.tms_reset(cursor).end + 2
    cursor = tap.scan(cursor, None, 32, 0).end + 2
    cursor = tap.scan(cursor, IR_BIST_CTRL, 8, 0x16).end + 2

    # TAP reset alone in mid-traffic, then an access on the first TCK after it
    run.label(edge, "traffic")
    edge = sparse_traffic(run, edge, cursor - 60, 64)
    edge = run.traffic(edge, cursor + 200 - edge)
    run.label(cursor + 100, "trst")
    run.trst(cursor + 100, cursor + 103)
    cursor = tap.scan(cursor + 103, None, 32, 0).end + 2
    cursor = tap.scan(cursor, IR_BIST_CTRL, 8, 0x00).end + 2
    edge = max(edge, cursor)
    run.finish(edge + EGRESS_LATENCY + 56 + 4)
    return run


def bits(value, count, last_exit=True):
    """Shift steps for count bits of value, LSB first, leaving the shift state on the last."""
    return [(1 if last_exit and index == count - 1 else 0, (value >> index) & 1) for index in range(count)]


def path(*tms_values):
    return [(tms, 0) for tms in tms_values]


def run_tap_states(profiles):
    run = Run("tap_states", profiles, 9, block_id=6, noise=NOISE_INGRESS, shared=True)
    run.label(run.first_edge, "traffic")
    edge = run.program(run.first_edge, run.random_table())
    machine = TapMachine(run.tap)
    cursor = 20

    # Eight IR bits: the last four are the instruction. Twelve BIST_CTRL bits,
    # paused twice: the last eight are loaded.
    steps = path(0, 0, 0)
    steps += path(1, 1, 0, 0) + bits(0x8F, 8) + path(1, 0)
    steps += path(1, 0, 0) + bits(0x5A3, 6) + path(0, 0, 0, 1, 0) + bits(0x5A3 >> 6, 6) + path(0, 1, 1, 0)
    cursor = machine.play(cursor, steps).end + 2

    # Capture then Update with no shift, for DR and IR
    steps = path(1, 0, 1, 1, 1, 0, 0) + bits(0x5A, 8) + path(1, 0)
    steps += path(1, 1, 0, 1, 1, 0)
    steps += path(1, 0, 0) + bits(0, 32) + path(1, 0)
    cursor = machine.play(cursor, steps).end + 2

    # BYPASS through both pause states, Update-IR straight to Select-DR
    steps = path(1, 1, 0, 0) + bits(0xF, 2) + path(0, 0, 1, 0) + bits(0x3, 2) + path(0, 1, 1)
    steps += path(1, 0, 0) + bits(0xB38E5, 20) + path(1, 0)
    steps += path(1, 1, 0, 0) + bits(0x6, 4) + path(1, 0)
    steps += path(1, 0, 0) + bits(0x2D, 6) + path(1, 0)
    cursor = machine.play(cursor, steps).end + 2

    # BIST status, five bits beyond its length
    steps = path(1, 1, 0, 0) + bits(IR_BIST_STATUS, 4) + path(1, 0)
    steps += path(1, 0, 0) + bits(0x16 << 35 | 0x7FFFFFFFF, 40) + path(1, 0)
    cursor = machine.play(cursor, steps).end + 2

    # Five TMS ones from Shift-DR reach Test-Logic-Reset, where IDCODE is selected
    steps = path(1, 0, 0) + bits(0x5, 3, last_exit=False) + path(1, 1, 1, 1, 1, 0)
    steps += path(1, 0, 0) + bits(0, 32) + path(1, 0)
    cursor = machine.play(cursor, steps).end + 2

    run.label(edge, "traffic")
    edge = sparse_traffic(run, edge, cursor, 48)
    run.finish(edge + EGRESS_LATENCY + 56 + 4)
    return run


def run_bist(profiles):
    run = Run("bist", profiles, 7, block_id=4, noise=NOISE_INGRESS, shared=True)
    tap = run.tap
    run.label(run.first_edge, "profiles")
    edge = run.program(run.first_edge, run.random_table())

    # Start under traffic, with an injected failure. The indices of this run
    # and of bist_reset are bitwise complements, so every index bit is seen at 0 and 1.
    index = 4 * 5 + 3
    start_op = run.tap_scan(edge, IR_BIST_CTRL, 8, 0x03 | (index << 2))
    run.label(edge, "traffic")
    edge = run.traffic(edge, 40)
    edge = sparse_traffic(run, edge, start_op.update_low - 80, 16)
    edge = run.traffic(edge, start_op.update_high + 120 - edge)
    run.label(start_op.update_low, "bist_on")

    # busy alone at the last Capture-DR before the march can have ended
    select_op = run.tap_scan(start_op.end + 2, IR_BIST_STATUS)
    _, done_first, _ = tap.times
    start = tap.read_at(select_op.end + 2, capture_until=tck_rise_after(done_first))
    running_op = run.tap_scan(start, None, 35)
    march_start = tap.march[0]
    done_op = run.tap_scan(max(running_op.end + 2, march_start + MARCH_SETTLE), None, 35)
    edge = sparse_traffic(run, edge, done_op.end, 32)

    # Stop under traffic
    stop_op = run.tap_scan(done_op.end + 2, IR_BIST_CTRL, 8, 0x00)
    edge = sparse_traffic(run, edge, stop_op.update_low - 80, 32)
    edge = run.traffic(edge, stop_op.update_high + 40 - edge)
    run.bist.append((start_op.update_low, start_op.update_high,
                     stop_op.update_low, stop_op.update_high))
    run.label(stop_op.update_high + 8, "reopen")
    run.label(edge, "keys")
    edge = run.program(edge, run.random_table())
    edge = run.traffic(edge, 60)
    kept_op = run.tap_scan(stop_op.end + 2, IR_BIST_STATUS, 35)

    # A second start clears the status of the first march
    again_op = run.tap_scan(kept_op.end + 2, IR_BIST_CTRL, 8, 0x01)
    run.label(again_op.update_low, "again")

    # done at the first Capture-DR after the march must have ended
    select_op = run.tap_scan(again_op.end + 2, IR_BIST_STATUS)
    _, _, done_last = tap.times
    start = tap.read_at(select_op.end + 2, capture_from=tck_rise_after(done_last) + 3 * TCK_PERIOD)
    settled_op = run.tap_scan(start, None, 35)
    final_op = run.tap_scan(settled_op.end + 2, IR_BIST_CTRL, 8, 0x00)
    run.bist.append((again_op.update_low, again_op.update_high, final_op.update_low, final_op.update_high))
    edge = sparse_traffic(run, max(edge, kept_op.end), final_op.update_low - 40, 24)
    edge = run.traffic(edge, final_op.update_high + 40 - edge)
    run.finish(edge + EGRESS_LATENCY + 56 + 4)
    return run


def run_bist_reset(profiles):
    run = Run("bist_reset", profiles, 8, block_id=3, noise=NOISE_INGRESS, shared=True)
    tap = run.tap

    # A clean march
    run.label(20, "clean")
    start_op = run.tap_scan(20, IR_BIST_CTRL, 8, 0x01)
    march_start = tap.march[0]
    status_op = run.tap_scan(max(start_op.end + 2, march_start + MARCH_SETTLE), IR_BIST_STATUS, 35)

    # A new index is not taken until run rises, which a core reset causes.
    # TCK is stopped low, as IEEE 1149.1 allows, from before the reset until
    # the second march is done, so the TAP never sees done fall. The first
    # read after TCK restarts must still give the map of the second march.
    index = 4 * 2 + 0
    change_op = run.tap_scan(status_op.end + 2, IR_BIST_CTRL, 8, 0x03 | (index << 2))
    hold = change_op.end + 2
    run.ctl(hold, OP_TCK_HOLD, 1)
    fall = change_op.end + 20
    run.label(fall, "restart")
    run.core_reset(fall, fall + 5)
    march_start = tap.march[0]
    release = march_start + MARCH_SETTLE
    run.ctl(release, OP_TCK_HOLD, 0)
    restart_op = run.tap_scan(release + 2, IR_BIST_STATUS, 35)

    # Clearing run, then a core reset, clears the status
    stop_op = run.tap_scan(restart_op.end + 2, IR_BIST_CTRL, 8, 0x00)
    run.bist.append((start_op.update_low, start_op.update_high,
                     stop_op.update_low, stop_op.update_high))
    fall = stop_op.end + 20
    run.label(fall, "cleared")
    run.core_reset(fall, fall + 4)
    clear_op = run.tap_scan(fall + 10, IR_BIST_STATUS, 35)

    # TAP reset stops a march started under traffic, inside a drain window
    # that outlasts it, so the window decides when the ingress opens
    run.label(clear_op.end + 2, "abort")
    edge = clear_op.end + 2
    edge = run.program(edge, run.random_table())
    abort_op = run.tap_scan(edge, IR_BIST_CTRL, 8, 0x01)
    edge = run.traffic(edge, 40)
    type_edge = abort_op.update_low - 10
    edge = sparse_traffic(run, edge, type_edge - 80, 16)
    edge = run.traffic(edge, type_edge - edge)
    window_end = type_edge + 16 + offsets_of(run.types)[7]
    run.type_write(type_edge, 0xFE, CONCURRENT)
    run.types = [CONCURRENT] * STAGES
    run.windows.append((type_edge, window_end))
    trst_cycle = abort_op.update_high + 5
    assert trst_cycle + 1 + 8 < window_end
    edge = run.traffic(type_edge + 1, window_end + 30 - type_edge)
    run.trst(trst_cycle, trst_cycle + 2)
    run.bist.append((abort_op.update_low, abort_op.update_high, trst_cycle + 1, trst_cycle + 1))
    run.label(window_end + 1, "reopen")
    edge = run.program(edge, run.random_table())
    edge = run.traffic(edge, 60)
    run.finish(edge + EGRESS_LATENCY + 14 + 4)
    return run


# ------------------------------------------------------------------------------
# BIST stopped early, and its status across the end of a march
# ------------------------------------------------------------------------------

# Cycles from the edge at which the core sees run to the edge at which it
# sees run clear again
EGRESS_STOPS = range(1, 19)
TILE_STOPS = range(2, 9)

# Packets accepted this many edges before the start fill every delay line,
# every tile and the egress copy
FILL_EDGES = 72

# rst_n low to restart a march
RESTART_CYCLES = 4


def start_march(run, cursor):
    """Writes run. Returns the operation and the edge at which the core sees run."""
    start_op = run.tap_scan(cursor, IR_BIST_CTRL, 8, 0x01)
    return start_op, core_edge_after(start_op.update_fall) + 2


def stop_by_trst(run, seen, stop):
    """trst_n low for two cycles, about 2 ns, falling in the cycle before the
    edge at which the core can first see run clear."""
    fall = seen + stop - 3
    run.trst(fall, fall + 2)
    run.bist.append((seen - 2, seen - 2, fall + 1, fall + 1))


def run_bist_stop(profiles):
    """No profile is enabled, so every vector leaves unchanged and no key is sent."""
    run = Run("bist_stop", profiles, 11, block_id=2, noise=NOISE_INGRESS, shared=True)
    edge = run.first_edge
    cursor = 20
    for stop in EGRESS_STOPS:
        start_op, seen = start_march(run, cursor)
        sparse_traffic(run, edge, seen - FILL_EDGES - 32, 32)
        run.label(seen - FILL_EDGES, "stop %d" % stop)
        edge = run.traffic(seen - FILL_EDGES, FILL_EDGES + stop + 40)
        stop_by_trst(run, seen, stop)
        cursor = start_op.end + 2
    run.finish(edge + EGRESS_LATENCY + 56 + 4)
    return run


def run_bist_status(profiles):
    run = Run("bist_status", profiles, 12, block_id=1, noise=NOISE_INGRESS, shared=True)
    tap = run.tap

    # Status at every TCK cycle across the end of a march. Each march takes
    # two captures six TCK cycles apart, one TCK later than in the march
    # before. Core resets restart the march, each placed so that the march
    # ends between the same two TCK rises wherever its start falls.
    start_op, seen = start_march(run, 20)
    run.label(seen, "status")
    run.tap_scan(start_op.end + 2, IR_BIST_STATUS)
    for phase in range(STATUS_LOOP_PERIOD):
        if phase:
            fall = core_edge_after(last_capture)
            while True:
                _, done_first, done_last = march_after_reset(fall + RESTART_CYCLES)
                if tck_rise_after(done_first) == tck_rise_after(done_last):
                    break
                fall += 1
            run.core_reset(fall, fall + RESTART_CYCLES)

        _, done_first, done_last = tap.times
        end_rise = tck_rise_after(done_first)
        assert end_rise == tck_rise_after(done_last), "march end across a TCK rise"
        first_capture = end_rise + (phase - STATUS_LOOP_PERIOD) * TCK_PERIOD
        loop_op = tap.status_loop(tap.status_loop_start(first_capture), 2)
        last_capture = first_capture + STATUS_LOOP_PERIOD * TCK_PERIOD

    # run cleared
    fall = loop_op.end + 2
    run.trst(fall, fall + 2)
    run.bist.append((seen - 2, seen - 2, fall + 1, fall + 1))

    # Profile writes to every index up to the start, then vectors with every
    # profile number in every stage, none of which may send a key
    cursor = fall + 4
    index = 0
    for stop in TILE_STOPS:
        start_op, seen = start_march(run, cursor)
        run.label(seen - FILL_EDGES, "tiles %d" % stop)
        for edge in range(seen - FILL_EDGES, seen):
            run.profile_write(edge, 0xFF, index % 8, 1, run.selects())
            index += 1
        stop_by_trst(run, seen, stop)
        edge = seen + stop + 100
        for offset in range(40):
            run.data(edge, [(offset + stage) % 8 for stage in range(STAGES)])
            edge += 1
        cursor = start_op.end + 2

    # A stopped march shows neither busy nor done
    run.tap_scan(cursor, IR_BIST_STATUS, 3)

    # Keys again once the profiles are written
    run.label(edge, "keys")
    edge = run.program(edge, run.random_table())
    edge = run.traffic(edge, 60)
    run.finish(max(edge + EGRESS_LATENCY + 56 + 4, run.tap.free_from() + 2))
    return run


# ------------------------------------------------------------------------------
# Capture clocks in test mode
# ------------------------------------------------------------------------------

# rst_n rises in the cycle after edge TEST_RELEASE, so that edge TEST_RELEASE + 1
# raises phase 0. A round is four tester edges; the top's registers load at
# phase 0 and the tiles of pair p at phase p.
TEST_ENTRY = 12
TEST_RELEASE = 20


def test_edge(round_number, phase):
    return TEST_RELEASE + 1 + 4 * round_number + phase


def run_clocks(profiles):
    """Which phase clocks the top and each tile pair, seen at the ports.

    A register of the top loaded at phase 0 of round r is sampled by pair 0
    in round r+1 but by pairs 1 to 3 in round r itself, so a tile of pair
    p > 0 loads a vector from its delay line one round earlier than the
    functional offsets give. Every register holds for a whole round, so a key
    or an egress vector is driven for four tester cycles, after the edge of
    its own phase. Clock gates are open in test mode, so the profile table
    is rewritten at every tile edge: each vector follows its own profile
    write directly and uses it through the write bypass. Selects below 32
    and no action results keep the keys and the egress vector independent
    of the forwarding between tiles, whose alignment differs in test mode."""
    run = Run("clocks", profiles, 10, block_id=5, shared=True)
    run.ctl(TEST_ENTRY, OP_TEST_MODE, 1)
    run.ctl(TEST_ENTRY, OP_RESET, 0)
    run.ctl(TEST_RELEASE, OP_RESET, 1)
    run.resets.append((TEST_ENTRY, TEST_RELEASE))
    run.label(TEST_RELEASE, "tester")
    block = Block(profiles, run.block_id, None)
    offsets = offsets_of(run.types)

    accepted = (10, 13, 16)
    for round_number in accepted:
        selects = [run.rng.randrange(32) for _ in range(KEY_BYTES)]
        run.profile_write(test_edge(round_number - 1, 0), 0xFF, 0, 1, selects)
        data = run.vector([0] * STAGES)
        run.put(test_edge(round_number, 0), 1, 0, data)
        key_bytes = [get_byte(data, select) for select in selects]
        for stage in range(STAGES):
            pair = stage // 2
            sample = round_number + 4 + offsets[stage] - (1 if pair else 0)
            first = test_edge(sample + 2, pair)
            for cycle in range(first, first + 4):
                block.add_key(KeyEvent(cycle, stage, 0, from_bytes(key_bytes[:16]), from_bytes(key_bytes[16:]),
                                       Result(0, 0, 0), round_number))
        first = test_edge(round_number + EGRESS_LATENCY + offsets[7], 0)
        for cycle in range(first, first + 4):
            block.add_egress(EgressEvent(cycle, 0, data, round_number))

    # Held only across the edge of phase 2, so the top never samples it
    run.data(test_edge(accepted[-1] + 2, 2), [0] * STAGES)

    run.block = block
    run.end_edge = test_edge(accepted[-1] + EGRESS_LATENCY + offsets[7] + 4, 0)
    run.ctl(run.end_edge, OP_END)
    return run


def sparse_traffic(run, edge, until, step):
    while edge < until:
        run.data(edge)
        edge += step
    return edge


RUNS = [
    ("workload", run_workload),
    ("mixed", run_mixed),
    ("profiles", run_profiles),
    ("config", run_config),
    ("reset", run_reset),
    ("tap", run_tap),
    ("tap_states", run_tap_states),
    ("bist", run_bist),
    ("bist_reset", run_bist_reset),
    ("bist_stop", run_bist_stop),
    ("bist_status", run_bist_status),
    ("clocks", run_clocks),
]


# ------------------------------------------------------------------------------
# Writers
# ------------------------------------------------------------------------------

def run_files(run):
    files = {}
    block = run.block

    lines = []
    for edge in sorted(run.transfers):
        valid, config, data = run.transfers[edge]
        lines.append("%05x%01x%064x" % (edge, valid | (config << 1), data))
    lines.append("%05x%01x%064x" % (SENTINEL, 0, 0))
    files["ingress.hex"] = lines

    lines = []
    for (cycle, stage) in sorted(block.keys):
        event = block.keys[(cycle, stage)]
        flags = event.status | (event.result.valid << 1)
        lines.append("%05x%01x%01x%01x%032x%016x%064x%08x" % (
            cycle, stage, flags, event.profile, event.exact, event.ternary,
            event.result.data, event.result.enable))
    lines.append("%05x" % SENTINEL + "0" * 123)
    files["keys.hex"] = lines

    lines = []
    for cycle in sorted(block.egress):
        event = block.egress[cycle]
        lines.append("%05x%01x%064x" % (cycle, event.status | (event.config << 1), event.data))
    lines.append("%05x%01x%064x" % (SENTINEL, 0, 0))
    files["egress.hex"] = lines

    lines = []
    for (edge, stage) in sorted(run.spurious):
        valid, data, enable = run.spurious[(edge, stage)]
        lines.append("%05x%01x%01x%064x%08x" % (edge, stage, valid, data, enable))
    lines.append("%05x" % SENTINEL + "0" * 74)
    files["actions.hex"] = lines

    lines = []
    for cycle, op, arg in sorted(run.control, key=lambda entry: (entry[0], entry[1] == OP_END)):
        lines.append("%05x%02x%016x" % (cycle, op, arg))
    lines.append("%05x%02x%016x" % (SENTINEL, 0, 0))
    files["control.hex"] = lines

    lines = []
    for op in run.tap.ops:
        lines.append("%05x%01x%01x%01x%02x%016x%016x%016x%05x%05x%016x%016x" % (
            op.start, op.kind, op.flags, op.ir, op.length, op.data_in, op.expect, op.mask,
            op.update_low, op.update_high, op.tms, op.either))
    lines.append("%05x" % SENTINEL + "0" * 95)
    files["tap.hex"] = lines
    return files


def write_run(files, folder):
    os.makedirs(folder, exist_ok=True)
    for name, lines in files.items():
        assert len(lines) <= DEPTHS[name], "%s/%s: more records than the bench holds" % (folder, name)
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("// generated by %s\n" % COMMAND_LINE)
            for line in lines:
                handle.write(line + "\n")


def build(name, builder, profiles):
    if name == "workload":
        return builder(profiles, WORKLOAD_VECTORS[profiles == DELIVERED_PROFILES])
    return builder(profiles)


def main():
    parser = argparse.ArgumentParser(description="Generate bench cases from the reference model.")
    parser.add_argument("--out", required=True, help="folder of the cases, tests/cases")
    parser.add_argument("--summary", action="store_true", help="print event counts")
    options = parser.parse_args()

    variants = [(DELIVERED_PROFILES, options.out)]
    for profiles in VARIANT_PROFILES:
        variants.append((profiles, os.path.join(options.out, "profiles%d" % profiles)))
    for name, builder in RUNS:
        for profiles, folder in variants:
            run = build(name, builder, profiles)
            files = run_files(run)
            if run.shared:
                if profiles != DELIVERED_PROFILES:
                    continue
                for other in VARIANT_PROFILES:
                    if run_files(build(name, builder, other)) != files:
                        sys.exit("%s: shared run differs at PROFILES=%d" % (name, other))
            write_run(files, os.path.join(folder, run.name))
            if options.summary:
                block = run.block
                optional = sum(1 for event in block.events() if event.status == OPTIONAL)
                print("PROFILES=%d %-10s edges %5d transfers %5d keys %5d egress %4d "
                      "optional %3d spurious %3d tap %2d" % (
                          profiles, run.name, run.end_edge, len(run.transfers), len(block.keys),
                          len(block.egress), optional, len(run.spurious), len(run.tap.ops)))


if __name__ == "__main__":
    main()
