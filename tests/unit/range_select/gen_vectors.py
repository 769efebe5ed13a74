#!/usr/bin/env python3
"""Range select unit vectors"""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

import mpmath

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import fp  # noqa: E402

PLUS_INF = 0x7FF0000000000000
EXP_LIMIT = Fraction(639, 16)
SWITCH_MIN = 0x4037000000000000
SWITCH_MAX = 0x4038000000000000
C3 = fp.nearest(Fraction(1, 3))
C5 = fp.nearest(Fraction(1, 5))
C7 = fp.nearest(Fraction(1, 7))

# Field widths of one vector line, most significant first
INPUT_FIELDS = [("order", 4), ("value", 64), ("switchover", 64)]
OUTPUT_FIELDS = [
    ("invalid", 4), ("is_inf", 4), ("asymptotic", 4), ("order_out", 4),
    ("window_word", 8), ("exp_valid", 4), ("exp_sram", 4), ("exp_word", 8),
    ("t", 64), ("two_t", 64),
    ("y1", 64), ("y2", 64), ("y3", 64), ("y4", 64),
    ("y5", 64), ("y6", 64), ("y7", 64), ("y8", 64),
    ("seed", 64),
]
LINE_BITS = 4 + sum(w for _, w in INPUT_FIELDS) + sum(w for _, w in OUTPUT_FIELDS)


def seed_table():
    """q for index {p, a}, rounded half-even, capped at 255."""
    mpmath.mp.prec = 200
    table = []
    for index in range(128):
        p, a = index >> 6, index & 63
        xm = 1 + (mpmath.mpf(a) + mpmath.mpf(0.5)) / 64
        exact = 256 * (2 / mpmath.sqrt(2 ** p * xm) - 1)
        below = int(mpmath.floor(exact))
        fraction = exact - below
        if abs(fraction - mpmath.mpf(0.5)) < mpmath.mpf(2) ** -100:
            raise ValueError(f"seed index {index} is too close to a tie")
        q = below + 1 if fraction > 0.5 else below
        table.append(min(255, q))
    return table


SEED_TABLE = seed_table()


def scale2(bits, power):
    if fp.fields(bits)[1] == 0:
        return fp.PLUS_ZERO
    try:
        return fp.scale2(bits, power)
    except OverflowError:
        return PLUS_INF


def seed(t):
    _, biased, fraction = fp.fields(t)
    e = biased - 1023
    n = e // 2
    p = e - 2 * n
    a = fraction >> 46
    q = SEED_TABLE[(p << 6) | a]
    return ((1022 - n) << 52) | (q << 44)


def expected(value, order, switchover):
    """Outputs of range select, and whether the data outputs are defined."""
    t = fp.PLUS_ZERO if fp.is_zero_or_subnormal(value) else value
    invalid = order > 8 or fp.is_nan(t) or (t >> 63) == 1
    is_inf = not invalid and t == PLUS_INF
    out = {name: 0 for name, _ in OUTPUT_FIELDS}
    out.update(invalid=int(invalid), is_inf=int(is_inf), order_out=order)
    if invalid or is_inf:
        return out, False

    real = Fraction(fp.from_bits(t))
    asymptotic = fp.from_bits(t) >= fp.from_bits(switchover)
    if real < EXP_LIMIT:
        j = (8 * real + Fraction(1, 2)).__floor__()
        y = fp.nearest(Fraction(j, 8) - real)
        if Fraction(fp.from_bits(y)) != Fraction(j, 8) - real:
            raise ValueError(f"y is not exact for T = {t:#018x}")
    else:
        j = None
        y = fp.PLUS_ZERO
    j_address = 0 if j is None else j

    y3 = fp.mul(y, C3)
    out.update(
        asymptotic=int(asymptotic),
        window_word=0 if asymptotic else j,
        exp_valid=int(j is not None),
        exp_sram=j_address % 16,
        exp_word=193 + j_address // 16,
        t=t,
        two_t=scale2(t, 1),
        y1=y,
        y2=scale2(y, -1),
        y3=y3,
        y4=scale2(y, -2),
        y5=fp.mul(y, C5),
        y6=scale2(y3, -1),
        y7=fp.mul(y, C7),
        y8=scale2(y, -3),
        seed=seed(t),
    )
    return out, True


def random_bits(rng, low_exponent, high_exponent):
    biased = rng.randint(low_exponent, high_exponent)
    return (biased << 52) | rng.getrandbits(52)


def random_switchover(rng):
    choice = rng.random()
    if choice < 0.4:
        return SWITCH_MAX
    if choice < 0.6:
        return SWITCH_MIN
    return rng.randint(SWITCH_MIN, SWITCH_MAX)


def neighbours(bits):
    return [b for b in (bits - 1, bits, bits + 1) if 0 <= b < PLUS_INF]


def directed_values():
    values = [
        0x0000000000000000, 0x8000000000000000,
        0x0000000000000001, 0x8000000000000001,
        0x000FFFFFFFFFFFFF, 0x800FFFFFFFFFFFFF,
        0x0010000000000000, 0x8010000000000000,
        PLUS_INF, 0xFFF0000000000000,
        0x7FF8000000000000, 0xFFF8000000000000, 0x7FF0000000000001, 0x7FFFFFFFFFFFFFFF,
        0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF,
        fp.ONE, fp.to_bits(-1.0), fp.to_bits(-39.0),
    ]
    for x in (39.9375, 39.95, 39.999, 40.0, 24.0, 23.0, 23.5, 1 / 16, 1 / 32, 0.125, 0.0625 * 3, 64.0, 1e6, 1e300):
        values += neighbours(fp.to_bits(x))
    for j in range(321):
        values += neighbours(fp.to_bits(j / 8))
        values += neighbours(fp.to_bits((j + 0.5) / 8))

    # Put short odd steps beside grid points, where the products round on a tie
    for j in (1, 7, 100, 191, 192, 250, 319):
        for odd in (3, 5, 7, 9, 11, 13, 15):
            for power in range(5, 57, 3):
                for sign in (-1, 1):
                    values.append(fp.to_bits(j / 8 + sign * odd * 2.0 ** -power))
    return values


def is_tie(y, constant):
    """Whether the significand product lies exactly halfway between two results."""
    if fp.fields(y)[1] == 0:
        return False
    product = ((1 << 52) | fp.fields(y)[2]) * ((1 << 52) | fp.fields(constant)[2])
    guard = 52 if product >> 105 else 51
    return product % (1 << (guard + 1)) == 1 << guard


def random_values(rng, count):
    values = []
    for _ in range(count):
        kind = rng.randrange(10)
        if kind == 0:
            values.append(fp.to_bits(rng.uniform(0, 24.5)))
        elif kind == 1:
            values.append(fp.to_bits(rng.uniform(22.9, 24.1)))
        elif kind == 2:
            values.append(fp.to_bits(rng.uniform(39.85, 40.1)))
        elif kind == 3:
            values.append(fp.to_bits(rng.uniform(24, 40)))
        elif kind == 4:
            values.append(random_bits(rng, 1, 1018))
        elif kind == 5:
            values.append(random_bits(rng, 1029, 2046))
        elif kind == 6:
            values.append(random_bits(rng, 1015, 1028))
        elif kind == 7:
            values.append(rng.getrandbits(64))
        elif kind == 8:
            j = rng.randrange(321)
            offset = rng.choice([-1, 1]) * rng.randrange(1 << rng.randrange(1, 52))
            values.append(max(0, min(PLUS_INF - 1, fp.to_bits((j + rng.choice([0, 0.5])) / 8) + offset)))
        else:
            values.append(rng.getrandbits(1) << 63 | random_bits(rng, 0, 2047))
    return values


def pack(fields, record):
    word = 0
    for name, width in fields:
        word = (word << width) | (record[name] & ((1 << width) - 1))
    return word


def main():
    parser = argparse.ArgumentParser(description="Write range select unit vectors for $readmemh.")
    parser.add_argument("output", type=Path, nargs="?", default=Path("vectors.hex"))
    parser.add_argument("--count", type=int, default=20000, help="random values")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--print-seed-table", action="store_true")
    args = parser.parse_args()

    if args.print_seed_table:
        for index, q in enumerate(SEED_TABLE):
            print(f"      7'd{index}: q = 8'd{q};")
        return

    rng = random.Random(args.seed)
    directed = directed_values()
    print(f"generating {len(directed)} directed and {args.count} random values")
    lines = []
    counts = {"invalid": 0, "inf": 0, "taylor": 0, "asymptotic": 0, "no_exp": 0, "ties": 0, "flushed": 0}
    for index, value in enumerate(directed + random_values(rng, args.count)):
        order = rng.randrange(9) if rng.random() < 0.9 else rng.randrange(16)
        switchover = random_switchover(rng)
        out, defined = expected(value, order, switchover)
        if out["invalid"]:
            counts["invalid"] += 1
        elif out["is_inf"]:
            counts["inf"] += 1
        else:
            counts["asymptotic" if out["asymptotic"] else "taylor"] += 1
            counts["no_exp"] += 1 - out["exp_valid"]
            counts["ties"] += sum(is_tie(out["y1"], c) for c in (C3, C5, C7))
            counts["flushed"] += int(out["y1"] != 0 and out["y8"] == 0)
        record = dict(out, order=order, value=value, switchover=switchover)
        word = (int(defined) << (LINE_BITS - 4)) | (pack(INPUT_FIELDS, record) << sum(w for _, w in OUTPUT_FIELDS))
        word |= pack(OUTPUT_FIELDS, record)
        lines.append(word)

    if args.corrupt:
        victim = len(lines) // 2
        lines[victim] ^= 1 << 728
        print(f"corrupted vector {victim}")

    digits = LINE_BITS // 4
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w") as handle:
        handle.write(f"{len(lines):0{digits}x}\n")
        for word in lines:
            handle.write(f"{word:0{digits}x}\n")
    print(" ".join(f"{k}={v}" for k, v in counts.items()))
    print(f"wrote {len(lines)} vectors of {LINE_BITS} bits to {args.output}")


if __name__ == "__main__":
    main()
