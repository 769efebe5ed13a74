#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def count_level(path, top, block):
    """Standard cells and SLVT cells of one level, physical-only cells left out."""
    if path.endswith(".def") or path.endswith(".def.gz"):
        counts = netlist.def_components(path)
    else:
        modules = netlist.read_verilog([path])
        if top not in modules:
            raise netlist.NetlistError(f"{path} has no module {top}")
        counts = netlist.leaf_counts(modules, top, stop_modules={block})
    total = 0
    slvt = 0
    skipped = 0
    for master, number in counts.items():
        if not netlist.STANDARD.search(master):
            continue
        if netlist.PHYSICAL.match(master):
            skipped += number
            continue
        total += number
        if master.endswith("_SL"):
            slvt += number
    if total == 0:
        raise netlist.NetlistError(f"{path}: no standard cells found")
    return total, slvt, skipped


def write_bad_case(folder):
    """Lane netlist with 4 of 10 cells in SLVT, top with none."""
    lane = os.path.join(folder, "bad_lane.v")
    top = os.path.join(folder, "bad_top.v")
    with open(lane, "w") as handle:
        handle.write("module bfu_lane(a, y);\n  input a;\n  output y;\n  wire [9:0] n;\n")
        for index in range(10):
            flavor = "SL" if index < 4 else "R"
            source = "a" if index == 0 else f"n[{index - 1}]"
            handle.write(f"  BUFx2_ASAP7_75t_{flavor} u_{index} (.A({source}), .Y(n[{index}]));\n")
        handle.write("  assign y = n[9];\nendmodule\n")
    with open(top, "w") as handle:
        handle.write("module bfu(a, y);\n  input a;\n  output y;\n  wire b;\n")
        handle.write("  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(b));\n")
        handle.write("  bfu_lane u_lane_0 (.a(b), .y(y));\nendmodule\n")
    return top, lane


def main():
    parser = argparse.ArgumentParser(description="SLVT share per level and for the whole unit")
    parser.add_argument("--top", help="netlist (.v) or DEF of the top level")
    parser.add_argument("--lane", help="netlist (.v) or DEF of the lane")
    parser.add_argument("--top-module", default="bfu")
    parser.add_argument("--lane-module", default="bfu_lane")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--bad-case", action="store_true", help="run on a made-up netlist pair that must fail")
    args = parser.parse_args()

    if args.bad_case:
        folder = tempfile.mkdtemp(prefix="slvt_bad_")
        args.top, args.lane = write_bad_case(folder)
        args.lanes = 8
        print(f"slvt: bad case in {folder} (lane 40% SLVT)")
    if not args.top or not args.lane:
        print("slvt: --top and --lane are both needed")
        print("SLVT FAIL: cannot run")
        return 2

    try:
        print(f"slvt: reading lane {args.lane}")
        lane_total, lane_slvt, lane_skipped = count_level(args.lane, args.lane_module, None)
        print(f"slvt: reading top {args.top}")
        top_total, top_slvt, top_skipped = count_level(args.top, args.top_module, args.lane_module)
    except (netlist.NetlistError, OSError) as error:
        print(f"slvt: {error}")
        print("SLVT FAIL: cannot run")
        return 2

    unit_total = top_total + args.lanes * lane_total
    unit_slvt = top_slvt + args.lanes * lane_slvt
    rows = [
        ("bfu_lane", lane_total, lane_slvt, lane_skipped),
        ("bfu (own cells)", top_total, top_slvt, top_skipped),
        (f"unit (top + {args.lanes} lanes)", unit_total, unit_slvt, top_skipped + args.lanes * lane_skipped),
    ]
    print(f"{'level':<26} {'cells':>9} {'SLVT':>9} {'share':>8}  (taps, fill, decap left out)")
    misses = 0
    for name, total, slvt, skipped in rows:
        share = 100.0 * slvt / total
        mark = "" if share <= args.limit else "  over the limit"
        misses += share > args.limit
        print(f"{name:<26} {total:>9} {slvt:>9} {share:>7.2f}%  ({skipped}){mark}")

    unit_share = 100.0 * unit_slvt / unit_total
    if misses:
        print(f"SLVT FAIL: {misses} share(s) above {args.limit:.0f}% (unit {unit_share:.2f}%)")
        return 1
    print(f"SLVT PASS: unit {unit_share:.2f}%, limit {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
