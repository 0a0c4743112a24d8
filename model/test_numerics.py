#!/usr/bin/env python3
import random
import struct

from mve_numerics import (
    bf16_to_fp32,
    fp32_add,
    fp32_mul_bf16,
    int16_saturating_add,
    int16_to_fp32,
)

NAN = 0x7FC00000
PLUS_INFINITY = 0x7F800000
MINUS_INFINITY = 0xFF800000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
ONE = 0x3F800000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def check(function, cases):
    for a, b, expected, label in cases:
        result = function(a, b)
        assert result == expected, f"{label}: {a:#010x}, {b:#x} gave {result:#010x}, expected {expected:#010x}"


# ADD

def test_add_rounding():
    check(fp32_add, [
        (ONE, ONE, 0x40000000, "1 + 1"),
        (ONE, 0x33800000, ONE, "tie to even, down"),
        (0x3F800001, 0x33800000, 0x3F800002, "tie to even, up"),
        (ONE, 0x33800001, 0x3F800001, "above half"),
        (ONE, 0xB3000001, 0x3F7FFFFF, "borrow, below half"),
        (ONE, 0x8D800000, ONE, "far smaller operand"),
        (0x3FFFFFFF, 0x33800000, 0x40000000, "carry out of rounding"),
        (0x4B7FFFFF, 0x3F000000, 0x4B800000, "carry at 2**24"),
    ])


def test_add_flush_and_overflow():
    check(fp32_add, [
        (0x00C00000, 0x80800000, PLUS_ZERO, "positive result below min normal"),
        (0x80C00000, 0x00800000, MINUS_ZERO, "negative result below min normal"),
        (0x01000000, 0x80800000, MIN_NORMAL, "result exactly min normal"),
        (MIN_NORMAL, 0x007FFFFF, MIN_NORMAL, "subnormal operand is zero"),
        (MAX_FINITE, MAX_FINITE, PLUS_INFINITY, "overflow"),
        (0xFF7FFFFF, 0xFF7FFFFF, MINUS_INFINITY, "negative overflow"),
        (MAX_FINITE, 0x73000000, PLUS_INFINITY, "rounding carries into overflow"),
        (MAX_FINITE, 0x72FFFFFF, MAX_FINITE, "just below overflow"),
    ])


def test_add_special_values():
    check(fp32_add, [
        (0x7FC00000, ONE, NAN, "quiet NaN"),
        (ONE, 0x7F800001, NAN, "signaling NaN"),
        (0xFFC00001, 0x7F800000, NAN, "negative NaN and infinity"),
        (PLUS_INFINITY, MINUS_INFINITY, NAN, "inf - inf"),
        (MINUS_INFINITY, PLUS_INFINITY, NAN, "-inf + inf"),
        (PLUS_INFINITY, PLUS_INFINITY, PLUS_INFINITY, "inf + inf"),
        (MINUS_INFINITY, MINUS_INFINITY, MINUS_INFINITY, "-inf - inf"),
        (PLUS_INFINITY, 0xFF7FFFFF, PLUS_INFINITY, "inf + finite"),
        (MAX_FINITE, MINUS_INFINITY, MINUS_INFINITY, "finite - inf"),
        (PLUS_ZERO, MINUS_INFINITY, MINUS_INFINITY, "zero - inf"),
    ])


def test_add_signed_zeros():
    check(fp32_add, [
        (PLUS_ZERO, MINUS_ZERO, PLUS_ZERO, "+0 + -0"),
        (MINUS_ZERO, PLUS_ZERO, PLUS_ZERO, "-0 + +0"),
        (MINUS_ZERO, MINUS_ZERO, MINUS_ZERO, "-0 + -0"),
        (PLUS_ZERO, PLUS_ZERO, PLUS_ZERO, "+0 + +0"),
        (ONE, 0xBF800000, PLUS_ZERO, "x - x"),
        (0xBF800000, ONE, PLUS_ZERO, "-x + x"),
        (0x80000001, 0x80000001, MINUS_ZERO, "negative subnormals"),
        (0x00000001, 0x80000001, PLUS_ZERO, "subnormals of both signs"),
        (MINUS_ZERO, 0xC0400000, 0xC0400000, "-0 + x"),
        (0x40400000, MINUS_ZERO, 0x40400000, "x + -0"),
    ])


# MULTIPLY

def test_multiply_rounding():
    check(fp32_mul_bf16, [
        (0x3FC00000, 0x4000, 0x40400000, "1.5 * 2"),
        (0x3F800001, 0x3FC0, 0x3FC00002, "tie to even, up"),
        (0x3F800003, 0x3FC0, 0x3FC00004, "tie to even, down"),
        (0x3FFE03F8, 0x3F81, 0x40000000, "carry out of rounding"),
        (0xBFFE03F8, 0x3F81, 0xC0000000, "carry out of rounding, negative"),
        (0x42C80000, 0xBE80, 0xC1C80000, "exact product"),
    ])


def test_multiply_flush_and_overflow():
    check(fp32_mul_bf16, [
        (0x00FE03F8, 0x3F01, MIN_NORMAL, "rounding carries into min normal"),
        (0x00FE03F8, 0x3F00, PLUS_ZERO, "exact result below min normal"),
        (0x0D800000, 0x3080, PLUS_ZERO, "underflow"),
        (0x0D800000, 0xB080, MINUS_ZERO, "negative underflow"),
        (0x00400000, 0x4000, PLUS_ZERO, "subnormal times two"),
        (0x80400000, 0x4000, MINUS_ZERO, "negative subnormal times two"),
        (ONE, 0x0040, PLUS_ZERO, "subnormal weight"),
        (0x71800000, 0x4D00, 0x7F000000, "2**100 * 2**27"),
        (0x71800000, 0x4D80, PLUS_INFINITY, "2**100 * 2**28"),
        (MAX_FINITE, 0x4000, PLUS_INFINITY, "overflow"),
        (MAX_FINITE, 0xC000, MINUS_INFINITY, "negative overflow"),
    ])


def test_multiply_special_values():
    check(fp32_mul_bf16, [
        (PLUS_ZERO, 0x7F80, NAN, "0 * inf"),
        (PLUS_INFINITY, 0x8000, NAN, "inf * -0"),
        (0x00000001, 0xFF80, NAN, "subnormal * -inf"),
        (PLUS_INFINITY, 0xC000, MINUS_INFINITY, "inf * -2"),
        (MINUS_INFINITY, 0xBF00, PLUS_INFINITY, "-inf * -0.5"),
        (MINUS_INFINITY, 0x7F80, MINUS_INFINITY, "-inf * inf"),
        (0x7FC00000, PLUS_ZERO, NAN, "NaN * 0"),
        (ONE, 0x7FC1, NAN, "1 * NaN"),
        (PLUS_INFINITY, 0xFF81, NAN, "inf * signaling NaN"),
        (MINUS_ZERO, 0x4040, MINUS_ZERO, "-0 * 3"),
        (PLUS_ZERO, 0xC040, MINUS_ZERO, "+0 * -3"),
        (MINUS_ZERO, 0xC040, PLUS_ZERO, "-0 * -3"),
    ])


# INTEGER AND CONVERSIONS

def test_int16_saturating_add():
    cases = [
        (0x0001, 0x0001, 0x0002, False),
        (0x7FFF, 0x0001, 0x7FFF, True),
        (0x7FF8, 0x007F, 0x7FFF, True),
        (0x7F80, 0x007F, 0x7FFF, False),
        (0x8000, 0xFFFF, 0x8000, True),
        (0x8080, 0xFF80, 0x8000, False),
        (0x8001, 0xFF80, 0x8000, True),
        (0x7FFF, 0x0000, 0x7FFF, False),
        (0x7FFF, 0xFF80, 0x7F7F, False),
        (0x8000, 0x007F, 0x807F, False),
        (0xFFFF, 0x0001, 0x0000, False),
    ]
    for total, addend, expected, clipped in cases:
        assert int16_saturating_add(total, addend) == (expected, clipped), (hex(total), hex(addend))


def test_conversions():
    assert bf16_to_fp32(0x3F80) == ONE
    assert bf16_to_fp32(0xFF80) == MINUS_INFINITY
    assert bf16_to_fp32(0x8001) == 0x80010000
    assert int16_to_fp32(0x0000) == PLUS_ZERO
    assert int16_to_fp32(0x0001) == ONE
    assert int16_to_fp32(0xFFFF) == 0xBF800000
    assert int16_to_fp32(0x7FFF) == 0x46FFFE00
    assert int16_to_fp32(0x8000) == 0xC7000000


# AGAINST HOST FLOATS

# Python floats are binary64, and one binary64 operation on binary32 inputs
# followed by a conversion to binary32 rounds correctly for add and multiply.
# The comparison holds where inputs and results are normal, since the host
# keeps subnormals.
def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def is_normal(bits):
    return 0 < (bits >> 23) & 0xFF < 0xFF


def random_normal(rng, low, high):
    return rng.getrandbits(1) << 31 | rng.randint(low, high) << 23 | rng.getrandbits(23)


def compare_with_float(operation, host_operation, pairs):
    compared = 0
    for a, b, b_float in pairs:
        exact = host_operation(to_float(a), b_float)
        try:
            expected = to_bits(exact)
        except OverflowError:
            continue
        if not is_normal(expected) and exact != 0.0:
            continue
        result = operation(a, b)
        assert result == expected, f"{a:#010x}, {b:#x} gave {result:#010x}, host gave {expected:#010x}"
        compared += 1
    return compared


def test_add_against_float():
    rng = random.Random(7)
    pairs = []
    for number in range(20000):
        a = random_normal(rng, 1, 254)
        exponent = (a >> 23) & 0xFF
        if number % 2:
            b = random_normal(rng, max(1, exponent - 30), min(254, exponent + 30))
        else:
            b = random_normal(rng, 1, 254)
        if number % 10 == 0:
            b = (a ^ 0x80000000) + rng.randint(-3, 3)
        if is_normal(b):
            pairs.append((a, b, to_float(b)))
    assert compare_with_float(fp32_add, lambda x, y: x + y, pairs) > 15000


def test_multiply_against_float():
    rng = random.Random(8)
    pairs = []
    for number in range(20000):
        a = random_normal(rng, 1, 254)
        weight = random_normal(rng, 1, 254) >> 16
        pairs.append((a, weight, to_float(bf16_to_fp32(weight))))
    assert compare_with_float(fp32_mul_bf16, lambda x, y: x * y, pairs) > 5000


if __name__ == "__main__":
    import runner

    runner.main(dict(globals()))
