"""Error sweep of the lane algorithm"""

import argparse
import math
import random
import sys
import time

import mpmath

import boys
import fp
import lane
import tables
import unit

TARGET = 1e-14
TABLE_END = 24.0
SWEEP_START = 20.0
CANDIDATE_STEP = 0.25
HUGE = [1e6, 1e9, 1e12, 1e15, 1e20, 1e50, 1e100, 1e200, 1e300, sys.float_info.max]


def neighbours(x, low, high, spread=2):
    """x and a few ulps either side, kept inside [low, high)."""
    points = [x]
    below = above = x
    for _ in range(spread):
        below = math.nextafter(below, -math.inf)
        above = math.nextafter(above, math.inf)
        points += [below, above]
    return [point for point in points if low <= point < high]


def grid_samples(low, high, spread):
    """Grid points i/8 and midpoints (2i+1)/16 in [low, high), with their neighbours."""
    points = []
    for i in range(int(low * 16), int(high * 16) + 1):
        points += neighbours(i / 16, low, high, spread)
    return points


def taylor_samples(rng, count):
    points = grid_samples(0.0, TABLE_END, 2)
    points += [rng.uniform(0.0, TABLE_END) for _ in range(count)]
    points += [2.0 ** -1022, 1e-300, 1e-10, math.nextafter(TABLE_END, 0.0)]
    return sorted(set(points))


def asymptotic_samples(rng, count):
    points = grid_samples(SWEEP_START, 60.0, 2)
    points += [rng.uniform(SWEEP_START, 24.0) for _ in range(count // 4)]
    points += [rng.uniform(24.0, 60.0) for _ in range(count // 2)]
    points += [10 ** rng.uniform(math.log10(60.0), 6) for _ in range(count // 4)]
    points += [39.9 + k / 1000 for k in range(101)]
    points += [math.nextafter(39.9375, 0.0), 39.9375, 39.95, 39.999, 40.0] + HUGE
    return sorted(set(points))


def errors(orders, exact, count):
    return [abs(boys.to_mpf(orders[m]) - exact[m]) for m in range(count)]


class Worst:
    """Largest error seen and where."""

    def __init__(self):
        self.error = mpmath.mpf(0)
        self.where = None

    def update(self, error, t, order, m):
        if error > self.error:
            self.error = error
            self.where = (t, order, m)

    def __str__(self):
        if self.where is None:
            return "0"
        t, order, m = self.where
        return f"{float(self.error):.3e} at T = {t!r} (M = {order}, order {m})"


def sweep_taylor(points, table, switchover):
    worst = Worst()
    per_order = [Worst() for _ in range(9)]
    limit = fp.from_bits(switchover)
    for t in points:
        if t >= limit:
            continue
        exact = boys.orders(t)
        for order in range(9):
            trace = lane.trace_evaluation(fp.to_bits(t), order, 0, switchover, table)
            assert not trace.asymptotic
            for m, error in enumerate(errors(trace.orders, exact, order + 1)):
                worst.update(error, t, order, m)
                per_order[order].update(error, t, order, m)
    return worst, per_order


def sweep_asymptotic(points, table):
    """Worst error over the orders of every point, with the branch forced on from SWEEP_START."""
    forced = fp.to_bits(SWEEP_START)
    per_point = []
    for t in points:
        exact = boys.orders(t)
        trace = lane.trace_evaluation(fp.to_bits(t), 8, 0, forced, table)
        assert trace.asymptotic
        point_errors = errors(trace.orders, exact, 9)
        m = max(range(9), key=lambda k: point_errors[k])
        per_point.append((t, point_errors[m], m))
    return per_point


def lowest_switchover(per_point):
    """Lowest candidate c such that every point at or above c meets the target."""
    candidates = [SWEEP_START + k * CANDIDATE_STEP for k in range(int((TABLE_END - SWEEP_START) / CANDIDATE_STEP) + 1)]
    rows = []
    for candidate in candidates:
        tail = [row for row in per_point if row[0] >= candidate]
        rows.append((candidate,) + max(tail, key=lambda row: row[1]))
    lowest = None
    for candidate, t, error, m in reversed(rows):
        if error > TARGET:
            break
        lowest = candidate
    return lowest, rows


def main():
    parser = argparse.ArgumentParser(description="Worst error of the lane algorithm against the exact function")
    parser.add_argument("--quick", action="store_true", help="fewer random samples, for the regression check")
    parser.add_argument("--switchover", type=float, default=fp.from_bits(unit.SWITCH_MIN),
                        help="lowest switchover to check the asymptotic branch from")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    count = 1000 if args.quick else 20000
    table = tables.table_image()
    started = time.time()

    # Sweep the Taylor branch at every order
    points = taylor_samples(rng, count)
    print(f"error_sweep: Taylor branch, {len(points)} arguments in [0, 24) x 9 orders")
    taylor_worst, per_order = sweep_taylor(points, table, fp.to_bits(TABLE_END))
    for order, worst in enumerate(per_order):
        print(f"error_sweep:   M = {order}: {worst}")
    print(f"error_sweep: Taylor worst {taylor_worst}")

    # Sweep the asymptotic branch from below the switchover range
    points = asymptotic_samples(rng, count)
    print(f"error_sweep: asymptotic branch, {len(points)} arguments in [{SWEEP_START}, max double], orders 0 to 8")
    per_point = sweep_asymptotic(points, table)
    lowest, rows = lowest_switchover(per_point)
    for candidate, t, error, m in rows:
        print(f"error_sweep:   T >= {candidate:6.2f}: worst {float(error):.3e} at T = {t!r} (order {m})")
    beyond = max((row for row in per_point if row[0] >= 40.0), key=lambda row: row[1])
    print(f"error_sweep:   T >=  40.00: worst {float(beyond[1]):.3e} at T = {beyond[0]!r} (order {beyond[2]})")
    print(f"error_sweep: lowest passing multiple of {CANDIDATE_STEP} is {lowest}, "
          f"SWITCH_MIN is {fp.from_bits(unit.SWITCH_MIN)}")

    # Check the branches over their ranges
    checked = [(t, error, m) for t, error, m in per_point if t >= args.switchover]
    t, error, m = max(checked, key=lambda row: row[1])
    print(f"error_sweep: asymptotic worst for T >= {args.switchover}: {float(error):.3e} at T = {t!r} (order {m})")
    print(f"error_sweep: {time.time() - started:.0f} s")
    failed = taylor_worst.error > TARGET or error > TARGET
    print("error_sweep: FAIL" if failed else "error_sweep: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
