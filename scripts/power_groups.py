#!/usr/bin/env python3
# Sign-off power by group and by cell kind

import argparse
import csv
import json
import os
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds  # noqa: E402
from cell_kinds import InputError, table  # noqa: E402

GROUPS = [
    ("clock_power_mw", "Clock"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
    ("power_mw", "Total"),
    ("leakage_power_mw", "Leakage, part of the total"),
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums of the instances and the report's figures agree to rounding
TOLERANCE_MW = 0.001


def progress(message):
    print(f"power groups: {message}", file=sys.stderr, flush=True)


def read_report(directory):
    path = os.path.join(directory, "report.json")
    progress(f"reading {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError):
        raise InputError(f"{path} holds no figures")
    missing = [key for key, _ in GROUPS if key not in figures]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return figures


def read_instances(directory):
    path = os.path.join(directory, "power", "instances.tsv")
    progress(f"reading {path}")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            raise InputError(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: cannot read line {fields}")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read power values {fields[2:]}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path} lists no instance")
    progress(f"{len(rows):,} instances")
    return rows


def read_fixed(path):
    """Power that the locked limits add to each macro, in mW by master."""
    progress(f"reading {path}")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"cannot read {path}: {error}")
    fixed = limits.get("power", {}).get("macro_mw")
    if not fixed:
        raise InputError(f"{path} has no [power] macro_mw table")
    return fixed


def level_power(directory, fixed, netlist):
    """Report figures, power by kind and the fixed SRAM addition of one sign-off run."""
    figures = read_report(directory)
    rows = read_instances(directory)
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    srams = defaultdict(int)
    cells = []
    for name, cell, internal, switching, leakage, total in rows:
        kind = cell_kinds.classify(name, cell, netlist)
        cells.append((name, cell, kind))
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind == "sram":
            srams[cell] += 1
    unknown = sorted(cell for cell in srams if cell not in fixed)
    if unknown:
        raise InputError(f"the limits give no macro_mw for {', '.join(unknown)}")
    addition = sum(count * fixed[cell] for cell, count in srams.items())
    return figures, kinds, addition, cells


def main():
    parser = argparse.ArgumentParser(description="power of one sign-off run by group and by cell kind")
    parser.add_argument("signoff_dir", metavar="DIR", help="output folder of a sign-off run")
    parser.add_argument("--limits", required=True, help="locked limits that give each SRAM's macro_mw")
    parser.add_argument("--netlist", help="synthesized netlist of the level")
    parser.add_argument("--lane", help="sign-off output folder of the lane, for a top")
    args = parser.parse_args()

    # Read the runs
    try:
        fixed = read_fixed(args.limits)
        netlist = cell_kinds.read_netlist(args.netlist) if args.netlist else None
        figures, kinds, addition, cells = level_power(args.signoff_dir, fixed, netlist)
        lanes = kinds["lane"][0]
        lane_power = lane_addition = 0.0
        if lanes:
            if not args.lane:
                raise InputError(f"the level holds {lanes} lanes, so name the lane's run with --lane")
            lane_figures, _, lane_addition, _ = level_power(args.lane, fixed, None)
            lane_power = lane_figures["power_mw"]
    except InputError as error:
        progress(f"cannot run: {error}")
        return 2

    # Print the report's groups
    total = figures["power_mw"]
    addition += lanes * lane_addition
    workload = total - addition
    lines = [[label, f"{figures[key]:.3f}", f"{100.0 * figures[key] / total:.1f}"] for key, label in GROUPS]
    lines.append(["Fixed SRAM addition", f"{addition:.3f}", f"{100.0 * addition / total:.1f}"])
    lines.append(["Workload power without the fixed SRAM addition", f"{workload:.3f}", ""])
    print("Power groups of the sign-off report")
    print()
    print(table(["Group", "Power (mW)", "Share (%)"], lines))
    print()

    # Print the instances by kind
    lines = []
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for kind, label, _ in cell_kinds.KINDS:
        entry = kinds.get(kind)
        if not entry or kind in ("physical", "lane"):
            continue
        if kind == "sram":
            label = "SRAMs, Liberty view"
        lines.append([label, f"{entry[0]:,}"] + [f"{value:.3f}" for value in entry[1:]])
        sums = [first + second for first, second in zip(sums, entry)]
    if kinds.get("physical"):
        lines.append([cell_kinds.LABELS["physical"], f"{kinds['physical'][0]:,}", "", "", "",
                      f"{kinds['physical'][4]:.3f}"])
    if addition and not lanes:
        lines.append(["SRAMs, fixed addition", "", "", "", "", f"{addition:.3f}"])
    if lanes:
        lines.append([f"Lanes, {lane_power:.3f} mW each from the lane's run", f"{lanes}", "", "", "",
                      f"{lanes * lane_power:.3f}"])
    instances = sums[4] + kinds["physical"][4]
    whole = instances + (addition if not lanes else lanes * lane_power)
    lines.append(["Total", "", f"{sums[1]:.3f}", f"{sums[2]:.3f}", f"{sums[3]:.3f}", f"{whole:.3f}"])
    print("Power by cell kind")
    print()
    print(table(["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], lines))
    print()

    # Print the SRAMs' two parts
    sram = kinds.get("sram")
    if sram:
        count = sram[0]
        print(f"SRAMs: {count} instances, Liberty view {sram[4]:.3f} mW "
              f"({sram[1] + sram[2]:.3f} mW dynamic, {sram[3]:.3f} mW leakage, {sram[3] / count:.4f} mW each), "
              f"fixed addition {addition:.3f} mW ({addition / count:.3f} mW each), "
              f"macro group {figures['macro_power_mw']:.3f} mW")
    if lanes:
        print(f"Lanes: {lanes} x {lane_power:.3f} mW = {lanes * lane_power:.3f} mW, of which "
              f"{lanes} x {lane_addition:.3f} mW = {lanes * lane_addition:.3f} mW is the fixed SRAM addition")
    print(f"Workload power without the fixed SRAM addition: {workload:.3f} mW")
    print()

    # Check the sums against the report
    failed = False
    if abs(whole - total) > TOLERANCE_MW:
        progress(f"FAIL the instances and additions give {whole:.4f} mW against the report's {total:.4f} mW")
        failed = True
    macro = (sram[4] if sram else 0.0) + (addition if not lanes else lanes * lane_power)
    if abs(macro - figures["macro_power_mw"]) > TOLERANCE_MW:
        progress(f"FAIL the macros give {macro:.4f} mW against the report's macro group "
                 f"{figures['macro_power_mw']:.4f} mW")
        failed = True
    placed = sum(kinds[kind][0] for kind in cell_kinds.PLACED if kind in kinds)
    unclassified = kinds["unclassified"][0] if "unclassified" in kinds else 0
    if unclassified:
        progress(f"{unclassified:,} instances are unclassified, {kinds['unclassified'][4]:.4f} mW")
    if 100.0 * unclassified > cell_kinds.LIMIT_PCT * placed:
        progress(f"FAIL more than {cell_kinds.LIMIT_PCT}% of placed cells are unclassified")
        failed = True
    if netlist is not None:
        wrong = cell_kinds.mismatched(cells, netlist)
        if 100.0 * len(wrong) > cell_kinds.LIMIT_PCT * placed:
            progress(f"FAIL the netlist does not match the run, {len(wrong):,} cells have another function")
            failed = True
    if failed:
        return 1
    progress(f"instances and additions match the report's {total:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
