"""Exact Boys function"""

from fractions import Fraction

import mpmath

import fp

PRECISION = 50
SERIES_LIMIT = 1


def to_fraction(value):
    """Exact rational value of an mpmath number."""
    mantissa, exponent = mpmath.mpf(value).man_exp
    if exponent >= 0:
        return Fraction(mantissa << exponent)
    return Fraction(mantissa, 1 << -exponent)


def to_mpf(bits):
    return mpmath.mpf(fp.from_bits(bits))


def orders(t, top=8):
    """F_0(t) .. F_top(t) as mpmath numbers, t a non-negative real (mpf, float or Fraction)."""
    with mpmath.workdps(PRECISION):
        if isinstance(t, Fraction):
            t = mpmath.mpf(t.numerator) / t.denominator
        t = mpmath.mpf(t)

        # Handle zero and infinity
        if t == 0:
            return [mpmath.mpf(1) / (2 * m + 1) for m in range(top + 1)]
        if mpmath.isinf(t):
            return [mpmath.mpf(0)] * (top + 1)

        # Evaluate the top order
        if t < SERIES_LIMIT:
            values = [series(m, t) for m in range(top + 1)]
            return [+value for value in values]
        a = mpmath.mpf(top) + mpmath.mpf(1) / 2
        highest = mpmath.gamma(a) * mpmath.gammainc(a, 0, t, regularized=True) / (2 * t ** a)

        # Recurse downward, which is stable for every t
        decay = mpmath.exp(-t)
        values = [highest]
        for m in range(top, 0, -1):
            values.append((2 * t * values[-1] + decay) / (2 * m - 1))
        values.reverse()
        return [+value for value in values]


def series(m, t):
    """Taylor series about zero, for t below 1."""
    total = mpmath.mpf(0)
    term = mpmath.mpf(1)
    k = 0
    while True:
        addend = term / (2 * m + 2 * k + 1)
        total += addend
        if abs(addend) < mpmath.mpf(2) ** (-4 * PRECISION):
            return total
        k += 1
        term *= -t / k


def nearest_orders(t, top=8):
    """FP64 nearest values of F_0(t) .. F_top(t), as bit patterns."""
    return [fp.nearest(to_fraction(value)) for value in orders(t, top)]


def asymptotic_part(t, top=8):
    """Gamma(m + 1/2) / (2 t^(m + 1/2)), the part of F_m(t) without the exponential term."""
    with mpmath.workdps(PRECISION):
        if isinstance(t, Fraction):
            t = mpmath.mpf(t.numerator) / t.denominator
        t = mpmath.mpf(t)
        if mpmath.isinf(t):
            return [mpmath.mpf(0)] * (top + 1)
        values = []
        for m in range(top + 1):
            a = mpmath.mpf(m) + mpmath.mpf(1) / 2
            values.append(mpmath.gamma(a) / (2 * t ** a))
        return values
