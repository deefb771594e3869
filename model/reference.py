# Channel reference model

import zlib
from array import array

from registers import COUNTERS, ChannelConfig

FRAME_WORDS = 950
FRAME_BYTES = 15200
LANES = 16
BLOCK_BITS = 514
BLOCK_MASK = (1 << BLOCK_BITS) - 1
ROW_MASK = (1 << 64) - 1
SLIPS_PER_SWEEP = 257

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

CB_TYPE_TO_BLOCK_TYPE = {
    0x1: 0x1E, 0x2: 0x2D, 0x3: 0x33, 0x4: 0x66, 0x5: 0x55,
    0x6: 0x78, 0x7: 0x4B, 0x8: 0x87, 0x9: 0x99, 0xA: 0xAA,
    0xB: 0xB4, 0xC: 0xCC, 0xD: 0xD2, 0xE: 0xE1, 0xF: 0xFF,
}
BLOCK_TYPE_TO_CB_TYPE = {value: key for key, value in CB_TYPE_TO_BLOCK_TYPE.items()}

TERMINATE_TYPES = {0x87: 0, 0x99: 1, 0xAA: 2, 0xB4: 3, 0xCC: 4, 0xD2: 5, 0xE1: 6, 0xFF: 7}

ERROR_CODES = sum(0x1E << (7 * k) for k in range(8))
ERROR_BLOCK = ((0x1E | ERROR_CODES << 8) << 2) | SYNC_CONTROL

CRC_RESIDUE = 0x2144DF1C


# GMP data and stuff pattern

def is_data_byte(j, cm):
    return (j * cm) % FRAME_BYTES < cm


_lane_cache = {}


def data_lanes(cm):
    """Per frame word, the lanes that carry data for this Cm."""
    if cm not in _lane_cache:
        pattern = []
        for word in range(FRAME_WORDS):
            base = LANES * word + 1
            pattern.append(tuple(lane for lane in range(LANES) if is_data_byte(base + lane, cm)))
        _lane_cache[cm] = pattern
    return _lane_cache[cm]


# 66-bit blocks

def data_block(payload):
    return (payload << 2) | SYNC_DATA


def control_block(block_type, rest=0):
    return ((block_type | rest << 8) << 2) | SYNC_CONTROL


def block_class(block):
    """Class D, S, T, C or E of a 66-bit block."""
    sync = block & 3
    if sync == SYNC_DATA:
        return "D"
    if sync != SYNC_CONTROL:
        return "E"
    payload = block >> 2
    block_type = payload & 0xFF
    rest = payload >> 8
    if block_type == 0x1E:
        return "C" if rest == 0 else "E"
    if block_type == 0x4B:
        return "C"
    if block_type == 0x78:
        return "S"
    if block_type in TERMINATE_TYPES:
        return "T" if rest >> (8 * TERMINATE_TYPES[block_type]) == 0 else "E"
    return "E"


def block_bytes(block, count, first=0):
    payload = block >> (2 + 8 * first)
    return bytes((payload >> (8 * k)) & 0xFF for k in range(count))


UNKNOWN, IDLE, FRAME = "unknown", "idle", "frame"


def next_sequence_state(state, kind):
    """Return (new state, sequence error, frame starts, frame ends)."""
    if kind == "E":
        return state, False, False, False
    if state == UNKNOWN:
        if kind == "S":
            return FRAME, False, True, False
        if kind == "D":
            return UNKNOWN, False, False, False
        return IDLE, False, False, False
    if state == IDLE:
        if kind == "S":
            return FRAME, False, True, False
        if kind == "C":
            return IDLE, False, False, False
        return IDLE, True, False, False
    if kind == "D":
        return FRAME, False, False, False
    if kind == "T":
        return IDLE, False, False, True
    if kind == "C":
        return IDLE, True, False, False
    return FRAME, True, True, False


# 514-bit blocks

def encode_block(blocks):
    """Transcode eight 66-bit blocks into one 514-bit block."""
    assert len(blocks) == 8
    control = [position for position, block in enumerate(blocks) if block & 3 == SYNC_CONTROL]
    data = [block >> 2 for block in blocks if block & 3 == SYNC_DATA]
    rows = []
    for index, position in enumerate(control):
        payload = blocks[position] >> 2
        cb_type = BLOCK_TYPE_TO_CB_TYPE[payload & 0xFF]
        chain = 1 if index < len(control) - 1 else 0
        rows.append(chain | position << 1 | cb_type << 4 | (payload >> 8) << 8)
    rows.extend(data)
    flag = 1 if control else 0
    value = flag | (1 - flag) << 1
    for row_index, row in enumerate(rows):
        value |= row << (2 + 64 * row_index)
    return value


class Decoded:
    __slots__ = ("flag_ok", "has_control", "header_ok", "blocks", "types_ok", "sequence_ok")


def decode_block(value):
    """Flag and header decode, rebuild and hunt verdict of one 514-bit block."""
    result = Decoded()
    flag = value & 1
    check = value >> 1 & 1
    rows = [(value >> (2 + 64 * r)) & ROW_MASK for r in range(8)]
    result.flag_ok = flag != check
    result.has_control = result.flag_ok and flag == 1
    result.header_ok = False
    result.blocks = None
    result.types_ok = False
    result.sequence_ok = False
    if not result.flag_ok:
        return result

    # walk the control chain
    control = []
    if result.has_control:
        closed = False
        for row in rows:
            control.append(((row >> 1) & 7, (row >> 4) & 0xF, row >> 8))
            if row & 1 == 0:
                closed = True
                break
        positions = [entry[0] for entry in control]
        rising = all(a < b for a, b in zip(positions, positions[1:]))
        known = all(entry[1] != 0 for entry in control)
        if not (closed and rising and known):
            return result
    result.header_ok = True

    # rebuild the eight 66-bit blocks
    blocks = [None] * 8
    for position, cb_type, rest in control:
        blocks[position] = control_block(CB_TYPE_TO_BLOCK_TYPE[cb_type], rest)
    data_rows = iter(rows[len(control):])
    for position in range(8):
        if blocks[position] is None:
            blocks[position] = data_block(next(data_rows))
    result.blocks = blocks

    # judge types and sequence from the unknown state
    kinds = [block_class(block) for block in blocks]
    result.types_ok = "E" not in kinds
    state = UNKNOWN
    result.sequence_ok = True
    for kind in kinds:
        state, error, _, _ = next_sequence_state(state, kind)
        if error:
            result.sequence_ok = False
    return result


# frame check sequence

def fcs_good(frame):
    return zlib.crc32(frame) == CRC_RESIDUE


def append_fcs(frame):
    return frame + zlib.crc32(frame).to_bytes(4, "little")


# units

class Counters(dict):
    def __init__(self):
        super().__init__((name, 0) for name in COUNTERS)

    def values_in_order(self):
        return [self[name] for name in COUNTERS]


class Demapper:
    """GMP demapper: packed data bytes with the rx line that carried each."""

    def __init__(self, config, counters):
        self.config = config
        self.counters = counters
        self.in_frame = False
        self.word = 0
        self.frame_cm = None
        self.next_cm = None
        self.previous_cm = None
        self.packed = bytearray()
        self.byte_lines = array("I")
        self.events = []

    def announce(self, cm, line, first):
        if cm > FRAME_BYTES:
            self.counters["CM_RANGE"] += 1
            self.events.append((line, "CM_RANGE"))
            self.next_cm = None
            self.previous_cm = None
            return
        if not first and self.previous_cm is not None and abs(cm - self.previous_cm) > self.config.cm_step:
            self.counters["CM_STEP"] += 1
            self.events.append((line, "CM_STEP"))
        self.next_cm = cm
        self.previous_cm = cm

    def enter_frame(self, cm, line):
        self.in_frame = True
        self.word = 1
        self.frame_cm = None
        self.previous_cm = None
        self.announce(cm, line, first=True)

    def frame_start_error(self, line):
        self.counters["FRAME_START_ERR"] += 1
        self.events.append((line, "FRAME_START_ERR"))
        self.in_frame = False

    def accept(self, line, frame_start, cm, data):
        if not self.in_frame:
            if frame_start:
                self.enter_frame(cm, line)
            return
        if self.word == FRAME_WORDS:
            self.word = 0
        if self.word == 0:
            if not frame_start:
                self.frame_start_error(line)
                return
            self.frame_cm = self.next_cm
            self.announce(cm, line, first=False)
        elif frame_start:
            self.frame_start_error(line)
            self.enter_frame(cm, line)
            return
        if self.frame_cm is not None:
            for lane in data_lanes(self.frame_cm)[self.word]:
                self.packed.append((data >> (8 * lane)) & 0xFF)
                self.byte_lines.append(line)
        self.word += 1

    def run(self, lines):
        for index, (valid, frame_start, cm, data) in enumerate(lines):
            if valid:
                self.accept(index, frame_start, cm, data)
        return self


class StreamChecker:
    """Block type, sequence and FCS checks on the emitted 66-bit blocks."""

    def __init__(self, counters):
        self.counters = counters
        self.state = UNKNOWN
        self.frame = None
        self.frames = []

    def reset(self):
        self.state = UNKNOWN
        self.frame = None

    def check(self, block):
        self.counters["BLOCKS"] += 1
        kind = block_class(block)
        if kind == "E":
            self.counters["TYPE_ERR"] += 1
            return
        self.state, error, starts, ends = next_sequence_state(self.state, kind)
        if error:
            self.counters["SEQ_ERR"] += 1
        if starts:
            self.frame = bytearray()
        elif self.state != FRAME:
            if ends and self.frame is not None:
                self.frame.extend(block_bytes(block, TERMINATE_TYPES[(block >> 2) & 0xFF], first=1))
                good = fcs_good(bytes(self.frame))
                self.counters["FRAMES_OK" if good else "FRAMES_FCS_ERR"] += 1
                self.frames.append((len(self.frame), good))
            self.frame = None
        elif kind == "D" and self.frame is not None:
            self.frame.extend(block_bytes(block, 8))


# aligner faults that the alldata case must expose
DEFECTS = {
    None: "as specified",
    "data_counts": "all-data blocks count toward lock",
    "no_data_limit": "HUNT_DATA_LIMIT ignored",
}


class BlockAligner:
    """Hunt and lock over the packed stream, with transcoder and checker behind it."""

    def __init__(self, config, counters, window_from_lock_block=False, defect=None):
        assert defect in DEFECTS
        self.config = config
        self.counters = counters
        self.checker = StreamChecker(counters)
        self.window_from_lock_block = window_from_lock_block
        self.defect = defect
        self.locked = False
        self.good = 0
        self.neutral = 0
        self.slips = 0
        self.skip_next = False
        self.window_count = 0
        self.window_bad = 0
        self.emitted = []
        self.latency = []
        self.trace = []
        self.reads = []
        self.emitted_reads = []

    def emit(self, blocks, line):
        self.emitted.extend(blocks)
        self.latency.append(line)
        self.emitted_reads.append(len(self.reads) - 1)
        for block in blocks:
            self.checker.check(block)

    def fail(self):
        self.good = 0
        self.neutral = 0
        self.skip_next = True

    def hunt(self, decoded, line, position):
        counts = (decoded.has_control and decoded.header_ok
                  and decoded.types_ok and decoded.sequence_ok)
        if self.defect == "data_counts" and decoded.flag_ok and not decoded.has_control:
            counts = True
        if counts:
            self.good += 1
            self.neutral = 0
            if self.good >= self.config.lock_good:
                self.locked = True
                self.slips = 0
                self.window_count = 1 if self.window_from_lock_block else 0
                self.window_bad = 0
                self.checker.reset()
                self.trace.append(("lock", position, line))
                self.emit(decoded.blocks, line)
        elif not decoded.flag_ok or decoded.has_control:
            self.fail()
        else:
            self.neutral += 1
            if self.neutral >= self.config.hunt_data_limit and self.defect != "no_data_limit":
                self.fail()

    def judge_in_lock(self, decoded, line, position):
        if not decoded.flag_ok:
            self.counters["FLAG_ERR"] += 1
            self.window_bad += 1
            if self.window_bad >= self.config.lock_bad:
                self.counters["LOCK_LOST"] += 1
                self.locked = False
                self.slips = 0
                self.trace.append(("lost", position, line))
                self.fail()
                return
            self.emit([ERROR_BLOCK] * 8, line)
        elif not decoded.header_ok:
            self.counters["HEADER_ERR"] += 1
            self.emit([ERROR_BLOCK] * 8, line)
        else:
            self.emit(decoded.blocks, line)
        self.window_count += 1
        if self.window_count >= self.config.lock_window:
            self.window_count = 0
            self.window_bad = 0

    def run(self, packed, byte_lines):
        total_bits = 8 * len(packed)
        position = 0
        while position + BLOCK_BITS <= total_bits:
            first_byte = position >> 3
            last_byte = (position + BLOCK_BITS - 1) >> 3
            line = byte_lines[last_byte]
            self.reads.append(line)

            # skip the block read before the failing verdict, then slip
            if self.skip_next:
                self.skip_next = False
                self.slips += 1
                if self.slips == SLIPS_PER_SWEEP:
                    self.counters["HUNT_TIMEOUT"] += 1
                    self.trace.append(("timeout", position, line))
                    self.slips = 0
                position += BLOCK_BITS + 2
                continue

            window = int.from_bytes(packed[first_byte:last_byte + 1], "little")
            decoded = decode_block((window >> (position & 7)) & BLOCK_MASK)
            if self.locked:
                self.judge_in_lock(decoded, line, position)
            else:
                self.hunt(decoded, line, position)
            position += BLOCK_BITS
        self.end_position = position
        self.end_bits = total_bits
        return self


def planned_output_edges(aligner, fill):
    """Edge of the first tx pair of each emitted block in the planned pipeline.

    The word that completes a block is sampled at edge i, its bytes are in the
    write register at i + 4 and the delayed pointer passes them F edges later,
    so the block is read at i + 6 + F at the earliest, and no sooner than four
    edges after the previous block read. The first pair follows five edges
    after the read.
    """
    read_edges = []
    for line in aligner.reads:
        edge = line + 6 + fill
        if read_edges:
            edge = max(edge, read_edges[-1] + 4)
        read_edges.append(edge)
    return [read_edges[index] + 5 for index in aligner.emitted_reads]


class ChannelResult:
    def __init__(self, demapper, aligner, counters):
        self.demapper = demapper
        self.aligner = aligner
        self.counters = counters
        self.emitted = aligner.emitted
        self.latency = aligner.latency
        self.locked = aligner.locked

    def expect_values(self):
        return self.counters.values_in_order() + [int(self.locked), len(self.emitted)]


def run_channel(lines, config=None, window_from_lock_block=False, defect=None):
    """Model one channel over rx lines of (valid, frame_start, cm, data)."""
    if config is None:
        config = ChannelConfig()
    counters = Counters()
    demapper = Demapper(config, counters).run(lines)
    aligner = BlockAligner(config, counters, window_from_lock_block, defect)
    aligner.run(demapper.packed, demapper.byte_lines)
    return ChannelResult(demapper, aligner, counters)
