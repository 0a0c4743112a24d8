#!/usr/bin/env python3

import argparse
import random
from pathlib import Path

QUIET_NAN = 0x7FC00000


# REFERENCE ARITHMETIC

def fp32_decode(word):
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf", sign, 0, 0)
    if exponent == 0:
        return ("zero", sign, 0, 0)
    return ("number", sign, fraction | (1 << 23), exponent - 150)


def fp32_pack(sign, significand, scale):
    """Round sign * significand * 2**scale to 24 bits, ties to even, then flush or overflow."""
    width = significand.bit_length()
    if width > 24:
        drop = width - 24
        kept = significand >> drop
        rest = significand & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            drop += 1
        significand = kept
        scale += drop
    else:
        significand <<= 24 - width
        scale -= 24 - width
    biased = scale + 150
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def fp32_add(left, right):
    kind_a, sign_a, mant_a, scale_a = fp32_decode(left)
    kind_b, sign_b, mant_b, scale_b = fp32_decode(right)
    if kind_a == "nan" or kind_b == "nan":
        return QUIET_NAN
    if kind_a == "inf" and kind_b == "inf":
        return QUIET_NAN if sign_a != sign_b else (sign_a << 31) | 0x7F800000
    if kind_a == "inf":
        return (sign_a << 31) | 0x7F800000
    if kind_b == "inf":
        return (sign_b << 31) | 0x7F800000
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    scale = min(s for k, s in ((kind_a, scale_a), (kind_b, scale_b)) if k == "number")
    total = 0
    if kind_a == "number":
        total += (-1) ** sign_a * (mant_a << (scale_a - scale))
    if kind_b == "number":
        total += (-1) ** sign_b * (mant_b << (scale_b - scale))
    if total == 0:
        return 0
    return fp32_pack(int(total < 0), abs(total), scale)


def int16_add(left, right):
    """Saturating add of two 16-bit two's complement values; returns (word, clipped)."""
    value = (left - ((left & 0x8000) << 1)) + (right - ((right & 0x8000) << 1))
    clipped = value > 32767 or value < -32768
    value = max(-32768, min(32767, value))
    return value & 0xFFFF, clipped


def int8_widen(byte):
    return (byte | 0xFF00) if byte & 0x80 else byte


def adder_reference(int_mode, sum_word, addend_word):
    if not int_mode:
        return fp32_add(sum_word, addend_word), False
    low, low_clipped = int16_add(sum_word & 0xFFFF, addend_word & 0xFFFF)
    high, high_clipped = int16_add(sum_word >> 16, addend_word >> 16)
    return (high << 16) | low, low_clipped or high_clipped


def accumulate(mode, word, act):
    """One beat applied to a 64-bit bank word; returns (word, saturated)."""
    halves = []
    saturated = False
    for half in range(2):
        part = (word >> (32 * half)) & 0xFFFFFFFF
        if mode:
            low_byte = (act >> (16 * half)) & 0xFF
            high_byte = (act >> (16 * half + 8)) & 0xFF
            addend = (int8_widen(high_byte) << 16) | int8_widen(low_byte)
        else:
            addend = ((act >> (16 * half)) & 0xFFFF) << 16
        result, clipped = adder_reference(mode, part, addend)
        halves.append(result)
        saturated |= clipped
    return (halves[1] << 32) | halves[0], saturated


# ADDER VECTORS

SPECIAL_WORDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x01000000, 0x3F800000, 0xBF800000, 0x3F800001, 0xBF7FFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000,
    0x7F800001, 0xFFFFFFFF, 0x33800000, 0x33000000, 0x4B800000, 0xCB7FFFFF,
]


def random_float(rng, near=None):
    sign = rng.getrandbits(1)
    fraction = rng.getrandbits(23)
    if near is None:
        exponent = rng.randrange(256)
    else:
        exponent = max(0, min(255, near + rng.randint(-30, 30)))
    if rng.random() < 0.2:
        fraction &= ~((1 << rng.randrange(24)) - 1)
    return (sign << 31) | (exponent << 23) | fraction


def adder_cases(rng, count):
    cases = []
    for left in SPECIAL_WORDS:
        for right in SPECIAL_WORDS:
            cases.append((0, left, right))
    for _ in range(count):
        pick = rng.random()
        if pick < 0.35:
            left = random_float(rng)
            right = random_float(rng, (left >> 23) & 0xFF)
        elif pick < 0.55:
            left = random_float(rng)
            right = random_float(rng, (left >> 23) & 0xFF) & 0xFFFF0000
        elif pick < 0.7:
            left = random_float(rng)
            right = (left ^ 0x80000000) + rng.randint(-3, 3)
            right &= 0xFFFFFFFF
        elif pick < 0.8:
            left = random_float(rng)
            right = random_float(rng)
        elif pick < 0.88:
            exponent = rng.choice([1, 2, 3, 24, 25, 26, 230, 253, 254])
            left = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
            right = random_float(rng, exponent)
        else:
            left = rng.getrandbits(32)
            right = rng.getrandbits(32)
            cases.append((1, left, right))
            left = rng.getrandbits(32)
            right = (int8_widen(rng.getrandbits(8)) << 16) | int8_widen(rng.getrandbits(8))
            if rng.random() < 0.5:
                left = rng.choice([0x7FF07FF0, 0x80108010, 0x7FFF8000, 0x80007FFF]) ^ rng.getrandbits(4)
            cases.append((1, left, right))
            continue
        if rng.random() < 0.5:
            left, right = right, left
        cases.append((0, left, right))
    return cases


def write_adder_vectors(path, rng, count):
    with open(path, "w") as out:
        for int_mode, left, right in adder_cases(rng, count):
            result, saturated = adder_reference(int_mode, left, right)
            out.write(f"{int_mode:x} {left:08x} {right:08x} {result:08x} {int(saturated):x}\n")


# LANE SCHEDULE

class Cycle:
    def __init__(self):
        self.rst_n = 1
        self.beat = None          # (index, act, channel, mode, bank, last)
        self.drain = None         # (bank, address)
        self.clear = None         # (bank, address)
        self.check_status = 1
        self.expect_drain = None
        self.block = None         # (bank, mode)
        self.saturation = 0

    def line(self):
        index, act, channel, mode, bank, last = self.beat or (0, 0, 0, 0, 0, 0)
        drain_bank, drain_address = self.drain or (0, 0)
        clear_bank, clear_address = self.clear or (0, 0)
        block_bank, block_mode = self.block or (0, 0)
        fields = [
            self.rst_n, int(self.beat is not None), index, act, channel, mode, bank, last,
            int(self.drain is not None), drain_bank, drain_address,
            int(self.clear is not None), clear_bank, clear_address,
            self.check_status, int(self.expect_drain is not None), self.expect_drain or 0,
            int(self.block is not None), block_bank, block_mode, self.saturation,
        ]
        return " ".join(f"{value:x}" for value in fields)


def random_act(rng, mode, extreme):
    if mode:
        if rng.random() < 0.5 + 0.4 * (extreme is not None):
            return extreme or rng.choice([0x7F7F7F7F, 0x80808080, 0x7F807F80]) ^ rng.getrandbits(3)
        return rng.getrandbits(32)
    halves = []
    for _ in range(2):
        pick = rng.random()
        if pick < 0.02:
            halves.append(rng.choice([0x7F80, 0xFF80, 0x7FC1, 0x0001, 0x8000, 0x7F7F]))
        elif pick < 0.1:
            halves.append(rng.getrandbits(16))
        else:
            exponent = rng.randrange(110, 140)
            halves.append((rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7))
    return (halves[1] << 16) | halves[0]


def lane_schedule(rng, blocks, reset_block):
    cycles = []
    banks = [[0] * 64, [0] * 64]
    busy = [True, True]
    beats = []          # (cycle, bank, address, mode, act, last)
    drains = []         # [bank, first cycle, words read]
    clears = [[0, 0], [1, 0]]
    releases = []       # (cycle, bank)

    def cycle(number):
        while len(cycles) <= number:
            cycles.append(Cycle())
        return cycles[number]

    def commit(now):
        # A beat issued in cycle t is in the result register in cycle t + 5
        # and is written at the edge that ends it.
        while beats and beats[0][0] + 5 <= now:
            issued, bank, address, mode, act, last = beats.pop(0)
            in_reset = [c for c in range(issued, issued + 6) if cycle(c).rst_n == 0]
            if any(c <= issued + 4 for c in in_reset):
                continue
            banks[bank][address], saturated = accumulate(mode, banks[bank][address], act)
            if saturated:
                cycle(issued + 5).saturation = 1
            if last and not in_reset:
                cycle(issued + 6).block = (bank, mode)
                drains.append([bank, issued + 6 + rng.choice([0, 0, 1, 5]), 0])

    def drain_step(now):
        while releases and releases[0][0] <= now:
            busy[releases.pop(0)[1]] = False
        if clears:
            bank, address = clears[0]
            cycle(now).clear = (bank, address)
            banks[bank][address] = 0
            clears[0][1] += 1
            if clears[0][1] == 64:
                clears.pop(0)
                releases.append((now + 1, bank))
            return
        if not drains or drains[0][1] > now or rng.random() < 0.1:
            return
        bank, _, count = drains[0]
        address = ((count & 3) << 4) | (count >> 2)
        cycle(now).drain = (bank, address)
        cycle(now + 1).expect_drain = banks[bank][address]
        cycle(now + 1).clear = (bank, address)
        banks[bank][address] = 0
        drains[0][2] += 1
        if drains[0][2] == 64:
            drains.pop(0)
            releases.append((now + 2, bank))

    now = 0
    for _ in range(4):
        cycle(now).rst_n = 0
        cycle(now).check_status = 0
        now += 1

    block = 0
    bank = 0
    hot_index = [rng.randrange(16) for _ in range(4)]
    while block < blocks:
        mode = rng.getrandbits(1)
        length = rng.choice([1, 1, 2, 3, 4, 5, 8, 16, 40, 400])
        if rng.random() < 0.5:
            hot_index = [rng.randrange(16) for _ in range(4)]
        # Long INT8 blocks keep one index per channel and push one way, so
        # their sums reach the clip levels.
        extreme = rng.choice([0x7F7F7F7F, 0x80808080, 0x7F807F80]) if length == 400 else None
        hot_share = 0.97 if extreme else 0.6
        reset_beat = rng.randrange(4 * length) if block == reset_block else None
        beat = 0
        while beat < 4 * length:
            if beat == reset_beat:
                break
            commit(now)
            drain_step(now)
            if (beat > 0 or not busy[bank]) and rng.random() > 0.2:
                channel = beat % 4
                index = hot_index[channel] if rng.random() < hot_share else rng.randrange(16)
                act = random_act(rng, mode, extreme)
                last = int(beat == 4 * length - 1)
                cycle(now).beat = (index, act, channel, mode, bank, last)
                beats.append((now, bank, (channel << 4) | index, mode, act, last))
                if last:
                    busy[bank] = True
                beat += 1
            now += 1
        block += 1
        bank ^= 1
        if beat == reset_beat:
            # Reset in mid-block. In-flight beats are dropped, the banks are
            # cleared again and the next block starts in bank 0.
            for _ in range(rng.randrange(1, 4)):
                cycle(now).rst_n = 0
                commit(now)
                now += 1
            drains.clear()
            releases.clear()
            clears[:] = [[0, 0], [1, 0]]
            busy[0] = True
            busy[1] = True
            bank = 0

    for _ in range(400):
        commit(now)
        drain_step(now)
        now += 1
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected results for the lane testbenches")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--adder-cases", type=int, default=200000)
    parser.add_argument("--blocks", type=int, default=60)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    write_adder_vectors(args.out / "adder_vectors.txt", rng, args.adder_cases)
    cycles = lane_schedule(rng, args.blocks, args.blocks // 2)
    with open(args.out / "lane_vectors.txt", "w") as out:
        for entry in cycles:
            out.write(entry.line() + "\n")


if __name__ == "__main__":
    main()
