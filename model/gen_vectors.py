"""Test vector generator"""

import argparse
import importlib.util
import math
import os
import random
import sys
from fractions import Fraction

import mpmath

import boys
import fp
import lane
import tables
import unit

ARG_DIGITS = 20
RESULT_DIGITS = 147
EXACT_DIGITS = 144
TABLE2_POWER = -1
TARGET = 1e-14
MIDPOINT_RUNS = 288
CANCEL_ORDER = 8
ROUNDING_ORDERS = (0, 2, 4, 6, 8)
ROUNDING_WORD = fp.ONE
ROUNDING_GRID_WORDS = (1, 7, 100, 191, 192)
ROUNDING_GRID_CASES = 2
ROUNDING_DISTANCES = range(0, 50, 2)
RANGE_SELECT_GENERATOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "unit",
                                      "range_select", "gen_vectors.py")


def bits(x):
    return fp.to_bits(x)


def below(x):
    return bits(math.nextafter(x, -math.inf))


def above(x):
    return bits(math.nextafter(x, math.inf))


def evaluate(tag, order, value):
    return unit.pack_argument(unit.EVALUATE, tag & 0xFF, order, value)


def read(address):
    return unit.pack_argument(unit.REGISTER_READ, address, 0, 0)


def write(address, value):
    return unit.pack_argument(unit.REGISTER_WRITE, address, 0, value)


class Stream:
    """Argument packets of one scenario, tagged in sequence."""

    def __init__(self):
        self.packets = []
        self.tag = 0
        self.series = set()

    def evaluate(self, value, order, series=False):
        # Mark evaluations on made-up table words, which have no exact function
        if series:
            self.series.add(len(self.packets))
        self.packets.append(evaluate(self.tag, order, value))
        self.tag = (self.tag + 1) & 0xFF

    def add(self, packet):
        self.packets.append(packet)


def near_grid(rng):
    """An argument on or within a few ulps of a grid point or midpoint below 24."""
    if rng.random() < 0.5:
        x = rng.randrange(193) / 8
    else:
        x = (2 * rng.randrange(192) + 1) / 16
    for _ in range(rng.choice([0, 0, 1, 2, 3])):
        x = math.nextafter(x, rng.choice([-math.inf, math.inf]))
    return max(x, 0.0)


def mixed_argument(rng):
    choice = rng.random()
    if choice < 0.45:
        return rng.uniform(0, 24)
    if choice < 0.55:
        return near_grid(rng)
    if choice < 0.9:
        return rng.uniform(24, 60)
    return 10 ** rng.uniform(math.log10(60), 12)


def cancellation_cases():
    """Window words and arguments whose last F_M series step cancels.

    With every word above order M + 1 at zero, op 6 computes W_(M+1) y + W_M. The
    words cancel 1 to 96 leading bits of it, or all of them, so that the leading one
    of the FMA's sum lands on each bit down to bit 9.
    """
    cases = []
    step = -2.0 ** -6
    for depth in range(53, 97):
        multiplier = step * (1 + 2.0 ** -(depth - 52))
        addend = -fp.from_bits(fp.mul(bits(1 + 2.0 ** -52), bits(multiplier)))
        cases.append((1 + 2.0 ** -52, multiplier, addend))
    for depth in range(1, 53):
        cases.append((1.0, step, -step * (1 - 2.0 ** -depth)))
    cases.append((1.0, step, -step))
    cases.append((1 + 2.0 ** -20, step * (1 + 2.0 ** -30), -(1 + 2.0 ** -20) * step * (1 + 2.0 ** -30)))

    # Place case k at grid word k + 1, where T = word/8 - y is exact (the deep cases
    # need the fine steps of small T)
    placed = []
    for k, (upper, multiplier, addend) in enumerate(cases):
        word = k + 1
        value = Fraction(word, 8) - Fraction(multiplier)
        assert Fraction(fp.from_bits(bits(float(value)))) == value
        assert lane.grid_index(bits(float(value))) == (word, bits(multiplier))
        placed.append((word, bits(float(value)), bits(upper), bits(addend)))
    return placed


def range_select_generator():
    """The range select unit bench's generator, for its tie steps."""
    spec = importlib.util.spec_from_file_location("range_select_vectors", RANGE_SELECT_GENERATOR)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def constructed_significands(constant):
    """Significands whose product with the constant has a chosen pattern below the rounding point.

    The pattern is a tie, or a tie moved up or down by 2^k, with either value of the last
    kept bit. Moving by 1 leaves long runs of ones or zeros below the rounding point.
    """
    significand = (1 << 52) | fp.fields(constant)[2]
    shift = (significand & -significand).bit_length() - 1
    odd = significand >> shift
    found = []
    for top in (0, 1):
        guard = 51 + top
        for last in (0, 1):
            for distance in [0] + [sign << k for k in ROUNDING_DISTANCES for sign in (1, -1)]:
                pattern = (last << (guard + 1)) + (1 << guard) + distance
                if pattern % (1 << shift):
                    continue

                # Solve for the step's significand modulo the pattern's width
                width = guard + 2 - shift
                low = ((pattern >> shift) * pow(odd, -1, 1 << width)) % (1 << width)
                for candidate in range(low, 1 << 53, 1 << width):
                    if candidate >> 52 and (candidate * significand) >> 105 == top:
                        found.append(candidate)
    return found


def other_rounding(step, constant):
    """The product's other neighbour, or None when the product is exact."""
    exact = Fraction(fp.from_bits(step)) * Fraction(fp.from_bits(constant))
    product = fp.from_bits(fp.mul(step, constant))
    if Fraction(product) == exact:
        return None
    return bits(math.nextafter(product, math.inf if Fraction(product) < exact else -math.inf))


def rounding_window(table, word, order):
    """Zero the window at one word but its top order, so that F_M is the product of the steps."""
    writes = [(sram, word, 0) for sram in range(order, order + 7)]
    writes.append((order + 7, word, ROUNDING_WORD))
    changed = [row[:] for row in table]
    for sram, address, value in writes:
        changed[sram][address] = value
    return writes, changed


def shows_rounding(value, order, table, multiplier, constant):
    """Whether F_M changes when the step product is rounded the other way."""
    trace = lane.range_select(value, order, unit.SWITCHOVER_RESET)
    other = other_rounding(trace.y, constant)
    if other is None:
        return False
    sram, address = tables.exp_location(trace.j)
    trace.e_word = table[sram][address]
    expected = lane.taylor(trace, table)[order]
    trace.ops = []
    trace.steps[multiplier] = other
    if multiplier == 3:
        trace.steps[6] = fp.scale2(other, -1)
    return lane.taylor(trace, table)[order] != expected


def rounding_cases(table):
    """Arguments whose step products y/3, y/5 and y/7 land on or beside a rounding tie.

    Each case is (word, order, value). Below 1/16 the step is -T, so every significand
    is available there; the grid words take the unit bench's short odd steps, which
    give exact ties. A case is kept only if the model's F_M shows the product's rounding.
    """
    constants = {3: lane.C3, 5: lane.C5, 7: lane.C7}
    generator = range_select_generator()
    candidates = []
    for multiplier, constant in constants.items():
        for significand in constructed_significands(constant):
            candidates.append((multiplier, ((fp.BIAS - 6) << 52) | (significand & ((1 << 52) - 1))))
        taken = {word: 0 for word in ROUNDING_GRID_WORDS}
        for value in generator.directed_values():
            if not 0 < value < unit.SWITCHOVER_RESET or fp.is_zero_or_subnormal(value):
                continue
            j, step = lane.grid_index(value)
            if taken.get(j, ROUNDING_GRID_CASES) < ROUNDING_GRID_CASES and generator.is_tie(step, constant):
                taken[j] += 1
                candidates.append((multiplier, value))

    # Try the orders in turn and keep the first that shows the rounding
    cases = []
    ties = 0
    for index, (multiplier, value) in enumerate(candidates):
        j, step = lane.grid_index(value)
        assert value < unit.SWITCHOVER_RESET and j == int(8 * Fraction(fp.from_bits(value)) + Fraction(1, 2))
        for shift in range(len(ROUNDING_ORDERS)):
            order = ROUNDING_ORDERS[(index + shift) % len(ROUNDING_ORDERS)]
            _, changed = rounding_window(table, j, order)
            if shows_rounding(value, order, changed, multiplier, constants[multiplier]):
                cases.append((j, order, value))
                ties += generator.is_tie(step, constants[multiplier])
                break
    print(f"gen_vectors: {len(cases)} of {len(candidates)} rounding cases show the product's rounding, "
          f"{ties} of them on a tie")
    return sorted(cases)


def table_write(sram, word, value):
    return unit.pack_argument(unit.TABLE_WRITE, word, sram, value)


# Scenarios

def workload(rng):
    stream = Stream()
    for _ in range(1500):
        stream.evaluate(bits(mixed_argument(rng)), rng.randrange(9))
    return stream


def random_scenario(rng):
    stream = Stream()
    orders = [k % 9 for k in range(1000)]
    rng.shuffle(orders)
    for k, order in enumerate(orders):
        choice = rng.random()
        if choice < 0.5:
            x = rng.uniform(0, 24)
        elif choice < 0.95:
            x = rng.uniform(24, 60)
        else:
            x = 10 ** rng.uniform(math.log10(60), 300)
        stream.evaluate(bits(x), order)
    return stream


def directed(rng):
    stream = Stream()
    largest_subnormal = (1 << 52) - 1
    specials = [
        0, 1 << 63, 1, (1 << 63) | 1, largest_subnormal, (1 << 63) | largest_subnormal,
        1 << 52, bits(1e-300), bits(2.0 ** -60),
        below(24.0), bits(24.0), bits(23.0), below(23.0), above(23.0), bits(23.0625),
        bits(23.9375), below(23.9375), bits(24.0625), bits(24.125),
        below(39.9375), bits(39.875), bits(39.9375), bits(39.95), bits(39.999), bits(40.0),
        bits(1e6), bits(1e300), bits(sys.float_info.max),
        0x7FF0000000000000, 0xFFF0000000000000,
        fp.QNAN, 0x7FF0000000000001, 0xFFF8000000000000,
        bits(-1.0), bits(-24.0), bits(-1e300), (1 << 63) | (1 << 52), bits(-sys.float_info.max),
    ]

    # Sweep the special values at the edge orders
    for value in specials:
        for order in (0, 8, 9, 15):
            stream.evaluate(value, order)
        stream.evaluate(value, rng.randrange(1, 8))

    # Visit every grid point and midpoint
    for i in range(193):
        stream.evaluate(bits(i / 8), i % 9)
    for i in range(192):
        stream.evaluate(bits((2 * i + 1) / 16), (i + 4) % 9)

    # Move the switchover to its lower limit and back
    stream.add(write(unit.SWITCHOVER, unit.SWITCH_MIN))
    switch_min = fp.from_bits(unit.SWITCH_MIN)
    for value in (below(switch_min), unit.SWITCH_MIN, above(switch_min), bits(switch_min + 0.0625),
                  bits(switch_min + 1 / 16 + 1 / 8), bits(23.5), below(24.0), bits(24.0)):
        for order in (0, 4, 8):
            stream.evaluate(value, order)
    stream.add(write(unit.SWITCHOVER, unit.SWITCHOVER_RESET))
    for value in (below(switch_min), unit.SWITCH_MIN, above(switch_min), below(24.0)):
        stream.evaluate(value, 8)

    # Land near the midpoints, where the step multipliers weigh most, with the
    # multipliers in either bank of a context
    for orders in ((5, 6, 7, 8), (0, 1, 2, 3, 4)):
        for _ in range(MIDPOINT_RUNS):
            middle = (2 * rng.randrange(8) + 1) / 16
            stream.evaluate(bits(middle + rng.uniform(-2.0 ** -8, 2.0 ** -8)), rng.choice(orders))

    # Cancel the series step to every depth on every lane, then restore the words
    cases = cancellation_cases()
    image = tables.table_image()
    for word, value, upper, addend in cases:
        stream.add(table_write(CANCEL_ORDER, word, addend))
        stream.add(table_write(CANCEL_ORDER + 1, word, upper))
        for sram in range(CANCEL_ORDER + 2, tables.SRAMS):
            stream.add(table_write(sram, word, 0))
    for word, value, upper, addend in cases:
        for _ in range(8):
            stream.evaluate(value, CANCEL_ORDER, series=True)
    for word, value, upper, addend in cases:
        for sram in range(CANCEL_ORDER, tables.SRAMS):
            stream.add(table_write(sram, word, image[sram][word]))

    # Round the step products on and beside ties on every lane, carried to F_M by
    # made-up windows, then restore the words
    written = set()
    window = None
    for word, order, value in rounding_cases(image):
        if window != (word, order):
            window = (word, order)
            writes, _ = rounding_window(image, word, order)
            for sram, address, data in writes:
                stream.add(table_write(sram, address, data))
                written.add((sram, address))
        for _ in range(8):
            stream.evaluate(value, order, series=True)
    for sram, address in sorted(written):
        stream.add(table_write(sram, address, image[sram][address]))
    return stream


def config(rng):
    stream = Stream()
    switch_min = fp.from_bits(unit.SWITCH_MIN)

    def reads():
        for address in (unit.SWITCHOVER, unit.LANE_ENABLE, unit.UNIT_INFO, 3, 0xFF):
            stream.add(read(address))

    def burst(count=12):
        for value in (below(switch_min), unit.SWITCH_MIN, bits(23.5), below(24.0), bits(24.0)):
            stream.evaluate(value, rng.randrange(9))
        for _ in range(count):
            stream.evaluate(bits(mixed_argument(rng)), rng.randrange(9))

    # Read every register at reset
    reads()
    burst()

    # Write the switchover at, inside and beyond its limits
    for value in (bits(23.5), bits(22.0), bits(30.0), fp.QNAN, bits(-1.0), 0x7FF0000000000000,
                  0xFFF0000000000000, 1 << 63, 0, 1, unit.SWITCH_MIN, below(switch_min),
                  above(switch_min), bits(24.0), below(24.0), above(24.0), bits(23.25)):
        stream.add(write(unit.SWITCHOVER, value))
        stream.add(read(unit.SWITCHOVER))
        burst(3)

    # Change the enabled lanes
    for value in (0x0F, 0x01, 0x00, 0xFF00, (1 << 40) | 0x81, 0xA5, 0x80):
        stream.add(write(unit.LANE_ENABLE, value))
        stream.add(read(unit.LANE_ENABLE))
        burst(10)

    # Write the read-only and unknown addresses
    stream.add(write(unit.UNIT_INFO, 0x1234))
    stream.add(write(7, bits(1.0)))
    stream.add(write(0xFF, bits(1.0)))
    reads()
    burst()

    # Rewrite table words with their own values
    image = tables.table_image()
    for sram, word in ((0, 0), (8, 100), (15, 192), (3, 200), (15, 212), (5, 255)):
        stream.add(unit.pack_argument(unit.TABLE_WRITE, word, sram, image[sram][word]))
    burst()

    # Write back to back, then restore the reset state
    stream.add(write(unit.SWITCHOVER, bits(23.75)))
    stream.add(write(unit.LANE_ENABLE, 0x3C))
    stream.add(read(unit.SWITCHOVER))
    stream.add(read(unit.LANE_ENABLE))
    burst()
    stream.add(write(unit.SWITCHOVER, unit.SWITCHOVER_RESET))
    stream.add(write(unit.LANE_ENABLE, 0xFF))
    reads()
    burst()
    return stream


def result_count_boot(rng):
    stream = Stream()
    for address in (unit.RESULT_COUNT, unit.UNIT_INFO, unit.RESULT_COUNT):
        stream.add(read(address))
    return stream


def result_count(rng):
    stream = Stream()
    image = tables.table_image()

    def evaluations(count):
        for _ in range(count):
            stream.evaluate(bits(mixed_argument(rng)), rng.randrange(9))

    def read_count():
        stream.add(read(unit.RESULT_COUNT))

    # Read after the table load, which adds nothing
    read_count()

    # Read between bursts at full load, then back to back
    for count in (1, 2, 3, 5, 8, 13, 21, 8, 1):
        evaluations(count)
        read_count()
    read_count()
    read_count()

    # Alternate evaluations and reads, so that each response follows a result
    for _ in range(16):
        evaluations(1)
        read_count()

    # Count invalid evaluations and T = +Inf like any other
    for value, order in ((bits(1.0), 9), (bits(30.0), 15), (fp.QNAN, 4), (bits(-1.0), 0),
                         (0x7FF0000000000000, 8), (0, 0)):
        stream.evaluate(value, order)
        read_count()

    # Write the count, which clears it, and write other registers and a table word
    stream.add(write(unit.RESULT_COUNT, 0))
    read_count()
    evaluations(3)
    stream.add(write(unit.RESULT_COUNT, 0xFFFFFFFF))
    read_count()
    stream.add(write(unit.SWITCHOVER, unit.SWITCHOVER_RESET))
    stream.add(table_write(0, 0, image[0][0]))
    read_count()

    # Read the addresses above 3 and the version
    for address in (4, 5, 0x7F, 0x80, 0xFE, 0xFF, unit.UNIT_INFO):
        stream.add(read(address))
    read_count()

    # Read at random points of a long run, zero evaluations apart included
    for _ in range(40):
        evaluations(rng.randrange(24))
        read_count()
    return stream


def count_clear_boot(rng):
    stream = Stream()
    stream.add(write(unit.RESULT_COUNT, 0))
    for address in (unit.RESULT_COUNT, unit.UNIT_INFO):
        stream.add(read(address))
    stream.add(write(unit.RESULT_COUNT, 1))
    stream.add(write(unit.RESULT_COUNT, 0xFFFFFFFF))
    stream.add(read(unit.RESULT_COUNT))
    return stream


class CountStream(Stream):
    """Evaluations, RESULT_COUNT reads and clearing writes."""

    def __init__(self, rng):
        super().__init__()
        self.rng = rng

    def evaluations(self, count):
        for _ in range(count):
            self.evaluate(bits(mixed_argument(self.rng)), self.rng.randrange(9))

    def read_count(self):
        self.add(read(unit.RESULT_COUNT))

    def clear(self, value=None):
        self.add(write(unit.RESULT_COUNT, self.rng.getrandbits(64) if value is None else value))


def count_clear_load(rng):
    stream = CountStream(rng)

    # Clear in the middle of long bursts, and read only at the end of each
    for _ in range(12):
        stream.evaluations(rng.randrange(16, 48))
        stream.clear()
        stream.evaluations(rng.randrange(1, 48))
        stream.read_count()

    # Clear twice in one burst, then clear with no evaluation behind it
    stream.evaluations(40)
    stream.clear()
    stream.evaluations(20)
    stream.clear()
    stream.evaluations(30)
    stream.read_count()
    stream.evaluations(40)
    stream.clear()
    stream.read_count()

    # Clear at random points of a long run, with a read ahead of some clears
    for _ in range(24):
        stream.evaluations(rng.randrange(24))
        if rng.random() < 0.5:
            stream.read_count()
        stream.clear()
        stream.evaluations(rng.randrange(24))
        stream.read_count()
    return stream


def count_clear_result(rng):
    stream = CountStream(rng)

    # Clear right behind bursts long enough that their results still leave when the clear is accepted
    for count in list(range(24, 64, 2)) + [rng.randrange(24, 64) for _ in range(20)]:
        stream.evaluations(count)
        stream.clear()
        if rng.random() < 0.5:
            stream.evaluations(rng.randrange(1, 8))
        stream.read_count()
    return stream


def count_clear_read(rng):
    stream = CountStream(rng)

    # Read right behind a clear, once and twice, with evaluations ahead of the clear
    stream.clear()
    stream.read_count()
    for count in (1, 2, 5, 8, 23):
        stream.evaluations(count)
        stream.clear()
        stream.read_count()
        stream.read_count()

    # Clear back to back, then read every register
    stream.evaluations(6)
    stream.clear()
    stream.clear()
    stream.read_count()
    stream.evaluations(6)
    stream.clear()
    for address in (unit.UNIT_INFO, unit.SWITCHOVER, unit.LANE_ENABLE, unit.RESULT_COUNT):
        stream.add(read(address))

    # Read after a clear and a few evaluations
    for count in (1, 3):
        stream.clear()
        stream.evaluations(count)
        stream.read_count()

    # Clear with any value
    for value in (0, 1, 0xFFFFFFFF, 1 << 32, 1 << 63, (1 << 64) - 1):
        stream.evaluations(3)
        stream.clear(value)
        stream.read_count()

    # Write the other registers and addresses that share bits with 3, which leave the count alone
    stream.evaluations(4)
    stream.add(write(unit.SWITCHOVER, unit.SWITCHOVER_RESET))
    stream.add(write(unit.LANE_ENABLE, 0xFF))
    stream.add(write(unit.UNIT_INFO, 0))
    for address in (0x07, 0x0B, 0x13, 0x23, 0x43, 0x83, 0xFF):
        stream.add(write(address, 0))
    stream.read_count()

    # Read behind clears at random points
    for _ in range(20):
        stream.evaluations(rng.randrange(12))
        stream.clear()
        stream.read_count()
        stream.evaluations(rng.randrange(12))
        stream.read_count()
    return stream


def count_clear_post(rng):
    stream = CountStream(rng)
    stream.clear()
    for address in (unit.RESULT_COUNT, unit.UNIT_INFO, unit.SWITCHOVER, unit.LANE_ENABLE):
        stream.add(read(address))
    stream.evaluations(20)
    stream.read_count()
    stream.clear()
    stream.evaluations(1)
    stream.read_count()
    stream.evaluations(40)
    stream.clear()
    stream.read_count()
    return stream


def table2(rng):
    stream = Stream()
    for value in (0, bits(0.0625), bits(12.5), below(24.0), bits(24.0), bits(30.0625), bits(39.875),
                  bits(39.9375), bits(100.0), 0x7FF0000000000000, fp.QNAN):
        stream.evaluate(value, 8)
    for _ in range(300):
        stream.evaluate(bits(mixed_argument(rng)), rng.randrange(9))
    return stream


def reset_post(rng):
    stream = Stream()
    for address in (unit.RESULT_COUNT, unit.SWITCHOVER, unit.LANE_ENABLE, unit.UNIT_INFO):
        stream.add(read(address))
    for _ in range(40):
        stream.evaluate(bits(mixed_argument(rng)), rng.randrange(9))
    stream.add(read(unit.RESULT_COUNT))
    return stream


SCENARIOS = [
    ("workload", workload, 0, 11),
    ("random", random_scenario, 0, 12),
    ("directed", directed, 0, 13),
    ("config", config, 0, 14),
    ("result_count_boot", result_count_boot, 0, 17),
    ("result_count", result_count, 0, 18),
    ("count_clear_boot", count_clear_boot, 0, 19),
    ("count_clear_load", count_clear_load, 0, 20),
    ("count_clear_result", count_clear_result, 0, 21),
    ("count_clear_read", count_clear_read, 0, 22),
    ("count_clear_post", count_clear_post, 0, 23),
    ("table2", table2, TABLE2_POWER, 15),
    ("reset_post", reset_post, 0, 16),
]


# Expected exact values

def exact_line(value, order, asymptotic, scale_power):
    """FP64 nearest exact values F0..F8 of one evaluation, zero where no value applies."""
    t = 0 if fp.is_zero_or_subnormal(value) else value
    if order > lane.TOP_ORDER or fp.is_nan(t) or fp.fields(t)[0] or fp.is_inf(t):
        return [0] * (lane.TOP_ORDER + 1)
    x = fp.from_bits(t)
    values = boys.orders(x)

    # Scale the exponential term with the table, which scales the whole Taylor branch
    # but leaves the leading asymptotic term alone.
    if scale_power:
        factor = mpmath.mpf(2) ** scale_power
        if asymptotic:
            parts = boys.asymptotic_part(x)
            values = [part + factor * (value - part) for value, part in zip(values, parts)]
        else:
            values = [factor * value for value in values]
    return [fp.nearest(boys.to_fraction(values[m])) if m <= order else 0 for m in range(lane.TOP_ORDER + 1)]


def series_line(value, order, table):
    """FP64 nearest the exact Taylor series and downward recursion on the words in the table.

    This stands in for the function where the table holds made-up words.
    """
    t = Fraction(fp.from_bits(value))
    j, y = lane.grid_index(value)
    y = Fraction(fp.from_bits(y))

    def word(sram, address):
        return Fraction(fp.from_bits(table[sram][address]))

    sram, address = tables.exp_location(j)
    e = word(sram, address) * sum(y ** k / math.factorial(k) for k in range(9))
    current = sum(word(order + k, j) * y ** k / math.factorial(k) for k in range(8))
    values = [Fraction(0)] * (lane.TOP_ORDER + 1)
    values[order] = current
    for m in range(order, 0, -1):
        current = (2 * t * current + e) / (2 * m - 1)
        values[m - 1] = current
    return [fp.nearest(values[m]) if m <= order else 0 for m in range(lane.TOP_ORDER + 1)]


def run_scenario(packets, model, scale_power, series=()):
    results, exacts, worst = [], [], 0.0
    for index, packet in enumerate(packets):
        kind, tag, order, value = unit.unpack_argument(packet)
        asymptotic = fp.from_bits(value) >= fp.from_bits(model.switchover)
        result = model.process(packet)
        if result is None:
            continue
        results.append(result)
        if kind != unit.EVALUATE:
            exacts.append([0] * (lane.TOP_ORDER + 1))
            continue
        if index in series:
            line = series_line(value, order, model.table)
        else:
            line = exact_line(value, order, asymptotic, scale_power)
        exacts.append(line)
        count = result >> 584
        if count <= lane.TOP_ORDER + 1:
            for m in range(count):
                got = fp.from_bits((result >> (64 * m)) & ((1 << 64) - 1))
                worst = max(worst, abs(got - fp.from_bits(line[m])))
    return results, exacts, worst


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def pack_exact(line):
    word = 0
    for m, value in enumerate(line):
        word |= value << (64 * m)
    return word


def main():
    parser = argparse.ArgumentParser(description="Generate the unit's test vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Build both table images
    images = {0: tables.table_image(), TABLE2_POWER: tables.table_image(TABLE2_POWER)}
    write_hex(os.path.join(args.out, "table_load.hex"), unit.table_packets(images[0]), ARG_DIGITS)
    write_hex(os.path.join(args.out, "table2_load.hex"), unit.table_packets(images[TABLE2_POWER]), ARG_DIGITS)
    print(f"gen_vectors: tables written ({tables.SRAMS * tables.WORDS} words each)")

    # Generate every scenario from the reset state
    failed = False
    for name, generator, scale_power, seed in SCENARIOS:
        rng = random.Random(seed)
        stream = generator(rng)
        packets = stream.packets
        model = unit.Unit(images[scale_power], lanes=args.lanes)
        results, exacts, worst = run_scenario(packets, model, scale_power, stream.series)
        write_hex(os.path.join(args.out, f"{name}.args.hex"), packets, ARG_DIGITS)
        write_hex(os.path.join(args.out, f"{name}.results.hex"), results, RESULT_DIGITS)
        write_hex(os.path.join(args.out, f"{name}.exact.hex"), [pack_exact(line) for line in exacts], EXACT_DIGITS)
        status = "ok" if worst <= TARGET else "ABOVE TARGET"
        failed |= worst > TARGET
        print(f"gen_vectors: {name}: {len(packets)} packets, {len(results)} results, "
              f"worst error against exact {worst:.3g} {status}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
