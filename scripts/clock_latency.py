#!/usr/bin/env python3
# Flat clock insertion delay and skew across both levels

import argparse
import math
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_session  # noqa: E402


def read_arrivals(path):
    sinks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            pin, master, latest, earliest = fields
            try:
                arrivals = (float(latest), float(earliest))
            except ValueError:
                arrivals = (math.nan, math.nan)
            if not all(math.isfinite(value) for value in arrivals):
                raise ValueError(f"{path}:{number}: no arrival at {pin} ({latest}), so its clock is not traced")
            sinks.append((pin, master) + arrivals)
    if not sinks:
        raise ValueError(f"{path} lists no clock pin")
    return sinks


def judge(sinks, lanes, max_insertion, max_skew):
    groups = {lane: [] for lane in lanes}
    groups["hub"] = []
    for pin, master, latest, earliest in sinks:
        owner = next((lane for lane in lanes if pin.startswith(lane + "/")), "hub")
        groups[owner].append((pin, master, latest))

    print(f"{'part':<20} {'sinks':>7} {'SRAMs':>6} {'min ps':>8} {'max ps':>8} {'spread':>7}")
    for name, members in groups.items():
        if not members:
            print(f"{name:<20} {0:>7}  no clock pin found")
            continue
        arrivals = [latest for _, _, latest in members]
        srams = sum(1 for _, master, _ in members if master.startswith("fakeram"))
        print(f"{name:<20} {len(members):>7} {srams:>6} {min(arrivals):>8.1f} {max(arrivals):>8.1f} "
              f"{max(arrivals) - min(arrivals):>7.1f}")

    every = [latest for _, _, latest, _ in sinks]
    insertion = max(every)
    skew = insertion - min(every)
    latest_pin = max(sinks, key=lambda sink: sink[2])[0]
    earliest_pin = min(sinks, key=lambda sink: sink[2])[0]
    print(f"clock latency: latest {insertion:.1f} ps at {latest_pin}")
    print(f"clock latency: earliest {min(every):.1f} ps at {earliest_pin}")
    misses = []
    if insertion > max_insertion:
        misses.append(f"insertion delay {insertion:.1f} ps over {max_insertion:.0f}")
    if skew > max_skew:
        misses.append(f"skew {skew:.1f} ps over {max_skew:.0f}")
    empty = [name for name, members in groups.items() if not members]
    if empty:
        misses.append("no clock pin in " + ", ".join(empty))
    return insertion, skew, misses


def write_bad_case(folder):
    """Arrivals of a hub and one lane whose SRAM is clocked 200 ps late."""
    path = os.path.join(folder, "SS.tsv")
    with open(path, "w") as handle:
        handle.write("u_hub.a/CLK\tDFFHQNx1_ASAP7_75t_R\t410.0\t400.0\n")
        handle.write("u_lane_0/b/CLK\tDFFHQNx1_ASAP7_75t_R\t450.0\t440.0\n")
        handle.write("u_lane_0/c/clk\tfakeram_256x64\t660.0\t650.0\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="flat clock insertion delay and skew at SS")
    flat_session.add_arguments(parser)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--max-insertion", type=float, default=650.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=120.0, help="ps")
    parser.add_argument("--arrivals", help="judge an arrival table already written, with no session")
    parser.add_argument("--bad-case", action="store_true", help="judge a made-up table that must fail")
    args = parser.parse_args()

    lanes = []
    try:
        if args.bad_case:
            args.arrivals = write_bad_case(tempfile.mkdtemp(prefix="latency_bad_"))
            lanes = ["u_lane_0"]
            print(f"clock latency: bad case {args.arrivals}")
        elif args.arrivals:
            lanes = flat_session.lane_instances(args.top_netlist, args.lane_module)
        else:
            flat_session.check_inputs(args, [args.corner])
            lanes = flat_session.lane_instances(args.top_netlist, args.lane_module)
            print(f"clock latency: {len(lanes)} lanes: {' '.join(lanes)}")
            args.out_dir = os.path.join(args.out_dir, "latency")
            outputs = flat_session.run_sessions(args, "clock_latency.tcl", [(args.mode, args.corner)], lanes)
            args.arrivals = outputs[f"{args.mode}_{args.corner}"]
        sinks = read_arrivals(args.arrivals)
    except (flat_session.SessionError, flat_session.netlist.NetlistError, OSError, ValueError) as error:
        print(f"clock latency: {error}")
        print("CLOCK LATENCY FAIL: cannot run")
        return 2

    print(f"clock latency: {len(sinks)} clock pins at {args.corner}, mode {args.mode}")
    insertion, skew, misses = judge(sinks, lanes, args.max_insertion, args.max_skew)
    if misses:
        print(f"CLOCK LATENCY FAIL: {'; '.join(misses)}")
        return 1
    print(f"CLOCK LATENCY PASS: insertion {insertion:.1f} ps (limit {args.max_insertion:.0f}), "
          f"skew {skew:.1f} ps (limit {args.max_skew:.0f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
