#!/usr/bin/env python3
# Disable counts case writer

import os
import random
import sys

FOLDER = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(FOLDER)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import make_cases
import registers
from make_cases import build, check_channel, config_writes, seed_of, summary, write_case
from reference import BLOCK_BITS, ERROR_CODES, append_fcs, run_channel
from stream import (
    IDLE_BLOCK, FramePlan, control_block, data_block, no_gaps, random_gaps, start_block, terminate_block,
)

NAME = "disable_counts"
LINES = 20000

# Cm of 57 x 257 bytes puts every data frame on a 514-bit block boundary, so a slice that restarts locks at
# the first blocks of the frame after the one it drops
CM = 14649
GROUPS_PER_FRAME = 8 * CM // BLOCK_BITS
CLEAN_GROUPS = 16

# group layouts after the clean head of a frame, with their weights
DENSE_LAYOUTS = [
    ("E S D T E S D T", 3),
    ("S D T E S D T E", 3),
    ("E E E E E E E E", 2),
    ("S t S t S t S t", 2),
    ("E D T E S S D T", 1),
    ("S D C E S D T E", 1),
]
CLEAN_LAYOUT = "S D T C S D T C"
BAD_FCS_RATE = 0.25


def frame_bytes(rng, length, good):
    frame = bytearray(append_fcs(bytes(rng.getrandbits(8) for _ in range(length - 4))))
    if not good:
        frame[-1] ^= 1 << rng.randrange(8)
    return frame


def error_block(rng):
    kind = rng.randrange(7)
    if kind == 0:
        return control_block(0x1E, ERROR_CODES)
    if kind == 1:
        return control_block(0x1E, 1 << rng.randrange(56))
    if kind == 6:
        count = rng.randrange(7)
        pad = rng.randrange(1, 1 << (8 * (7 - count)))
        return terminate_block(bytes(rng.getrandbits(8) for _ in range(count)), pad=pad)
    block_type = (0x2D, 0x33, 0x66, 0x55)[kind - 2]
    return control_block(block_type, rng.getrandbits(56))


def group_blocks(rng, layout, allow_bad):
    """Eight blocks for a layout. D after S opens a frame of one data block that the next T closes, and t is
    a terminate that carries a whole frame of five to seven bytes."""
    blocks = []
    frame = None
    for symbol in layout.split():
        good = not allow_bad or rng.random() >= BAD_FCS_RATE
        if symbol == "S":
            blocks.append(start_block())
            frame = None
        elif symbol == "D":
            if frame is None:
                frame = frame_bytes(rng, 8 + rng.randrange(8), good)
            blocks.append(data_block(int.from_bytes(frame[:8], "little")))
        elif symbol == "T":
            tail = frame[8:] if frame is not None else bytes(rng.getrandbits(8) for _ in range(rng.randrange(8)))
            blocks.append(terminate_block(bytes(tail)))
            frame = None
        elif symbol == "t":
            blocks.append(terminate_block(bytes(frame_bytes(rng, rng.randrange(5, 8), good))))
        elif symbol == "C":
            blocks.append(IDLE_BLOCK)
            frame = None
        else:
            blocks.append(error_block(rng))
    return blocks


def fill_traffic(seed, groups):
    def fill(traffic):
        rng = random.Random(seed)
        layouts = [layout for layout, weight in DENSE_LAYOUTS for _ in range(weight)]
        for group in range(groups):
            if group % GROUPS_PER_FRAME < CLEAN_GROUPS:
                traffic.blocks.extend(group_blocks(rng, CLEAN_LAYOUT, False))
            else:
                traffic.blocks.extend(group_blocks(rng, rng.choice(layouts), True))
    return fill


def main():
    assert GROUPS_PER_FRAME * BLOCK_BITS == 8 * CM
    groups = (16 * LINES + 4096) // 64 + 1
    plans = [FramePlan("junk", None, CM)] + [FramePlan("data", CM, CM) for _ in range(LINES // 950 + 2)]
    gaps = [no_gaps, random_gaps(0.02), random_gaps(0.05), random_gaps(0.02)]
    channels = []
    for channel in range(4):
        channels.append(build(NAME, channel, 0, LINES, fill_traffic(seed_of(NAME, channel, "groups"), groups),
                              plans, gaps=gaps[channel], note="dense class E and T blocks", clean=False))
    writes = config_writes(lock_good=8, hunt_data_limit=16)
    config = registers.ChannelConfig().apply(writes)

    failed = False
    for channel in channels:
        channel.fill = config.fill
        channel.result = run_channel(channel.lines, config)
        channel.expected = {key: channel.result.counters[key] for key in ("TYPE_ERR", "SEQ_ERR", "FRAMES_FCS_ERR")}
        print(summary(NAME, channel), flush=True)
        locks = [entry for entry in channel.result.aligner.trace if entry[0] == "lock"]
        problems = check_channel(NAME, channel)
        if len(locks) != 1 or channel.result.counters["HUNT_TIMEOUT"]:
            problems.append("%d locks and %d hunt timeouts" % (len(locks), channel.result.counters["HUNT_TIMEOUT"]))
        elif locks[0][1] != (config.lock_good - 1) * BLOCK_BITS:
            problems.append("locked at stream bit %d, not at the block that completes the count from bit 0" % locks[0][1])
        for problem in problems:
            print("  ch%d: %s" % (channel.name, problem))
            failed = True

    script = "tests/cases/%s/make_case.py" % NAME
    make_cases.HEADER = "// generated by %s, rerun with: python3 %s" % (script, script)
    write_case(FOLDER, channels, writes)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
