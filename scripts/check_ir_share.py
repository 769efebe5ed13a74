#!/usr/bin/env python3
# Static IR drop shared between the levels

import argparse
import json
import os
import sys
import tempfile


def ir_figure(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures") or {}
    if "ir_drop_pct" in figures:
        return float(figures["ir_drop_pct"])
    check = (report.get("checks") or {}).get("ir") or {}
    figures = check.get("figures") or {}
    if "ir_drop_pct" in figures:
        return float(figures["ir_drop_pct"])
    return None


def write_bad_case(folder):
    """Lane at 0.9% and top at 2.4%: the top's share and the sum are missed."""
    paths = []
    for name, value in (("bfu_lane", 0.9), ("bfu", 2.4)):
        path = os.path.join(folder, f"{name}.json")
        with open(path, "w") as handle:
            json.dump({"name": name, "figures": {"ir_drop_pct": value}}, handle)
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="IR drop of the two levels added up")
    parser.add_argument("--lane-report", default="build/signoff/bfu_lane/report.json")
    parser.add_argument("--top-report", default="build/signoff/bfu/report.json")
    parser.add_argument("--lane-share", type=float, default=1.0)
    parser.add_argument("--top-share", type=float, default=2.0)
    parser.add_argument("--total", type=float, default=3.0)
    parser.add_argument("--bad-case", action="store_true", help="run on made-up reports that must fail")
    args = parser.parse_args()

    if args.bad_case:
        folder = tempfile.mkdtemp(prefix="ir_bad_")
        args.lane_report, args.top_report = write_bad_case(folder)
        print(f"ir share: bad case in {folder}")

    figures = {}
    for level, path in (("bfu_lane", args.lane_report), ("bfu", args.top_report)):
        print(f"ir share: reading {path}")
        try:
            value = ir_figure(path)
        except (OSError, ValueError) as error:
            print(f"ir share: cannot read {path}: {error}")
            print("IR SHARE FAIL: cannot run")
            return 2
        if value is None:
            print(f"ir share: {path} has no ir_drop_pct figure")
            print("IR SHARE FAIL: figure missing")
            return 2
        figures[level] = value

    # Judge the sum only, because the sign-off command holds each level to its own share
    total = figures["bfu_lane"] + figures["bfu"]
    print(f"{'level':<10} {'drop %':>7} {'share %':>8}")
    print(f"{'bfu_lane':<10} {figures['bfu_lane']:>7.3f} {args.lane_share:>8.2f}  (judged by sign-off)")
    print(f"{'bfu':<10} {figures['bfu']:>7.3f} {args.top_share:>8.2f}  (judged by sign-off)")
    print(f"{'sum':<10} {total:>7.3f} {args.total:>8.2f}")
    if total > args.total:
        print(f"IR SHARE FAIL: the levels drop {total:.3f}% together, limit {args.total:.0f}%")
        return 1
    print(f"IR SHARE PASS: the levels drop {total:.3f}% together, limit {args.total:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
