#!/usr/bin/env python3
import os
import random
import struct

import mve_model
from mve_model import BF16, INT8

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MIN_NORMAL = 2.0 ** -126
LANE_ORDER = {3: (0, 2, 1), 4: (0, 2, 1, 3), 5: (0, 3, 1, 4, 2)}


# PLAIN REFERENCE

# A second implementation of both stages with host floats. Each operation is
# rounded to binary32 through struct, which matches the engine only while every
# value stays normal or zero, so that is asserted on the way.
def single(value):
    result = struct.unpack("<f", struct.pack("<f", value))[0]
    assert result == 0.0 or abs(result) >= MIN_NORMAL, f"{value} leaves the normal range"
    return result


def from_bf16(bits):
    return struct.unpack("<f", struct.pack("<I", (bits & 0xFFFF) << 16))[0]


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value > 127 else value


def plain_channel(mode, length, beats, codebook, channel, lanes):
    tile = channel // (4 * lanes)
    local = channel % (4 * lanes)
    lane = tile * lanes + local // 4
    phase = channel % 4
    tokens = 2 if mode == BF16 else 4

    sums = [[0.0 if mode == BF16 else 0] * 16 for token in range(tokens)]
    for number in range(phase, 4 * length, 4):
        index_word, activation = beats[number]
        index = (index_word >> (4 * lane)) & 0xF
        for token in range(tokens):
            if mode == BF16:
                sums[token][index] = single(sums[token][index] + from_bf16(activation >> (16 * token)))
            else:
                total = sums[token][index] + signed_byte(activation >> (8 * token))
                sums[token][index] = max(-32768, min(32767, total))

    weights = []
    for index in range(16):
        beat = codebook[8 * (4 * local + index // 4) + tile]
        weights.append(from_bf16(beat >> (16 * (index % 4))))

    results = []
    for token in range(tokens):
        total = 0.0
        for index in range(16):
            total = single(total + single(float(sums[token][index]) * weights[index]))
        results.append(to_bits(total))
    return results


def plain_block(mode, length, beats, codebook, lanes=4):
    results = [plain_channel(mode, length, beats, codebook, channel, lanes) for channel in range(32 * lanes)]
    per_channel = 1 if mode == BF16 else 2
    words = []
    for number in range(8 * 4 * lanes * per_channel):
        tile = number % 8
        position = number // 8
        lane = LANE_ORDER[lanes][position // (4 * per_channel)]
        phase = (position // per_channel) % 4
        half = position % per_channel
        tokens = results[4 * lanes * tile + 4 * lane + phase]
        words.append(tokens[2 * half + 1] << 32 | tokens[2 * half])
    return words


# CASE FILES

def read_hex(case, name):
    with open(os.path.join(CASES, case, name)) as stream:
        return [int(line, 16) for line in stream.read().split()]


# The operand line is {op_act, op_index} with 8 digits of index per tile, so
# its width gives the lane count that the case was made for.
def case_lanes(case):
    with open(os.path.join(CASES, case, "operands.hex")) as stream:
        digits = len(stream.readline().strip())
    assert digits % 8 == 0 and digits // 8 - 1 in LANE_ORDER, f"{case}: operand lines of {digits} digits"
    return digits // 8 - 1


def read_case(case):
    lanes = case_lanes(case)
    index_width = 32 * lanes
    set_beats = 128 * lanes
    blocks = []
    operands = iter(read_hex(case, "operands.hex"))
    for header in read_hex(case, "blocks.hex"):
        mode = header >> 16
        length = header & 0xFFFF
        beats = []
        for number in range(4 * length):
            beat = next(operands)
            beats.append((beat & ((1 << index_width) - 1), beat >> index_width))
        blocks.append((mode, length, beats))
    codebook = read_hex(case, "codebook.hex")
    sets = [codebook[set_beats * number:set_beats * (number + 1)] for number in range(len(codebook) // set_beats)]
    return blocks, sets, lanes


# TESTS

def test_modes_against_plain_reference():
    blocks, sets, lanes = read_case("modes")
    assert {mode for mode, length, beats in blocks} == {BF16, INT8}
    results, saturation = mve_model.run(blocks, sets, lanes=lanes)
    for number, (mode, length, beats) in enumerate(blocks):
        assert results[number] == plain_block(mode, length, beats, sets[number], lanes), f"block {number}"
    assert [word for block in results for word in block] == read_hex("modes", "results.hex")
    assert saturation == [0] * 8


def test_random_bf16_against_plain_reference():
    rng = random.Random(3)
    for length in (1, 5, 64):
        beats = []
        for number in range(4 * length):
            activation = 0
            for token in range(2):
                activation |= (rng.getrandbits(1) << 15 | rng.randint(100, 150) << 7 | rng.getrandbits(7)) << (16 * token)
            beats.append((rng.getrandbits(128), activation))
        codebook = []
        for beat in range(512):
            entries = [rng.getrandbits(1) << 15 | rng.randint(110, 140) << 7 | rng.getrandbits(7) for position in range(4)]
            codebook.append(sum(entry << (16 * position) for position, entry in enumerate(entries)))
        results, saturation = mve_model.run([(BF16, length, beats)], [codebook])
        assert results[0] == plain_block(BF16, length, beats, codebook), f"N = {length}"


def test_saturation_count():
    blocks, sets, lanes = read_case("special")
    results, saturation = mve_model.run(blocks, sets, lanes=lanes)
    # tile t keeps 300 - 5t steps of every channel on one index, and the sums
    # of tokens 0 and 1 clip from the 259th and 257th step on
    assert saturation == [4 * lanes * (44 - 5 * tile) for tile in range(8)]
    assert saturation == read_hex("special", "status.hex")


def test_counter_sticks():
    engine = mve_model.Engine()
    engine.load_codebook([0] * 512)
    engine.saturation[3] = 0xFFFE
    beats = [(0, 0x7F7F7F7F)] * (4 * 300)
    engine.run_block(INT8, 300, beats)
    assert engine.saturation[3] == 0xFFFF
    assert engine.saturation[2] == 16 * (300 - 258)


def test_banks_start_cleared():
    rng = random.Random(4)
    beats = [(rng.getrandbits(128), rng.getrandbits(32)) for number in range(64)]
    codebook = [0x3F803F803F803F80] * 512
    blocks = [(INT8, 16, beats), (BF16, 16, [(0, 0)] * 64), (INT8, 16, beats)]
    results, saturation = mve_model.run(blocks, [codebook] * 3)
    assert results[0] == results[2]
    assert results[1] == [0] * 128


def test_codebook_mapping():
    # entry i of channel c is 2**(i - 27) * (1 + c / 128), and block i sums a
    # single 1.0 into group i of every channel, so each result names its source
    codebook = []
    for number in range(512):
        tile = number % 8
        row = number // 8
        channel = 16 * tile + row // 4
        beat = 0
        for position in range(4):
            index = 4 * (row % 4) + position
            beat |= ((100 + index) << 7 | channel) << (16 * position)
        codebook.append(beat)

    for index in range(16):
        beats = [(index * 0x11111111111111111111111111111111, 0x3F80)] * 4
        results, saturation = mve_model.run([(BF16, 1, beats)], [codebook])
        for number, word in enumerate(results[0]):
            tile = number % 8
            position = number // 8
            channel = 16 * tile + 4 * (0, 2, 1, 3)[position // 4] + position % 4
            assert word == ((100 + index) << 7 | channel) << 16, f"index {index}, word {number}: {word:#018x}"


def test_rejects_malformed_input():
    for blocks, sets in [
        ([(BF16, 2, [(0, 0)] * 7)], [[0] * 512]),
        ([(BF16, 0, [])], [[0] * 512]),
        ([(2, 1, [(0, 0)] * 4)], [[0] * 512]),
        ([(BF16, 1, [(0, 0)] * 4)], [[0] * 511]),
        ([(BF16, 1, [(0, 0)] * 4)] * 2, [[0] * 512]),
    ]:
        try:
            mve_model.run(blocks, sets)
        except ValueError:
            continue
        raise AssertionError(f"accepted {len(blocks)} blocks")


if __name__ == "__main__":
    import runner

    runner.main(dict(globals()))
