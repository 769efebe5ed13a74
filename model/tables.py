"""Lane table image and rsqrt seed table"""

import argparse
import os
from fractions import Fraction

import mpmath

import boys
import fp

SRAMS = 16
WORDS = 256
GRID_POINTS = 193
EXP_BASE = 193
EXP_POINTS = 320
SEED_ENTRIES = 128
SEED_FILE = "/var/cache/bfu-build/model/rsqrt_seed_table.txt"


def exp_location(j):
    """SRAM index and word address of the exponential word e^(-j/8)."""
    return j % SRAMS, EXP_BASE + j // SRAMS


def table_image(scale_power=0):
    """Table image as image[sram][word], FP64 bit patterns, every value times 2^scale_power."""
    image = [[0] * WORDS for _ in range(SRAMS)]

    # Fill the grid points
    for i in range(GRID_POINTS):
        values = boys.orders(Fraction(i, 8), SRAMS - 1)
        for m in range(SRAMS):
            image[m][i] = fp.nearest(boys.to_fraction(values[m]) * Fraction(2) ** scale_power)

    # Fill the exponential words
    with mpmath.workdps(boys.PRECISION):
        for j in range(EXP_POINTS):
            sram, word = exp_location(j)
            value = boys.to_fraction(mpmath.exp(-mpmath.mpf(j) / 8))
            image[sram][word] = fp.nearest(value * Fraction(2) ** scale_power)
    return image


def seed_q(index):
    """Seed fraction q for the 7-bit index {p, a}."""
    p = index >> 6
    a = index & 63
    with mpmath.workdps(40):
        xm = 1 + (mpmath.mpf(a) + mpmath.mpf(1) / 2) / 64
        target = 256 * (2 / mpmath.sqrt(2 ** p * xm) - 1)
        nearest = int(mpmath.nint(target))
    return min(255, nearest)


def seed_table():
    return [seed_q(index) for index in range(SEED_ENTRIES)]


def seed_case_statement():
    """The seed table as SystemVerilog case items, index {p, a} to q."""
    lines = ["case (index)"]
    for index, q in enumerate(seed_table()):
        lines.append(f"  7'h{index:02x}: q = 8'h{q:02x};")
    lines.append("  default: q = 8'h00;")
    lines.append("endcase")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the rsqrt seed table as a case statement")
    parser.add_argument("--out", default=SEED_FILE)
    args = parser.parse_args()
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(seed_case_statement())
    print(f"tables: wrote {SEED_ENTRIES} seed entries to {args.out}")


if __name__ == "__main__":
    main()
