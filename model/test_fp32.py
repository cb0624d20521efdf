import random
from fractions import Fraction

import numpy as np

from fp32 import ONE, QNAN, add, cmplt, fma, int_to_fp, seed, signed_value, to_fixed

NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SMALLEST_NORMAL = 2.0 ** -126


def bits(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def as_float(pattern):
    return float(np.array(pattern, dtype=np.uint32).view(np.float32))


def random_normal(rng, low=100, high=154):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def test_add_matches_numpy():
    rng = random.Random(1)
    checked = 0
    for _ in range(20000):
        a = random_normal(rng)
        b = random_normal(rng)
        expected = np.float32(as_float(a)) + np.float32(as_float(b))
        if expected == 0 or abs(expected) < SMALLEST_NORMAL:
            continue
        assert add(a, b) == bits(expected), (hex(a), hex(b))
        checked += 1
    assert checked > 19000


def test_fma_matches_float64_when_exact():
    rng = random.Random(2)
    checked = 0
    for _ in range(20000):
        a, b, c = (random_normal(rng, 110, 144) for _ in range(3))
        negate = rng.getrandbits(1)
        product = as_float(a) * as_float(b)
        if negate:
            product = -product
        total = product + as_float(c)
        if Fraction(total) != Fraction(product) + Fraction(as_float(c)):
            continue
        if total == 0 or abs(total) < SMALLEST_NORMAL:
            continue
        assert fma(a, b, c, negate) == bits(np.float32(total)), (hex(a), hex(b), hex(c), negate)
        checked += 1
    assert checked > 1000


def test_cmplt_matches_numpy():
    rng = random.Random(3)
    for _ in range(5000):
        a = random_normal(rng, 120, 130)
        b = a if rng.random() < 0.1 else random_normal(rng, 120, 130)
        assert cmplt(a, b) == int(not as_float(a) >= as_float(b))


def test_int_to_fp_matches_numpy():
    rng = random.Random(4)
    values = [0, 1, -1, 2 ** 31 - 1, -2 ** 31, 2 ** 24 + 1, 2 ** 24 + 3]
    values += [rng.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(5000)]
    for value in values:
        shift = rng.randint(0, 15)
        expected = np.float32(value) * np.float32(2.0 ** shift)
        assert int_to_fp(value, shift) == bits(expected), (value, shift)


def test_to_fixed_matches_numpy():
    rng = random.Random(5)
    for _ in range(5000):
        x = random_normal(rng, 100, 145)
        frac = rng.randint(0, 15)
        expected = int(np.clip(np.rint(as_float(x) * 2.0 ** frac), -32768, 32767))
        assert to_fixed(x, frac) == expected, (hex(x), frac)


def test_special_values():
    assert add(0x00000000, NEG_ZERO) == 0x00000000
    assert add(NEG_ZERO, NEG_ZERO) == NEG_ZERO
    assert add(0x3F800000, 0xBF800000) == 0x00000000
    assert add(POS_INF, NEG_INF) == QNAN
    assert add(0x7F7FFFFF, 0x7F7FFFFF) == POS_INF
    assert add(0x00400000, 0x00000000) == 0x00000000
    assert add(0x00800000, 0x80000001) == 0x00800000
    assert add(0x00800001, 0x80800000) == 0x00000000
    assert fma(POS_INF, 0x00000000, ONE) == QNAN
    assert fma(POS_INF, 0x00000001, ONE) == QNAN
    assert fma(POS_INF, ONE, NEG_INF) == QNAN
    assert fma(POS_INF, ONE, NEG_INF, negate=True) == NEG_INF
    assert fma(NEG_ZERO, ONE, NEG_ZERO) == NEG_ZERO
    assert fma(NEG_ZERO, ONE, NEG_ZERO, negate=True) == 0x00000000
    assert fma(0x1F800000, 0x1F800000, NEG_ZERO) == 0x00000000
    assert fma(0x1F800000, 0x9F800000, 0x00000000) == NEG_ZERO
    assert fma(0x7FC12345, ONE, ONE) == QNAN
    assert cmplt(QNAN, ONE) == 1
    assert cmplt(ONE, QNAN) == 1
    assert cmplt(NEG_ZERO, 0x00000000) == 0
    assert cmplt(NEG_INF, POS_INF) == 1
    assert seed(0x00000000) == POS_INF
    assert seed(0x80000001) == NEG_INF
    assert seed(NEG_INF) == NEG_ZERO
    assert seed(0x7E800000) == 0x00000000
    assert seed(ONE) == 0x3F7F8000
    assert to_fixed(QNAN, 10) == 0
    assert to_fixed(POS_INF, 0) == 32767
    assert to_fixed(0xC7000000, 0) == -32768
    assert to_fixed(0x3F000000, 0) == 0
    assert to_fixed(0x3FC00000, 0) == 2


def test_flush_uses_rounded_value():
    # 2**-126 * (1 - 2**-26) rounds up to the smallest normal
    assert fma(0x20000400, 0x1FFFF800, 0x00000000) == 0x00800000
    assert fma(0x00800001, 0x3F7FFFFF, 0x00000000) == 0x00800000
    assert fma(0x00800000, 0x3F7FFFFF, 0x00000000) == 0x00000000


def test_seed_after_one_newton_step():
    rng = random.Random(6)
    divisors = [(rng.randint(60, 190) << 23) | (index << 15) | rng.getrandbits(15)
                for index in range(256) for _ in range(8)]
    divisors += [(127 << 23) | (index << 15) | edge for index in range(256) for edge in (0, 0x7FFF)]
    for d in divisors:
        y0 = seed(d)
        error = fma(d, y0, ONE, negate=True)
        y1 = fma(y0, error, y0)
        relative = abs(signed_value(y1) * signed_value(d) - 1)
        assert relative < Fraction(1, 2 ** 16), hex(d)
