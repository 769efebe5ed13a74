"""Bit-accurate lane algorithm"""

from dataclasses import dataclass, field
from fractions import Fraction

import mpmath

import boys
import fp
import tables

TOP_ORDER = 8
INVALID_COUNT = 15
GRID_LIMIT = 0x4043F80000000000
ZERO = fp.PLUS_ZERO
ONE = fp.ONE

# Constants
with mpmath.workdps(50):
    SQRT_PI_HALF = fp.nearest(boys.to_fraction(mpmath.sqrt(mpmath.pi) / 2))
C3 = fp.nearest(Fraction(1, 3))
C5 = fp.nearest(Fraction(1, 5))
C7 = fp.nearest(Fraction(1, 7))
RECURSION = {m: fp.nearest(Fraction(1, 2 * m - 1)) for m in range(2, TOP_ORDER + 1)}
ODD = {m: fp.nearest(Fraction(2 * m + 1)) for m in range(TOP_ORDER)}
SEED = tables.seed_table()


@dataclass
class Trace:
    """Intermediate values of one evaluation, as FP64 bit patterns."""
    value: int = 0
    order: int = 0
    t: int = 0
    invalid: bool = False
    infinite: bool = False
    asymptotic: bool = False
    j: int = None
    y: int = ZERO
    e_word: int = ZERO
    steps: dict = field(default_factory=dict)
    seed_index: int = None
    s0: int = None
    window: list = field(default_factory=list)
    ops: list = field(default_factory=list)
    orders: list = field(default_factory=list)
    result: int = 0


def negate(bits):
    """Flip the sign in the operand path, where a zero stays +0."""
    if fp.fields(bits)[1] == 0:
        return ZERO
    return fp.negate(bits)


def grid_index(t):
    """j = floor(8t + 1/2) and y = j/8 - t (exact), for +0 <= t < 39.9375."""
    significand, exponent = fp.exact(t)
    eight_t = Fraction(significand) * Fraction(2) ** (exponent + 3)
    j = int(eight_t + Fraction(1, 2))
    low = min(-3, exponent)
    total = (j << (-3 - low)) - (significand << (exponent - low))
    y = fp.round_exact(total, low)
    assert Fraction(j, 8) - Fraction(significand) * Fraction(2) ** exponent == _value(y)
    return j, y


def _value(bits):
    significand, exponent = fp.exact(bits)
    return Fraction(significand) * Fraction(2) ** exponent


def step_multipliers(y):
    """y_k = y/k for k = 1..8, as range select forms them."""
    steps = {1: y, 2: fp.scale2(y, -1), 4: fp.scale2(y, -2), 8: fp.scale2(y, -3)}
    steps[3] = fp.mul(y, C3)
    steps[6] = fp.scale2(steps[3], -1)
    steps[5] = fp.mul(y, C5)
    steps[7] = fp.mul(y, C7)
    return steps


def rsqrt_seed(t):
    """Seed index {p, a} and s0 for a normal positive t."""
    sign, biased, fraction = fp.fields(t)
    e = biased - fp.BIAS
    n = e // 2
    p = e - 2 * n
    a = fraction >> 46
    index = (p << 6) | a
    q = SEED[index]
    s0 = ((1022 - n) << 52) | (q << 44)
    return index, s0


def range_select(value, order, switchover):
    """Zero rule, validity, branch choice, grid index, step multipliers and seed."""
    trace = Trace(value=value, order=order)

    # Read zero and subnormal arguments as +0
    t = ZERO if fp.is_zero_or_subnormal(value) else value
    trace.t = t

    # Flag invalid and infinite arguments
    sign = fp.fields(t)[0]
    if order > TOP_ORDER or fp.is_nan(t) or sign:
        trace.invalid = True
        return trace
    if fp.is_inf(t):
        trace.infinite = True
        return trace

    # Choose the branch
    trace.asymptotic = fp.from_bits(t) >= fp.from_bits(switchover)

    # Form the grid index and step
    if t < GRID_LIMIT:
        trace.j, trace.y = grid_index(t)
    trace.steps = step_multipliers(trace.y)

    # Look up the seed
    if trace.asymptotic:
        trace.seed_index, trace.s0 = rsqrt_seed(t)
    return trace


def _op(trace, a, b, c):
    result = fp.fma(a, b, c)
    trace.ops.append((a, b, c, result))
    return result


def taylor(trace, table):
    order = trace.order
    i = trace.j
    steps = trace.steps
    window = {m: table[m][i] for m in range(order, order + 8)}
    trace.window = [window[m] for m in range(order, order + 8)]

    # Sum the series for F_M
    a = window[order + 7]
    for k in range(7, 0, -1):
        a = _op(trace, a, steps[k], window[order + k - 1])

    # Sum the series for e^-T
    g = trace.e_word
    for k in range(8, 0, -1):
        g = _op(trace, g, steps[k], trace.e_word)
    e = g

    # Recurse downward
    two_t = fp.scale2(trace.t, 1)
    orders = [ZERO] * (TOP_ORDER + 1)
    orders[order] = a
    current = a
    for m in range(TOP_ORDER, 0, -1):
        w = _op(trace, two_t, current, e)
        new = _op(trace, w, RECURSION[m], ZERO) if m > 1 else w
        if m <= order:
            current = new
            orders[m - 1] = new
    return orders


def asymptotic(trace):
    t = trace.t

    # Correct the exponential word
    e = _op(trace, trace.e_word, trace.y, trace.e_word)

    # Refine 1/sqrt(T)
    s = trace.s0
    for _ in range(3):
        u = _op(trace, t, s, ZERO)
        r = _op(trace, negate(u), s, ONE)
        s = _op(trace, fp.scale2(s, -1), r, s)

    # Form F_0 with two correction terms
    h = fp.scale2(_op(trace, s, s, ZERO), -1)
    u = _op(trace, negate(h), h, h)
    v = _op(trace, e, u, ZERO)
    orders = [_op(trace, SQRT_PI_HALF, s, negate(v))]

    # Recurse upward
    for m in range(TOP_ORDER):
        w = _op(trace, ODD[m], orders[m], negate(e))
        orders.append(_op(trace, w, h, ZERO))
    return orders


def pack_result(count, tag, orders):
    result = (count << 584) | (tag << 576)
    for m, bits in enumerate(orders):
        result |= bits << (64 * m)
    return result


def trace_evaluation(value, order, tag, switchover, table):
    """Evaluate one argument and keep every intermediate value."""
    trace = range_select(value, order, switchover)
    if trace.invalid:
        trace.orders = [fp.QNAN] * (TOP_ORDER + 1)
        trace.result = pack_result(INVALID_COUNT, tag, trace.orders)
        return trace
    if trace.infinite:
        trace.orders = [ZERO] * (TOP_ORDER + 1)
        trace.result = pack_result(order + 1, tag, trace.orders)
        return trace

    # Read the exponential word
    if trace.j is not None:
        sram, word = tables.exp_location(trace.j)
        trace.e_word = table[sram][word]

    # Run the branch
    orders = asymptotic(trace) if trace.asymptotic else taylor(trace, table)
    assert len(trace.ops) == 30
    trace.orders = [orders[m] if m <= order else ZERO for m in range(TOP_ORDER + 1)]
    trace.result = pack_result(order + 1, tag, trace.orders)
    return trace


def evaluate(value, order, tag, switchover, table):
    """588-bit result of one evaluation."""
    return trace_evaluation(value, order, tag, switchover, table).result
