#!/usr/bin/env python3
"""FMA unit vectors from the reference model"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import fp  # noqa: E402

CHECKED = 1
UNCHECKED = 0


def pack(sign, biased, fraction):
    return (sign << 63) | (biased << 52) | fraction


def random_normal(rng, low=1, high=2046):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(52))


def short_significand(rng, bits, biased):
    """Normal number whose significand has at most the given number of leading bits."""
    fraction = rng.getrandbits(bits - 1) << (53 - bits) if bits > 1 else 0
    return pack(rng.getrandbits(1), biased, fraction)


def with_exponent(value, biased):
    return (value & ~(0x7FF << 52)) | (biased << 52)


def exponent_of(value):
    return fp.fields(value)[1]


def product_scale(rng, target):
    """Two biased exponents whose product lands near the biased exponent target."""
    first = rng.randint(max(1, target - 1022), min(2046, target + 1022))
    return first, target + 1023 - first


def random_spread(rng):
    return random_normal(rng), random_normal(rng), random_normal(rng)


def near_spread(rng):
    a = random_normal(rng, 400, 1600)
    b = random_normal(rng, 400, 1600)
    offset = rng.randint(-170, 170)
    biased = min(2046, max(1, exponent_of(a) + exponent_of(b) - 1023 + offset))
    return a, b, with_exponent(random_normal(rng), biased)


def cancellation(rng):
    a = random_normal(rng, 200, 1800)
    b = random_normal(rng, 200, 1800)
    exact_product = fp.mul(a, b)
    if exact_product == 0:
        return a, b, random_normal(rng)
    variant = rng.randint(0, 3)
    if variant == 0:
        c = fp.negate(exact_product)
    elif variant == 1:
        c = fp.negate(exact_product) + rng.randint(-4, 4)
    elif variant == 2:
        tiny = 1.0 + rng.choice([1, -1]) * 2.0 ** -rng.randint(20, 60)
        c = fp.negate(fp.mul(exact_product, fp.to_bits(tiny)))
    else:
        c = fp.negate(exact_product) ^ rng.getrandbits(rng.randint(1, 30))
    return a, b, c


def exact_zero(rng):
    variant = rng.randint(0, 5)
    a = short_significand(rng, rng.randint(1, 26), rng.randint(700, 1300))
    b = short_significand(rng, rng.randint(1, 26), rng.randint(700, 1300))
    if variant == 0:
        return a, b, fp.negate(fp.mul(a, b))
    if variant == 1:
        return pack(rng.getrandbits(1), 0, 0), b, random_normal(rng)
    if variant == 2:
        return a, pack(rng.getrandbits(1), 0, rng.getrandbits(52)), random_normal(rng)
    if variant == 3:
        return a, b, pack(rng.getrandbits(1), 0, rng.getrandbits(52))
    if variant == 4:
        zero = pack(rng.getrandbits(1), 0, rng.getrandbits(1) * rng.getrandbits(52))
        return zero, b, pack(rng.getrandbits(1), 0, 0)
    power = pack(rng.getrandbits(1), rng.randint(900, 1100), 0)
    value = random_normal(rng, 600, 1400)
    return value, power, fp.negate(fp.mul(value, power))


def flush_boundary(rng):
    target = rng.randint(-2, 3)
    first, second = product_scale(rng, target)
    a = pack(rng.getrandbits(1), first, rng.getrandbits(52))
    b = pack(rng.getrandbits(1), second, rng.getrandbits(52))
    variant = rng.randint(0, 3)
    if variant == 0:
        c = pack(0, 0, 0)
    elif variant == 1:
        c = pack(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(52))
    elif variant == 2:
        # Put the product just below 2^-1022, so that rounding may carry up to it
        first = rng.randint(2, 1022)
        a = pack(rng.getrandbits(1), first, (1 << 52) - 1 - rng.randint(0, 3))
        b = pack(rng.getrandbits(1), 1023 - first, rng.randint(0, 3))
        c = pack(0, 0, 0)
    else:
        c = fp.negate(fp.mul(a, b))
        c = pack(fp.fields(c)[0], max(1, exponent_of(c)), fp.fields(c)[2] ^ rng.getrandbits(8))
    return a, b, c


def tie(rng):
    # Significands of 27 and 28 bits give products of 54 or 55 bits, so the bits below
    # the rounding point are few and a tie comes up often.
    top_a = rng.randint(1 << 26, (1 << 27) - 1) | 1
    top_b = rng.randint(1 << 27, (1 << 28) - 1) | 1
    a = pack(rng.getrandbits(1), rng.randint(800, 1200), (top_a << 26) & ((1 << 52) - 1))
    b = pack(rng.getrandbits(1), rng.randint(800, 1200), (top_b << 25) & ((1 << 52) - 1))
    variant = rng.randint(0, 3)
    if variant == 0:
        return a, b, pack(0, 0, 0)
    product = fp.mul(a, b)
    # Put a small addend far below the tie, where it only breaks it
    if variant == 3:
        low = max(1, exponent_of(product) - rng.randint(54, 400))
        return a, b, pack(rng.getrandbits(1), low, rng.getrandbits(52))
    # Place a one-bit addend at the half unit of the product to make a tie against it
    half = exponent_of(product) - 53
    if variant == 1 and half >= 1:
        return a, b, pack(rng.getrandbits(1), half, 0)
    return a, b, pack(rng.getrandbits(1), max(1, exponent_of(product) - rng.randint(50, 56)), 0)


def extreme(rng):
    variant = rng.randint(0, 2)
    if variant == 0:
        return random_normal(rng, 1, 40), random_normal(rng, 1990, 2046), random_normal(rng, 1, 40)
    if variant == 1:
        return random_normal(rng, 1000, 1100), random_normal(rng, 1000, 1100), random_normal(rng, 1990, 2046)
    return random_normal(rng, 1, 30), random_normal(rng, 1000, 1030), random_normal(rng, 1, 30)


def special(rng):
    infinite = pack(rng.getrandbits(1), 0x7FF, 0)
    quiet = pack(rng.getrandbits(1), 0x7FF, rng.getrandbits(52) | 1)
    operands = [random_normal(rng), random_normal(rng), random_normal(rng)]
    operands[rng.randint(0, 2)] = rng.choice([infinite, quiet])
    return tuple(operands)


def overflow(rng):
    return random_normal(rng, 1800, 2046), random_normal(rng, 1800, 2046), random_normal(rng)


GROUPS = [
    ("random spread", random_spread, 5000),
    ("near exponents", near_spread, 5000),
    ("cancellation", cancellation, 4000),
    ("exact zero", exact_zero, 1500),
    ("flush boundary", flush_boundary, 2500),
    ("tie", tie, 3000),
    ("extreme", extreme, 1500),
]


def expected(a, b, c):
    for operand in (a, b, c):
        if not 0 <= operand < 1 << 64 or fp.fields(operand)[1] == 0x7FF:
            raise ValueError(f"operand {operand:#x} out of the checked range")
    try:
        return fp.fma(a, b, c), CHECKED
    except OverflowError:
        return 0, UNCHECKED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    rows = []
    for name, make, count in GROUPS:
        made = 0
        while made < count:
            try:
                a, b, c = make(rng)
            except OverflowError:
                continue
            value, flag = expected(a, b, c)
            rows.append((flag, a, b, c, value))
            made += 1
        print(f"gen_vectors: {count} {name}")

    # Add operands with no defined result, checked only for unknown bits
    for make in (special, overflow):
        for _ in range(200):
            a, b, c = make(rng)
            rows.append((UNCHECKED, a, b, c, 0))

    checked = sum(row[0] for row in rows)
    with open(args.output, "w") as handle:
        handle.write("// Generated by tests/unit/fma/gen_vectors.py, do not edit\n")
        handle.write(f"{len(rows):080x}\n")
        for row in rows:
            handle.write("".join(f"{word:016x}" for word in row) + "\n")
    print(f"gen_vectors: {len(rows)} vectors, {checked} checked, written to {args.output}")


if __name__ == "__main__":
    main()
