#!/usr/bin/env python3
"""Write test vectors for the FP32 units from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001, 0x40000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7E800000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF,
]


def pattern(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_word(rng):
    return rng.getrandbits(32)


def random_normal(rng, low=1, high=254):
    return pattern(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse_fraction(rng):
    # few set bits make exact results and ties common
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randint(0, 22)
    return fraction


def sparse_normal(rng, low=1, high=254):
    return pattern(rng.getrandbits(1), rng.randint(low, high), sparse_fraction(rng))


def exponent_of(x):
    return (x >> 23) & 0xFF


def with_exponent(x, exponent):
    return (x & 0x807FFFFF) | (min(max(exponent, 1), 254) << 23)


def nudge(x, rng, ulps=3):
    """Move a finite pattern by a few units in the last place, staying finite."""
    moved = x + rng.randint(-ulps, ulps)
    return moved if exponent_of(moved) not in (0, 255) and (moved ^ x) >> 31 == 0 else x


def fma_operands(rng, kind):
    if kind == "random":
        return random_word(rng), random_word(rng), random_word(rng)
    if kind == "moderate":
        return tuple(random_normal(rng, 100, 154) for _ in range(3))
    if kind == "sparse":
        return tuple(sparse_normal(rng, 110, 144) for _ in range(3))
    if kind == "special":
        pool = lambda: rng.choice(SPECIALS) if rng.random() < 0.6 else random_normal(rng, 96, 158)
        return pool(), pool(), pool()
    if kind == "cancel":
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        c = nudge(fp32.fma(a, b, 0) ^ 0x80000000, rng)
        return a, b, c
    if kind == "exact_cancel":
        a = sparse_normal(rng, 100, 154)
        b = sparse_normal(rng, 100, 154)
        return a, b, fp32.fma(a, b, 0) ^ 0x80000000
    if kind == "boundary":
        # addend placed around the clamps of its alignment shift
        make = sparse_normal if rng.random() < 0.5 else random_normal
        a = make(rng, 64, 190)
        b = make(rng, 64, 190)
        offset = rng.choice([-3, -2, -1, 0, 1, 2, 3, 23, 24, 25, 26, 27, 48, 49, 50, 51, 72, 73, 74, 75, 76, 100])
        exponent = exponent_of(a) + exponent_of(b) - 100 - offset
        if not 1 <= exponent <= 254:
            exponent = rng.randint(1, 254)
        c = pattern(rng.getrandbits(1), exponent, make(rng) & 0x7FFFFF)
        return a, b, c
    if kind == "tiny":
        # results around the flush threshold 2**-126
        a = random_normal(rng, 50, 80) if rng.random() < 0.5 else sparse_normal(rng, 50, 80)
        b = with_exponent(random_word(rng), 127 - 126 + 127 - exponent_of(a) + rng.randint(-2, 2))
        c = rng.choice([0x00000000, 0x80000000, 0x00800000, 0x80800000, 0x00800001, 0x80FFFFFF,
                        random_normal(rng, 1, 3)])
        return a, b, c
    if kind == "huge":
        # results around the overflow threshold
        a = random_normal(rng, 180, 254)
        b = with_exponent(random_word(rng), 254 + 127 - exponent_of(a) + rng.randint(-2, 1))
        c = rng.choice([0x7F7FFFFF, 0xFF7FFFFF, 0x00000000, random_normal(rng, 250, 254)])
        return a, b, c
    if kind == "zero":
        a = rng.choice([0x00000000, 0x80000000, 0x00000005, 0x80400000, random_normal(rng)])
        b = rng.choice([0x00000000, 0x80000000, 0x807FFFFF, random_normal(rng)])
        c = rng.choice([0x00000000, 0x80000000, 0x00000001, 0x80000003, random_normal(rng)])
        return a, b, c
    raise ValueError(kind)


FMA_KINDS = ["random", "moderate", "sparse", "special", "cancel", "exact_cancel",
             "boundary", "tiny", "huge", "zero"]


def fma_vectors(rng, count):
    for index in range(count):
        a, b, c = fma_operands(rng, FMA_KINDS[index % len(FMA_KINDS)])
        negate = rng.getrandbits(1)
        if rng.random() < 0.5:
            a, b = b, a
        yield "1%x%08x%08x%08x%08x" % (negate, a, b, c, fp32.fma(a, b, c, negate))


def add_operands(rng, kind):
    if kind == "random":
        return random_word(rng), random_word(rng)
    if kind == "moderate":
        return random_normal(rng, 100, 154), random_normal(rng, 100, 154)
    if kind == "sparse":
        return sparse_normal(rng, 110, 144), sparse_normal(rng, 110, 144)
    if kind == "special":
        pool = lambda: rng.choice(SPECIALS) if rng.random() < 0.6 else random_normal(rng)
        return pool(), pool()
    if kind == "cancel":
        a = random_normal(rng, 2, 253)
        return a, nudge(a ^ 0x80000000, rng, 40)
    if kind == "near":
        a = random_normal(rng, 30, 220)
        b = with_exponent(random_word(rng), exponent_of(a) - rng.randint(-2, 2))
        return a, b
    if kind == "distance":
        make = sparse_normal if rng.random() < 0.5 else random_normal
        a = make(rng, 60, 200)
        b = with_exponent(make(rng), exponent_of(a) - rng.choice([23, 24, 25, 26, 27, 28, 30, 49, 50, 51]))
        return a, b
    if kind == "tiny":
        return random_normal(rng, 1, 4), random_normal(rng, 1, 4)
    if kind == "huge":
        return random_normal(rng, 252, 254), random_normal(rng, 250, 254)
    raise ValueError(kind)


ADD_KINDS = ["random", "moderate", "sparse", "special", "cancel", "near", "distance", "tiny", "huge"]


def add_vectors(rng, count):
    for index in range(count):
        a, b = add_operands(rng, ADD_KINDS[index % len(ADD_KINDS)])
        if rng.random() < 0.5:
            a, b = b, a
        yield "1%08x%08x%08x" % (a, b, fp32.add(a, b))


def cmp_vectors(rng, count):
    for index in range(count):
        kind = index % 5
        if kind == 0:
            x, y = random_word(rng), random_word(rng)
        elif kind == 1:
            x = random_normal(rng)
            y = x
        elif kind == 2:
            x = random_normal(rng)
            y = nudge(x, rng, 2) ^ (rng.random() < 0.3) << 31
        elif kind == 3:
            x, y = rng.choice(SPECIALS), rng.choice(SPECIALS)
        else:
            x = with_exponent(random_word(rng), rng.randint(120, 130))
            y = with_exponent(random_word(rng), exponent_of(x))
        yield "1%08x%08x%x" % (x, y, fp32.cmplt(x, y))


def seed_vectors(rng, count):
    patterns = list(SPECIALS)
    patterns += [pattern(rng.getrandbits(1), exponent, rng.getrandbits(23))
                 for exponent in (1, 2, 126, 127, 128, 251, 252, 253, 254)]
    patterns += [pattern(rng.getrandbits(1), rng.randint(1, 254), (index << 15) | rng.getrandbits(15))
                 for index in range(256) for _ in range(2)]
    while len(patterns) < count:
        patterns.append(random_word(rng))
    for d in patterns[:count]:
        yield "1%08x%08x" % (d, fp32.seed(d))


def int_to_fp_vectors(rng, count):
    values = [0, 1, -1, 2 ** 31 - 1, -2 ** 31, 2 ** 24, 2 ** 24 + 1, 2 ** 24 + 2, 2 ** 24 + 3,
              -(2 ** 24 + 1), 2 ** 25 + 2, 2 ** 25 + 6, 0x7FFFFFC0, 0x7FFFFF80, -0x7FFFFFC0]
    while len(values) < count:
        kind = len(values) % 4
        if kind == 0:
            values.append(rng.randint(-2 ** 31, 2 ** 31 - 1))
        elif kind == 1:
            values.append(rng.randint(-2 ** 20, 2 ** 20))
        elif kind == 2:
            # ties and near ties after the 24th bit
            width = rng.randint(25, 31)
            value = (1 << (width - 1)) | rng.getrandbits(width - 1)
            value &= ~((1 << (width - 24)) - 1)
            value |= (1 << (width - 25)) + rng.choice([0, 0, 1, -1])
            values.append(value if rng.random() < 0.5 else -value)
        else:
            values.append(rng.choice([1, -1]) * (1 << rng.randint(0, 30)))
    for value in values[:count]:
        shift = rng.randint(0, 15)
        yield "1%x%08x%08x" % (shift, value & 0xFFFFFFFF, fp32.int_to_fp(value, shift))


def to_fixed_vectors(rng, count):
    cases = [(x, frac) for x in SPECIALS for frac in (0, 2, 10, 15)]
    cases += [(0x46FFFE00, 0), (0x46FFFF00, 0), (0xC7000000, 0), (0xC7000080, 0), (0xC6FFFF00, 0),
              (0x3F000000, 0), (0x3F400000, 0), (0xBF000000, 0), (0x3FC00000, 0), (0x40200000, 0)]
    while len(cases) < count:
        frac = rng.randint(0, 15)
        kind = len(cases) % 3
        if kind == 0:
            x = random_normal(rng, 127 - frac - 4, 127 - frac + 16)
        elif kind == 1:
            # halves: integer plus one half, scaled back by 2**frac
            whole = rng.randint(0, 40000)
            x = fp32.int_to_fp(2 * whole + 1, 0)
            x = with_exponent(x, exponent_of(x) - 1 - frac) | rng.getrandbits(1) << 31
        else:
            x = random_word(rng)
        cases.append((x, frac))
    for x, frac in cases[:count]:
        yield "1%x%x%08x%04x" % (int(fp32.fixed_saturates(x, frac)), frac, x, fp32.to_fixed(x, frac) & 0xFFFF)


UNITS = [
    ("fma", "valid negate a b c result", fma_vectors),
    ("add", "valid a b sum", add_vectors),
    ("cmp", "valid x y less", cmp_vectors),
    ("seed", "valid d y0", seed_vectors),
    ("int_to_fp", "valid shift value result", int_to_fp_vectors),
    ("to_fixed", "valid saturated frac x result", to_fixed_vectors),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "fp"))
    parser.add_argument("--count", type=int, default=3000, help="vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    for name, fields, generate in UNITS:
        rng = random.Random("%s-%d" % (name, options.seed))
        path = os.path.join(options.out, name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/unit/fp_vectors.py, fields: %s\n" % fields)
            for line in generate(rng, options.count):
                handle.write(line + "\n")


if __name__ == "__main__":
    main()
