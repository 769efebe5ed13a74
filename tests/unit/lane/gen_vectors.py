#!/usr/bin/env python3
"""Lane unit vectors"""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import fp  # noqa: E402
import lane  # noqa: E402
import tables  # noqa: E402

KIND_EVALUATE = 0
KIND_CONFIGURE = 1
KIND_RESET = 2
SWITCHOVER_RESET = 0x4038000000000000
SWITCHOVER_LOW = 0x4037000000000000
PLUS_INF = 0x7FF0000000000000
MINUS_INF = 0xFFF0000000000000
QUIET_NAN = 0x7FF8000000000000
RESET_CYCLES = 2


def packet(kind, tag, order, value):
    return (kind << 76) | (tag << 68) | (order << 64) | value


def bits(x):
    return fp.to_bits(float(x))


def taylor_values(rng, count):
    """Arguments below 24: grid points, midpoints, tiny and random values."""
    values = [0, 1 << 63, 1, (1 << 63) | 1, bits(2.0 ** -1022), bits(1e-300), bits(1e-9)]
    for i in (0, 1, 7, 8, 96, 191, 192):
        values.append(bits(Fraction(i, 8)))
    for i in (0, 3, 100, 191):
        values.append(bits(Fraction(2 * i + 1, 16)))
        values.append(fp.to_bits(float(Fraction(2 * i + 1, 16))) + 1)
        values.append(fp.to_bits(float(Fraction(2 * i + 1, 16))) - 1)
    values.append(fp.to_bits(24.0) - 1)
    while len(values) < count:
        values.append(bits(rng.uniform(0.0, 24.0)))
    return values


def asymptotic_values(rng, count):
    """Arguments at and above 24, across the end of the exponential table."""
    values = [bits(24.0), bits(24.0625), bits(39.9375) - 1, bits(39.9375), bits(39.95),
              bits(39.999), bits(40.0), bits(1e3), bits(1e6), bits(1e12)]
    while len(values) < count:
        values.append(bits(rng.choice([rng.uniform(24.0, 45.0), rng.uniform(45.0, 1e4)])))
    return values


def special_values():
    """Invalid and infinite arguments."""
    return [(PLUS_INF, 3), (PLUS_INF, 8), (QUIET_NAN, 2), (MINUS_INF, 0), (bits(-1.0), 5),
            (bits(2.5), 9), (bits(30.0), 15), (PLUS_INF, 12)]


def read_load(path):
    """Table write packets of a load file, and the table image that they leave."""
    lines = path.read_text().split()
    words = [int(line, 16) for line in lines[1:1 + int(lines[0], 16)]]
    image = [[0] * 256 for _ in range(16)]
    for word in words:
        image[(word >> 64) & 0xF][(word >> 68) & 0xFF] = word & ((1 << 64) - 1)
    return words, image


def main():
    parser = argparse.ArgumentParser(description="Write the lane unit vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Take the committed table loads, or form them from the model where they are missing
    cases = ROOT / "tests" / "cases"
    if (cases / "table_load.hex").exists():
        load, image = read_load(cases / "table_load.hex")
    else:
        image = tables.table_image()
        load = [packet(1, word, sram, image[sram][word]) for sram in range(16) for word in range(256)]
    if (cases / "table2_load.hex").exists():
        second_load, second_image = read_load(cases / "table2_load.hex")
    else:
        second_image = tables.table_image(scale_power=1)
        second_load = [packet(1, word, sram, second_image[sram][word]) for sram in range(16) for word in range(256)]

    # Build the stream: two switchover settings and a reset in mid-traffic
    arguments = [(v, rng.randrange(9)) for v in taylor_values(rng, 160)]
    arguments += [(v, rng.randrange(9)) for v in asymptotic_values(rng, 100)]
    arguments += special_values()
    rng.shuffle(arguments)
    middle = [(bits(rng.uniform(23.0, 24.0)), rng.randrange(9)) for _ in range(30)]
    middle += [(bits(23.0), 8), (fp.to_bits(23.0) - 1, 8)]
    tail = [(bits(rng.uniform(22.0, 26.0)), rng.randrange(9)) for _ in range(40)]

    stream = []
    expected = []
    switchover = SWITCHOVER_RESET

    def evaluate(value, order):
        tag = len(expected) & 0xFF
        stream.append((KIND_EVALUATE, packet(0, tag, order, value)))
        expected.append(lane.evaluate(value, order, tag, switchover, image))

    second = [(bits(rng.uniform(0.0, 30.0)), rng.randrange(9)) for _ in range(40)]

    for value, order in arguments[:150]:
        evaluate(value, order)
    stream.append((KIND_CONFIGURE, packet(2, 0, 0, SWITCHOVER_LOW)))
    switchover = SWITCHOVER_LOW
    for value, order in middle + arguments[150:]:
        evaluate(value, order)
    stream.append((KIND_RESET, RESET_CYCLES))
    switchover = SWITCHOVER_RESET
    for value, order in tail:
        evaluate(value, order)

    # Load the second table over the first, which the reset left in place
    stream.extend((KIND_CONFIGURE, word) for word in second_load)
    image = second_image
    for value, order in second:
        evaluate(value, order)

    # Write the files
    with open(out / "table.hex", "w") as handle:
        handle.write(f"{len(load):020x}\n")
        handle.writelines(f"{word:020x}\n" for word in load)
    with open(out / "stream.hex", "w") as handle:
        handle.write(f"{len(stream):021x}\n")
        handle.writelines(f"{kind:01x}{word:020x}\n" for kind, word in stream)
    with open(out / "results.hex", "w") as handle:
        handle.write(f"{len(expected):0147x}\n")
        handle.writelines(f"{word:0147x}\n" for word in expected)
    print(f"lane vectors: {len(load)} table words, {len(stream)} stream items, {len(expected)} results in {out}")


if __name__ == "__main__":
    main()
