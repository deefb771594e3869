# Stream generator for the channel cases

import random

from reference import (
    BLOCK_BITS, ERROR_CODES, FRAME_BYTES, FRAME_WORDS, LANES, TERMINATE_TYPES,
    append_fcs, control_block, data_block, data_lanes, encode_block,
)

PREAMBLE = bytes([0x55] * 6 + [0xD5])
TERMINATE_BY_COUNT = {count: block_type for block_type, count in TERMINATE_TYPES.items()}
LOCAL_FAULT = 0x01 << 16

IDLE_BLOCK = control_block(0x1E)
ORDERED_SET_BLOCK = control_block(0x4B, LOCAL_FAULT)
ERROR_BLOCK_E = control_block(0x1E, ERROR_CODES)


def start_block():
    return control_block(0x78, int.from_bytes(PREAMBLE, "little"))


def terminate_block(tail, pad=0):
    rest = int.from_bytes(tail, "little") | pad << (8 * len(tail))
    return control_block(TERMINATE_BY_COUNT[len(tail)], rest)


class BlockTraffic:
    """A 100GbE stream of 66-bit blocks, grouped by eight into 514-bit blocks."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.blocks = []
        self.group_faults = {}
        self.inserts = {}
        self.tally = {"frames_good": 0, "frames_bad": 0, "frames_abandoned": 0}

    # basic blocks

    def idles(self, count):
        self.blocks.extend([IDLE_BLOCK] * count)

    def ordered_set(self):
        self.blocks.append(ORDERED_SET_BLOCK)

    def frame_payload(self, length, fill_byte=None):
        if fill_byte is None:
            body = bytes(self.rng.getrandbits(8) for _ in range(length - 4))
        else:
            body = bytes([fill_byte]) * (length - 4)
        return append_fcs(body)

    def frame(self, length=None, fcs_ok=True, corrupt_byte=False, end="terminate", fill_byte=None):
        """Append one frame; return the index range of its data blocks."""
        if length is None:
            length = self.rng.randint(64, 1518)
        frame = bytearray(self.frame_payload(length, fill_byte))
        if not fcs_ok:
            frame[-1] ^= 0x01 << self.rng.randrange(8)
        if corrupt_byte:
            frame[self.rng.randrange(14, length - 4)] ^= 0xFF
        self.blocks.append(start_block())
        first = len(self.blocks)
        full = length // 8
        for k in range(full):
            self.blocks.append(data_block(int.from_bytes(frame[8 * k:8 * k + 8], "little")))
        last = len(self.blocks)
        tail = bytes(frame[8 * full:])
        if end == "terminate":
            self.blocks.append(terminate_block(tail))
            key = "frames_good" if fcs_ok and not corrupt_byte else "frames_bad"
            self.tally[key] += 1
        else:
            if end == "idle":
                self.blocks.append(IDLE_BLOCK)
            self.tally["frames_abandoned"] += 1
        return first, last

    def gap(self):
        """Inter-frame gap of idles and now and then an ordered set."""
        self.idles(self.rng.choice((1, 1, 1, 2, 2, 3)))
        if self.rng.random() < 0.05:
            self.ordered_set()
            self.idles(1)

    def frames(self, count, lengths=None):
        for _ in range(count):
            self.frame(length=None if lengths is None else self.rng.randint(*lengths))
            self.gap()

    # 514-bit block placement

    def pad_group(self):
        while len(self.blocks) % 8:
            self.blocks.append(IDLE_BLOCK)

    def group_count(self):
        return len(self.blocks) // 8

    def idle_group(self, fault=None):
        """Append an all-idle 514-bit block; mark a fault on it."""
        self.pad_group()
        group = self.group_count()
        self.idles(8)
        if fault:
            self.group_faults[group] = fault
        return group

    def data_group_in(self, first, last):
        """First 514-bit block made only of the data blocks in [first, last)."""
        group = (first + 7) // 8
        if 8 * group + 8 > last:
            return None
        return group

    def insert_bits_after(self, group, count):
        self.inserts[group] = count

    # encoding

    def encoded_groups(self):
        self.pad_group()
        values = []
        for group in range(self.group_count()):
            value = encode_block(self.blocks[8 * group:8 * group + 8])
            fault = self.group_faults.get(group)
            if fault:
                value = apply_fault(value, fault)
            values.append(value)
        return values

    def packed_stream(self, offset_bits):
        """Bytes of the packed stream with the first block at offset_bits."""
        out = bytearray()
        accumulator = self.rng.getrandbits(offset_bits) if offset_bits else 0
        count = offset_bits
        for group, value in enumerate(self.encoded_groups()):
            accumulator |= value << count
            count += BLOCK_BITS
            extra = self.inserts.get(group, 0)
            if extra:
                accumulator |= self.rng.getrandbits(extra) << count
                count += extra
            while count >= 64:
                out += (accumulator & ((1 << 64) - 1)).to_bytes(8, "little")
                accumulator >>= 64
                count -= 64
        while count >= 8:
            out.append(accumulator & 0xFF)
            accumulator >>= 8
            count -= 8
        return bytes(out)

    def packed_stream_inside(self, skip_bits):
        """Bytes of the packed stream that begins skip_bits into the first block."""
        whole = self.packed_stream(0)
        count = (8 * len(whole) - skip_bits) // 8
        value = int.from_bytes(whole, "little") >> skip_bits
        return (value & ((1 << 8 * count) - 1)).to_bytes(count, "little")


def set_row_field(value, row, shift, width, field):
    base = 2 + 64 * row + shift
    mask = ((1 << width) - 1) << base
    return (value & ~mask) | (field << base)


def apply_fault(value, fault):
    """Corrupt one 514-bit block."""
    if fault == "flag_00":
        return value & ~3
    if fault == "flag_11":
        return value | 3
    if fault == "pos_order":
        # swap the positions of rows 2 and 3 of an idle block
        value = set_row_field(value, 2, 1, 3, 3)
        return set_row_field(value, 3, 1, 3, 2)
    if fault == "cb_zero":
        return set_row_field(value, 4, 4, 4, 0)
    if fault == "chain_open":
        return set_row_field(value, 7, 0, 1, 1)
    raise ValueError(fault)


class FramePlan:
    """One OPU4 frame as the mapper sends it."""

    def __init__(self, kind, cm, announce, start=True, cut_at=None, junk_cm=False):
        self.kind = kind
        self.cm = cm
        self.announce = announce
        self.start = start
        self.cut_at = cut_at
        self.junk_cm = junk_cm


def plan_frames(announcements, kinds=None):
    """Frame plans where every data frame uses the Cm announced one frame before."""
    plans = []
    previous = None
    for index, announce in enumerate(announcements):
        kind = "junk" if index == 0 else "data"
        if kinds and index in kinds:
            kind = kinds[index]
        if kind == "data" and (previous is None or previous > FRAME_BYTES):
            kind = "junk"
        plans.append(FramePlan(kind, previous, announce))
        previous = announce
    return plans


class Mapper:
    """GMP mapper producing rx lines of (valid, frame_start, cm, data)."""

    def __init__(self, seed, stream, gaps=None, junk_idle_lines=True):
        self.rng = random.Random(seed)
        self.stream = stream
        self.cursor = 0
        self.gaps = gaps
        self.junk_idle_lines = junk_idle_lines
        self.lines = []
        self.word_count = 0

    def random_word(self):
        return self.rng.getrandbits(8 * LANES)

    def idle_line(self):
        if self.junk_idle_lines:
            return (0, self.rng.getrandbits(1), self.rng.getrandbits(14), self.random_word())
        return (0, 0, 0, 0)

    def send(self, frame_start, cm, data):
        if self.gaps:
            for _ in range(self.gaps(self.rng, self.word_count)):
                self.lines.append(self.idle_line())
        self.lines.append((1, frame_start, cm, data))
        self.word_count += 1

    def data_word(self, cm, word):
        lanes = data_lanes(cm)[word]
        value = self.random_word()
        for lane in lanes:
            byte = self.stream[self.cursor] if self.cursor < len(self.stream) else 0
            self.cursor += 1
            value = (value & ~(0xFF << (8 * lane))) | byte << (8 * lane)
        return value

    def leading_words(self, count):
        for _ in range(count):
            self.send(0, self.rng.getrandbits(14), self.random_word())

    def frame(self, plan, limit):
        words = FRAME_WORDS if plan.cut_at is None else plan.cut_at
        for word in range(words):
            if len(self.lines) >= limit:
                return
            start = 1 if (word == 0 and plan.start) else 0
            if word == 0 or not plan.junk_cm:
                cm = plan.announce
            else:
                cm = self.rng.getrandbits(14)
            if plan.kind == "data":
                data = self.data_word(plan.cm, word)
            else:
                data = self.random_word()
            self.send(start, cm, data)

    def run(self, plans, limit, leading=0):
        self.leading_words(leading)
        for plan in plans:
            self.frame(plan, limit)
            if len(self.lines) >= limit:
                break
        self.lines = self.lines[:limit]
        return self.lines


# rx_valid gap patterns

def no_gaps(rng, word):
    return 0


def random_gaps(rate):
    def gaps(rng, word):
        count = 0
        while rng.random() < rate:
            count += 1
        return count
    return gaps


def pattern_gaps(pattern):
    def gaps(rng, word):
        return pattern[word % len(pattern)]
    return gaps


def line_value(line):
    valid, frame_start, cm, data = line
    return valid << 143 | frame_start << 142 | cm << 128 | data
