#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference
import registers
from reference import (
    BLOCK_BITS, CB_TYPE_TO_BLOCK_TYPE, FRAME_WORDS, Counters, Demapper,
    StreamChecker, decode_block, encode_block, fcs_good,
)
from stream import IDLE_BLOCK, start_block, terminate_block

failures = []


def expect(name, got, wanted):
    status = "ok" if got == wanted else "FAIL"
    print("  %-52s %s (got %s, expected %s)" % (name, status, got, wanted))
    if got != wanted:
        failures.append(name)


# GMP stuff positions for Cm 14,622, worked out by hand
def test_gmp(bad):
    print("gmp stuff positions", flush=True)
    cm = 14623 if bad else 14622

    # (j x 14,622) mod 15,200 = 15,200 - (578 j mod 15,200), so j is stuff when 578 j mod 15,200 is 1..578
    stuff = [1, 27, 53, 79, 106]
    data = [2, 3, 26, 28, 105, 15200]
    for j in stuff:
        expect("byte %d is stuff" % j, reference.is_data_byte(j, cm), False)
    for j in data:
        expect("byte %d is data" % j, reference.is_data_byte(j, cm), True)
    lanes = reference.data_lanes(cm)
    expect("data bytes in a frame", sum(len(word) for word in lanes), 14622)
    expect("data lanes of word 0", lanes[0], tuple(range(1, 16)))

    # demap two frames: the first is dropped, the second gives back its data bytes
    counters = Counters()
    demapper = Demapper(registers.ChannelConfig(), counters)
    reference_lanes = reference.data_lanes(14622)
    sent = bytearray()
    for frame in range(2):
        for word in range(FRAME_WORDS):
            value = 0
            for lane in range(16):
                if frame == 1 and lane in reference_lanes[word]:
                    byte = len(sent) * 7 & 0xFF
                    sent.append(byte)
                else:
                    byte = 0xEE
                value |= byte << (8 * lane)
            demapper.accept(frame * FRAME_WORDS + word, int(word == 0), cm, value)
    expect("demapped bytes equal the data bytes", bytes(demapper.packed) == bytes(sent), True)


# CRC-32 check value of a known frame
def test_crc(bad):
    print("frame check sequence", flush=True)
    message = b"123456789"
    check = 0xCBF43926
    frame = bytearray(message + check.to_bytes(4, "little"))
    if bad:
        frame[3] ^= 0x10
    expect("CRC-32 of '123456789' is 0xcbf43926", hex(reference.zlib.crc32(bytes(frame[:9]))), hex(check))
    expect("frame with its FCS has the residue", fcs_good(bytes(frame)), True)

    # run the frame through the checker as S, one D and a T1 block
    counters = Counters()
    checker = StreamChecker(counters)
    blocks = [IDLE_BLOCK, start_block(),
              reference.data_block(int.from_bytes(frame[:8], "little")),
              terminate_block(bytes(frame[8:]))]
    for block in blocks:
        checker.check(block)
    expect("checker counts FRAMES_OK", counters["FRAMES_OK"], 1)
    expect("checker counts no FRAMES_FCS_ERR", counters["FRAMES_FCS_ERR"], 0)


# CB TYPE table and 514-bit layout
def test_cb_type(bad):
    print("CB TYPE table", flush=True)
    table = {0x1: 0x1E, 0x2: 0x2D, 0x3: 0x33, 0x4: 0x66, 0x5: 0x55, 0x6: 0x78, 0x7: 0x4B, 0x8: 0x87,
             0x9: 0x99, 0xA: 0xAA, 0xB: 0xB4, 0xC: 0xCC, 0xD: 0xD2, 0xE: 0xE1, 0xF: 0xFF}
    model = dict(CB_TYPE_TO_BLOCK_TYPE)
    if bad:
        model[0x8], model[0x9] = model[0x9], model[0x8]
    expect("table has 15 entries and no CB TYPE 0", sorted(model), list(range(1, 16)))
    mismatched = [key for key in table if model.get(key) != table[key]]
    expect("entries that differ from the table", mismatched, [])

    # eight idles: flag 1, check 0, row 0 = FC 1, POS 0, CB TYPE 1; row 7 = FC 0, POS 7
    value = encode_block([IDLE_BLOCK] * 8)
    expect("idle block bits 9:0", hex(value & 0x3FF), hex(0x11 << 2 | 0b01))
    expect("idle block row 7 header", hex((value >> (2 + 64 * 7)) & 0xFF), hex(0x1E))

    # round trip of one control block of every type after three data blocks
    for cb_type, block_type in sorted(table.items()):
        rest = 0 if block_type == 0x1E else 0x12AB00CD00EF34
        blocks = [reference.data_block(0x0102030405060708 * k) for k in range(1, 4)]
        blocks.append(reference.control_block(block_type, rest))
        blocks.extend(reference.data_block(k) for k in range(4))
        value = encode_block(blocks)
        expect("CB TYPE %X gives row 0 header" % cb_type, hex((value >> 2) & 0xFF), hex(3 << 1 | cb_type << 4))
        expect("CB TYPE %X round trip" % cb_type, decode_block(value).blocks == blocks, True)


# lock on an idle line from offset 0, and the late-verdict slip from offset 2
def test_lock(bad):
    print("lock from an idle line", flush=True)
    offset = 2 if bad else 0
    value = encode_block([IDLE_BLOCK] * 8)
    count = 80
    stream = 0
    for k in range(count):
        stream |= value << (offset + BLOCK_BITS * k)
    packed = stream.to_bytes((offset + BLOCK_BITS * count) // 8, "little")

    config = registers.ChannelConfig()
    counters = Counters()
    aligner = reference.BlockAligner(config, counters)
    aligner.run(packed, [0] * len(packed))
    trace = [entry[:2] for entry in aligner.trace]
    expect("lock completes on block 63 at bit 63 x 514", trace, [("lock", 63 * BLOCK_BITS)])
    expect("emitted blocks (blocks 63 to 79)", len(aligner.emitted), 8 * (count - 63))
    expect("no error counted", sum(counters.values()) - counters["BLOCKS"], 0)

    # offset 2: block 0 fails, block 1 is read but not judged, block 2 is on the grid
    counters = Counters()
    aligner = reference.BlockAligner(config, counters)
    shifted = (stream << 2).to_bytes((2 + BLOCK_BITS * count) // 8 + 1, "little")
    aligner.run(shifted, [0] * len(shifted))
    expect("offset 2 locks on block 65", [entry[:2] for entry in aligner.trace],
           [("lock", 2 + 65 * BLOCK_BITS)])


# 0xAA data rows read as legal all-data blocks at every even offset
def test_alldata(bad):
    print("all-data blocks of 0xAA", flush=True)
    fill_byte = 0x55 if bad else 0xAA
    row = int.from_bytes(bytes([fill_byte]) * 8, "little")
    value = encode_block([reference.data_block(row)] * 8)
    count = 200
    stream = 0
    for k in range(count):
        stream |= value << (BLOCK_BITS * k)

    # decode one block at each even offset
    neutral = 0
    for offset in range(0, BLOCK_BITS, 2):
        decoded = decode_block((stream >> offset) & reference.BLOCK_MASK)
        if decoded.flag_ok and not decoded.has_control:
            neutral += 1
    expect("even offsets that read eight data rows", neutral, BLOCK_BITS // 2)

    # 100 bits off: HUNT_DATA_LIMIT blocks, one slip, then neutral to the end
    size = (BLOCK_BITS * count - 100) // 8
    packed = ((stream >> 100) & ((1 << 8 * size) - 1)).to_bytes(size, "little")
    config = registers.ChannelConfig()
    aligner = reference.BlockAligner(config, Counters())
    aligner.run(packed, [0] * len(packed))
    expect("slips after %d neutral blocks" % config.hunt_data_limit, aligner.slips, 1)
    expect("neutral blocks after the slip", aligner.neutral, len(aligner.reads) - config.hunt_data_limit - 1)

    # an aligner that counts all-data blocks locks at the false offset
    aligner = reference.BlockAligner(config, Counters(), defect="data_counts")
    aligner.run(packed, [0] * len(packed))
    expect("false lock when all-data blocks count", [entry[:2] for entry in aligner.trace],
           [("lock", (config.lock_good - 1) * BLOCK_BITS)])


# register map, holding register and absent channels
def test_registers(bad):
    print("register map", flush=True)
    model = registers.RegisterModel(4 if bad else 2)
    expect("ID", hex(model.read(0x0000)), hex(0x444D5001))
    expect("CHANNELS", model.read(0x0001), 2)
    expect("LOCK_CFG reset", hex(model.read(0x1002)), hex(0x104040))
    expect("channel 2 CTRL (absent) reads 0", model.read(0x3000), 0)
    model.write(0x3001, 5)
    expect("channel 2 FILL ignores writes", model.read(0x3001), 0)

    # counter 0 low, counter 3 low, then counter 0 high returns counter 3's upper bits
    model.counters[0][0] = 0x1234_0000_0005
    model.counters[0][3] = 0xABCD_0000_0007
    expect("BLOCKS low", model.read(0x1020), 5)
    expect("TYPE_ERR low", model.read(0x1026), 7)
    expect("BLOCKS high after TYPE_ERR low", hex(model.read(0x1021)), hex(0xABCD))
    model.write(0x1021, 0x0042)
    expect("high write keeps the low word", hex(model.counters[0][0]), hex(0x0042_0000_0005))
    model.write(0x1000, 0x3)
    expect("CLEAR empties the counters", sum(model.counters[0]), 0)
    expect("CTRL reads ENABLE only", model.read(0x1000), 1)


TESTS = {"gmp": test_gmp, "crc": test_crc, "cb_type": test_cb_type, "lock": test_lock,
         "alldata": test_alldata, "registers": test_registers}


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against worked facts.")
    parser.add_argument("--bad", choices=sorted(TESTS), help="feed this test a wrong input; it must fail")
    arguments = parser.parse_args()
    for name, test in TESTS.items():
        test(arguments.bad == name)
    if failures:
        print("FAIL: %d checks failed" % len(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
