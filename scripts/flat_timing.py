#!/usr/bin/env python3
# Flat setup and hold of both levels in every mode and corner

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_session  # noqa: E402


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            name, setup, hold = fields
            rows[name] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    if "all" not in rows:
        raise ValueError(f"{path} has no row for the whole design")
    return rows


def write_bad_case(folder):
    """One session in which lane 3's link misses hold."""
    path = os.path.join(folder, "func_FF.tsv")
    with open(path, "w") as handle:
        handle.write("all\t120.0\t-14.5\n")
        handle.write("lane 3 argument\t95.0\t-14.5\n")
        handle.write("lane 3 result\t80.0\t12.0\n")
    return {"func_FF": path}


def main():
    parser = argparse.ArgumentParser(description="flat setup and hold with extracted parasitics of both levels")
    flat_session.add_arguments(parser)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--table", default="build/checks/flat/flat_timing.txt")
    parser.add_argument("--bad-case", action="store_true", help="judge made-up session output that must fail")
    args = parser.parse_args()

    sessions = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
    try:
        if args.bad_case:
            outputs = write_bad_case(tempfile.mkdtemp(prefix="flat_bad_"))
            sessions = [("func", "FF")]
            print(f"flat timing: bad case {outputs['func_FF']}")
        else:
            flat_session.check_inputs(args, args.corners.split())
            lanes = flat_session.lane_instances(args.top_netlist, args.lane_module)
            print(f"flat timing: {len(lanes)} lanes, sessions {' '.join(m + '/' + c for m, c in sessions)}")
            outputs = flat_session.run_sessions(args, "flat_timing.tcl", sessions, lanes)
        results = {name: read_rows(path) for name, path in outputs.items()}
    except (flat_session.SessionError, flat_session.netlist.NetlistError, OSError, ValueError) as error:
        print(f"flat timing: {error}")
        print("FLAT TIMING FAIL: cannot run")
        return 2

    # Tabulate slack in ps, a column pair for each session
    names = [f"{mode}_{corner}" for mode, corner in sessions]
    segments = list(results[names[0]])
    header = f"{'segment':<34}" + "".join(f" {name + ' setup':>14} {name + ' hold':>13}" for name in names)
    lines = [header]
    misses = []
    for segment in segments:
        line = f"{segment:<34}"
        for name in names:
            setup, hold = results[name].get(segment, (None, None))
            for kind, value, width in (("setup", setup, 14), ("hold", hold, 13)):
                if value is None:
                    line += f" {'none':>{width}}"
                    misses.append(f"{name} {segment}: no {kind} path")
                else:
                    line += f" {value:>{width}.1f}"
                    if value < 0:
                        misses.append(f"{name} {segment}: {kind} {value:.1f} ps")
        lines.append(line)
    table = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    if not args.bad_case:
        with open(args.table, "w") as handle:
            handle.write("Flat slack in ps, both levels with extracted parasitics\n\n" + table)
        print(f"flat timing: table written to {args.table}")
    print(table, end="")

    worst_setup = min(results[name]["all"][0] for name in names if results[name]["all"][0] is not None)
    worst_hold = min(results[name]["all"][1] for name in names if results[name]["all"][1] is not None)
    if misses:
        for miss in misses[:20]:
            print(f"flat timing: miss: {miss}")
        print(f"FLAT TIMING FAIL: {len(misses)} miss(es), worst setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps")
        return 1
    print(f"FLAT TIMING PASS: worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
