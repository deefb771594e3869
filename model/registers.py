# Register map

ID_VALUE = 0x444D5001

# global registers
ID = 0x0000
CHANNELS = 0x0001
SCRATCH = 0x0002

# channel registers, offsets from the channel base
CTRL = 0x000
FILL = 0x001
LOCK_CFG = 0x002
HUNT_CFG = 0x003
CM_CFG = 0x004
OCC_LIMIT = 0x005
STATUS = 0x006
COUNTER_BASE = 0x020

CHANNEL_RESET = {
    CTRL: 0x1,
    FILL: 0,
    LOCK_CFG: 0x104040,
    HUNT_CFG: 160,
    CM_CFG: 8,
    OCC_LIMIT: 500,
    STATUS: 0,
}

FIELD_MASK = {
    CTRL: 0x1,
    FILL: 0x3F,
    LOCK_CFG: 0xFFFFFF,
    HUNT_CFG: 0xFFF,
    CM_CFG: 0x3FFF,
    OCC_LIMIT: 0x1FF,
}

COUNTERS = [
    "BLOCKS",
    "FRAMES_OK",
    "FRAMES_FCS_ERR",
    "TYPE_ERR",
    "SEQ_ERR",
    "FLAG_ERR",
    "HEADER_ERR",
    "LOCK_LOST",
    "HUNT_TIMEOUT",
    "CM_STEP",
    "CM_RANGE",
    "FRAME_START_ERR",
    "STORE_OVERFLOW",
    "STORE_UNDERFLOW",
]

COUNTER_WIDTH = 48

EVENTS = ["FLAG", "HEADER", "TYPE", "SEQ", "FCS", "GMP", "LOCK", "STORE"]


def channel_base(channel):
    return 0x1000 * (channel + 1)


def counter_low(index):
    return COUNTER_BASE + 2 * index


def counter_high(index):
    return COUNTER_BASE + 2 * index + 1


def lock_cfg(good=64, window=64, bad=16):
    return (bad & 0xFF) << 16 | (window & 0xFF) << 8 | (good & 0xFF)


class ChannelConfig:
    """Configuration of one slice as set by register writes."""

    def __init__(self):
        self.values = dict(CHANNEL_RESET)

    def write(self, offset, data):
        if offset in (CTRL, STATUS) or offset not in self.values:
            return
        self.values[offset] = data & FIELD_MASK[offset]

    def apply(self, writes):
        # take channel 0 addresses as channel-relative, as the testbench does
        for address, data in writes:
            if 0x1000 <= address < 0x2000:
                self.write(address - 0x1000, data)
        return self

    @staticmethod
    def at_least_one(value):
        return value if value else 1

    @property
    def fill(self):
        return self.values[FILL] & 0x3F

    @property
    def lock_good(self):
        return self.at_least_one(self.values[LOCK_CFG] & 0xFF)

    @property
    def lock_window(self):
        return self.at_least_one(self.values[LOCK_CFG] >> 8 & 0xFF)

    @property
    def lock_bad(self):
        return self.at_least_one(self.values[LOCK_CFG] >> 16 & 0xFF)

    @property
    def hunt_data_limit(self):
        return self.at_least_one(self.values[HUNT_CFG] & 0xFFF)

    @property
    def cm_step(self):
        return self.values[CM_CFG] & 0x3FFF

    @property
    def occ_limit(self):
        return max(8, self.values[OCC_LIMIT] & 0x1FF)


class RegisterModel:
    """Register port view: configuration, counters and the holding registers."""

    def __init__(self, channels=4):
        self.channels = channels
        self.scratch = 0
        self.config = [ChannelConfig() for _ in range(channels)]
        self.counters = [[0] * len(COUNTERS) for _ in range(channels)]
        self.holding = [0] * channels
        self.locked = [0] * channels
        self.in_frame = [0] * channels

    def decode(self, address):
        channel = (address >> 12) - 1
        if 0 <= channel < 4:
            return channel, address & 0xFFF
        return None, address

    def read(self, address):
        channel, offset = self.decode(address)
        if channel is None:
            return {ID: ID_VALUE, CHANNELS: self.channels, SCRATCH: self.scratch}.get(offset, 0)
        if channel >= self.channels:
            return 0
        index = (offset - COUNTER_BASE) >> 1
        if 0 <= index < len(COUNTERS):
            value = self.counters[channel][index]
            if offset & 1:
                return self.holding[channel]
            self.holding[channel] = value >> 32
            return value & 0xFFFFFFFF
        if offset == CTRL:
            return self.config[channel].values[CTRL] & 1
        if offset == STATUS:
            enabled = self.config[channel].values[CTRL] & 1
            return (self.locked[channel] | self.in_frame[channel] << 1) * enabled | enabled << 2
        return self.config[channel].values.get(offset, 0)

    def write(self, address, data):
        channel, offset = self.decode(address)
        if channel is None:
            if offset == SCRATCH:
                self.scratch = data & 0xFFFFFFFF
            return
        if channel >= self.channels:
            return
        index = (offset - COUNTER_BASE) >> 1
        if 0 <= index < len(COUNTERS):
            value = self.counters[channel][index]
            if offset & 1:
                value = (value & 0xFFFFFFFF) | (data & 0xFFFF) << 32
            else:
                value = (value & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
            self.counters[channel][index] = value
            return
        if offset == CTRL:
            self.config[channel].values[CTRL] = data & 1
            if data & 2:
                self.counters[channel] = [0] * len(COUNTERS)
            return
        self.config[channel].write(offset, data)
