"""FP64 arithmetic of the lane datapath"""

import struct
from fractions import Fraction

MANT_BITS = 52
BIAS = 1023
QNAN = 0x7FF8000000000000
PLUS_ZERO = 0
ONE = 0x3FF0000000000000


def to_bits(x):
    return struct.unpack("<Q", struct.pack("<d", x))[0]


def from_bits(b):
    return struct.unpack("<d", struct.pack("<Q", b & 0xFFFFFFFFFFFFFFFF))[0]


def fields(b):
    return (b >> 63) & 1, (b >> 52) & 0x7FF, b & ((1 << 52) - 1)


def is_nan(b):
    sign, exp, frac = fields(b)
    return exp == 0x7FF and frac != 0


def is_inf(b):
    sign, exp, frac = fields(b)
    return exp == 0x7FF and frac == 0


def is_zero_or_subnormal(b):
    return fields(b)[1] == 0


def negate(b):
    return b ^ (1 << 63)


def exact(b):
    """Signed integer significand and exponent, with subnormals read as zero."""
    sign, exp, frac = fields(b)
    if exp == 0:
        return 0, 0
    significand = (1 << 52) | frac
    if sign:
        significand = -significand
    return significand, exp - BIAS - 52


def round_exact(value, scale):
    """Round value * 2**scale to FP64, nearest even, flushing results below the normal range to +0."""
    if value == 0:
        return PLUS_ZERO
    sign = 1 if value < 0 else 0
    magnitude = -value if value < 0 else value
    length = magnitude.bit_length()
    if length > 53:
        shift = length - 53
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 53:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = magnitude << (53 - length)
        scale -= 53 - length
    biased = scale + 52 + BIAS
    if biased < 1:
        return PLUS_ZERO
    if biased > 2046:
        raise OverflowError("FP64 overflow in the datapath")
    return (sign << 63) | (biased << 52) | (kept & ((1 << 52) - 1))


def fma(a, b, c):
    """a * b + c with one rounding, as the lane's FMA computes it."""
    for operand in (a, b, c):
        if fields(operand)[1] == 0x7FF:
            return QNAN
    ma, ea = exact(a)
    mb, eb = exact(b)
    mc, ec = exact(c)
    product_scale = ea + eb
    if mc == 0:
        return round_exact(ma * mb, product_scale)
    if ma == 0 or mb == 0:
        return round_exact(mc, ec)
    low = min(product_scale, ec)
    total = (ma * mb << (product_scale - low)) + (mc << (ec - low))
    return round_exact(total, low)


def mul(a, b):
    return fma(a, b, PLUS_ZERO)


def scale2(b, power):
    """Exact multiplication by a power of two, flushing to +0 below the normal range."""
    significand, exponent = exact(b)
    return round_exact(significand, exponent + power)


def nearest(value):
    """FP64 nearest to a rational number given as a Fraction."""
    fraction = Fraction(value) if not isinstance(value, Fraction) else value
    if fraction == 0:
        return PLUS_ZERO
    numerator, denominator = fraction.numerator, fraction.denominator
    scale = numerator.bit_length() - denominator.bit_length() - 60
    if scale >= 0:
        quotient, remainder = divmod(numerator, denominator << scale)
    else:
        quotient, remainder = divmod(numerator << -scale, denominator)
    sign = -1 if quotient < 0 else 1
    quotient = abs(quotient)
    sticky = 1 if remainder != 0 else 0
    return round_exact(sign * ((quotient << 1) | sticky), scale - 1)
