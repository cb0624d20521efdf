"""Bit-exact reference for the FP32 units of the solver cluster, on 32-bit patterns."""

from fractions import Fraction

SIGN_BIT = 0x80000000
POS_INF = 0x7F800000
QNAN = 0x7FC00000
ONE = 0x3F800000


def fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    _, exponent, fraction = fields(x)
    return exponent == 255 and fraction != 0


def is_zero(x):
    return (x >> 23) & 0xFF == 0


def is_inf(x):
    _, exponent, fraction = fields(x)
    return exponent == 255 and fraction == 0


def magnitude(x):
    """Exact magnitude of a finite pattern, subnormals read as zero."""
    _, exponent, fraction = fields(x)
    if exponent == 0:
        return Fraction(0)
    return Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def signed_value(x):
    sign = x >> 31
    value = magnitude(x)
    return -value if sign else value


def infinity(sign):
    return (sign << 31) | POS_INF


def zero(sign):
    return sign << 31


def round_value(value):
    """Round a nonzero exact value to FP32, nearest even, with flush and overflow."""
    sign = 1 if value < 0 else 0
    value = abs(value)

    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    significand = round(value / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    # the flush test uses the rounded value with an unbounded exponent
    biased = exponent + 127
    if biased < 1:
        return zero(sign)
    if biased > 254:
        return infinity(sign)
    return (sign << 31) | (biased << 23) | (significand - (1 << 23))


def sum_of(x_sign, x_value, y_sign, y_value):
    """Round x + y, where a zero operand keeps its own sign bit."""
    total = x_value + y_value
    if total == 0:
        return zero(x_sign & y_sign) if x_value == 0 and y_value == 0 else 0
    return round_value(total)


def fma(a, b, c, negate=False):
    """a * b + c with one rounding; negate flips the sign of the product."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    product_sign = (a >> 31) ^ (b >> 31) ^ int(bool(negate))
    c_sign = c >> 31

    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        if is_inf(c) and c_sign != product_sign:
            return QNAN
        return infinity(product_sign)
    if is_inf(c):
        return infinity(c_sign)

    product = magnitude(a) * magnitude(b)
    if product_sign:
        product = -product
    return sum_of(product_sign, product, c_sign, signed_value(c))


def add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b) and (a >> 31) != (b >> 31):
        return QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    return sum_of(a >> 31, signed_value(a), b >> 31, signed_value(b))


def ordered(x):
    """Exact value for comparison, infinities just beyond the largest finite value."""
    if is_inf(x):
        limit = Fraction(2) ** 128
        return -limit if x >> 31 else limit
    return signed_value(x)


def cmplt(a, b):
    """1 unless a >= b, so any NaN operand gives 1 and +0 equals -0."""
    if is_nan(a) or is_nan(b):
        return 1
    return 0 if ordered(a) >= ordered(b) else 1


def seed_table(index):
    entry = Fraction(256 * (511 - 2 * index), 513 + 2 * index) + Fraction(1, 2)
    return min(255, int(entry))


def seed(d):
    """Reciprocal estimate from an 8-bit table, about 8 good bits."""
    if is_nan(d):
        return QNAN
    sign, exponent, fraction = fields(d)
    if exponent == 0:
        return infinity(sign)
    if exponent == 255:
        return zero(sign)
    if 253 - exponent <= 0:
        return zero(sign)
    return (sign << 31) | ((253 - exponent) << 23) | (seed_table(fraction >> 15) << 15)


def int_to_fp(value, shift):
    """FP32(value) rounded to nearest even, then scaled by 2**shift (0..15)."""
    assert -(1 << 31) <= value < (1 << 31)
    assert 0 <= shift <= 15
    if value == 0:
        return 0
    # scaling by 2**shift before rounding is the same here, since the
    # exponent can neither overflow nor underflow
    return round_value(Fraction(value) * 2 ** shift)


def to_fixed(x, frac):
    """x * 2**frac rounded to nearest even, saturated to 16-bit signed, NaN gives 0."""
    if is_nan(x):
        return 0
    if is_inf(x):
        return -32768 if x >> 31 else 32767
    scaled = round(signed_value(x) * 2 ** frac)
    return max(-32768, min(32767, scaled))


def fixed_saturates(x, frac):
    """The conversion to 16-bit fixed point saturates: the magnitude rounds to 2**15 or more; NaN does not."""
    if is_nan(x):
        return False
    if is_inf(x):
        return True
    return abs(round(signed_value(x) * 2 ** frac)) >= 32768
