#!/usr/bin/env python3
"""Flow gate: the last stage's slack and router markers against the open items"""

import argparse
import fnmatch
import os
import re
import sys

SUMMARY = re.compile(r"^(\S+) (slow|fast|typical) (setup|hold): worst (-?[0-9.]+) ps, total (-?[0-9.]+) ps$")


def pending_keys(path):
    keys = []
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    wanted = f"{level}:{check}"
    return any(fnmatch.fnmatch(wanted, key) or key == wanted or key.startswith(wanted + ":") for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, help="the last stage's summary report")
    parser.add_argument("--drc", nargs="*", default=[], help="router marker reports, empty when clean")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    misses = []

    # Read the slack of every corner
    if not os.path.exists(args.summary):
        print(f"flow gate: {args.summary} is missing")
        return 2
    figures = 0
    for line in open(args.summary):
        line = line.rstrip("\n")
        if not line:
            continue
        match = SUMMARY.match(line)
        if not match:
            print(f"flow gate: unparsed line in {args.summary}: {line}")
            return 2
        figures += 1
        stage, corner, check, worst, total = match.groups()
        print(f"flow gate: {args.level} {stage} {corner} {check} worst {worst} ps")
        if float(worst) < 0:
            if listed(keys, args.level, "slack"):
                print(f"flow gate:   negative, listed in {args.pending}")
            else:
                misses.append(f"{corner} {check} slack {worst} ps is not listed")
    if figures == 0:
        print(f"flow gate: no slack figure in {args.summary}")
        return 2

    # Count router markers
    for report in args.drc:
        if not os.path.exists(report):
            print(f"flow gate: {report} is missing")
            return 2
        markers = sum(1 for line in open(report) if line.startswith("violation type"))
        print(f"flow gate: {args.level} {os.path.basename(report)}: {markers} router markers")
        if markers and not listed(keys, args.level, "routing"):
            misses.append(f"{markers} router markers in {report} are not listed")

    for miss in misses:
        print(f"flow gate: FAIL {miss}")
    print("flow gate: " + ("FAIL" if misses else "PASS") + f" {args.level}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
